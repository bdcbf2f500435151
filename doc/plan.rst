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
bit. SRAM clock pins join the register tree. Lanes, the store logic and the
decision unit have clock gates whose test enable is ``scan_en``.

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
word. Clock gates open only while a beat or a result is in their pipeline.
With both streams idle and the lanes, store and drain finished, no bank or
store SRAM is enabled.

Test
----

Full scan uses every functional flip-flop, with separate chains for ``clk``
and ``hclk`` of at most 1,500 flip-flops each. The first synthesis gave
16,424 flip-flops in a partition, so it has 12 chains of about 1,370, and
the top has 9 ``clk`` chains and 1 ``hclk`` chain. The ``shift`` mode holds
``scan_en`` and ``test_mode`` at 1. Spare-cell clusters are placed near the
store write control in each partition and near the decision unit's threshold
logic, for the two changes planned after netlist freeze.

RTL freeze
----------

The RTL is frozen as of commit fea0a10, whose last change made the drain
receive FIFO's entries a packed array so that the top's sign-off could read
it. From then on an RTL change needs a reason from a report, a review or a
failing test, and is recorded in ``runs/`` with that reason. The outlines are
frozen with it: 147.96 x 212.49 um for the partition and 631.30 x 315.65 um
for the top.
