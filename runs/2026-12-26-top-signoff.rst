rimd_top sign-off
=================

The top was signed off whole for the first time on the routed layout of
commit 154d90a, after the partition's whole run had passed (``signoff run
signoff/rimd_top.toml -j 4 --record``, 77 minutes, 50 of them in DRC). 24
checks passed, among them slack (+29.0 ps setup at SS, +4.6 ps hold at FF),
clocks, electrical, gate-level simulation (22 of 22), mutants, DRC on 410
windows and the levels check against the partition's passing run. Five
failed.

First run
---------

============  ===============================================================
check         cause and change
============  ===============================================================
structure     36 inputs unread, not listed: ``smp_antenna[5:0]``, the byte
              offset and size of AHB, ``ahb_htrans[0]`` and
              ``ahb_hwdata[31:8]``. Each is unread by design and is now listed
              under ``[[allow]]`` with its reason.
crossings     The entry for the ``shift`` mode matched nothing, since the check
              does not search that mode. The entry is gone.
rtl           The check could not read the RTL. The drain receive FIFO's
              unpacked entry array, written under eight gated clocks, was
              taken as a memory with eight write clocks that no map takes. The
              same registers are now a packed array.
ir            6.67% on VDD and 6.87% on VSS against 1.9%, at the centre of
              each partition. See below.
lvs           Every n-well inside the partitions (2,840) reported without a
              tap. See below.
============  ===============================================================

IR drop
~~~~~~~

The drop was worst at a node at the centre of each partition. The analysis
gives each shape of a block's supply pin one node at its middle and draws the
block's current there, so the current of each partition ran along its 210 um
M5 pin straps, 0.12 um wide, to the top's vias. Own runs of the same analysis
on the routed top, with the partitions drawing their 109 mW and every other
cell nothing, separated the parts:

=====================================================  =========
case                                                   worst drop
=====================================================  =========
as routed, fed at the bump points                      46.0 mV
M5 resistance near zero                                5.7 mV
as routed, fed over every M9 strap                     22.6 mV
every M9 strap fed, M6 to M9 resistance near zero      12.6 mV
every M9 strap fed, M5 resistance near zero            0.9 mV
=====================================================  =========

With the sign-off's cell powers, M5 taken as ideal left 13.1 mV, most of it
at the register file in the north-west corner, the spot farthest from the
bumps, and half the M8 and M9 resistance left 10.8 mV. Three changes
followed: the partition's supply pin shapes are cut into pieces of 5.4 um,
the pitch of the top's M6 straps (``flow/rimd_corr/post_pdn.tcl``; the metal
is unchanged), M8 and M9 go from 1.6 um straps every 10 um to 1.5 um straps
every 5 um (30% of the layer for each net, as far as the 1 um spacing rule
of wide straps allows), and the register file gets M5 straps at 1.35 um in
place of 2.7 um. The bump feed points are generated for the new straps by
``scripts/bump_sources.py``. The partition's whole run was repeated on the
pieced pins and passed, its own drop unchanged at 0.31%.

Wells
~~~~~

The lvs check's well item reports every n-well inside the partitions, the
first at 78.732, 108.54 um, although the merged GDS holds the partition's
tap cells there (one 1.9 um away), as the partition's own run found. The
check notes that it traces the partitions only to their pins. The item is
listed in ``signoff/pending`` as a tool row, and
``scripts/check_partition_taps.py`` stands in: it finds all 4,152 tap cells
of the routed partition in each of the four copies in the top's GDS, and
fails on a DEF with a tap that the GDS lacks.

Clock tree
~~~~~~~~~~

The layout after these changes missed sign-off's clock checks: 82.8 ps of
clock slew at TT against 60 at 15 pins, and port skew 47 ps against 37 at 9
port registers. Both symbol-buffer SRAMs of one row had joined one register
leaf, whose 59 um net reached both clock pins, and a second try that kept
them apart still left one SRAM on a leaf of 25 registers at 64 ps. Each SRAM
clock pin now has a BUFx8 of its own beside its nearest register leaf, fed
from that leaf's input net. Sign-off's hold at FF also read 1.5 ps short on
three input-port paths (``smp_data[39]`` into the ingress register), 4.4 ps
worse than the routed flow, so the top repairs hold to 15 ps in place of 10.

That margin was not enough on its own: the next layout read -5.3 ps on three
``smp_data`` inputs, 15 to 20 ps worse than global routing had, and flat
timing, whose mean clock arrival counts the partitions' registers, read
``smp_last``, ``smp_symbol``, ``seq_tdata`` and then ``seq_tvalid`` up to
9.9 ps short. The flow now repairs the hold of every stream input but
``smp_valid``, whose path to the ingress clock gate binds setup, against a
minimum arrival 25 ps earlier than the SDC's. The sign-off constraints are
unchanged. A whole run started on a layout whose SRAM clock buffers bore the
names of their nets was stopped when sign-off's parasitics check found the
six nets without parasitics; the buffers are now named apart.

======================================  ========  =========  =========  =========
layout                                  flow WNS  flow hold  sign-off   flat hold
                                        SS (ps)   FF (ps)    hold (ps)  FF (ps)
======================================  ========  =========  =========  =========
first whole run (commit 154d90a)        +45.2     +8.1       +4.6       +9.2
new grid, SRAM clocks on leaves         +40.5     +2.9       -1.5       \-
own SRAM clock buffers, 15 ps margin    +43.8     +0.7       -5.3       \-
stream data inputs 25 ps further        +40.7     +10.1      met        -9.9
all stream inputs but the valids        +36.0     +6.3       met        -7.0
and ``seq_tvalid`` (commit 85b4526)     +26.9     +12.5      +1.3       +1.4
======================================  ========  =========  =========  =========


The sign-off hold on the last line is the worst of both modes (shift at FF;
the functional mode read +10.2 ps).

Last run
--------

The whole run on commit 85b4526 took 89 minutes, most of them in DRC, beside a
CI trial. 28 checks passed, among them slack (+40.9 ps setup at SS, +10.2 ps
functional and +1.3 ps shift hold at FF), clocks (skew 59.7 ps, slew
29.5 ps at TT), IR drop (1.87% on VDD and 1.45% on VSS, worst at the
register file), gate-level simulation, mutants (100% of all, 95% of
control) and DRC on 410 windows with no judged marker. The verdict is
SIGNOFF OPEN, with the wells item as the only open one, listed as a tool row.
Flat timing on the same layouts read +5.3 ps setup at SS and +1.4 ps hold at
FF, with 13,352 hold buffers at the top, and the scan shift simulation passed
through all 70 chains. The excerpt is in ``runs/signoff/rimd_top-excerpt.txt``.
