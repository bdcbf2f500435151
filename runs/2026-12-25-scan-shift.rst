Scan shift through every chain
==============================

The routed netlists of both levels were simulated in the shift mode, with
``scan_en`` and ``test_mode`` held at 1 and both clocks at 10 ns::

  make check-scan-corr
  make check-scan-top
  make check-scan-selftest

The simulation is four-state (the simulator is named in ``tools/README.rst``). It reads the
kit's RVT cell models, rewritten by ``scripts/scan_models.py`` into
``build/scan/cells.v`` with the specify blocks left out and a copy of every
cell for the LVT and SLVT suffixes, and the SRAM and register-file models of
``tb/models``. The clock gates use the kit's model. The rewrite also gives
each flip-flop output a delay of 20 ps, so that no flip-flop on a deeper
clock branch can sample its neighbour's new value in the same time step.

Every chain gets its own xorshift stream on the falling clock edge, and its
scan output is taken on the same edge. After 2,000 cycles the last 256
output bits are compared with the input stream at every delay from 0 to
2,000, in both polarities. A chain passes when its output is free of X and
not constant, exactly one delay matches, that delay equals the length that
the stitch step printed in the layout's log, it is at most 1,500, and the
polarity agrees with the count of flip-flops (each one passes SI to QN). At
the top, chain ``12*k+i`` is expected to have the length of partition chain
``i``. ``scripts/scan_lengths.py`` also checks that the stitched lengths add
up to the scan flip-flops of the netlists (16,424 in the partition, 77,834
at the top with four partitions). ``hclk`` runs a quarter period behind
``clk``, and chain 57 is shifted and sampled on ``hclk``.

Results
-------

Both levels pass. The inputs were the routed netlists of 25 December
(partition routed at 20:36, top at 21:08).

=============  =====  =========================  ==========  ======  ========
level          clock  chains                     length      result  run time
=============  =====  =========================  ==========  ======  ========
``rimd_corr``  clk    0 to 10                    1,369 each  pass    3 s
``rimd_corr``  clk    11                         1,365       pass
``rimd_top``   clk    ``12*k`` to ``12*k+10``    1,369 each  pass    6 s
``rimd_top``   clk    ``12*k+11``                1,365       pass
``rimd_top``   clk    48 to 55                   1,320 each  pass
``rimd_top``   clk    56                         1,318       pass
``rimd_top``   hclk   57                         260         pass
=============  =====  =========================  ==========  ======  ========

Every measured length equals the stitched one. The partition chains have odd
lengths and come out inverted, the top's own chains even lengths and true.
From the top's log::

  chain 47: length 1365, stitched 1365, inverted output
  chain 56: length 1318, stitched 1318, true output
  chain 57: length 260, stitched 260, true output
  SCAN PASS: 58 chains

Bad cases
---------

``check-scan-selftest`` corrupts copies of the routed partition in
``build/scan/selftest`` and expects each run to fail.

===================================================  ====  ==============================================
case                                                 exit  what the check reports
===================================================  ====  ==============================================
SI of scan flip-flops 100 and 9,000 swapped          1     chain 4 follows its input at no delay, chain 8 X
SI of scan flip-flop 5,000 tied low                  1     chain 3 stuck at 0
chain 11 missing from the stitch report (lengths)    1     chains missing [11], 15,059 of 16,424 flops
chain 11 missing from the stitch report (bench)      1     chain 11 has no stitched length
netlist missing                                      1     the simulator cannot read the file
stitch report missing                                2     cannot read the report
===================================================  ====  ==============================================

A top run without the partition netlist also fails, on the four
``rimd_corr`` instances that have no module. With the hclk stopped, the 57
clk chains still pass and the run ends on the watchdog of 3,000 periods.

Notes
-----

* The routed top netlist has an instance and a net of the same name
  (``clock_plan_drive_0`` and ``clock_plan_tap_0``, made by
  ``flow/rimd_top/clock_plan.tcl``). The simulator warns and runs.
* In the working tree the inputs of the partition's clock-tree stage have
  changed since the route, so the partition's stage stamps no longer match.
  These runs were made on the routed results as they stood (``make -o``
  on both ``route.done`` files). The targets depend on ``route.done``, so a
  plain ``make check-scan-corr`` redoes the partition from its clock tree
  first.
* Only shift is simulated, without timing, so capture, the shift-mode hold
  margins and the order of flip-flops inside a chain are left to sign-off.
