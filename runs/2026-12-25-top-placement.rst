rimd_top placement at SS
========================

The top was placed from the synthesized netlist through the floorplan
(outline from the partition abstract, macros, pins and regions by script,
power grid, taps, scan swap), global placement and detailed placement with a
setup repair, on 4 threads (``make place-top``). Timing is read at SS with 5%
OCV, 25 ps of setup uncertainty and ideal clocks, with wires estimated from
placement. The partitions are timed by their views.

Floorplan
---------

==============================  ==============================================
item                            value
==============================  ==============================================
outline                         631.30 x 315.65 um (2:1), core 1.08 um inside
partitions                      147.96 x 212.49 um, x = 4.752 + 157.968 k, y = 2.16
channels                        10.008 um (a step of whole M3 and M5 pitches)
strip                           y 216.65 to 314.57 um (97.92 um)
symbol buffer                   x 197.15 to 434.15 um, y 224.832 um, two slices
                                of two SRAMs facing a 20 um channel
centre gap                      x 283.65 to 347.65 um (64 um)
register file                   x 12 um, west end, mirrored to face the host
pins                            795 north (stream order), 209 west
==============================  ==============================================

Nothing of the top stands beside or between the partitions, so the rows
under the partition row are removed before the taps. An earlier run covered
that band with a placement blockage instead, and detailed placement stopped
on the taps under it (``DPL-0033``, 7,720 fixed cells under a blockage).

Register regions hold each unit where its data flow wants it: a channel band
of 8 um over each partition, the mid registers over the channels between
partitions 0 and 1 and between 2 and 3, the peak list in a 20 um slice of the
centre gap, the rest of the decision unit, the sequencer and the core reset
synchronizer in the centre gap, the symbol buffer registers in the slice
channels, the sequence loader east of the symbol buffer and the host at the
west end.

Runs
----

======================================  ====================  ========  ==========  ==========
run                                     partition view        WNS (ps)  TNS (ps)    violating
======================================  ====================  ========  ==========  ==========
first RTL, stock flow (no repair)       stand-in              -540.0    -272,842    \-
first RTL, setup repair after place     stand-in              -168.3    -24,374     \-
repair, and repeaters every 80 um       stand-in              -1,967    -921,284    \-
current RTL, repair                     placed partition      -702.6    -319,486    1,711
don't-use list in the repair, M4/M5     placed partition      -557.7    -227,603    1,761
wire estimate
centre gap 48 to 64 um                  placed partition      -376.0    -245,933    1,698
peak list slice                         placed partition      -378.9    -265,844    1,749
same floorplan, package change          placed partition      -449.3    -390,720    2,489
partition step on the 0.144 um grid     placed partition      -770.7    -439,966    2,381
======================================  ====================  ========  ==========  ==========

The wire-length limit of ``repair_design`` took 92,280 nets for long and
inserted 130,004 buffers, and was dropped. The repair after detailed
placement had used HB1xp67 buffers, which the don't-use list bars, because
that step's session had not read the list; it now sets it before the repair.
The RTL changed between the runs (the decision unit and the receive FIFOs),
so rows of different RTL do not compare one to one. On nearly the same floorplan
the worst slack in the decision unit moved between -376 and -771 ps from one
placement to the next, always on the receive FIFO pop network, so a single
run measures no floorplan change there.

At the last run the placed top holds 64,653 standard cells without taps,
against 29,706 out of synthesis: repair added about 10,700 buffers to long
wires and the timing-driven placement and repair about 24,000 more. SLVT
cells are 33.1% of them (limit 35%), LVT 25.0% and RVT 41.9%. Hold at the
ideal clock is +31 ps.

Worst paths
-----------

The peak list slice run misses the target of -37 ps by 342 ps, and 1,749 of
14,510 endpoints fail. Grouped by start and end unit, worst first:

=============================================  ======  =========  ===============================================
start and end                                  slack   endpoints  cause
=============================================  ======  =========  ===============================================
``u_decision.part_q`` to ``a_metric_q``        -378.9  129        receive FIFO head: 8:1 entry select, then the
                                                                  4:1 partition select, to the threshold stage
``u_floor_bank.entry_q`` to ``a_product_*``    -378.2  54         floor clamp and eight partial products into
                                                                  carry-save form in one stage
``c_metric_q`` to ``u_peak_list``              -339.6  375        peak list insertion: eight 24-bit compares,
``u_peak_list`` to ``u_peak_list``             -331.1  121        12 AO332/OA332 levels, then the shift select
``g_rx[k].write_ptr_q`` to ``a_floor_q``,      -328.8  120        empty flag to pop to head select in one cycle
``g_rx[k].read_ptr_q`` to ``u_divider``
``g_part[2].u_channel`` to ``u_sequencer``     -307.2  2          ``dr_progress`` over 170 um into the progress
                                                                  compare
``g_rx[k]`` to ``g_part[j].u_channel``         -295.8  4          ``dr_credit`` from the pop logic, unregistered,
                                                                  over up to 240 um
``u_divider`` to ``u_divider``                 -286.4  7          divider step
``u_resets.u_core_sync`` to ``u_sequencer``,   -247.6  47         synchronous core reset to every register from
``g_mid[k]``, ``u_decision``                                      one flip-flop
``g_part[k].u_channel`` to ``g_rx[k]``         -187.4  604        drain items over up to 230 um into the FIFO
                                                                  write decode
``u_sequencer.bc_ctrl`` to ``g_mid[1]``        -71.5   3          broadcast control through the load enable
``u_symbol_buffer.rd_data`` to ``g_mid[0]``    -73.4   7          buffer read data over 250 um to the west mids
=============================================  ======  =========  ===============================================

In the last run the worst path runs from ``g_rx[2].write_ptr_q`` through
the empty flag, the pop and its fan-out of about 400 FIFO enables to
``g_rx[0].read_ptr_q`` (-770.7 ps), with loads of 24 to 78 fF along it.
The peak list path, in a 64 x 20 um slice, spends about 600 ps in logic
after the clock-to-output, so it does not close by placement. The same holds
for the receive FIFO head select and the floor products. The paths that
cross the strip (credits, drain items, progress, reset) carry logic at one
or both ends of a hop of 170 to 250 um. These need RTL changes: a
registered head in each receive FIFO, the threshold products split over two
stages, the peak list compare a stage ahead of the shift, registered
credits, a register at the receive side of the drain hop, and a reset
register tree after the synchronizer.

Channel hops
------------

From each channel register to its partition pin, through buffers:

==========  ====================  ====================
partition   inputs, median / max  outputs, median / max
==========  ====================  ====================
0           14.5 / 111 um         9.7 / 36 um
1           30.8 / 107 um         16.3 / 153 um
2           35.6 / 113 um         79.3 / 141 um
3           11.3 / 88 um          20.2 / 51 um
==========  ====================  ====================

The band bounds the hops near the 120 um on which the partition budgets
rest. The drain registers of partitions 1 and 2 sit at the band end nearest
the decision unit, so their hop is the longest.

Not checked: the clock tree, routing and hold at FF.
