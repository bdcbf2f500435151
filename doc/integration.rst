Puyo-RIMD integration notes
===========================

These notes are for the SoC team that places ``rimd_top`` beside the uplink
cluster. Ports, registers and behaviour are specified in the Puyo-RIMD
interface document; sizes and budgets are derived in the Puyo-RIMD plan.

Placement and pins
------------------

The block is a rectangle of about 631 x 316 um with its pins on two edges.

==========  ==========================================================  =====
edge        pins, in order                                              layer
==========  ==========================================================  =====
north       ``smp_valid``, ``smp_ready``, ``smp_antenna``, ``smp_symbol``,  M5
            ``smp_last``, ``smp_data[0]`` to ``[511]``, ``seq_tvalid``,
            ``seq_tready``, ``seq_tdata``, ``seq_tdest``, ``seq_tlast``,
            from west to east, in the uplink cluster's order
west        ``clk``, ``hclk``, ``rst_n``, ``hresetn``, AHB, ``irq``,       M4
            ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, from
            north to south
==========  ==========================================================  =====

The block routes up to M7 inside its outline. M8 and M9 carry its power
straps, with the supply pins on M9.

Timing budgets
--------------

================  ===========  ===============  ====================================
ports             clock        budget outside   note
================  ===========  ===============  ====================================
``smp_*``         ``clk``      300 ps           in and out; registered at the edge
``seq_*``         ``clk``      300 ps           in and out; registered at the edge
``ahb_*``         ``hclk``     1.0 ns           in and out
``irq``           ``hclk``     1.0 ns           from a register
``rst_n``         none         asynchronous     two-flip-flop synchronizer inside
``hresetn``       none         asynchronous     see below
================  ===========  ===============  ====================================

Budgets count from the mean clock arrival at the block's registers, so the
SoC's clock tree must deliver ``clk`` and ``hclk`` to the pins with the
latency that the block's timing view states. ``clk`` and ``hclk`` are
asynchronous to each other.

``hresetn`` asserts asynchronously and is expected to deassert synchronously
to ``hclk``, as on any AHB-Lite bus. Besides its synchronizer, it clears the
flip-flop that holds a captured address phase, so an access in flight when
the bus resets is cancelled.

Resets
------

Both resets need both clocks running. ``rst_n`` must stay low for at least
16 ``clk`` periods and 6 ``hclk`` periods, ``hresetn`` for at least 6
``hclk`` periods and 8 ``clk`` periods. Either reset alone empties the report
FIFO, and the host then resends its configuration to the core.

Firmware sequence
-----------------

#. With ``CTRL.RUN`` at 0, load the 96 sequences over the ``seq_`` stream.
#. Write ``WIN_LEN``, ``SCALE`` and ``THRESH``, and set ``IRQ_EN``.
#. Set ``CTRL.RUN``. ``CORE_STATUS`` bit 1 shows the start until the store is
   clear. The first window opens at the next position decrease.
#. On ``irq``, read ``REPORT_LO`` and ``REPORT_HI`` until ``FIFO_LEVEL`` is
   0. Each window ends with an end-of-window record, and a window is never
   reported in part.

Power
-----

The static IR-drop budget of 2.5% of 0.63 V is shared out as 0.6% inside
each partition and 1.9% in the top. For the analysis the top's grid is fed
at points on M9 that stand for bumps 50 um apart on each rail, 16 um wide, in
a checkerboard of VDD and VSS. An SoC grid with sparser bumps must be checked
against the block's current map.

Test
----

Full scan in the ``shift`` mode (``scan_en`` and ``test_mode`` at 1, both
clocks at 10 ns). 58 chains: ``scan_in[12k]`` to ``[12k+11]`` pass through
partition ``k``, chains 48 to 56 hold the top's ``clk`` flip-flops and chain
57 its ``hclk`` flip-flops. No chain mixes clocks.
