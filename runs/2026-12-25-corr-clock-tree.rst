rimd_corr clock tree
====================

From the clock tree on, the partition is timed and repaired at SS (slow) for
setup and at FF (fast) for hold, with both corners loaded (``CORNERS``). The
SRAM views are typical only and stand in both corners with their 10% derate.
The tree step runs with ``SKIP_CTS_REPAIR_TIMING`` and its own repair in
``flow/rimd_corr/cts.tcl``, after the SDC has been read again behind the
built tree, so that the port delays count from the registers' mean clock
arrival.

SRAM clock pins
---------------

``flow/rimd_corr/pre_cts.tcl`` takes the ten SRAM clock pins off ``clk``
before the tree is built, and ``cts.tcl`` joins each to the leaf of the
free-running register tree whose driver stands nearest (11 to 25 um away).
The SRAMs are thereby clocked with the registers that feed and read them,
and not on a macro tree of their own.

At first each SRAM hung on its leaf directly. An SRAM clock pin takes 25 fF,
and sign-off then read the edges at the registers of those leaves over the
limit at TT::

  fail slew/func/TT: 69.235 ps (at most 60), gen_lane[3].u_lane.bank_address[5]$_DFF_P_/CLK; 5 of 16424 pins over

Each SRAM now hangs on its leaf through a BUFx12 (LVT) of its own, placed at
its clock pin, which adds one buffer delay to the SRAM's clock and leaves
the leaf's load as the tree built it.

First tree
----------

The first tree was built of RVT buffers (BUFx8, BUFx12) with a skew bound of
30 ps. Its insertion delay was 571 ps at SS and 310 ps at FF, at 13 levels,
and repair left setup 36 ps short::

  [INFO CTS-0901]  Latency 569.4 - 586.3 ps, skew 16.8 ps, largest slew at a register 45.0 ps
  [WARNING CTS-0927] clk reaches a clock gate or divider 266.6 ps before its last register.
  [INFO RSZ-0094] Found 15605 endpoints with setup violations.
      final |     678 |   24823 |      733 |      0 |     7 |    +0.1% |  -47.750 |    -1216.6 |    106 | u_store.u_write_data_gate.u_icg/SE

The repair runs with ``scan_en`` and ``test_mode`` free, so that the shift
paths into the scan inputs get their hold buffers. It therefore also timed
``scan_en`` into every scan enable and every clock gate's test enable, from
the port delay at the mean arrival. The clock gates sit about 270 ps up the
tree from the registers, so those paths failed by tens of picoseconds, and
repair spent itself on them (19,881 Vt swaps) although neither input ever
toggles within a mode of sign-off. The remaining failures in the functional
mode were lane adder chains (``total_carry`` to ``low_total``), 36 ps short,
where the launching gated branch arrived later than the capturing one.

Fixes
-----

Paths from ``scan_en`` and ``test_mode`` are false in the repair session
only; the committed SDCs keep both under case analysis. The tree is built of
LVT buffers, which shortens it and narrows the spread between the corners,
since the top drives the partition's ``clk`` pin early by the insertion
delay at each corner.

============================  ===========  ===========  ===================
figure                        RVT tree     LVT tree     LVT tree, store
                                                        channel, SRAM
                                                        buffers (final)
============================  ===========  ===========  ===================
clock buffers                 877          804          1,110 and 10
tree latency at SS (ps)       569 to 586   442 to 455   447 to 455
mean arrival at SS (ps)       571.3        441.9        442.8
mean arrival at FF (ps)       309.7        256.8        262.2
setup WNS at SS (ps)          -36.0        +6.1         +6.9
setup TNS at SS (ps)          -459         0            0
hold WNS at FF (ps)           +4.5         +10.1        +10.0
hold buffers                  7,615        7,196        6,477
cell area (um2)               18,136       18,041       18,019
============================  ===========  ===========  ===================

The figures are taken after the tree step with placement wires and the
functional SDC. The hold buffers mostly serve the scan inputs (``SI``) at
FF, with a margin of 10 ps (``HOLD_SLACK_MARGIN``). The last column is the
layout that was signed off, on the floorplan of the store channel record.
After routing and extraction its mean arrival is 423 ps at SS and 252 ps at
FF, and the partition's timing views carry it to the top.
