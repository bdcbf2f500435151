Puyo-RIMD interface
===================

Puyo-RIMD correlates the received uplink samples of every antenna against
firmware-loaded QPSK reference sequences and reports, once per window, the
strongest candidate and symbol positions above a noise-derived threshold.
This document gives everything that is seen at the ports and registers of the
two levels, ``rimd_top`` and the correlator partition ``rimd_corr``. The
bit-exact reference model in ``model/`` follows it.

Parameters
----------

===============  =======  ==================================================
name             value    meaning
===============  =======  ==================================================
``LANES``        8        lanes per partition, candidates per slot
``SLOTS``        3        candidate slots per lane
``PARTS``        4        partitions
``BEATS``        72       beats per antenna-symbol
``POSITIONS``    64       symbol positions held by the correlation store
===============  =======  ==================================================

There are ``PARTS * LANES * SLOTS`` = 96 candidates. Candidate ``c`` is served
by partition ``c / (3 * LANES)``, lane ``(c % (3 * LANES)) / 3`` and slot
``c % 3``.

Clocks and resets
-----------------

============  ======================================================  =======================
port          function                                                 period (``func``)
============  ======================================================  =======================
``clk``       core clock                                               740.7 ps
``hclk``      AHB-Lite clock, asynchronous to ``clk``                  2,222 ps
``rst_n``     core reset, asynchronous assertion, active low           
``hresetn``   AHB reset, asynchronous assertion, active low            
============  ======================================================  =======================

Both resets are synchronized in their own domain by two flip-flops, and each
domain also receives the other domain's reset through a further two-flop
synchronizer. All reset actions are synchronous to the receiving clock, so
both clocks must run while a reset is applied.

Minimum reset lengths, with both clocks running:

* ``rst_n`` low for at least 16 ``clk`` periods and at least 6 ``hclk``
  periods, which is 18 ``clk`` periods at the ``func`` frequencies.
* ``hresetn`` low for at least 6 ``hclk`` periods and at least 8 ``clk``
  periods.

These lengths cover the synchronizers on both sides, the partition reset
register and the handshakes that each reset abandons.

What each reset does
~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone:

* Every core register returns to its reset value. The core is stopped
  (``RUN`` = 0 in the core), the symbol buffer is empty, the store is marked
  for clearing, and any window in progress is discarded.
* ``smp_ready`` and ``seq_tready`` are low from the second ``clk`` edge after
  ``rst_n`` falls until 5 ``clk`` cycles after the synchronized reset
  releases.
* Position tracking starts afresh, so the first antenna-symbol accepted after
  the reset opens no window.
* The report FIFO is emptied on both sides. ``FIFO_LEVEL`` reads 0 once the
  reset has reached the ``hclk`` side.
* The configuration handshake and the status handshake are abandoned on both
  sides. The AHB registers keep their values. Once both sides are out of
  reset, the host sends its complete current configuration (``RUN``,
  ``WIN_LEN``, ``SCALE``, ``THRESH``) once. The core stays stopped until that
  transfer arrives, and then follows it: with ``RUN`` = 1 in the host register
  the core performs a ``RUN`` rise (see Run control).
* While the ``hclk`` side sees the core in reset (``HOST_STATUS.core_reset``
  = 1), a write to ``CTRL`` and a read of ``CORE_STATUS``, ``DROP_COUNT`` or
  ``WINDOW_COUNT`` completes with an ERROR response and has no effect. Every
  other access completes normally.

``hresetn`` alone:

* Every ``hclk`` register returns to its reset value, so ``CTRL.RUN`` reads 0
  and the configuration registers read their reset values.
* The report FIFO is emptied on both sides, and the handshakes are abandoned
  on both sides.
* Once both sides are out of reset, the host sends its complete
  configuration, now the reset values, so a running core receives ``RUN`` = 0
  and stops after its current antenna-symbol. The partial window is
  discarded.
* A window whose report write-out meets ``hresetn``, or that closes while
  ``hresetn`` is low, is written whole after the reset or not at all, and one
  not written may be counted as dropped.
* The core's counters and the store are not reset.
* The stream ports and the sequence loader are not affected, so a packet in
  progress loads whole.

Both resets together give the power-on state.

AHB port and reset
~~~~~~~~~~~~~~~~~~

The AHB port follows AHB-Lite with these rules at reset.

* The address phase is captured in flip-flops that the synchronized
  ``hresetn`` does not hold. The captured-valid flip-flop is cleared at every
  ``hclk`` edge at which the ``hresetn`` pin is low.
* While a captured transfer waits and the logic behind the port is in reset,
  ``ahb_hreadyout`` is low. It is high at every other time outside a data
  phase that the port extends.
* So a transfer whose address phase is sampled in the first ``hclk`` cycle
  after ``hresetn`` rises is held with ``ahb_hreadyout`` low until the port
  logic leaves reset, and is then performed. A transfer in its data phase when
  ``hresetn`` falls is cancelled: ``ahb_hreadyout`` is high one ``hclk`` edge
  after the pin is seen low, and the transfer has no effect. A transfer takes
  effect at the edge at which it completes, and no configuration transfer
  leaves at an ``hclk`` edge at which the pin is low.
* A transfer that the port has accepted is never performed twice.

Streams
~~~~~~~

No port accepts a transfer while the logic behind it is in reset (see What
each reset does). A beat offered in the first cycle in which ``smp_ready`` is
high is accepted normally.

Top ports
---------

=================  =====  ====  ============================================
port               dir    bits  description
=================  =====  ====  ============================================
``clk``            in     1     core clock
``rst_n``          in     1     core reset, low active
``hclk``           in     1     AHB clock
``hresetn``        in     1     AHB reset, low active
``smp_valid``      in     1     sample beat valid
``smp_ready``      out    1     sample beat accepted when high with valid
``smp_data``       in     512   16 subcarriers, I in ``[32*i +: 16]``, Q in ``[32*i+16 +: 16]``, two's complement
``smp_antenna``    in     8     carrier times 64 plus antenna, 0 to 191
``smp_symbol``     in     6     symbol position
``smp_last``       in     1     marks beat 72 of an antenna-symbol
``seq_tvalid``     in     1     sequence beat valid
``seq_tready``     out    1     sequence beat accepted
``seq_tdata``      in     256   128 QPSK symbols, two bits each, subcarrier 0 in bits 1:0
``seq_tdest``      in     7     candidate number
``seq_tlast``      in     1     marks beat 9 of a packet
``ahb_hsel``       in     1     AHB-Lite slave select
``ahb_haddr``      in     12    byte address
``ahb_htrans``     in     2     transfer type
``ahb_hwrite``     in     1     write
``ahb_hsize``      in     3     transfer size, only 32-bit (2) is supported
``ahb_hwdata``     in     32    write data
``ahb_hready``     in     1     bus ready
``ahb_hreadyout``  out    1     slave ready
``ahb_hresp``      out    1     1 for ERROR
``ahb_hrdata``     out    32    read data
``irq``            out    1     level interrupt, ``hclk`` domain
``scan_en``        in     1     scan shift enable
``test_mode``      in     1     test mode, 1 in the ``shift`` mode
``scan_in``        in     58    scan chain inputs
``scan_out``       out    58    scan chain outputs
=================  =====  ====  ============================================

Scan chains 0 to 47 pass through the partitions (partition ``k`` holds chains
``12*k`` to ``12*k+11``), chains 48 to 56 hold the top's ``clk`` flip-flops and
chain 57 the ``hclk`` flip-flops. In the RTL the scan outputs are 0. The
chains are stitched in the layout.

Sample stream
~~~~~~~~~~~~~

A beat transfers when ``smp_valid`` and ``smp_ready`` are both high at a
``clk`` edge. An antenna-symbol is the run of beats up to and including the
beat with ``smp_last``. Its antenna number and symbol position are those of
its first beat. Beat ``b`` (0 to 71) carries subcarriers ``16*b`` to
``16*b+15``.

An antenna-symbol is dropped, and ``DROP_COUNT`` incremented (saturating at
65,535), when its beat count is not 72 or its antenna number is above 191. A
dropped antenna-symbol has no other effect. An antenna-symbol that is not
dropped is called accepted.

While the core is stopped (``RUN`` = 0 in the core, or a ``RUN`` rise still
waiting or clearing the store) beats are taken and discarded, with
``smp_ready`` high, so the uplink is never stalled by a stopped detector.
Dropped antenna-symbols are counted in ``DROP_COUNT`` also while the core is
stopped.
While running, ``smp_ready`` is low only when both symbol buffer halves hold
an antenna-symbol not yet fully replayed, during a window close, or while a
new window waits for the drain (see Window close).

Sequence stream
~~~~~~~~~~~~~~~

A packet is nine beats of 256 bits for candidate ``seq_tdest``, with
``seq_tlast`` on the ninth. Symbol ``n`` (0 to 1,151) of the candidate is in
bits ``[2*(n%128)+1 : 2*(n%128)]`` of beat ``n/128``. ``seq_tdest`` is taken
from the first beat of a packet. A packet whose ``seq_tdest`` is 96 or more,
or whose beat count is not nine, writes the banks for the beats it has and is
otherwise ignored, so firmware must send whole packets.

``seq_tready`` is high only while the core is stopped, no ``RUN`` rise is
pending or clearing, and the loader can take a beat. The loader takes one
beat every eight ``clk`` cycles at most (eight bank words a beat). A rise of
``RUN`` waits for the loader to finish its current packet (see Run control),
so ``seq_tready`` stays high until ``seq_tlast`` of a packet that had started
before the rise.

The QPSK symbol with bits ``b1 b0`` is ``s = (1 - 2*b0) + j*(1 - 2*b1)``.

AHB registers
-------------

Every register is 32 bits wide at a word address. Only word accesses
(``ahb_hsize`` = 2) are defined. Unused bits read 0 and ignore writes. A read
or write of an address not listed reads 0, ignores the write and answers
OKAY. Each access takes one wait state, so ``ahb_hreadyout`` is low for the
first cycle of every data phase and high in the second.

==========  ===================  ====  ========  ===========================================
address     name                 type  reset     fields
==========  ===================  ====  ========  ===========================================
``0x000``   ``ID``               RO    see text  ``0x52494D44``
``0x004``   ``CTRL``             RW    0         bit 0 ``RUN``, bit 1 ``CLOSE`` (write 1 for a window close, reads 0)
``0x008``   ``WIN_LEN``          RW    64        bits 6:0, window length in positions
``0x00C``   ``SCALE``            RW    16        bits 4:0, energy right shift
``0x010``   ``THRESH``           RW    0x30      bits 7:0, ``THRESH_MULT``, unsigned, four fraction bits
``0x014``   ``IRQ_EN``           RW    0         bit 0, interrupt when the report FIFO is not empty
``0x018``   ``HOST_STATUS``      RO    0         bit 0 report available, bit 1 configuration transfer pending, bit 2 ``core_reset``
``0x01C``   ``CORE_STATUS``      RO    0         bit 0 running, bit 1 ``RUN`` rise pending or clearing, bit 2 loader busy, bit 3 drain or report write-out active
``0x020``   ``DROP_COUNT``       RO    0         bits 15:0, antenna-symbols dropped by ingress, saturating
``0x024``   ``WINDOW_COUNT``     RO    0         bits 15:0, windows reported, wrapping
``0x028``   ``FIFO_LEVEL``       RO    0         bits 6:0, report entries readable, 0 to 64
``0x030``   ``REPORT_LO``        RO    0         bits 31:0 of the oldest report entry, 0 when empty
``0x034``   ``REPORT_HI``        RO    0         bits 63:32 of the oldest entry; the read removes the entry
==========  ===================  ====  ========  ===========================================

A write whose bits 6:0 are 0 stores 1 in ``WIN_LEN``, and one whose bits 6:0
are above 64 stores 64.

``irq`` is ``IRQ_EN`` and "report available" (``FIFO_LEVEL`` > 0), from a
register in the ``hclk`` domain.

``CORE_STATUS``, ``DROP_COUNT`` and ``WINDOW_COUNT`` are copies that the
core sends continuously through the status handshake, so they lag the core by
up to about 20 ``hclk`` cycles. ``CORE_STATUS`` bit 3 can be low for a few
cycles between a drain and a close that waits for it.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Any write to ``CTRL``, ``WIN_LEN``, ``SCALE`` or ``THRESH`` marks the
configuration pending (``HOST_STATUS`` bit 1). The host sends the complete set
(``RUN``, ``WIN_LEN``, ``SCALE``, ``THRESH`` and a close request) whenever it
is pending and no transfer is in flight. Writes that arrive while a transfer
is in flight are carried by the next one, and writes between two transfers
are merged, so the core sees the last written values. A ``CLOSE`` write sets
a close request that the next transfer carries, once. In the core,
``WIN_LEN``, ``SCALE`` and ``THRESH`` take effect at the next window start,
``RUN`` as described under Run control, and a close request closes the
current window if the core is running and a window has started (it is
ignored otherwise). When a transfer carries a ``RUN`` fall and a close
request, the fall is applied first, so the open window is discarded and the
request ignored.

Report FIFO
~~~~~~~~~~~

The report FIFO holds 64 entries of 64 bits. The core writes it, and firmware
reads ``REPORT_LO`` and then ``REPORT_HI`` of the oldest entry. Reading
``REPORT_HI`` removes the entry. With the FIFO empty both read 0 and nothing
is removed. Two entry kinds exist.

Peak record (bit 63 = 0):

=======  ================================================================
bits     field
=======  ================================================================
63       0
62:61    window number, low two bits
60:54    candidate
53:48    symbol position
47:24    floor of the candidate, saturated to 24 bits
23:0     metric
=======  ================================================================

End-of-window record (bit 63 = 1):

=======  ================================================================
bits     field
=======  ================================================================
63       1
62:61    window number, low two bits
60       overflow: one or more earlier windows were dropped
59:56    number of peak records of this window written before it, 0 to 8
55:40    dropped windows since the last end-of-window record written, saturating at 65,535
39:16    0
15:0     window number
=======  ================================================================

The window number counts reported windows from 0 after ``rst_n``, and
``WINDOW_COUNT`` holds the number of the next window.

Processing
----------

Correlation
~~~~~~~~~~~

For each accepted antenna-symbol at position ``p`` while a window is open,
each candidate ``c`` with sequence ``s_c`` gets an energy ``E``. For group
``g`` (0 to 71) and subcarrier ``k = 16*g + i``:

* ``yI = a*I + b*Q`` and ``yQ = a*Q - b*I``, with ``a = 1 - 2*b0`` and
  ``b = 1 - 2*b1`` of symbol ``s_c[k]`` (the product with the conjugate).
* ``GI = sum over i of yI`` and ``GQ = sum over i of yQ``, exactly (22 bits, since 16 x 2^16 = 2^20 needs a sign bit above it).
* ``A = sum over g of (GI^2 + GQ^2)``, exactly (48 bits).
* ``E = min(A >> SCALE, 2^24 - 1)``.

The store word for ``(c, p)`` holds a 24-bit metric ``M``. The update is
``M' = min(M + E, 2^24 - 1)``, and the candidate's 30-bit floor sum ``F``
grows by ``M' - M``. Positions at or beyond the window's ``WIN_LEN`` are
updated and counted in ``F`` in this revision.

Windows
~~~~~~~

A window opens when the core starts running (the first window then starts at
the first position decrease, see Run control) and at each close. It latches
``WIN_LEN``, ``SCALE`` and ``THRESH`` when it opens and uses them for every
update, its close and its report.

A window closes when the core replays an accepted antenna-symbol whose
position is lower than that of the previous accepted antenna-symbol, or on a
close request. The replay can come up to about two drains after the sample
port took the antenna-symbol, because two antenna-symbols can wait in the
symbol buffer and a replay waits for the previous window's drain. A close
request, a ``RUN`` fall or a configuration that reaches the core in that time
acts as if it had come before the antenna-symbol. The antenna-symbol that
caused the close is the first of the next window. At the close every update
of the window is complete, the floor sums of all candidates are taken and
cleared, and the store is drained.

Report
~~~~~~

The decision for a window uses its latched ``WIN_LEN`` (``W``) and
``THRESH_MULT`` (``T``):

* Floor of candidate ``c``: ``floor_c = F_c / W``, truncated.
* Threshold: ``thr_c = (floor_c * T) >> 4``, truncated.
* Every metric ``M`` of candidate ``c`` at a position ``p < W`` with
  ``M >= thr_c`` is offered to the peak list. Metrics at ``p >= W`` are never
  offered.
* Offer order: position 0 to ``W - 1``; within a position, candidate 0 to 95.
* The peak list holds up to eight entries sorted by metric, highest first. An
  offered metric is inserted behind every entry whose metric is greater or
  equal, and ahead of every entry whose metric is lower. A full list drops its
  last entry when a metric is inserted, and an offer lower than or equal to
  every entry of a full list is dropped.

When the last offer of the window has been made, the list is written to the
report FIFO as its peak records, highest first, followed by the end-of-window
record. The write needs ``N + 1`` entries (``N`` peak records) and leaves one
entry free, so it is made only when the free entries, seen from the core, are
at least ``N + 2``. Otherwise:

* With at least one free entry, only the end-of-window record is written,
  with the overflow flag, a peak count of 0, and the dropped count including
  this window.
* With no free entry, nothing is written and the dropped count grows.

The dropped count and the overflow flag go into the next end-of-window record
that is written, whether its window is complete or dropped, and the count
then returns to 0. The window number increments for every closed window,
written or not.

A window's first record is written at most about 3,200 + 104 x ``W`` ``clk``
cycles after its close, or after its close request reaches the core, and
later when the close waits for the previous window's drain. The 96 floors are
divided at 30 cycles each, every position below ``W`` takes 104 cycles for
its 96 metrics, and a close request waits for the pass in progress (72 cycles
at most).

Run control
~~~~~~~~~~~

A rise of ``RUN`` in the core takes effect once no drain or report write-out
is active and the loader is between packets. ``CORE_STATUS`` bit 1 is set
from the rise until the store is clear. The core then clears every store word
and floor sum, discards any buffered antenna-symbol, and opens the first
window at the first accepted antenna-symbol whose position is lower than that
of the accepted antenna-symbol before it. Antenna-symbols before it are
accepted and discarded.

When ``RUN`` falls, the core finishes the replay of the antenna-symbol in
progress, discards the open window without a report, and stops. A drain in
progress finishes and its report is written.

Sequences must be loaded while ``RUN`` is 0.

Throughput
~~~~~~~~~~

Each accepted antenna-symbol is replayed to all partitions three times, once
for each slot, in 216 ``clk`` cycles. With ``smp_valid`` always high, the
mean spacing of accepted antenna-symbols inside a window must be at most 251
``clk`` cycles, and a window close adds its own cycles. The requirement is
``192 * antenna_symbol_cycles + window_close_cycles / 64 <= 48,195``.

Requests that meet
------------------

===========================================  ==================================================================
case                                         outcome
===========================================  ==================================================================
ingress fills a half while it is replayed    cannot happen: a half is written only after its replay ended
store update against drain and clear         the sequencer starts an update at position ``p`` of a new window only once every partition has read and cleared position ``p`` (``dr_progress`` > ``p``), so the update always follows the clear
store update against ``RUN`` clear           the clear completes before the first window opens
bank load while running                      ``seq_tready`` is low while running, so no load happens
``RUN`` rise during a drain or packet        the rise waits, ``CORE_STATUS`` bit 1 shows it
report FIFO full                             see Report: a window is written whole or not at all
configuration written while running          taken at the next window start, ``RUN`` at once
``REPORT_HI`` read while the core writes     the read removes the oldest entry, the write adds behind it
close request while no window is open        ignored
request before an antenna-symbol's replay    a close request, ``RUN`` fall or configuration that reaches the core before an accepted antenna-symbol is replayed is taken before it
``RUN`` fall and close in one transfer       the fall is applied first, so the open window is discarded and the request ignored
===========================================  ==================================================================

Partition ports
---------------

``rimd_corr`` has one clock, ``clk``. Its ``rst_n`` is synchronous, driven
from a register at the top. Every input and output is registered at the
partition pin, so a value presented at edge ``n`` is seen by the partition's
logic after edge ``n + 1``.

==================  =====  ============  ===========================================================
port                dir    bits          description
==================  =====  ============  ===========================================================
``clk``             in     1             core clock
``rst_n``           in     1             synchronous reset, low active
``part_id``         in     2             partition number, tied at the top
``bc_valid``        in     1             broadcast beat valid
``bc_data``         in     512           sample beat
``bc_addr``         in     8             bank word ``slot * 72 + beat``
``bc_slot``         in     2             slot, 0 to 2
``bc_pos``          in     6             symbol position of the pass
``bc_first``        in     1             first beat of a pass
``bc_last``         in     1             last beat of a pass
``ld_valid``        in     1             bank write
``ld_lane``         in     4             lane
``ld_addr``         in     8             bank word
``ld_data``         in     32            16 symbols, symbol ``i`` in bits ``2*i+1:2*i``
``cfg_win_len``     in     7             ``WIN_LEN`` of the open window, 1 to 64
``cfg_scale``       in     5             ``SCALE`` of the open window
``cfg_clear``       in     1             pulse: clear every store word and floor sum
``cfg_close``       in     1             pulse: the window closes, start the drain
``dr_valid``        out    1             drain item valid
``dr_kind``         out    1             0 floor sum, 1 metric
``dr_cand``         out    7             global candidate number
``dr_pos``          out    6             position (0 for a floor sum)
``dr_value``        out    30            floor sum, or metric in bits 23:0
``dr_credit``       in     1             one item slot freed in the top's receive FIFO
``dr_progress``     out    7             positions read and cleared by the drain, 0 to 64
``dr_busy``         out    1             drain or clear in progress
``scan_en``         in     1             scan shift enable
``test_mode``       in     1             test mode
``scan_in``         in     12            scan chain inputs
``scan_out``        out    12            scan chain outputs
==================  =====  ============  ===========================================================

Broadcast
~~~~~~~~~

A pass is 72 consecutive beats (``bc_valid`` high, ``bc_first`` on beat 0,
``bc_last`` on beat 71) of one antenna-symbol for one slot, with ``bc_addr =
slot * 72 + beat``. Passes may follow each other without a gap. Every lane
correlates its candidate of ``bc_slot`` and at ``bc_last`` adds the energy to
store word ``slot * 64 + bc_pos``. ``cfg_scale`` must be stable from the first
beat of a pass until the pass's update is done (the sequencer changes it only
at a window start, after the passes have retired).

Bank load
~~~~~~~~~

``ld_valid`` writes ``ld_data`` into word ``ld_addr`` of lane ``ld_lane``'s
bank. The top drives ``ld_valid`` only to the partition that holds the
candidate. A load and a pass are never at the same time.

Store update, clear and drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Store word ``slot * 64 + pos`` holds the 24-bit metrics of the ``LANES``
candidates of that slot, split over the two 256x128 SRAMs. A pass's read-add-write and the candidates' floor sums use one write enable.

``cfg_clear`` zeroes every word and floor sum. ``dr_busy`` is high from the
pin register of the pulse until the clear is complete. ``cfg_clear`` is given
only while no pass, drain or clear is active.

``cfg_close`` takes the floor sums of the window into the drain and clears
them, and latches ``cfg_win_len`` as the drain's length ``W``. The pulse
may come in the cycle after the last beat of the window's last pass: the
partition first completes the update of every pass whose beats arrived before
the pulse, and only then takes the floor sums. The drain then sends:

#. the ``3 * LANES`` floor sums in candidate order (lane-major, slot-minor);
#. for each position ``p`` from 0 to 63: it reads and clears words
   ``p``, ``64 + p`` and ``128 + p``, and if ``p < W`` it sends their
   ``3 * LANES`` metrics in candidate order.

The top's decision unit takes the four partitions' floor sums first, partition
0 to 3, and then for each position the items of partition 0 to 3 in turn, so
the offers reach the peak list in the order given under Report.

Items go out on ``dr_`` with credits: the partition starts with 8 credits,
spends one per item and gets one back per ``dr_credit`` pulse. ``dr_progress``
counts the positions whose three words have been read and cleared in the
current drain. It is 64 outside a drain and set to 0 in the cycle after the
``cfg_close`` pin register. A pass for a position ``p`` may start once
``dr_progress`` > ``p``. ``dr_busy`` is high from the close until the last
position is cleared and the last item has been sent. ``dr_progress`` is 0
no later than the first cycle in which ``dr_busy`` is high, so the top,
which sees both through its channel registers, trusts ``dr_progress`` only
once it has seen ``dr_busy`` high after a close or clear.

Reset values of partition outputs: ``dr_valid`` 0, ``dr_progress`` 64,
``dr_busy`` 0.
