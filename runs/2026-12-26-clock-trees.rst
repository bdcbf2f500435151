Clock trees of release 1.1
==========================

The measurement of release 1.0 (run record ``clock-measure``) found the
depth of both trees set by the clock gates: the tree builder hung three to
seven levels of its own behind each RTL gate, which is the smallest gate
cell, and delayed every other branch to match the deepest. This record
covers the trials that chose the new trees, the layouts built with them,
and what was tried for the hold cells, the power and the top's global
routing.

Tree trials
-----------

Each trial ran the clock-tree step alone on the placed partition of
release 1.0 (tree, SRAM taps, scan order, repair), and the latency was read
by ``make clock-report-rimd_corr`` on the step's database with the
placement estimate at SS.

===================================================  =====  =======  =========
tree cells and clock gates                           depth  buffers  register
                                                                     mean (ps)
===================================================  =====  =======  =========
LVT BUFx8 and BUFx12, RTL gates (release 1.0)        12-13  1,091    457.1
SLVT BUFx8 and BUFx12, RTL gates                     11-12  697      376.1
LVT BUFx8 and BUFx12, gates sized to ICGx8DC (LVT)   11-13  1,081    438.1
SLVT BUFx8 and BUFx12, gates sized to ICGx4 (SLVT)   9-11   643      340.0
SLVT BUFx8 and BUFx12, gates sized to ICGx8DC        9-10   781      308.7
SLVT BUFx12 and BUFx16f, gates sized to ICGx8DC      10-13  633      321.5
the same with clusters of up to 40 sinks, 50 um      11-12  746      333.6
===================================================  =====  =======  =========

Neither change alone shortens the tree much; together they take three
levels out. With the faster cells the builder's slew aim allows larger
leaves, and the strongest gate then drives its subtree's first level
without levels of its own in between.

A hand-built tree was tried first: a root buffer at the pin, branch buffers
at the middles of the core's quarters, each gate moved to the middle of
its registers and sized up, and mids and leaves cut by location below it,
so that every register sat behind exactly seven or eight cells. Unbalanced,
it spread the registers' latency from 298 to 447 ps in LVT and from 259 to
388 ps in SLVT, because the gates' registers span up to 61 x 151 um and the
upper hops ran up to 90 ps of wire. Balanced to its latest register it
would have been no earlier than the builder's tree, and it was dropped.

Partition layouts
-----------------

Whole flow to GDS, figures of the flow's own timer after routing (SS setup,
FF hold) and of ``make hold-report-rimd_corr``; latency is the stage
report's mean at SS.

=================================================  ======  ======  ======  =======
layout                                             setup   hold    hold    latency
                                                   (ps)    (ps)    cells   (ps)
=================================================  ======  ======  ======  =======
release 1.0 (commit 71a6a33)                       +25.5   +9.4    1,794   404.1
SLVT tree, gates sized to ICGx8DC                  +18.0   +10.0   1,962   275.3
the same, global routing mends only misses and a   +18.6   +12.2   2,278   275.6
last repair after routing
the same as the second row, skew limit 15 ps       +24.6   +10.4   2,426   333.8
the second row with the input leaves one level     +27.9   +10.2   1,800   275.5
up (commit 5915474)
=================================================  ======  ======  ======  =======

The hold cells did not fall with the latency. Their largest class, inputs
into registers (982 of 1,800), comes from the registers that capture the
partition's inputs: they hang on free-running leaves of their own near the
north edge, which arrived about 25 ps after the register nearest the mean
at FF, against the inputs' minimum delay of 20 ps from that register. In
release 1.0 the gap was 34 ps, but repair then met it with one HB3 cell on
each input, where it now uses more, smaller cells. Moving the 25 leaves
whose registers mostly capture inputs one level up the tree
(``flow/common/port_clock.tcl``) cut that class from 1,112 to 982 cells.
Sign-off's clock check on that layout read a port skew of 22.3 ps at SS
(at most 37.0 ps) and a clock-pin slew of 29 ps at TT, and its slack check
+32.2 ps setup and +10.1 ps hold. A tighter skew limit slowed the whole
tree and added hold cells; repairing hold only after routing added more.

Top layouts
-----------

Whole flow to GDS. Setup, hold and latency as for the partition; overflow
is global routing's before detailed routing, after its own repairs; the
partition error is the latest partition pin's arrival plus its insertion
delay, less its channel registers' mean arrival, at SS after the clock
plan. The rows from the second to the one of 85% use the partition views of
the second partition row above; the last two use those of commit 5915474.
Each row keeps the changes of the rows above it unless it says otherwise;
the second row has the release 1.0 floorplan (placement density 0.45, 2 um
gap, SRAMs 8.16 um above the strip's edge).

=================================================  ======  ======  ======  ========  =========
layout                                             setup   hold    hold    overflow  partition
                                                   (ps)    (ps)    cells   (tracks)  error (ps)
=================================================  ======  ======  ======  ========  =========
release 1.0 (commit 5bc9b95)                       +15.3   +14.2   4,185   1,383     \-
SLVT tree, gates sized to ICGx8DC                  +52.1   +13.6   2,444   1,728     +39.8
the same, placement density 0.36                   +21.6   +15.1   2,896   1,300     \-
SRAMs 10.8 um above the strip's edge               \-      \-      \-      1,363     \-
and SLVT partition feeds and SRAM taps             \-      \-      \-      996       +43.8
and each late partition pin fed by a chain         +49.5   +12.5   2,711   577       +17.6
and the stream inputs' leaves one level up         +36.4   +12.7   2,952   660       \-
(dropped)
strip 4 um above the partitions                    +57.0   +14.9   \-      381       \-
SRAMs 11.7 um above the strip's edge               +61.6   +12.6   \-      436       \-
global routing keeps 90% of M6 and M7              +48.6   +14.9   2,867   111       +16.2
and 80% of M2 to M5                                +55.6   +14.9   2,892   71        \-
and 85% of M2 to M5                                +49.4   +14.9   \-      67        \-
commit 5915474 (gap 4 um, band 10.8 um, 90% and    +36.8   +14.3   2,717   3         +24.8
80%), with its partition
the same with BUFx12, BUFx16f and BUFx24 in the    \-      \-      \-      \-        \-
tree (latency 526.7 ps at the tree step, against
524.8)
register file 32 um above the strip's edge (40      +43.7   +15.3   3,108   107       +15.1
before), commit fe0ae10
register file 36 um above the strip's edge          +41.8   +15.9   3,305   79        \-
=================================================  ======  ======  ======  ========  =========

The overflow stood in the horizontal layers of the 2 um gap between the
partitions' pins and the strip, and of the channel-register band under the
SRAM pairs of the symbol buffer, at x = 200 to 280 um and 400 to 440 um:
the SRAMs block M1 to M4 above the band, and the partitions every layer up
to M5 below the gap. A wider gap and band gave the wires into the
partition pins and under the SRAMs room. The rest came from global
routing's share of M6 and M7, which over the partitions and the SRAMs
carry the top's wires alone; in every layout detailed routing ended with
no violation. With the final partition views, the first global route had
no overflow; the 3 tracks left came in with the hold and setup repair of
the same step.

Stream inputs: moving their leaves up one level, as in the partition,
added hold cells at the top (2,505 for the inputs against 2,335), because
the stream registers' leaves also carry registers that the streams do not
feed; it was dropped.

A late partition pin was fed in release 1.0 by one buffer beside a driver
up the tree and one at the pin, both LVT; with the tree in SLVT the long
wire between them kept the farthest partition 40 ps late. Each late pin is
now fed from up to six levels higher through a chain of SLVT repeaters at
most 100 um apart. The partitions still arrive 9 to 25 ps after their
channel registers at SS; the top's repair sees this through the partition
views, and flat timing across the boundary reads the result.

Power
-----

Sign-off's power of the partition (typical corner, the bench's workload)
barely moved: 106.14 mW in release 1.0 and 106.00 mW on the layout of
commit 5915474, with the clock network's share at 7.80 and 7.71 mW. By
sign-off's per-instance table of the new layout, 791 tree and tap buffers
take 7.47 mW (1,101 took 7.75 mW): the SLVT cells spend about 30% more
energy per edge than the LVT ones, which the 310 fewer buffers and 1,300 um
less clock wire only just outweigh. The rest of the partition is fixed by
the RTL and the macro views: the ten SRAMs take 64.1 mW (38.1 mW from
their Liberty views, mostly at their clock pins, which toggle every cycle,
and 26 mW that the sign-off configuration states for them), the 16,424
registers 21.5 mW, mostly at their clock pins behind the RTL's gates, and
the logic 12.5 mW.

Three attempts at the remaining power, none of which reached the aim of
481.1 mW at the top:

* shorter trees of fewer buffers, as above (partition 106.14 to 106.00 mW);
* the stock flow's power recovery after global routing (RECOVER_POWER = 50),
  which stops with several corners loaded, since the step reports power
  without naming a corner (STA-0103);
* the same recovery as a hook of its own after global routing (slowing
  half the paths with slack, keeping 15 ps of setup), which resized no
  cell at all.

Gating the SRAMs' clocks by their enables would take most of their power,
but it changes what the netlist does at the SRAMs' pins, which the frozen
RTL does not describe, and was not tried.

Static IR drop
--------------

The whole sign-off of the top of commit 5915474 read 1.86% on VDD (13.0 mV)
against the bound of 1.85% that release 1.1 keeps, with the worst point at
the register file in the north-west corner, 2 um higher than in release 1.0
because the strip now starts 2 um higher. The register file sits farthest
from the bumps (rows 50 um apart, the nearest VDD pads at y = 232.8 and
282.8 um). Placed 32 um above the strip's edge in place of 40 um, 6 um
nearer the row below, it read 1.80% on VDD and 1.51% on VSS (sign-off's IR
check alone on that layout), and this is the release layout. The move
shifted the strip's placement, and the top's hold cells rose from 2,717 to
3,108 and its global-route overflow from 3 to 107 tracks: the hold cells of
the stream inputs and the overflow from the repair of the global-route step
vary that much from one placement to the next (2,717 to 3,305 cells and 3
to 107 tracks in the last three layouts).

Sign-off of the release layouts
-------------------------------

Whole sign-off runs with ``--record``, one after the other in the same
build folder: the partition of commit 5915474 and the top of commit fe0ae10
over it, both with the sign-off configurations of commit 18ec229.

=========================  ==================  ==================  ==================  ==================
figure                     partition 1.0       partition 1.1       top 1.0             top 1.1
=========================  ==================  ==================  ==================  ==================
verdict                    PASS, 28 checks     PASS, 28 checks     PASS, 29 checks     PASS, 29 checks
setup at SS                +31.8 ps            +32.2 ps            +37.5 ps            +45.2 ps
hold at FF, both modes     +10.5 ps            +10.1 ps            +11.9 ps            +13.3 ps
``clock_latency_ns`` (SS)  404.5 ps            277.5 ps            659.7 ps            523.0 ps
the same at FF             239.1 ps            184.3 ps            408.8 ps            353.7 ps
clock skew, port skew      27.9 ps, 12.6 ps    46.5 ps, 22.3 ps    60.1 ps, 37.4 ps    61.4 ps, 25.6 ps
clock-pin slew at TT       28.2 ps             29.0 ps             28.2 ps             38.6 ps
``power_mw``               106.14 mW           106.00 mW           506.42 mW           506.18 mW
``clock_power_mw``         7.80 mW             7.71 mW             5.78 mW             5.94 mW
static IR drop (VDD)       0.31%               0.34%               1.85%               1.80%
placed cells               67,792              67,578              40,466              39,736
=========================  ==================  ==================  ==================  ==================

The partition's insertion delay in its timing view, at a clock slew of
10 ps, is 296.9 ps at SS, 233.2 ps at TT and 198.3 ps at FF (412.4, and
246.5 ps at FF, in release 1.0): 28% lower at SS. The top's registers lie
21% lower at SS (555.1 ps against 703.4 ps over all registers, 523.0 ps
against 659.7 ps by sign-off's figure), short of the aim of 25%: they sit
at the partition pins' arrival, about 258 ps, plus the partition's
insertion delay, and the pins lie up to 530 um from the clock port. A tree
of BUFx12, BUFx16f and BUFx24 was no earlier (526.7 ps against 524.8 ps
at the tree step), nor were the repeater chains to the pins.

ECO revision
------------

``make eco`` built the ECO layouts by the same scripts on the release 1.1
base layouts: 21 instances added to the partition and 24 to the top, none
moved, and 13 removed at the top (release 1.0: 21 and 25). Both routed ECO
netlists were proved equivalent to the patched RTL, every chain of both
levels shifted through, and ``make eco-checks`` (ECO bench, cross runs and
bad cases) passed. The ECO partition's whole sign-off gave SIGNOFF PASS with
29 checks (+32.2 ps setup, +10.1 ps hold, 277.6 ps latency, 106.01 mW). The
ECO top's whole sign-off was not run on these layouts.

Not done here
-------------

The verdicts above come from one build folder, in the order partition,
top, own checks, ECO layouts and checks, hand-off, ECO partition. One
``make signoff`` from a clean checkout followed on commit 080150b (run
record ``release-signoff``): it built the same layouts and gave the same
figures, and its ECO top failed the ``frozen`` check on the removed cells'
release 1.0 names.
The top layouts' figures other than the final one's come from the flow's
own timer, and their hold cells from ``make hold-report-rimd_top``; only the
final layouts were read by sign-off.
