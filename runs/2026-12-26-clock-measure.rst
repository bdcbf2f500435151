Clock trees of release 1.0, measured
====================================

What was measured, and on what
------------------------------

The routed base layouts of release 1.0, as the clean build folder holds
them: the partition from commit 71a6a33 and the top from commit 5bc9b95,
the layouts that the whole sign-off passed and that a clean ``make
signoff`` of e39781f rebuilt unchanged. ``make clock-report-LEVEL``
(``flow/common/clock_report.tcl``, new with this record) reads each routed
database once at SS and once at FF, one corner a session, with the flow's
extraction. It walks every clock net from its port, and gives the latency
to each kind of sink, the levels from the port to each register, SRAM and
partition pin and what they are, the clock nets' wire by layer, and the
latest register's path stage by stage. The power figures are those of the
whole sign-off runs of the same layouts (typical corner, the bench's
workload); the split by cell kind was summed from sign-off's own
per-instance power table of those runs.

Sign-off's own ``clock_arrival_clk_func`` figures, a mean over the
registers on port paths, read 404.5 ps at SS and 239.1 ps at FF in the
partition and 659.7 and 408.8 ps at the top; the means below are over
all registers.

Latency
-------

From the clock port, in ps:

=========  =========  =======  =====  =====  =====  =====  =====  =====
level      sink       count    SS                   FF
                               min    mean   max    min    mean   max
=========  =========  =======  =====  =====  =====  =====  =====  =====
rimd_corr  registers  16,424   419.4  432.0  453.7  244.0  252.9  265.9
rimd_corr  SRAMs      10       345.9  367.8  387.3  205.6  219.0  233.8
rimd_corr  gates      42       189.1  305.2  374.4  111.9  182.0  223.3
rimd_top   registers  11,878   682.9  703.4  747.2  417.5  431.7  462.9
rimd_top   SRAMs      5        633.5  668.4  682.7  390.6  419.1  431.2
rimd_top   partition  4        282.2  294.4  322.1  179.9  192.3  214.6
           pins
rimd_top   gates      65       523.7  610.2  658.7  329.5  380.3  408.8
rimd_top   hclk       260      180.3  183.3  185.2  107.5  109.7  110.9
           registers
=========  =========  =======  =====  =====  =====  =====  =====  =====

The partition's timing model states 409.6 to 455.4 ps of insertion delay
at SS (``max_clock_tree_path`` over its slew table), and the top drives
each partition pin early by it. The partition's registers therefore sit at
about 294 + 412 = 706 ps at the top, where the top's own registers sit at
703 ps.

Levels
------

Partition: 12 cells from the pin to 16,019 registers and 13 to 405. For
15,016 registers these are 11 buffers and one clock gate; 1,003
free-running registers have 12 buffers. SRAM clock pins have 9 or 10.

Top: 14 to 18 cells from the ``clk`` pin to a register: 8,505 registers
have 16, 2,942 have 15. A partition pin has 5 buffers, an SRAM 13 or 14.
``hclk`` has 4 buffers to each of its 260 registers.

Every tree cell is a BUFx8 or BUFx12 in LVT. The tree builder places its
levels as a binary tree of clusters: most levels drive one or two
buffers, and 810 leaves drive 20 registers on average (the leaves aim at
a slew of 37.8 ps at SS).

Where the delay goes
--------------------

The partition's latest register (``gen_lane[6].u_lane.square[4]``, 453.7
ps at SS): 45.9 ps of wire, 374.9 ps of buffers in 11 stages and 32.8 ps in
its clock gate. Eight buffers come before the gate, three of them within
30 um of each other; each stage takes 28 to 39 ps.

The top's latest register (``g_part[3].u_channel.u_ld_stage.data_out[5]``,
747.2 ps at SS): 145.1 ps of wire, 577.8 ps in 15 buffers, 24.3 ps in its
gate. The first four buffers carry the clock 345 um east along the strip
(42 to 53 ps each, with 12 to 25 ps of wire per hop); the next nine stay
between x = 340 and 445 um, where the tree is delayed to the latency that
the partition pins and their insertion delay set.

What sets the depth: the clock gates' subtrees. Counted on the partition's
tree after the clock-tree step:

=============================  =======  ======================  ===========
gate                           flops    buffer levels below     span (um)
=============================  =======  ======================  ===========
store write data               387      7                       71 x 92
store read data                192      6                       70 x 95
lane front (8)                 944      3 to 5                  up to 61 x 151
store floor, buffer            720      3                       29 x 102
pairs (4), spine, sample       544      3                       up to 85 x 51
lane result (8)                193      2 or 3
lane accumulate (8)            96       2
lane load (8)                  32       1
=============================  =======  ======================  ===========

The store's write data gate has a binary subtree seven levels deep whose
leaves drive 8 to 20 registers; the tree builder must reach that gate
first (189 ps at SS), and every other branch is delayed to match it. Wire
is 10% of the latest path in the partition and 19% at the top; no path was
read for detours around macros.

Trials of the tree builder's own options, on the placed partition (clock
tree step only, placement estimate, SS):

=========================================================  =====  ======  =========
options beside the release 1.0 set                         depth  buffers  register
                                                                          mean (ps)
=========================================================  =====  ======  =========
none (release 1.0)                                         12-13  1,091   457.1
leaf slew aim 55 ps                                        12-14  840     492.3
BUFx12, BUFx16f, BUFx24, root BUFx24, slew aim 55 ps       12-15  786     476.1
clusters of up to 40 sinks, 40 um                          12-13  1,033   479.6
clusters of up to 64 sinks, 60 um                          11-13  720     461.8
BUFx12 and BUFx16f, clusters of up to 40 sinks, 50 um      12-15  767     438.1
=========================================================  =====  ======  =========

None of them shortens the tree: the depth stays at 12 or more, and fewer,
larger leaves only slow the edges.

Clock wire
----------

=========  ==========  =====  =====  =====  =====  =====  =====
level      wire (um)   M2     M3     M4     M5     M6     M7
=========  ==========  =====  =====  =====  =====  =====  =====
rimd_corr  29,087      17%    26%    30%    26%    \-     \-
rimd_top   26,927      12%    22%    14%    9%     29%    14%
=========  ==========  =====  =====  =====  =====  =====  =====

Power
-----

From the whole sign-off runs (mW, typical corner, bench workload):

=========  ========  =====  ==========  ==========  =====  =====  =======
level      power_mw  clock  sequential  combinat.   macro  leak.  switch.
=========  ========  =====  ==========  ==========  =====  =====  =======
rimd_corr  106.14    7.80   21.54       12.73       64.08  1.35   16.81
rimd_top   506.42    5.78   13.57       8.82        478.26 0.67   12.83
=========  ========  =====  ==========  ==========  =====  =====  =======

The top's macro power holds the four partitions (4 x 106.14 mW) and its
own five SRAMs (53.7 mW). By cell kind, from sign-off's per-instance
table: in each partition 1,101 clock buffers take 7.75 mW, the 16,424
registers 21.54 mW (18.18 of it internal, at their clock pins), logic
12.33 mW and the 2,695 hold and delay cells 0.38 mW; at the top 580 clock
buffers take 5.68 mW, 12,138 registers 13.57 mW, logic 8.51 mW and 4,185
hold cells 0.36 mW. Outside the SRAMs, the clock network and the
registers' clock pins are about two thirds of the logic's power.

Other figures before any change
-------------------------------

=========================  =========  ========
figure                     rimd_corr  rimd_top
=========================  =========  ========
hold cells                 1,794      4,185
routed cells               67,792     40,466
global route overflow      27         1,383
static IR drop (VDD)       0.31%      1.85%
=========================  =========  ========

All cells: 4 x 67,792 + 40,466 = 311,634.
