Hold cells by cause
===================

The layouts signed off earlier held 7,875 hold cells in each partition and
13,352 at the top, about 45,000 of the 344,738 routed cells. Counted by the
path that each one serves (``make hold-report-LEVEL``, which follows each
cell named ``hold*`` back to the cell that launches its path and forward to
the pins that it serves), before and after, on the routed databases of
commits 0b4af07 (partition, before), 85b4526 (top, before), 71a6a33
(partition, after) and 5bc9b95 (top, after), the layouts of the last whole
sign-off runs:

=================================================  =========  =========  ======  =====
path kind                                          partition  partition  top     top
                                                   before     after      before  after
=================================================  =========  =========  ======  =====
input port into a register                         1,958      700        6,207   1,729
scan input, from a register on another leaf        2,958      653        2,999   154
register into an SRAM or partition input           2,584      259        3,342   845
register into a register's data input              155        4          451     1,373
logic into a register's data input                 139        140        169     70
other                                              81         38         184     14
all                                                7,875      1,794      13,352  4,185
=================================================  =========  =========  ======  =====

The "before" rows were counted with a first version of the same walk. The
routed cells (without taps and fill) fell from 73,883 to 67,792 in each
partition and from 49,206 to 40,466 at the top, 311,634 in all against the
plan's 290,000.

Causes and fixes
----------------

Scan inputs. The chains are stitched by location after global placement,
before the tree exists, so most hops from one flop's QN to the next SI
cross from one clock gate's branch into another's. Each hop whose capture
clock came later than its launch clock needed hold cells. Behind the tree
each chain now keeps its flops and length but is walked again
(``flow/common/scan_order.tcl``): leaf by leaf, and within each band of
eight neighbouring leaves from the latest clock arrival at FF to the
earliest. A hop between leaves then captures no later than it launches,
except at the band edges.

SRAM inputs. Every SRAM input comes straight from a register and needs
50 ps of hold, and the SRAM clock pins were clocked with, or after, those
registers. Each SRAM clock pin now gets its own buffer on the register tree
up from its nearest leaf, on the lowest net whose arrival at FF leads the
earliest launching register by 45 ps (``flow/common/sram_clock.tcl``). The
log names the tap of each SRAM::

  sram clocks: u_store.u_store_high.u_macro/clk on clknet_leaf_12_clk (188.3 ps at FF), launching registers at 261.2 ps

Input ports of the partition. Every functional input of the partition
leaves a channel register of the top, whose clock-to-output at FF is over
20 ps, and the top times that hop against the partition's timing view. The
partition's minimum input delay is now 20 ps on those inputs (scan and
reset inputs stay at 0), and its sign-off port budget says the same.

Input ports of the top. The stream inputs' minimum delay of 0 counts from
the clock arrival at the register nearest the mean, taken at the early
derate, while the capturing register is taken at the late one, and no
common clock path is credited between them. With about 450 ps of latency at
FF that gap alone is 45 ps, on top of the uncertainty and the flow's
margins, so each input took seven or eight buffers. The flow's margins were
the rest: 15 ps of hold margin, and a stream arrival 25 ps earlier than the
SDC's, both there because sign-off picks its reference register again on
the routed tree and read stream-input hold up to 20 ps worse than the flow.
That reference moves because the earlier steps estimate the clock arrivals
up to 40 ps away from the routed ones. The margins are now replaced by a
last hold repair after detailed routing (``flow/rimd_top/route_repair.tcl``),
which reads the constraints afresh on the routed and extracted top, so that
it picks the reference register as sign-off does, and repairs to 10 ps.
Global routing mends only hold that misses. Three attempts at the stream
registers' own clocking did not remove the OCV gap (see the table), and this
class remains the top's largest.

Delay cells. The platform bars HB1xp67 to HB4xp67. They give the same delay
for a third of the cells and keep the same ratio of SS to FF delay as the
buffers (1.94 to 1.98 against 1.90 for BUFx2). Both levels now use them in
every repair.

Partition
---------

==============================================  ======  ======  ======  ======  ========
layout (flow's own timer)                       stage   setup   hold    hold    area
                                                        SS(ps)  FF(ps)  cells   (um2)
==============================================  ======  ======  ======  ======  ========
signed off earlier (commit 0b4af07)             routed  +5.2    +9.2    7,875   18,150
scan order, SRAM taps, 20 ps inputs, delay      GRT     +25.7   +10.3   1,788   17,623
cells in every repair
delay cells after the tree only                 routed  +20.7   +9.6    2,019   17,656
delay cells in every repair                     routed  +25.5   +9.4    1,794   17,608
==============================================  ======  ======  ======  ======  ========

Top
---

==============================================  ======  ======  ======  ======  ========
layout (flow's own timer)                       stage   setup   hold    hold    GRT
                                                        SS(ps)  FF(ps)  cells   overflow
==============================================  ======  ======  ======  ======  ========
signed off earlier (commit 85b4526)             routed  +26.9   +12.5   13,352  441
scan order, SRAM taps, delay cells everywhere   GRT     -20.7   +10.1   5,429   836
delay cells for the top's own paths, buffers    GRT     -3.8    +15.3   7,906   1,068
for the stream inputs
sample data branches without inner levels       GRT     +5.8    +5.2    7,755   1,068
scan order along each chain's own walk, new     routed  -9.3    +14.1   8,322   1,227
partition views
hold margins 10 ps, streams 15 ps further       routed  -12.0   +9.4    6,792   787
branches as built, margins as above             routed  +18.7   +9.9    7,640   1,080
(commit c9364e8)
delay cells everywhere, margins as above        routed  +8.3    +4.5    4,466   709
no earlier stream arrival, global routing       routed  +26.9   +14.1   4,292   1,637
mends only misses, last repair after routing
against sign-off's reference register, SRAM
lead 55 ps (commit db53aab)
SRAM taps timed at the pin                      routed  +2.9    +4.1    \-      1,902
SRAM taps through one buffer at the feeding     routed  +15.3   +14.2   4,188   1,383
net's driver, lead 70 ps (commit 21488d1)
the last repair also takes the shift-mode       routed  +15.3   +14.2   4,185   1,383
hold of the top's scan inputs (commit 5bc9b95)
==============================================  ======  ======  ======  ======  ========

The whole sign-off of the layout of commit db53aab failed one check, the
port skew of the stream interface::

  FAIL  clocks       14 of 16 items passed, 921 s
          fail port_skew/func/SS/clk: 0.053381 ns (at most 0.037035), u_seq_loader.word_q[1]$_DFFE_PP_/CLK at 0.7206, mean 0.6672; 13 of 792 port registers over

Three of the symbol buffer's SRAM clock buffers hung on one tree net, with
their long wires to the SRAMs, and the sequence loader's registers below
that net arrived 53 ps after the mean at SS. The taps now leave the tree
through one buffer at the feeding net's driver. The same measure in the
flow's extraction read 55.5 ps on the old layout and 22.8 ps at SS and
21.2 ps at FF on the new one; the SRAMs lead their registers by 70 ps in
place of 55 to make up for the extra buffer.

The next whole run of the top then missed the shift-mode hold of one scan
input by 6.4 ps (``scan_in[48]`` to the first flop of chain 48). The delay
cells that the tree step puts behind each chain input aim at the flop's
clock arrival estimated from placement; the last repair after routing now
also times those paths, against the mean arrival as the shift mode does.

The hold figures of the last repair are read against the reference
register that the earlier steps fixed; the repair's own figure against
sign-off's register was +14.0 ps. Flat timing on the layouts of commit
c9364e8 read +18.8 ps setup at SS and +9.8 ps hold at FF in the functional
mode.

With delay cells in every repair the top's stream inputs missed setup at SS
by up to 21 ps after the tree: their paths carry up to 130 ps of hold delay
at FF, which is 250 ps at SS, and the input budget of 300 ps, the OCV of
the 700 ps latency at SS (no common path is credited between the reference
register and the capturing one) and the uncertainty leave little more.
Removing the inner levels of the two sample-data branches put those
registers 40 ps ahead of the mean at FF and cut 400 cells, but the stronger
clock gate that it needs (ICGx5) missed the setup of ``smp_valid`` into its
enable by 13 ps, so the branches stay as the tree builds them.

What limits the top
-------------------

The top holds 4,185 hold cells against an aim of 3,000, after the three
attempts at its stream inputs above. Two classes stay large:

* the stream inputs (1,729, about two delay cells an input): the locked
  budget gives them 0 ps of minimum delay from the register nearest the
  mean, and the 10% of OCV on a clock latency of about 450 ps at FF that no
  common path offsets is 45 ps before any margin;
* the hop from the ingress data registers to the symbol buffer's write data
  and from the symbol buffer's read data into the middle stages (together
  about 550 on the layout of commit db53aab):
  both are copies without logic between two gated branches, so the 8 ps of
  uncertainty, the 10 ps margin and the OCV of the branches below their
  common point exceed the clock-to-output.

The partition's worst setup path no longer ends at the store's floor sums.
With the SRAM clocks ahead of their launching registers the store's read
leaves 430 ps, and the floor update (``floor_slot`` selecting among 720
floor-sum bits, then a 30-bit add) has +36 ps in the flow's routed timing.
The worst paths are now the lanes' row sums (``symbols`` to ``rows_q``,
+25.5 ps).

Not checked here: TT, and flat timing on the final layouts (the whole
sign-off run's own checks cover it).
