Design review
=============

The plan was reviewed twice against the requirements, its ECO revision once
more and its clock trees of release 1.1 once, by readers who had no part in
it. Each finding below was shown with a concrete failing case. The table
gives the case, its severity, the change to the plan and the testbench run
or layout run that covers it.
Testbench runs are named as in the test plan (tb/README.rst); layout runs are
recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A registered valid/ready drain stream drops or repeats up to four
       items in flight when the decision unit lowers ready for one partition.
     - high
     - The drain uses credits (8 per partition) and the top's receive FIFO
       is at least as deep as the credit loop.
     - run ``thresh_zero``: every metric offered, reports compared with the
       model
   * - R2
     - Positions beyond ``WIN_LEN`` were never cleared and saturated over
       windows; a ``WIN_LEN`` changed at a close divided a 64-position floor
       sum by the new value.
     - high
     - Each window latches its configuration when it opens; the drain reads
       and clears all 64 positions and offers those below the window's
       ``WIN_LEN``.
     - run ``windows``
   * - R3
     - In the later revision, gating only the store write leaves the floor
       sums counting positions beyond ``WIN_LEN``.
     - medium
     - The floor-sum update uses the store's write-enable net, so one gate
       removes both.
     - run ``window_floor``, in both revisions' bench lists as part of
       ``separating``, whose first three windows change under a gate on the
       store write alone
   * - R4
     - A ``RUN`` rise during a drain cleared positions before they were
       read; a rise inside a sequence packet left a candidate half loaded.
     - medium
     - A rise waits for the drain, the report write-out and the end of the
       packet, and shows as pending in ``CORE_STATUS``.
     - run ``run_control``
   * - R5
     - ``RUN`` set at position 40 gave a 24-position first window divided by
       64, so noise was reported.
     - medium
     - The first window opens at the first position decrease after the rise.
     - run ``run_control``
   * - R6
     - Single records dropped at a full FIFO left peaks without their
       end-of-window record.
     - medium
     - A window is written whole or not at all; one entry is kept for an
       end-of-window record with the overflow flag and dropped count.
     - run ``fifo_overflow``
   * - R7
     - The first AHB transfer after ``hresetn`` was answered from reset values
       while the port logic was still in reset.
     - high
     - The address phase is captured by flip-flops that the synchronized
       reset does not hold, and ``ahb_hreadyout`` stays low until the port
       logic is out of reset.
     - run ``reset_host``
   * - R8
     - Channel registers clocked late by the partition's insertion delay
       needed about 15,000 hold buffers and left little setup margin on the
       longest hop.
     - high
     - The top drives each partition's ``clk`` pin early by the latency in
       the partition's timing view; hops over about 250 um get a register.
     - flat timing at SS and FF (``check-flat``): boundary paths +99.6 ps in
       and +75.2 ps out at SS; none of the top's 12,826 hold buffers stands
       in front of a partition pin (run ``flat-timing``)
   * - R9
     - A 590 ps logic budget ignored the scan flip-flop's clock-to-output and
       the skew of gated branches.
     - high
     - Stages are pipelined to about 480 ps of logic and wire at placement.
     - placed timing at SS at both levels (runs/)
   * - R10
     - The four symbol-buffer SRAMs (2.9 W/mm2) would drop about 2.3% under
       them, above a 1.5% top share.
     - medium
     - 0.6% to a partition and 1.9% to the top, with a top grid to M9 fed at
       the SoC's connection points.
     - IR in the sign-off runs: partition 0.31% of 0.6%, top 1.87% (VDD)
       and 1.45% (VSS) of 1.9%
   * - R11
     - Five top chains and eight partition chains cannot hold the flip-flops
       at 1,500 a chain.
     - medium
     - Chains are counted from the first synthesis: 12 a partition (16,424
       flip-flops), 9 for ``clk`` and 1 for ``hclk`` at the top.
     - scan shift simulation through all 70 chains and the chain-length
       check (runs ``scan-shift``, floorplan check)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ``WIN_LEN`` 16 and a close at position 40, the partitions offer
       only positions 0 to 15, so a sequencer waiting for the drain to pass
       position 40 never resumes; taking the last offered metric as the end
       lets a clear erase a new update.
     - high
     - Each partition reports ``dr_progress`` (positions read and cleared,
       0 to 64) and ``dr_busy``; the sequencer waits on these from all four
       partitions.
     - run ``windows``
   * - S2
     - An AHB write in its data phase when ``hresetn`` fell was performed
       after the reset with the new data; a random captured-valid bit at
       power-up did the same.
     - high
     - The captured-valid flip-flop is cleared at every ``hclk`` edge at
       which the ``hresetn`` pin is low, which also drives
       ``ahb_hreadyout`` high. A transfer takes effect at the edge at which
       it completes, only with the pin high there and at its access, and
       no configuration transfer leaves at an edge at which the pin is low.
     - runs ``reset_host`` and ``reset_min``, the host's unit bench
       ``rimd_host_reset_tb``
   * - S3
     - After a reset of one domain alone the host registers and the core's
       configuration disagreed.
     - medium
     - After either reset the host sends its complete configuration once
       both sides are out of reset; the core stays stopped until it arrives.
     - runs ``reset_core`` and ``reset_host``
   * - S4
     - The reserved FIFO entry covered only the first dropped window; a
       window dropped with no free entry was never reported.
     - medium
     - With no free entry nothing is written and the dropped count grows;
       the next end-of-window record written carries the flag and count.
     - run ``fifo_overflow``

ECO review
----------

No fault was found in the threshold arithmetic or in the window gate itself.
The carry-save rows agreed with the rounded-up rule for floors up to and
above the clamp, ``T`` of 0 to 255 and metrics at the edges, and a copy of
the RTL with both changes passed the twelve runs against the ECO records.
The findings concern the build and the tests.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The top's patch, made against the base commit like the partition's,
       does not apply with no fuzz after it. Both add a run to the same bench
       lists of the two design descriptions and both change neighbouring
       items of the interface's Report list (floor and threshold), so a hunk
       fails in each of these files and the ECO tree is never built.
     - medium
     - The top's patch is made against the base commit with the partition's
       patch applied, and the build applies them in that order only. Both
       separating runs are in the base bench lists, so neither patch changes
       the design descriptions.
     - ``make eco-tree`` from a copy of ``HEAD``, in which both patches apply
       with no fuzz; the top's patch alone fails on the Report list
   * - E2
     - A half-built threshold change, with 16 added to the product but the
       metric row still ending in ``4'hF``, offers
       ``M > floor(floor_c * T / 16)``. It passes all twelve existing runs
       against the ECO records. Of the planned edges at the top only the
       ``T`` = 15/16 window of ``thresh_round`` separates it, and only while
       fewer than eight metrics of that window reach 16. The generator compares whole runs, and the
       ``T`` = 1.0 window alone meets its check, so a ``thresh_round`` that
       hides the 15/16 edge is accepted.
     - medium
     - Each edge gets a window of its own, and the 15/16 window has four
       metrics of 16 or more. The generator compares the records window by
       window and stops unless every edge window differs between the
       revisions and each half-built form (16 added to the product only, or
       the metric row ending in 0 only) changes the windows aimed at it.
       ``window_floor`` is checked the same way against three half-built
       gates.
     - run ``thresh_round``, and the decision unit's bench with one-position
       edge windows, which RTL of either half-built form fails
   * - E3
     - A gate that compares the position with the partition's pin register
       of ``cfg_win_len`` in place of the pass record passes all twelve runs
       and the partition's unit bench as the plan changes it. A window of 5
       whose last pass is at position 4, with the close in the next cycle
       and the next window's length of 3 one cycle after the close, tells
       them apart. The pass record stores position 4 and the pin compare
       drops it, which changes eight floor sums and eight metrics of the
       drain.
     - medium
     - The partition's unit bench gains that window, which the partition's
       ports allow, so the register that the change adds is tested for the
       case it is added for. The bench now presents each window's length
       from the window's first pass on.
     - the partition's unit bench, which a compare in the write cycle fails
       on 16 drain items and the held compare passes
   * - E4
     - Seven flip-flops are more than the gate needs. The decision depends
       only on ``bc_pos`` and ``cfg_win_len`` at the last beat of the pass, so
       one flip-flop loaded with the pass record from
       ``{1'b0, bc_pos_pin} < cfg_win_len_pin`` gives the same write enable.
       A copy built that way passed the E3 window, ``windows`` and
       ``ingress_errors``.
     - low
     - Adopted. ``pass_inside`` is loaded with ``pass_position`` from
       ``{1'b0, bc_pos_pin} < cfg_win_len_pin`` and gates ``update_write``.
       The synthesized netlists differ by that flip-flop and 20 logic cells,
       21 instances against 36 with seven flip-flops.
     - the E3 window, ``make eco-bench`` and ``make eco-cross``, and the
       equivalence check of the changed layout
   * - E5
     - The scan bench takes the chain lengths from the stitch lines of the
       global placement log, which an ECO on the routed layout does not
       rewrite. With seven added scan flip-flops the length step stops
       ("chains hold 16424 flops, the netlists have 16431 scan flops"), and
       the top takes its 48 partition chains from the same log.
     - medium
     - With E4 one scan flip-flop is added. The ECO step that links it into
       a chain also writes that chain's new length as a stitch line to a log
       of the ECO build, and the scan steps of both ECO levels read it.
     - scan shift simulation of both ECO levels
   * - E6
     - In ``reset_insert`` all eight resets fall while the decision unit
       offers position 18, whose metrics are all 0. With ``THRESH`` 0 the
       ECO revision offers no metric of 0, so its peak list gets no offer
       in the 16 cycles before any reset. The base revision offers 14 or 15
       there but inserts none, since the list is already full. The records
       are the same in both revisions, so no check shows that the run has
       lost its aim.
     - low
     - In the ECO revision each drained window opens with a quiet
       antenna-symbol at position 0 and gets noise that grows fourfold from
       position 14 to 24, so that offers are inserted around the reset
       point. The base revision's run is unchanged.
     - run ``reset_insert`` in the ECO revision, where the simulator shows 1
       to 4 insertions in the 16 cycles before each of the eight resets; in
       the base revision none (open)
   * - E7
     - The ECO RTL fails ``windows``, ``ingress_errors``, ``random_1`` and
       ``random_2`` on the base records, but the plan's table of RTL and
       records names only ``windows`` among the existing runs.
     - low
     - The table names all six runs that fail on the other revision's
       records, and ``make eco-cross`` runs all six and both unit benches in
       both directions.
     - ``make eco-cross``: each of its 16 runs fails on the other revision's
       records or rule

Layout findings
---------------

A reading of the routed layouts against the plan's cell count gave one
more finding.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The routed design held 344,738 cells against the plan's 290,000,
       about 39,000 of them hold cells: 13,352 at the top and 7,875 in each
       partition. Scan hops crossed between gated branches, SRAM clock pins
       were clocked after the registers that write them, the partition's
       inputs were budgeted at 0 ps although each leaves a channel register,
       and the top's stream inputs carry the OCV of their whole clock
       latency against the mean arrival.
     - medium
     - Scan chains are walked again by clock leaf behind the tree, SRAM
       clocks are tapped ahead of their launching registers, the partition's
       functional inputs get 20 ps of minimum delay, and delay cells serve
       hold repair. The top's stream inputs remain the largest class.
     - ``make hold-report-LEVEL`` on each routed level, runs
       ``hold-closure``

Clock tree review
-----------------

The plan's clock trees for release 1.1 were read, with the flow changes that
go with them, by a reader who had no part in them. The answers below were
settled before the release's layouts were built.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The plan rests on the claim that a gate sized up drives its subtree
       directly, and no trial showed it. A cluster tree below a gate need
       not depend on the gate's strength.
     - high
     - Trials of the tree step alone on the placed partition separate the
       two changes: SLVT tree cells alone gave 376 ps of mean register
       latency, the sized gates alone with LVT cells 438 ps, and both
       together 309 ps (457 ps before). Both changes are kept, and the
       trials stand in the run record.
     - runs ``clock-trees`` (trial table), ``make clock-report-rimd_corr``
   * - K2
     - The top's registers sit at the partition pin's arrival plus the
       partition's insertion delay. With pins at about 230 ps or later, the
       top cannot reach the planned 500 ps.
     - medium
     - The plan gives the top's figure as pin arrival plus insertion delay,
       measured on the layouts.
     - ``make clock-report-rimd_top``, sign-off's ``clock_latency_ns``
   * - K3
     - Hold is repaired at FF, where SLVT gains less than at SS, and the
       uncertainty and margins do not scale with latency, so hold cells will
       not fall by a third.
     - medium
     - The hold cells are counted by class on each layout and the aims are
       checked against those counts, not against the estimate.
     - ``make hold-report-LEVEL``, runs ``clock-trees``
   * - K4
     - The top aligns each partition pin at SS alone and only warns past
       8 ps, and the cells that feed the pins and the SRAM clock pins stay
       LVT while the tree moves to SLVT, whose ratio of SS to FF delay is
       about 5% lower.
     - high
     - Every clock cell that the flow adds (partition feeds, delay buffers,
       SRAM taps) is SLVT. A late partition pin is fed through a chain of
       its own from up to six levels higher, the clock port's net the last.
       Both corners are reported, and flat timing across the boundary checks
       the result at FF.
     - ``clock_plan.rpt`` of the top, ``make check-flat``, sign-off hold at
       FF
   * - K5
     - ICGx8DC needs 72.7 ps of enable setup at SS against 67.0 ps for the
       RTL's gate, and a stronger gate at the top once missed the gating
       setup of ``smp_valid``.
     - high
     - The gating checks are part of every setup figure of the flow and of
       sign-off's slack check; the routed layouts keep positive setup slack
       with them. ICGx4 (42.9 ps) was tried and gave 340 ps against 309 ps.
     - sign-off ``slack``, runs ``clock-trees``
   * - K6
     - Shallower gated branches can pull port registers away from the mean
       beyond sign-off's 37 ps, as a trial at the top once did (40 ps).
     - high
     - The tree builder's skew limits stay at 30 ps and 60 ps. Port skew is
       judged by sign-off on each layout.
     - sign-off ``clocks`` (``port_skew``)
   * - K7
     - The flow never looks at the clock-pin slew at TT, where sign-off
       holds it to 60 ps.
     - low
     - Sign-off's clock check reads it on each layout.
     - sign-off ``clocks``, ``clock_slew_ps``
   * - K8
     - SLVT buffers take about 30% more energy per edge, and the sized gates
       load the clock more, so fewer buffers need not save clock power.
     - medium
     - Power is taken from sign-off's figures on the layouts, not from the
       buffer count.
     - sign-off ``power`` (``clock_power_mw``)
   * - K9
     - The top's stamps held the partition's views by path only, so a
       partition rebuilt with a new tree would not build the top again
       against the new insertion delay.
     - medium
     - The partition's LEF and timing views enter the top's synthesis stamp
       by content.
     - ``flow/rimd_top/rimd_top.mk`` (``rimd_top_VIEW_INPUTS``)
   * - K10
     - The SoC's tree, the hand-off views, the recorded sign-off figures and
       the ECO revision all follow the old insertion delays.
     - medium
     - The integration notes give the new insertion delays, the ECO
       revision is built again on the new layouts, and the sign-off record
       is written again from the release's run.
     - ``make handoff``, ``make signoff-eco``, sign-off ``record``
   * - K11
     - The testbench counts clock-gate activity through its model of the
       RTL's gate cell alone, so on the routed netlist with sized gates the
       idle-gate check is skipped.
     - low
     - Listed as a weakness: the bench is locked, and the check runs on the
       RTL only.
     - README open items

Speed grade review
------------------

The plan's speed grade 1.45 GHz, with the grade's build files and the
measurement of the release 1.1 layouts at 689.6 ps, was read by a reader
who had no part in them. The answers below were settled before the first
layout of the grade.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Sign-off runs the bench at the design description's 740.7 ps, while
       power is read at the SDC's period. The power check fails on the
       period, and the drop cannot be read without power.
     - high
     - The grade's configurations run the workload with
       ``+period_ns=0.6896``, which the bench reads ahead of the appended
       period.
     - ``signoff/rimd_*_f145.toml`` (``[power]``), sign-off ``power``
   * - G2
     - The aims stand as sign-off goals, so a layout that meets every
       requirement but misses an aim by a fraction of a picosecond fails
       sign-off.
     - high
     - The goals stay at the aims. An aim
       that three attempts miss is bounded at its best figure with an
       ``aims_f145`` row in the pending list, as release 1.1 did.
     - the plan (aims and attempts), ``signoff/pending``
   * - G3
     - If the drop follows power, the top reaches its 2.0% limit near
       561 mW, before the aim of 571 mW.
     - medium
     - The plan names the drop as the grade's tightest figure. Power and
       drop are read on the first routed top before its whole sign-off.
     - sign-off ``ir`` (``--only power,ir`` on the first top)
   * - G4
     - Three classes need more than the plan's expected gain to reach
       +10 ps, and flat timing read 4 ps less than the partition's own
       sign-off in release 1.1.
     - medium
     - Repair aims at 15 ps in the partition and 10 ps at the top
       (``SETUP_SLACK_MARGIN``). Each attempt is judged on flat timing
       too, and useful skew on the store and the sum over groups is the
       next attempt if they stay short.
     - ``flow/grade/rimd_corr.mk``, ``make GRADE=f145 check-flat``
   * - G5
     - Faster cells shorten hold paths too, and release 1.1's hold slack
       was already near 10 ps, so the hold cell aims are at risk with no
       means given.
     - medium
     - The hold margins and trees stay as they are. Hold cells are counted
       by class on each layout, and a missed aim is listed with its
       reason.
     - ``make GRADE=f145 hold-report-LEVEL``, ``check-grade-aims``
   * - G6
     - Synthesis at 689.6 ps and repair add cells against routed-cell aims
       that equal release 1.1's counts.
     - medium
     - Synthesis at 689.6 ps was compared with the release 1.1 netlist:
       21 ps better on its worst path for 801 more cells (1.3%). It is
       kept for the timing, and the plan states the risk to the cell aim.
     - the plan (costs and risks), ``check-grade-aims``
   * - G7
     - The stream input's path holds a hold buffer and the register among
       the cells the plan counts for Vt, and faster cells there reopen hold
       on inputs that carry most of the top's hold cells.
     - medium
     - The plan takes the gain from the AND5 and the rebuffer, and gives
       hold on the stream inputs as the cost.
     - the plan (means by class), ``make GRADE=f145 hold-report-rimd_top``
   * - G8
     - The budget allows 10 ps of skew after the common path, while the
       store's and the sample pairs' worst paths lose 22 and 27 ps.
     - low
     - The plan gives the measured skew by class and adds the sample pairs
       to the candidates for useful skew, with the next stage counted.
     - the plan (budget, means by class)
   * - G9
     - The record check has no rows for the grade's configurations, so the
       first whole sign-off of the grade fails it.
     - low
     - The first whole sign-off of each level runs with ``--record``, and
       its rows are committed.
     - ``runs/signoff.csv``
   * - G10
     - ``check-slvt`` reads the placed layout, but the grade adds most of
       its SLVT after placement.
     - low
     - ``check-slvt-routed`` reads each routed layout as well, in the
       grade's checks.
     - ``flow/grade/grade.mk``
