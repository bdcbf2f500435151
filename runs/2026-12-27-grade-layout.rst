Layouts of the 1.45 GHz grade
=============================

The grade's levels were built with ``make GRADE=f145`` into ``build/f145``
on the plan's speed grade section, after its review (design review, speed
grade review). Every figure below is at SS for setup and FF for hold, from
the flow's stage summaries (``placed_summary.rpt``, ``cts_summary.rpt``,
``grt_summary.rpt``, ``route_summary.rpt``), ``make GRADE=f145
hold-report-LEVEL``, ``scripts/slvt_share.py`` on the routed DEF and
``make GRADE=f145 check-flat``. Cells are those of the routed layout
without taps and fill.

First layout
------------

Synthesis and the flow read the grade's SDC, and repair aims at 15 ps in
the partition and 10 ps at the top. Synthesis at 689.6 ps gave 60,548
cells, 801 more than the 1.35 GHz netlist, and an estimated worst path
21 ps better than that netlist's at the same period.

=====================  ==========  =========  ======  ========  =======  ====  =====
level, stage           setup (ps)  hold (ps)  cells   hold      latency  SLVT  GRT
                                                      cells     (ps)           ovfl
=====================  ==========  =========  ======  ========  =======  ====  =====
partition, placement   +15.6       \-         \-      \-        ideal    7.5%  \-
partition, tree        +15.2       +9.6       \-      \-        322.2    \-    \-
partition, routed      +24.1       +9.8       69,085  2,354     311.5    9.6%  40
top, placement         +63.3       \-         \-      \-        ideal    \-    \-
top, routed            +16.6       +12.7      39,458  3,050     568.5    8.3%  12
flat, routed           +22.9       +9.8       \-      \-        \-       \-    \-
=====================  ==========  =========  ======  ========  =======  ====  =====

Flat hold in ``shift`` was +10.1 ps. Every class of the measurement met:
the worst flat path moved from the squarers to the stream input
``smp_data[50]``. The whole sign-off of this partition (``make GRADE=f145
signoff-corr SIGNOFF_ARGS=--record``) passed 27 checks and failed only
``goals``, with hold at +9.87 ps against the aim of 10 ps; setup was
+27.5 ps and power 113.73 mW. Power and drop of this top (``--only
power,ir``) read 543.28 mW and 1.89% (limit 2.0%).

The partition's hold cells rose by 554 over release 1.1's, 1,389 of them
on the input ports. The tree builder had made the grade's tree two levels
deeper (10 to 12, against 9 to 10) and said so (the tree is deep, so far
cells are joined in twos to fours); its latency rose from 283.6 to
309.7 ps to 315.0 to 338.5 ps at the tree step.

Trials of the tree step
-----------------------

The tree step alone, with its repair, was run again on the first layout's
placement in a folder of its own, with the stock flow's ``do-4_1_cts`` and
other ``CTS_ARGS``:

=======================================  ==============  =====  ======  ========  ======
trial                                    latency (ps)    depth  leaves  hold      setup
                                                                        buffers   (ps)
=======================================  ==============  =====  ======  ========  ======
as built                                 315.0 to 338.5  10-12  496     858       +10.0
the 1.35 GHz SDC                         315.0 to 338.5  10-12  \-      \-        \-
``-max_skew 44``                         323.8 to 344.0  12     \-      633       +10.0
``-sink_clustering_size 20``             311.0 to 333.3  10-11  937     743       +10.1
``-sink_clustering_max_diameter 30``     323.2 to 343.6  10-11  546     255       +26.3
``-distance_between_buffers 80``         293.4 to 312.9  9-11   702     739       +10.0
release 1.1, for comparison              283.6 to 309.7  9-10   612     783       \-
=======================================  ==============  =====  ======  ========  ======

The tree does not follow the period: with the 1.35 GHz SDC it came out the
same. Sink clusters of at most 30 um left the depth as it was but cut the
hold buffers of the tree step to a third, and repair then had setup to
spare.

Second layout
-------------

The partition took ``-sink_clustering_max_diameter 30`` and a hold margin
of 12 ps (``flow/grade/rimd_corr.mk``), and the top was built again on its
views.

=====================  ==========  =========  ======  ========  =======  =====  =====
level, stage           setup (ps)  hold (ps)  cells   hold      latency  SLVT   GRT
                                                      cells     (ps)            ovfl
=====================  ==========  =========  ======  ========  =======  =====  =====
partition, tree        +26.2       +12.0      \-      \-        328.3    \-     \-
partition, routed      +31.7       +11.1      68,169  1,018     314.1    10.6%  68
top, tree              +10.0       +10.1      \-      \-        613.9    \-     \-
top, routed            +16.1       +12.6      39,593  3,088     594.7    7.6%   4
flat, routed           +31.8       +11.1      \-      \-        \-       \-     \-
=====================  ==========  =========  ======  ========  =======  =====  =====

Flat hold in ``shift`` was +12.5 ps and flat setup in ``shift`` +393.1 ps.
The port inputs' hold cells fell from 1,389 to 159. This is the grade's
release layout.

Attempts at the partition's cell count
--------------------------------------

The second layout has 591 cells more than release 1.1's 67,578. Against
release 1.1 it holds 1,228 more inverters, 192 more buffers outside the
tree, 60 fewer tree cells and 782 fewer hold cells; synthesis at 689.6 ps
accounts for 801.

=====================================  ==========  =========  ======  ======  =====  =====
attempt                                setup (ps)  hold (ps)  cells   hold    SLVT   GRT
                                                                      cells          ovfl
=====================================  ==========  =========  ======  ======  =====  =====
second layout                          +31.7       +11.1      68,169  1,018   10.6%  68
synthesis from the 1.35 GHz SDC        +22.5       +11.5      67,663  1,977   10.4%  103
(``rimd_corr_SYNTH_SDC``), folder
``build/f145x``
repair aiming at 5 ps                  +26.1       +9.5       67,971  951     9.4%   72
(``SETUP_SLACK_MARGIN=5``), folder
``build/f145y``
=====================================  ==========  =========  ======  ======  =====  =====

Synthesis from the 1.35 GHz SDC brought the count to 85 cells over the aim,
but its tree put the port inputs' hold cells back at 982 and the partition
over its hold-cell aim. Repair aiming at 5 ps saved 198 cells and lost
hold below 10 ps. The second layout is kept; the cell aim stays open at
68,169 (``aims_f145.partition_cells`` in ``signoff/pending``).
