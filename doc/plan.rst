Puyo-RIMD plan
==============

Puyo-RIMD detects remote-interference reference signals in the uplink of a
5G TDD baseband SoC. Under atmospheric ducting the downlink of distant sites
reaches the uplink, and those sites transmit known reference sequences. The
block correlates the received samples of every antenna against 96 candidate
QPSK sequences loaded by firmware, sums the squared correlations over
antennas per candidate and symbol position, and at the end of each window
reports the strongest positions above a noise-derived threshold. The symbol
offset of a peak gives the ducting distance.

The block is built in ASAP7 at 1.35 GHz as four identical hardened correlator
partitions (``rimd_corr``, instances ``u_corr0`` to ``u_corr3``) under a
shared top (``rimd_top``). Ports, registers and behaviour are specified in
the Puyo-RIMD interface document, which this plan does not repeat.

Rates and sizing
----------------

A 96-PRB band has 1,152 subcarriers, received as 72 beats of 16
subcarriers. Three carriers of 64 antennas give 192 antenna-symbols per
35.7 us symbol, which is 48,195 cycles of ``clk``, so one antenna-symbol may
take 251 cycles on average.

Every lane tests one candidate against an antenna-symbol in 72 cycles, one
beat a cycle. The sequencer replays each antenna-symbol three times, once per
candidate slot, so a lane serves three candidates and the replay takes 216
cycles. That leaves 35 cycles per antenna-symbol, or 6,720 cycles per symbol,
for buffer swaps and the window close.

================================  ==========  ======================================
quantity                          value       derivation
================================  ==========  ======================================
lanes per partition (``LANES``)   8           set from the first synthesis
candidates                        96          4 partitions x 8 lanes x 3 slots
replay per antenna-symbol         216 cycles  3 slots x 72 beats
budget per antenna-symbol         251 cycles  48,195 / 192
SRAMs                             45          top 4 + 1, partitions 4 x (8 + 2)
group sum ``GI``, ``GQ``          22 bits     16 terms of 17 bits, up to 2^20
pass energy ``A``                 48 bits     72 x (2 x 2^40)
metric                            24 bits     saturating
floor sum                         30 bits     64 positions x (2^24 - 1) < 2^30
================================  ==========  ======================================

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - unit
     - level
     - function
   * - ingress
     - top
     - registers the sample stream at the north edge, writes the fill half of
       the symbol buffer, drops and counts malformed antenna-symbols
   * - symbol buffer
     - top
     - four 256x256 SRAMs as two 512-bit halves, one filling while the other
       is replayed
   * - sequencer
     - top
     - replays a half three times onto the broadcast bus, opens and closes
       windows, runs the ``RUN`` rise and the store clear, and holds new
       passes behind the drain progress of all partitions
   * - sequence loader
     - top
     - turns 256-bit sequence beats into eight 32-bit bank writes
   * - lane
     - partition
     - conjugate QPSK multiply, two 16-input adder trees, two squarers, sum
       over 72 groups, scale and saturate
   * - sequence bank
     - partition
     - one 256x32 SRAM per lane, word ``slot * 72 + beat``
   * - correlation store
     - partition
     - two 256x128 SRAMs, pipelined saturating read-add-write, floor sums on
       the store's write enable, clear and drain with credits
   * - decision unit
     - top
     - receive FIFOs, floor division, threshold, eight-entry peak list, report
       write-out
   * - host
     - top
     - AHB-Lite registers, configuration and status handshakes, report FIFO on
       the two-clock 64x64 register file, interrupt, reset synchronizers

Timing budget
-------------

At SS (0.63 V, 100 C) a scan flip-flop has a clock-to-output of about 105 ps
and a setup time of about 30 ps. With 25 ps of setup uncertainty, 5% late
derate on the data path and about 60 ps of clock skew and clock OCV across
gated branches, a flip-flop to flip-flop stage has about 480 ps for logic and
wire:

====================================  ========
item                                  ps
====================================  ========
period                                740.7
setup uncertainty                     -25
clock-to-output                       -105
setup                                 -30
derate on about 600 ps of data path   -30
skew and clock OCV                    -70
logic and wire                        480
====================================  ========

Every stage is pipelined to that figure at placement. SRAM outputs (218 ps,
240 ps with a 10% derate on the typical-only view) go straight into a
register, and SRAM inputs are driven from a register beside the macro pins
(50 ps setup and 50 ps hold).

The stream ports have 300 ps outside the block, so 415 ps remain inside
for the input pin to the first register, less the clock insertion. Both
streams are registered at the north edge, beside their pins.

Every partition input and output is registered at the pin, and the top
registers each interface again in a channel band about 8 um tall above the
partition. The hop between the two registers is at most about 120 um on M4
and M5, which costs about 65 ps with one repeater. An input of the partition
then takes 110 ps of clock-to-output with derate, 65 ps of wire and 30 ps of
skew, 205 ps in all, and an output takes 65 ps of wire, 30 ps of setup and
30 ps of skew, 125 ps. The partition's input and output delays are set to
250 ps against its mean clock arrival, which covers both and leaves the
partition about 465 ps for the path to or from its pin register.

The peak list inserts one metric a cycle: the threshold compare is a stage
ahead, and the insertion (eight 24-bit compares, position select and shift)
is one stage placed as a compact cluster.

Floorplan
---------

The outline is a rectangle of about 620 x 310 um (2:1). The four
partitions stand in a row along the south edge with 10 um channels. The strip
above them, about 95 um tall, holds the top logic. The symbol buffer,
sequencer and decision unit sit at the strip centre under the stream pins,
the sequence loader beside them, and the host and report FIFO at the west end
next to the AHB pins. The broadcast bus (512 bits westward and 512 eastward)
runs along the strip on M4 and M6.

Pins:

* North edge: the sample stream and the sequence stream in the uplink
  cluster's order from west to east: ``smp_`` control, ``smp_data`` from bit
  0 upward, then ``seq_``.
* West edge: AHB, ``irq``, clocks, resets and scan.

Each partition is about 144 x 208 um with every pin on its north edge. The
sequence banks stand in two columns on the west and east edges with their
pins facing inward, each lane beside its bank. The sample spine runs north to
south between the columns. The two store SRAMs sit at the south centre with
the store logic between them, and the drain returns north on a narrow bus.
Partitions start at 56% utilization and route on M1 to M5. The top routes
to M7 and crosses the partitions on M6 and M7.

Clocking
--------

=========  ============  ============  ======================================
clock      ``func``      ``shift``     source
=========  ============  ============  ======================================
``clk``    740.7 ps      10 ns         west edge, distributed along the strip
``hclk``   2,222 ps      10 ns         west edge, host only
=========  ============  ============  ======================================

The two clocks are asynchronous. They meet in three places, each behind
two-flip-flop synchronizers: the configuration handshake (``hclk`` to
``clk``), the status handshake (``clk`` to ``hclk``) and the report FIFO's
Gray-coded pointers. The resets cross the same way.

Each partition builds its own tree to a fixed insertion delay. The top
drives each partition's ``clk`` pin early by the latency in the partition's
timing view, so partition registers and the top's channel registers see the
same arrival and the boundary closes without hold buffers on every channel
bit. Lanes, the store logic and the decision unit have clock gates whose
test enable is ``scan_en``.

An SRAM needs 50 ps of hold on inputs that come straight from registers, so
each SRAM clock pin gets a buffer of its own, tapped from the register tree
ahead of the earliest register that writes it: by 45 ps at FF in a
partition and by 70 ps at the top, where the taps leave the tree through
one buffer at the feeding net's driver so that no tree net carries the long
wires to the SRAMs. A partition's functional inputs all leave channel
registers of the top, so their minimum input delay is the 20 ps that such a
register's clock-to-output at FF exceeds; scan and reset inputs have 0.

Clock trees
-----------

Release 1.0 reached the partition's registers through 12 or 13 cells (about
412 ps at SS) and the top's through 14 to 18 (about 730 ps). The depth came
from the clock gates: each RTL gate is the smallest cell, so the tree
builder put three to seven levels of its own behind it, and every other
branch was delayed to match the deepest. Release 1.1 keeps the RTL, the
outlines and the pins, and builds the trees as follows.

=====================  =====================================  =====================================
item                   partition                              top
=====================  =====================================  =====================================
root                   ``clk`` pin, north edge at x = 49 um   ``clk`` pin, west edge at y = 289 um
trunk                  tree builder's, M4 and M5              east along the strip, M5 to M7
rule                   double spacing on the half of the      double spacing on the half of the
                       levels nearest the root                levels nearest the root
tree cells             BUFx8 and BUFx12, SLVT                 BUFx8 and BUFx12, SLVT
clock gates            42, sized to ICGx8DC (SLVT) before     65, sized alike
                       the tree
skew limit             30 ps                                  60 ps
partition pins         \-                                     fed early by the partition's
                                                              insertion delay, a late pin through
                                                              a repeater chain of its own
SRAM clock pins        own SLVT buffer, 45 ps ahead at FF     own SLVT buffer, 70 ps ahead at FF
input registers        leaves of the registers that capture   as built
                       ``bc_``, ``ld_``, ``cfg_``,
                       ``part_id`` and ``dr_credit`` one
                       level up
=====================  =====================================  =====================================

A gate that is sized up drives its subtree's first level directly, and the
faster cells let the builder reach its slew aim with fewer, larger leaves.
Neither change alone shortens the tree much. Each gate stays where
placement put it, beside its enable logic and its registers. Every clock
cell that the flow adds after the tree is SLVT too, so that the whole tree
shares one ratio of SS to FF delay. A hand-built tree (root, branches by
quarters of the core, gates, mids and leaves at a fixed depth) was tried
first and dropped: unbalanced, it spread the registers' latency over 130 to
150 ps, and its long upper hops made the latest register no earlier than
the builder's tree.

The top's registers sit at the partition pins' arrival plus the partition's
insertion delay, so the top's latency follows the partition's and the
trunk's. Expected figures at SS: the partition's insertion delay about
300 ps (412 before) and the top's registers about 520 to 550 ps (730). The
hold cells that serve ports and scan hops between leaves follow the OCV
on the latency that the two ends do not share, so they are counted by class
on each layout (``make hold-report-LEVEL``). The tree's power is read from
sign-off on the layouts: SLVT cells take more energy per edge than LVT, so
fewer buffers need not save clock power. The aims are checked by ``make
clock-report-LEVEL``, the hold report and sign-off's figures.

The strip's cells crowded the horizontal layers between the partitions'
pins and the SRAMs, and global routing ended with 1,383 overflowed tracks
before detailed routing. Inside the frozen outline the strip now starts
4 um above the partitions (2 um before) and the SRAMs stand 10.8 um above
the strip's edge (8.16 um), so the partitions' pins and the channel
registers have more room. Global routing keeps 90% of M6 and M7 and 80% of
M2 to M5 (the platform keeps 75% of every layer), because over the
partitions and the SRAMs the top routes on M6 and M7 alone; placement still
sees the platform's share.
The register file, farthest from the bumps, stands 32 um above the strip's
edge (40 um before), 6 um nearer the bump row below it, which keeps the
top's IR drop on VDD at 1.80%.

Power
-----

The partition grid has rails on M1 and M2 and straps up to M5, with supply
pins on M5. Each strap's pin shape is cut into pieces of 5.4 um, the pitch of
the top's M6 straps, so that an abstract of the partition draws its current
along the strap as the cells under it do. The top grid has straps on M6 to
M9, reaches the partitions' M5 pins from M6, and is fed at points that stand
for the SoC's bump connections. M8 and M9 carry the bump current sideways and
take 30% of their layer for each net, the most that the 1 um spacing of wide
straps allows. The register file in the north-west corner, farthest from the
bumps, has M5 straps at half the pitch of those over the symbol buffer.

The static IR-drop limit of 2.5% is split 0.6% (4.2 mV of the 0.7 V supply)
to a partition and 1.9% (13.3 mV) to the top, because the top carries every
partition's current and the four symbol-buffer SRAMs draw about 2.9 W/mm2
(32 mW over 11,172 um2). SRAM power for the analysis is 2, 5, 8 and 1.5 mW
for the 256x32, 256x128, 256x256 and 64x64 macros.

Each lane enables its sequence bank only in a cycle in which it loads or
reads a word, and the store enables its SRAMs only to read, write or clear a
word. Clock gates open only while a beat or a result is in their pipeline. In
a partition, the spine and lane-pair gates open in the cycle in which a
broadcast beat moves into their registers. A lane's front-end gate is open
from the bank read of a beat until the beat has left the squarers, its
accumulator gate while a squared beat is added, and its result gate in the
four cycles after the last beat of a pass has been added. With both streams
idle and the lanes, store and drain finished, no bank or store SRAM is
enabled and every clock gate is closed (``scan_en`` low).

Test
----

Full scan uses every functional flip-flop, with separate chains for ``clk``
and ``hclk`` of at most 1,500 flip-flops each. The first synthesis gave
16,424 flip-flops in a partition, so it has 12 chains of about 1,370, and
the top has 9 ``clk`` chains and 1 ``hclk`` chain. The chains are stitched
by location after global placement and walked again behind the clock tree,
leaf by leaf, each keeping its flip-flops, so that a hop from one flip-flop
to the next rarely captures later than it launches. The ``shift`` mode holds
``scan_en`` and ``test_mode`` at 1. A spare-cell cluster is placed near the
store write control in each partition for the changes planned after netlist
freeze; the top has none.

RTL freeze
----------

The RTL is frozen as of commit fea0a10, whose last change made the drain
receive FIFO's entries a packed array so that the top's sign-off could read
it. From then on an RTL change needs a reason from a report, a review or a
failing test, and is recorded in ``runs/`` with that reason. One change has
been made since, in the host, so that a transfer that ``hresetn`` cuts has no
effect (commit e752ff1, run record ``hresetn-cut``). The outlines are
frozen with it: 147.96 x 212.49 um for the partition and 631.30 x 315.65 um
for the top.

ECO revision
------------

Two changes are approved after netlist freeze and are built as engineering
change orders on the signed-off layouts. The base revision ships without
them and the ECO revision has both. Each change may add or move at most 300
instances in its level's layout, new flip-flops join existing clock leaves
and scan chains, and the macros, pins and outline stay as they are. Both
changes therefore alter only the logic in front of existing registers,
except for one flip-flop in the partition that holds the window compare of
each pass. No register of the base netlists is removed.

Window gate
~~~~~~~~~~~

A pass at position ``p`` of a window of length ``W`` updates the store word
and the floor sum of each candidate only if ``p < W``. For ``p >= W`` the
word keeps its value, which is 0 since the drain of the previous window or
the store clear, and no floor sum grows. The floor sum ``F_c`` is then the
sum of the candidate's metrics at positions 0 to ``W - 1``, and
``floor_c = F_c / W`` (truncated) is its mean metric over the window, where a
position that received no antenna-symbol counts as 0. The divider is
unchanged and divides by the ``W`` that the decision unit latched with the
window.

The compare is made once a pass, when its last beat is in the pin registers,
and its result is held with the pass record:

=========================  =====================  ==============  ============================================
register                   block                  load enable     ECO D input
=========================  =====================  ==============  ============================================
``pass_inside`` (new)      ``rimd_corr``          ``pass_end``    ``{1'b0, bc_pos_pin} < cfg_win_len_pin``
``update_write``           ``rimd_corr_store``    every cycle     ``update_write_want & update_inside``
=========================  =====================  ==============  ============================================

``update_inside`` is the store's input from ``pass_inside``. It takes the
place of ``update_window_length``, which nothing read in the base revision.
``update_write`` drives the write enable of both store SRAMs, the enable of
the floor clock gate and the floor update condition, so the one gate removes
the store write and the floor update together (design review, R3). The
update's read, ``update_pending``, ``mem_enable`` and the write-data and
floor-delta registers are unchanged. In the write cycle of a dropped pass the
SRAMs are enabled without a write and read a word that no register captures,
because the arbitration never grants a read in the cycle that issues a
write.

``pass_inside`` is loaded with ``pass_position`` and held until the next
pass ends, which is after the pass's update, as the write address already
requires. Holding the one-bit result in place of the pass's 7-bit
``WIN_LEN`` gives the same write enable with one new flip-flop instead of
seven, and it takes the compare off the path into ``update_write`` (design
review, E4). The flip-flop joins the clock leaf and scan chain of
``pass_position``, so the chain holding it grows by one. Comparing the two
synthesized netlists gives 21 new instances: the flip-flop and 20 logic
cells for the compare, its load enable and the AND. The spare cluster at the
store write control holds 24 gates and no flip-flop, so the flip-flop is a
new instance. A compare against ``cfg_win_len_pin`` in the write cycle would
need no flip-flop, but it would be correct only because the sequencer starts
the next window's passes after the last update of the previous one, which
the partition's interface does not require (design review, E3).

Every pass is gated by the ``WIN_LEN`` that is present with its own last
beat. The sequencer presents the open window's length from the window's
first beat on and the closing window's length with the close, so each pass
uses the length of its own window, also when its update completes after
that window's close. The drain uses the length latched at the close. A
position between two lengths, such as 20 in a window of 6 followed by one of
40, is dropped in the first window and stored in the second.

Threshold rounding
~~~~~~~~~~~~~~~~~~

A metric ``M`` of candidate ``c`` at a position below ``W`` is offered when
``M > ceil(floor_c * T / 16)``. The base revision offers it when
``M >= floor(floor_c * T / 16)``. A metric equal to the rounded-up threshold
is therefore not offered, and with ``T`` = 0 or a floor of 0 only metrics of
at least 1 are offered.

The new rule is ``16 * M - P - 16 >= 0`` with ``P = floor_c * T``, where the
base rule is ``16 * M + 15 - P >= 0``. The four low bits of the metric row
and the two carry-ins can move the difference by -2 to +15 only, so 16 is
added to the product in bit 4 of its last row, which is always 0, and the
low bits of the metric row become 0. The threshold pipeline keeps its stages,
registers and final carry chain. In ``rimd_decision``:

=============================  ====================================================  ===============================================  =======================================
compressor                     base                                                  ECO revision                                     registers whose D input changes
=============================  ====================================================  ===============================================  =======================================
last product row, stage b      ``compress(level3_sum, level3_carry, b_row_q[3])``    third input ``b_row_q[3] ^ 37'h10``              ``c_sum_q[4]``, ``c_carry_q[5]``
difference, stage c            first input ``{9'd0, c_metric_q, 4'hF}``               first input ``{9'd0, c_metric_q, 4'h0}``          ``d_generate_q[0]``, ``d_propagate_q[0]``
=============================  ====================================================  ===============================================  =======================================

Bit 4 of the last row is inverted rather than set. Both add 16 to a row
whose bit 4 is 0, but the base netlist keeps a flip-flop for that bit, and
an OR would leave it unread, so synthesis would remove it, which a change on
the routed layout does not do. In bit 4 of the product compressor the third
input is therefore the inverted flip-flop output, which is always 1. Bits 0
to 3 of the difference lose a constant input. Comparing the two synthesized
netlists gives exactly the four registers above and 24 new logic cells. The
top's layout holds no spare cluster at the decision unit, so they are new
instances.

Let ``F`` be the floor at stage a, ``0 <= F <= 2^28`` after the clamp,
``T`` in [0, 255], ``M`` in [0, 2^24) and ``P = F * T <= 2^36 - 2^28``.
Sums are taken modulo 2^37, the width of the rows.

#. Each 3:2 compressor keeps the sum of its inputs, so the base rows give
   ``S + C = P``.
#. ``b_row_q[3]`` is ``level2_carry[1]``, the majority of
   ``level1_carry[1]``, ``partial[6]`` and ``partial[7]`` (zero below bits 5,
   6 and 7) shifted left by one, so it is zero below bit 7. Inverting bit 4
   adds exactly 16, and ``S + C = P + 16``.
#. The difference stage forms ``X + ~S + ~C + 2`` with ``X = 16 * M``, which
   is ``V = 16 * M - P - 16``.
#. The exact value ``v = 16 * M - P - 16`` lies between
   ``-2^36 + 2^28 - 16`` and ``2^28 - 32``, inside [-2^36, 2^36), so bit 36
   of ``V`` is the sign of ``v`` and a metric is offered exactly when
   ``v >= 0``.
#. ``v >= 0`` is ``M - 1 >= P / 16``, which for the integer ``M - 1`` is
   ``M - 1 >= ceil(P / 16)``, that is ``M > ceil(P / 16)``.

With ``F`` = 0 or ``T`` = 0, ``v = 16 * M - 16`` and exactly the metrics of
at least 1 are offered. With ``M`` = 0, ``v = -P - 16`` is negative and
nothing is offered, as ``0 > ceil(P / 16)`` never holds. A quotient ``q`` of
2^28 or more (up to 2^30 - 1) reaches stage a as 2^28. For ``T >= 1`` both
``ceil(q * T / 16)`` and ``ceil(2^28 * T / 16)`` are at least 2^24, above
every metric, and for ``T`` = 0 both thresholds are 0, so the decision equals
the rule on the unclamped floor for every floor in [0, 2^30). The clamp is
part of this proof. Without it the 37-bit difference wraps once
``F * T > 2^36 - 16``, and a floor of 2^29 - 1 with ``T`` = 255 would offer
``M`` = 0. The base form depends on the clamp in the same way.

Interface differences
~~~~~~~~~~~~~~~~~~~~~

No port, register, record field or reset value changes. The interface
document describes the base revision, and the patches change it in these
places for the ECO revision:

====================================  ============================================================  ==================================================================================
section                               base revision                                                  ECO revision
====================================  ============================================================  ==================================================================================
Correlation                           positions at or beyond ``WIN_LEN`` are updated and counted     an antenna-symbol at or beyond its window's ``WIN_LEN`` changes neither the word nor ``F``
Report, floor                         ``floor_c = F_c / W``                                          ``F_c`` holds positions below ``W`` only, so ``floor_c`` is the mean over the window
Report, threshold                     ``thr_c = (floor_c * T) >> 4``, offered if ``M >= thr_c``      ``thr_c = (floor_c * T + 15) >> 4``, offered if ``M > thr_c``
Partition ports, ``cfg_win_len``      ``WIN_LEN`` of the open window                                 also taken with the last beat of each pass
Broadcast                             every pass adds its energy                                     only a pass whose ``bc_pos`` is below ``cfg_win_len`` at ``bc_last``
Store update, clear and drain         one write enable for the read-add-write and floor sums        that enable is low for a pass at or beyond its ``cfg_win_len``, taken at the last beat
====================================  ============================================================  ==================================================================================

At the partition ports the floor-sum items carry the smaller sums, and the
metric items and their order are unchanged. At the top the floor field of a
peak record carries the new floor.

Model and expected results
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model holds both rules behind two options,
``store_beyond_window`` (false in the ECO revision) and
``threshold_round_up`` (true), and the case generator sets both with
``--eco``. The model does not change. Of the existing runs, four expect other
records in the ECO revision:

==================  ==============================  ========================
run                 changed by                      records read, base/ECO
==================  ==============================  ========================
``windows``         both rules                      75 / 62
``random_2``        both rules                      166 / 158
``random_1``        window gate                     115 / 115
``ingress_errors``  window gate (``WIN_LEN`` 1)     27 / 27
==================  ==============================  ========================

The other runs expect the same records. In ``reset_insert`` the resets fall
while the decision unit offers position 18 of a drain, whose metrics are 0
in the base revision's run, and the ECO revision offers no metric of 0. The
ECO revision's run therefore opens each drained window with a quiet
antenna-symbol at position 0 and adds noise that grows fourfold from
position 14 to 24, so that the peak list inserts in the cycles before every
reset (design review, E6).

The partition's unit bench presents each window's length from the window's
first pass on, and both unit benches hold both rules in their references
behind a parameter, which the patches set to the ECO rule. The partition's
bench has a window of 5 whose last pass, at position 4, is followed by the
close in the next cycle and by a length of 3 one cycle after the close. The
held compare keeps that pass, and a compare in the write cycle would drop it
(design review, E3). The decision unit's bench has one-position windows of
edges: floors near 2^24, near 2^28, above the clamp and just below the floor
whose threshold passes 2^24 - 1, ``T`` of 0, 1, 15, 17 and 255, and metrics
at ``floor(P / 16)``, ``ceil(P / 16)`` and ``ceil(P / 16) + 1`` with and
without a remainder, with 0 and with 2^24 - 1. Six candidates a window carry
them, so the peak list shows every offer.

Directed runs
~~~~~~~~~~~~~

Two runs separate the revisions, each on one rule only. Both are in the base
tree with the base records and in the bench lists of both revisions, which
hold them as one run, ``separating``.

``thresh_round`` uses ``WIN_LEN`` 1, so that every floor equals its metric,
and ``SCALE`` 24 with matched rows at low amplitude, so that metrics stay
below 64. Each edge has a window of its own:

* With ``T`` = 1.0 every metric equals its threshold and the product has no
  remainder. The base revision reports eight peaks, the ECO revision none.
* With ``T`` = 15/16 a metric ``M`` from 1 to 15 equals
  ``ceil(15 * M / 16)`` with a remainder of ``16 - M``, so only the base
  revision offers it. Four candidates lie above their rounded-up thresholds
  and are offered in both. At most seven metrics may reach 16, or the list
  would hold none of the edge metrics (design review, E2).
* With ``T`` = 0 three metrics are above 0, so metrics of 0 fill the rest of
  the base revision's list and are absent from the ECO revision's.

``window_floor`` uses ``THRESH`` 1.5 and windows of 6, 40, 6, 4 and 64
positions, in this order. In the first, a candidate's signal at an inside
position is offered only in the ECO revision, because the same candidate is
strong at position ``W`` and beyond and the base floor counts those. The
window of 40 after 6 has signals at 6, 20 and 39 and at 40 and 63. The
following window of 6 puts a strong signal of one candidate at 20, which
must not raise that candidate's floor. The window of 4 saturates energies and
a metric at position 10, beyond it, and the window of 64 is the same in both
revisions. Every peak record carries its floor, so each window also checks
the floor sums.

The generator builds each run under the four combinations of the model's
options, splits its records into windows and stops unless all of these
hold:

* the records change with the run's own rule and not with the other;
* every edge window differs between the revisions, and the last window of
  ``window_floor`` does not;
* each half-built form of the rule changes the windows aimed at it.

======================  =============================================  ===============
run                     half-built form                                windows changed
======================  =============================================  ===============
``thresh_round``        16 added to the product only (``M > floor``)   15/16
``thresh_round``        metric row ending in 0 only (``M >= ceil``)    all three
``window_floor``        gate with the previous window's length         40, second 6
``window_floor``        gate with ``p <= W``                           40
``window_floor``        gate on the store write only                   first 6, second 6, 4
======================  =============================================  ===============

Each revision must fail the other's records in every run whose records
differ, and each unit bench must fail with the other rule:

================  ======================  ==========================================================================================================
RTL               records                 outcome
================  ======================  ==========================================================================================================
base              base                    pass
base              ECO                     fail in ``windows``, ``random_1``, ``random_2``, ``ingress_errors``, ``thresh_round``, ``window_floor``
ECO revision      base                    fail in the same six runs
ECO revision      ECO                     pass
================  ======================  ==========================================================================================================

Building the revisions
~~~~~~~~~~~~~~~~~~~~~~

The files under ``rtl/`` stay frozen. The ECO revision is a copy of the
tracked files with two patches applied in order, each a unified diff that
``patch`` applies with no fuzz, so a patch that no longer fits stops the
build.

* ``eco/rimd_corr.patch``, against the base commit, adds ``pass_inside`` in
  ``rimd_corr``, changes the ``update_write`` input and the gate input of
  ``rimd_corr_store``, the interface text of the window gate and the rule of
  the partition's unit bench.
* ``eco/rimd_top.patch``, against the base commit with the partition's patch
  applied, changes the two compressor inputs in ``rimd_decision`` and the
  comment above them, the interface text of the threshold, the rule of the
  decision unit's bench and the stimulus of ``reset_insert``. Both patches
  change neighbouring items of the interface's Report list, so the top's
  patch does not apply to the base files alone (design review, E1).

Neither patch changes the design descriptions, since the bench lists are
the same in both revisions. ``make eco-tree`` copies the tracked files into
``build/eco/src``, applies the two patches in this order and writes the ECO
revision's cases there with ``gen_cases.py --eco``. ``make eco-bench`` runs
every run of the ECO bench lists and both unit benches in the copy, and
``make eco-cross`` runs the six runs of the table above and both unit
benches on each revision against the other's records and rule, and passes
only if each of them fails. Synthesis, the equivalence check of the changed
layouts and sign-off of the ECO revision run inside the copy with its own
build folder. The copy's ``rimd_top`` instantiates the patched
``rimd_corr``, and the ECO top is laid out on the ECO partition's views, so
the top is signed off with the changed partition inside.

Speed grade 1.45 GHz
--------------------

The SoC's faster bin runs ``clk`` at 1.45 GHz (689.6 ps). The grade is a
derivative of the base revision, built from the same main: the same RTL,
outlines, pin positions, port budgets, uncertainty, derates, layer limits,
SLVT share, modes, scan and clock gating. Its levels are signed off as
``rimd_corr_f145`` and ``rimd_top_f145`` (module names ``rimd_corr`` and
``rimd_top``). The 1.35 GHz block stays the product, and the ECO revision
is not built at this grade.

How the grade is built
~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=f145 TARGET`` runs the same level rules into a build folder of
its own, ``build/f145`` (``flow/grade/grade.mk``), and ``make
signoff-f145`` builds and signs off both levels and runs the grade's own
checks. What differs from the 1.35 GHz build:

* Each level's functional SDC is written into the grade's build folder by
  ``scripts/grade_sdc.py`` from the level's SDC under ``constraints/``, with
  the ``func`` period of ``clk`` that the grade's sign-off configuration
  takes from its limits. Nothing else in it changes, and the ``shift``
  SDC is the level's own, so there is no second copy to keep in step.
* The stock flow reads ``flow/grade/LEVEL.mk``, which includes the level's
  settings and names the grade's netlist and SDC; anything the grade sets
  beyond them stands there with its reason.
* The top is synthesized and laid out against the grade partition's timing
  views, and the grade's sign-off configurations read the grade's folder.
* The 1.35 GHz levels' stage stamps do not see any of these files, so the
  layouts of release 1.1 are not rebuilt by the grade.

Budget
~~~~~~

=========================================  ========  =========
item (ps, SS)                              1.35 GHz  1.45 GHz
=========================================  ========  =========
period                                     740.7     689.6
setup uncertainty                          -25       -25
clock-to-output (measured 66 to 77)        -75       -75
setup (measured 23 to 38)                  -30       -30
derate on the data path                    -28       -28
skew after the common path (3 to 27)       -10       -10
logic and wire                             573       522
=========================================  ========  =========

Measured at the grade's period on the release 1.1 layouts (run record
``grade-measure``), the worst paths carry 550 to 583 ps of cells and 2 to
7 ps of wire. The partition misses by up to 23.1 ps on 170 endpoints, all
flip-flop to flip-flop inside the lanes, the store and the sample pairs;
the top alone misses on one stream input (10.5 ps), and flat timing shows
the partitions' 680 endpoints and that input. Wire is under 7 ps on every
worst path, so the lever is cell delay. The skew left after the common
path is 3 to 12 ps in the lanes but 22 and 27 ps on the store's and the
sample pairs' worst paths, nearly their whole deficit.

Means by class
~~~~~~~~~~~~~~

At SS a NAND2 or NOR2 is about 15 to 20% faster in SLVT than in LVT and 31
to 39% faster than in RVT (the kit's SS tables at mid slew and load). At
TT, where sign-off reads power, an SLVT gate leaks about 10 nW against 1
nW in LVT: the partition's 6.7% SLVT share is worth well under 1 mW, so
Vt costs almost no power here. The grade's dynamic power follows the
clock (1.45/1.35), which the aim of 571 mW allows for with 5% to spare.

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 27 18 22

   * - class (worst path)
     - failing
     - worst (ps)
     - means
     - gain expected (ps)
     - cost
   * - lane squarers (18 cells: 7 LVT, 5 RVT, 6 SLVT)
     - 50 a partition
     - -23.1
     - synthesis at 689.6 ps, then the flow's repair at 689.6 ps: Vt (to SLVT) and sizing
     - 40 to 70 (12 of 18 cells not SLVT)
     - leakage under 0.1 mW a partition
   * - lane sum over groups (23 cells: 15 SLVT)
     - 27
     - -21.0
     - the same
     - 20 to 30 (8 of 23 not SLVT)
     - as above; useful skew on the ``low_total`` leaves if short
   * - store read-add-write (22 cells: 17 SLVT)
     - 38
     - -22.8
     - the same; synthesis at the shorter period for the subtraction and the floor adder
     - 10 to 20 from Vt (5 of 22 not SLVT), the rest from synthesis
     - as above; useful skew on ``floor_delta``, ``floor_sum`` and ``mem_write_data`` leaves if short, with their next stage's setup and hold counted
   * - sample fan-out tree (20 cells: 10 LVT)
     - 30
     - -20.6
     - the same
     - 30 to 40 (11 of 20 not SLVT)
     - as above
   * - lane row sums (9 cells: 7 RVT)
     - 25
     - -4.4
     - the same
     - over 30 (7 of 9 RVT)
     - as above
   * - stream ports at the top (6 cells)
     - 1
     - -10.5
     - repair at 689.6 ps on the input's path (an AND5 with a 100 ps output slew and a rebuffer); budget and pins unchanged
     - about 20, from the AND5 and the rebuffer
     - hold at FF on the stream inputs, which hold 2,218 of the top's hold cells
   * - partition pins, SRAM inputs and outputs, clock gates, peak list
     - 0
     - \-
     - none; at 1.35 GHz the boundary paths had +99.6 ps (into) and +72.6 ps (out of) flat, about +48 and +21 ps at 689.6 ps
     - \-
     - \-

The floorplan, the grids and the trees stay as in release 1.1, since wire
is under 7 ps on every worst path. Useful skew is held back for the store
and the sum over groups, the two classes whose paths are already mostly
SLVT, and for the sample pairs, whose worst path loses 27 ps to skew. It is
used only if the first layout leaves them short, and its cost is then
counted on the next stage too (``total`` after ``low_total``, the floor
sum after ``floor_delta``), with the hold cells by ``make
hold-report-LEVEL``.

Synthesis reads the grade's SDC, so it maps for 689.6 ps. Its estimate of
the worst path was 21 ps better than that of the release 1.1 netlist at
the same period, for 801 more cells (60,558) and 0.3% more area. Repair
then aims at 15 ps of setup in the partition and 10 ps at the top
(``flow/grade/LEVEL.mk``), because flat timing read 4 ps less than the
partition's own sign-off on release 1.1.

Costs and risks
~~~~~~~~~~~~~~~

* Power: about 506.2 x 1.45/1.35 = 543.7 mW from the clock, plus what
  sizing adds in capacitance; the aim is 571 mW. Sign-off reads power on
  the bench's workload at the SDC's period, so the grade's configurations
  run the workload at 689.6 ps.
* IR drop scales with the current: about 0.37% in a partition (limit
  0.5%) and about 1.93% at the top (limit 2.0%). At the top the limit is
  reached near 561 mW, before the power aim, so it is the tightest figure
  of the grade. Power and drop are read on the first routed top; if the
  drop is too high, the straps over the register file and the symbol
  buffer are the means, inside the frozen outline, with the overflow
  checked at global route.
* Hold: faster cells shorten the short paths too, so hold cells can rise
  above release 1.1's 1,800 and 3,108, which are also the aims. The hold
  margins and the trees stay as they are, and the cells are counted by
  class on each layout.
* Cells: the 801 cells that synthesis adds and the repair at a shorter
  period put the partition's routed count of 67,578 at risk.
* The SLVT share stays far under 35%. The project's ``check-slvt`` reads
  it on the synthesized netlist and the placed layout, and
  ``check-slvt-routed`` on the routed one, since repair after placement
  adds SLVT.

Aims and attempts
~~~~~~~~~~~~~~~~~

The grade must give SIGNOFF PASS at both levels, flat timing met at SS and
hold at FF in both modes, and scan shift through every chain. Its aims are
+10 ps of setup at SS and of hold at FF at each level and flat, at most
571 mW, and no more routed and hold cells than release 1.1, level by
level. The aims that sign-off has a figure for (setup, hold, power) are
goals in the grade's configurations, and ``make GRADE=f145
check-grade-aims`` judges flat slack, hold cells and routed cells. An aim
that three attempts miss keeps its best figure as the bound, with the
reason in the pending list, as in release 1.1. The first layout changes
the period and the repair margins alone and is judged at placement and
global route; later attempts take the measured classes that remain, and
each is recorded with its paths.

The first layout met every class of the measurement but left the
partition's hold 0.13 ps short of the aim, with 554 more hold cells than
release 1.1, behind a tree two levels deeper. The release layout builds
the partition's tree with sink clusters of at most 30 um and repairs hold
to 12 ps, which took the partition to 1,018 hold cells; its routed cells
stay 591 above release 1.1's (run record ``grade-layout``).
