rimd_top clock tree and routing
===============================

The top was taken from the synthesized netlist through placement, the clock
tree, global and detailed routing, fill and the GDS merge in a build folder
of its own::

  make BUILD=build/dev_top cts-top
  make BUILD=build/dev_top route-top

``build/dev_top/rimd_corr`` links to the partition's build, so that the top
reads the partition's routed views and GDS. The views state an insertion
delay of 463 ps at SS and 280 ps at FF (at a clock slew of 30 ps). The first
runs used the RTL of the last commit, while the RTL of the decision unit and
the channels was being changed, and the last run the RTL of the work tree.
Every step ran on 4 threads, the router on 8.

Placement regions
-----------------

The first run on the committed floorplan missed placement by 533 ps, and
global routing overflowed by 2.17 million tracks, with 21% of the die over
capacity and the worst spot at the west edge of the symbol buffer's first
slice. With no adjustment on M3 to M7 the overflow still stood at 1.7
million tracks, so the run was stopped there.

The cause was the placement regions. The placer keeps every cell that is not
in a region's group out of the region, and only the units' registers were in
the groups. The synthesized logic and every repair and clock buffer of the
decision unit, the symbol buffer and the channels stood in the free rows
beyond the SRAM columns, 100 um and more from their registers. A clock leaf
of the floor bank drove its registers from 140 um away (slew 239 ps at SS),
and 10,225 nets crossed the middle of the first SRAM slice against roughly
4,800 tracks there. The regions are gone from the floorplan. Both columns
below are of the last commit's RTL.

===============================  ==============  ==============
figure                           regions         no regions
===============================  ==============  ==============
placement WNS / TNS at SS (ps)   -533.5 / -442k  +43.6 / 0
standard cells at placement      62,170          35,388
SLVT share at placement          29.1%           2.9%
clock tree WNS at SS (ps)        -178.0          +4.6
global route demand (tracks)     6.23 M          1.35 M
global route overflow (tracks)   2,170,979       639
routed WNS / TNS at SS (ps)      \-              -13.1 / -220
===============================  ==============  ==============

Scan chains
-----------

After global placement the top's own scan flip-flops are stitched by
location (``flow/rimd_top/scan_stitch.tcl``). The ``clk`` flip-flops are cut
into nine columns of equal count from west to east, one chain each, and the
``hclk`` flip-flops form chain 57. A chain whose walk would end on a
synchronizer's first stage trades that flop with the last one before it.
Traced through the routed netlist:

=========  =====  =====  =================================================
chains     clock  flops  last flop
=========  =====  =====  =================================================
48 to 55   clk    1,320  (each)
56         clk    1,318  ``u_seq_loader.in_data_q[255]``
57         hclk   260    ``u_host.u_ahb_port.capture_addr_q[4]``
=========  =====  =====  =================================================

No chain ends on a ``sync_stage1_q``, and ``scan_en`` reaches its loads
through a buffer tree.

The functional SDC drops hold from the scan ports, so repair never saw the
path from a chain's input to its first flop, and the first sign-off of the
routed layout failed hold in the shift mode there by up to 63 ps. After the
tree, each top chain input now gets a buffer, and its first flop gets delay
buffers until the path covers that flop's clock lead over the mean arrival
at FF. The first try allowed 30 ps for hold time, uncertainty and the
estimate, and still missed by 29 ps, because the placement estimate puts the
wire from the west edge at nearly twice its routed delay. With 60 ps the
chains take 0 to 8 buffers (30 in all).

Clock tree
----------

The tree builder gets LVT buffers (BUFx8 and BUFx12), a skew limit of 60 ps
and trunks on M5 to M7. The symbol buffer's and the report FIFO's clock pins
come off before the tree and join the nearest register leaf of their own
clock after it. The partitions stay on the tree, which balances them by the
insertion delay of their view, so their ``clk`` pins are driven early and
the register tree as a whole runs later by about that delay. The clock plan
(``flow/rimd_top/clock_plan.tcl``) then measures each partition pin against
the mean arrival of its channel registers. A late pin is fed from higher up
the tree where that brings it nearer its target, and an early one gets delay
buffers. On the routed layout, with extracted wires:

=======  ======  ===============  =========  ===========
clock    corner  registers (ps)   mean (ps)  spread (ps)
=======  ======  ===============  =========  ===========
clk      SS      691.4 to 757.0   712.6      65.6
clk      FF      414.3 to 459.4   433.2      45.1
hclk     SS      137.7 to 155.9   143.0      18.2
hclk     FF      82.9 to 91.3     84.5       8.4
=======  ======  ===============  =========  ===========

==============  ======  ========  ========  ========  ===========
partition       corner  pin       channel   latency   difference
                        (ps)      (ps)      (ps)      (ps)
==============  ======  ========  ========  ========  ===========
``g_part[0]``   SS      267.3     724.4     463.1     +5.9
``g_part[1]``   SS      266.8     729.8     464.7     +1.7
``g_part[2]``   SS      265.9     719.6     461.5     +7.8
``g_part[3]``   SS      294.8     720.5     462.2     +36.5
``g_part[0]``   FF      171.1     444.7     280.5     +6.9
``g_part[1]``   FF      165.9     438.3     281.4     +9.0
``g_part[2]``   FF      168.0     437.2     279.3     +10.1
``g_part[3]``   FF      195.4     436.7     279.8     +38.5
==============  ======  ========  ========  ========  ===========

The difference is the pin's arrival plus the latency less the channel
registers' mean arrival, so a positive one clocks the partition's registers
after the channel registers. The east partition's pin hangs at the end of
the longest branch, and no level above it brought it nearer.

Hold buffers
------------

The repair after the tree adds 8,132 hold buffers and the repair after
global routing 4,694 more, 12,826 in all. None of them stands in front of a
partition pin. Counted by the endpoints that each chain of them feeds:

================================  =========  =========
endpoints                         after CTS  after GRT
================================  =========  =========
stream input registers            4,275      4,783
symbol buffer SRAM inputs         2,270      4,228
scan inputs of the top's flops    1,210      2,846
channel registers                 5          129
other registers                   372        840
================================  =========  =========

The stream input registers (``u_ingress``, ``u_seq_loader``) sit behind
clock gates, whose branches arrive about 70 ps after the mean arrival from
which the ports' minimum input delay of 0 counts, so each input takes five
to six buffers at FF. The SRAMs need 50 ps of hold, and their clock leaves
arrive about 100 ps after the registers that write them. The hold repair
after the tree stopped at its cap of 20% of the cells, and the rest was
added at global routing.

Routing and sign-off
--------------------

Global routing on M2 to M7 left 736 tracks over the adjusted capacity, all
with free tracks beside them. The router ended with no violation after six
passes, and antenna repair found nothing to mend. Fill cells close the rows,
the partition's GDS is merged, and the SRAMs and the register file stand as
empty cells (``GDS_ALLOW_EMPTY``). The final DEF is
``build/dev_top/rimd_top/final.def``.

==========================  ==========  ==========  ==========
figure (flow's own timer)   CTS         GRT         routed
==========================  ==========  ==========  ==========
setup WNS at SS (ps)        +15.4       +32.3       +45.2
setup TNS at SS (ps)        0           0           0
hold WNS at FF (ps)         +10.1       -1.0        +8.1
mean clk arrival, SS (ps)   747.1       797.5       712.6
cells and SRAMs (um2)       18,249      18,796      18,796
standard cells              42,528      48,804      48,804
==========================  ==========  ==========  ==========

Placement gave +55.1 ps and 33,841 cells. SLVT cells are 2.4% of the routed
cells. Sign-off's slack and electrical groups on the routed layout
(``--only slack,electrical``, views of the partition as given) pass:

======  ======  ==========  =========
mode    corner  setup (ps)  hold (ps)
======  ======  ==========  =========
func    SS      +29.0       +31.4
func    TT      +150.0      +20.3
func    FF      +207.7      +9.1
shift   SS      +417.9      +31.4
shift   TT      +527.0      +17.7
shift   FF      +586.2      +4.6
======  ======  ==========  =========

Open
----

The east partition clocks its registers 37 to 39 ps after its channel
registers. The stream input registers stand about 70 ps off the clock's mean
arrival, beyond the port skew that sign-off's clocks group allows, and they
carry most of the hold buffers, so the gated branches behind the stream
ports want an earlier tap. Not checked here: the clocks, sdc, drop, DRC and
LVS groups of sign-off, flat timing across the partitions, and an
equivalence proof of the routed netlist.
