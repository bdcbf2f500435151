rimd_top RTL timing at placement
================================

The placement of the top missed the clock at SS by up to 771 ps, and every
failing group was an RTL stage with too much logic for the wires of the
strip (see the top placement record). The RTL was changed unit by unit, each
step synthesized and placed at SS on 4 threads (``make synth-top`` and
``make place-top`` in a build folder of their own), and the testbench, the
unit testbenches and the bench, lock and design checks of the sign-off pass
on the final RTL.

Changes
-------

==================  ==================================================  ============
unit                change                                              slack before
==================  ==================================================  ============
receive FIFOs       a receive register before the write decode, write   -771 ps
                    enables decoded a cycle ahead into entry clock
                    gates, a registered head refilled from the
                    storage, a one-hot read select with a copy for the
                    head multiplexer. The FIFOs keep only the kind and
                    the value.
order of service    one-hot ``serve_q`` and registered phase flags, so  -771 ps
                    that every pop depends on registers only.
                    Candidate and position come from counters.
credits             ``dr_credit`` from a register                       -296 ps
threshold           the floor bank stays at 29 bits and turns one step  -686 ps
                    a metric, the product goes to carry-save form over
                    two stages, and the compare is ``{M, 4'hF} >=
                    floor * T`` in carry-save form with carries by
                    groups of six bits
floor divider       one quotient bit a cycle, the dividend taken from   -687 ps
                    a register
peak list           compares against the entries and against the offer  -379 ps
                    being inserted a stage ahead, mended in the insert
                    stage for the insertion made there. An input
                    register in the slice, the data of the entries a
                    cycle behind their metrics, and a registered read
                    port that walks a one-hot select.
write-out           records formed a cycle after their read, the        \-
                    window and dropped counters from registered
                    carries
sequencer           ``dr_busy`` and ``dr_progress`` registered beside   -307 ps
                    the sequencer, the close interlock from a
                    register, ``dec_win_len`` and ``dec_thresh``
                    without load enable
core reset          one registered copy of the synchronized reset in    -248 ps
                    each unit (ingress, symbol buffer, sequencer,
                    loader, decision unit, host core side, mids,
                    channels)
==================  ==================================================  ============

A first version kept the thresholds, worked out once a floor at floor time,
in a 49-bit bank. It took the top to 14,041 registers, and the scan stitch
stopped on it: the 9 ``clk`` chains would have needed 1,532 flops each, over
the limit of 1,500. The bank went back to 29 bits, with the product worked
out in the metric pipeline instead.

The receive FIFOs are deeper than the credits by the receive register and
the head, so the longer credit loop costs no throughput. Each core unit now
leaves reset one cycle after the synchronizer, well inside the 16 ``clk``
of the minimum reset, and the partitions keep their reset path through the
mid and channel registers. The synchronizer drives 15 registers, and the
largest copy, in the decision unit, reaches 268 registers within four gates.

Latency
-------

The workload run of the testbench gives these figures. The floors take 30
cycles each in place of 15, which is most of the longer close.

===========================  ==========  ==========
figure                       before      after
===========================  ==========  ==========
antenna-symbol cycles        216         216
window close cycles          1,448       2,995
symbol schedule (cycles)     41,494.6    41,518.8 of 48,195
===========================  ==========  ==========

Placement
---------

The committed floorplan holds the registers of each unit in a placement
region. On it the repair after detailed placement was twice taken back as a
whole, because it ended worse than it began, so those two runs show the
timing-driven placement alone.

================================================  ========  ===========  =========
RTL                                               WNS (ps)  TNS (ps)     violating
================================================  ========  ===========  =========
before (top placement record)                     -770.7    -439,966     2,381
49-bit threshold bank                             \-        \-           \-
29-bit bank, product pipelined                    -816.5    -545,006     \-
FIFOs of kind and value, phase flags              -325.1    -81,770      1,077
entry clock gates, peak list input register       -452.9    -189,335     1,544
write-out a cycle later, registered interlock     -299.5    -85,692      962
final, on the committed floorplan                 -393.5    -107,948     831
================================================  ========  ===========  =========

The run with the 49-bit bank stopped at the scan stitch. In the run with
the registered interlock the worst paths were all inside the centre region,
with 20 to 50 fF on single hops between cells of one unit::

  u_decision.write_index_q        -> u_peak_list.read_data_q   -299.5  37 ends
  u_decision.g_rx[0].u_rx         -> itself (storage to head)  -269.0  55 ends
  u_peak_list.offer_metric_q      -> early_stays_q             -255.3   7 ends
  u_sequencer.status_progress_q   -> progress_ok_q             -229.8   2 ends
  u_sequencer.dec_done_q          -> dec_win_len               -222.5   7 ends
  u_decision.u_divider.divisor_q  -> remainder_q               -189.8   6 ends

The read port and the sequencer paths were changed after this run. The
final RTL was then placed once more on the committed floorplan and flow,
with the clock plan left out after the repair, because the current
partition view gives no ``max_clock_tree_path`` that the committed plan
reads. Its worst paths all lie in the 20 um peak list slice, the compares
into ``early_stays_q`` (-393.5 ps) and the insert stage into ``metric_q``
(-348.5 ps). From one run to the next on that floorplan the figures move by
about 100 ps, as the top placement record found.

The floorplan without placement regions, as it stands in the work tree
now, places the RTL before and after the changes as follows:

==========  ========  ========  =======  ==========  ======
RTL         WNS (ps)  TNS (ps)  hold     area (um2)  cells
                                (ps)
==========  ========  ========  =======  ==========  ======
before      +28.6     0         +19.7    17,731      35,502
after       +61.7     0         +19.8    17,822      34,413
==========  ========  ========  =======  ==========  ======

On that floorplan the worst path of the final RTL runs from the peak list's
offer register through the compares to ``early_stays_q``, and the worst one
before the changes from the floor bank into the product. Both meet.

Not checked here: the clock tree, routing, hold at FF and an equivalence
proof of the netlist. The figures on the floorplan with regions are of the
RTL as it stood at each run.
