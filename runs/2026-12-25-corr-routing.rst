rimd_corr routing and first sign-off
====================================

The partition was routed from the tree of the clock tree record and the
floorplan of the store channel record (``make route-corr``): global routing
on M2 to M5 with repair at both corners, detailed routing on 8 threads,
filler cells, the GDS and ``build/rimd_corr/final.def``. The router ended
with no violation, and ASAP7 has no antenna rules.

Scan outputs
------------

The first routed layout failed sign-off's ``electrical`` check::

  fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], scan_out[3], scan_out[5], scan_out[6] and 2 more

The scan chains are stitched after global placement, and the ports had been
buffered before that, so the stitch joined each ``scan_out`` straight to the
chain's last flop. Stitching before the ports were buffered gave a different
placement that overflowed global routing by 1,863 tracks and missed setup by
far, so that order was dropped. ``flow/rimd_corr/global_place.tcl`` now puts
a buffer at each ``scan_out`` pin after the stitch.

The next run failed ``structure`` (drivers on ``scan_out[0]``), ``equiv`` and
``rtl`` on one register::

  fail registers: 1 of 16424 registers' next states differ from the synthesised netlist: gen_lane[5].u_lane.square[291]

Synthesis had tied ``square[291]`` low through the net ``scan_out[0]``, which
kept that name after the stitch took the port away. In the written netlist
that net stood for the port, so the register read chain 0's scan output. The
step now renames such a net. The same run also failed ``structure`` on
``test_mode``, which no cell of the partition reads; it is listed under
``[[allow]]`` with that reason.

SRAM clock buffers
------------------

The first routed layout also failed ``clocks`` on the slew at five register
clock pins of one leaf at TT (69 ps against 60), where an SRAM clock pin hung
on the leaf. The clock tree record gives the fix.

Results
-------

The whole sign-off of the final layout
(``signoff run signoff/rimd_corr.toml -j 4``, about 40 minutes) passed 26
checks and failed only ``gatesim``; with that item in ``signoff/pending`` the
last run ends ``SIGNOFF OPEN`` (27 passed, ``record`` included). Every gate-level run stopped at 0 ns on
an assertion of the top's decision unit, on the synthesized netlist as on the
final one::

  fail synth/test=workload: fails from seed1, ones: %Error: rimd_drain_rx.sv:135:
    Assertion failed in rimd_tb.dut.u_decision.g_rx[0].u_rx.select_match

Both failing checks (``select_match`` and ``one_serve``) were disabled only
while the decision unit's registered reset was not 1, and from a random or
all-ones start that register is 1 before the reset reaches it, so the checks
ran on the unit's start state. The partition's netlist was not reached, and
the RTL bench passes. The top's checks now wait for the ``rst_n`` pin. In the
next whole run, whose final-netlist bench was built after that change, the 11
runs on the final netlist passed and the 11 on the synthesized netlist, built
just before it, failed as before. The item stood in ``signoff/pending``
until a fresh run cleared it.

The whole run was repeated from an empty build folder on commit 154d90a
(``make route-corr views-corr``, then ``signoff run`` with ``--record``, 37
minutes on 4 threads). All 27 checks that apply passed, gate-level simulation
22 of 22, and the verdict is SIGNOFF PASS. Every figure of
``runs/signoff.csv`` came out equal, and the layout's flow figures equal those
of the column below. The status lines and main figures are in
``runs/signoff/rimd_corr-excerpt.txt``.

=======================================  ==============  ==============
figure                                   routed, first   routed, final
=======================================  ==============  ==============
setup WNS at SS, flow (ps)               +26.0           +5.2
hold WNS at FF, flow (ps)                +9.0            +9.2
setup slack, sign-off, SS (ps)           +29.5           +11.1
hold slack, sign-off, FF (ps)            +9.4            +8.3
clock arrival, sign-off, SS / TT / FF    \-              423 / 314 / 252
(ps)
clock skew, port skew (ps)               \-              18.8, 9.4
clock slew at TT (ps)                    69.2            26.8
router violations                        0               0
DRC markers judged (stock rules aside)   \-              0
static IR drop (limit 0.6%)              \-              0.31% (2.19 mV)
power, workload (mW)                     \-              109.1
overflow after global routing (tracks)   2               33
cell and SRAM area, flow (um2)           18,097          18,150
standard cells, no taps or fill          73,382          73,883
=======================================  ==============  ==============

The first column is the layout before the port buffers and SRAM clock
buffers, timed by sign-off's ``slack`` and ``clocks`` checks alone. Hold at
FF (8.3 ps) is the thinnest margin. Sign-off's DRC deck ran on 66 of the
330 windows of the die.
