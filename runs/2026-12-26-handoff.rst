Hand-off views of the routed levels
===================================

The views for chip integration were built from the routed databases of both
levels, the final layout of the ``top-signoff`` record (routing +26.9 ps at
SS, +12.5 ps hold at FF) and the partition of the ``corr-routing`` record
(+5.2 ps, +9.2 ps)::

  make handoff

Two runs from an empty ``build/handoff`` took 2 min 57 s and 3 min 0 s,
four sessions at a time on one thread each (about 9.5 min of processor
time). Each wrote 15 files a level into ``build/handoff/base`` and passed
every check. The partition's LEF and Liberty views came out byte for byte
equal to those in ``build/rimd_corr/views`` that the top was built and
signed off with. The partition's SDCs were generated from the constraints of
commit c0ea127, whose min input delay of 20 ps on the inputs from the
channel registers is newer than the partition's sign-off.

Mean clock arrival
------------------

Each hand-off SDC was generated at its corner on the routed database with
the routed SPEF. The arrivals are the means over the rising-edge flip-flops
of the early and the late arrival, with the 5% derates of the SDC. Both
modes gave the same figures.

=============  =====  ===============  ===============  ===============
level          clock  SS (ps)          TT (ps)          FF (ps)
=============  =====  ===============  ===============  ===============
``rimd_corr``  clk    393.9 to 452.4   292.9 to 335.4   235.0 to 268.3
``rimd_top``   clk    688.6 to 782.4   518.2 to 587.7   420.8 to 476.6
``rimd_top``   hclk   109.3 to 127.3   80.1 to 93.1     63.6 to 73.4
=============  =====  ===============  ===============  ===============

The midpoints, 423.1 ps and 251.6 ps for the partition and 735.5 ps and
448.7 ps for the top's ``clk`` at SS and FF, equal the latencies of the
routed summaries. Sign-off, which extracts its own parasitics, gave the
partition 422.6 ps and 252.4 ps.

A numeric SDC times the port paths as the sign-off SDC does through its
reference register. On the partition at SS, four port paths read in OpenSTA
against the sign-off SDC and against the hand-off SDC:

===========================  ============  ============
path                         sign-off SDC  hand-off SDC
                             (ps)          (ps)
===========================  ============  ============
``bc_valid`` setup           +226.8        +227.3
``bc_valid`` hold            +86.5         +87.0
to ``dr_valid`` setup        +209.7        +209.2
to ``dr_valid`` hold         +206.2        +205.7
===========================  ============  ============

An earlier version took the mean of the midpoints for both sides, which
moved each of these paths by about 30 ps, optimistic on inputs and
pessimistic on outputs. The timer takes the reference register's late
arrival for max delays and its early arrival for min delays, so the
generator now does the same with the means.

Checks
------

Every SDC read in OpenSTA against the level's netlist, the kit's libraries
of its corner and its SPEF, with no warning and no query that matched
nothing. The worst slacks are for the record. They come from OpenSTA on the
routed extraction, as in the flat timing record, and not from sign-off.

=============  =====  ======  =========  ==========
level          mode   corner  setup      hold
                              (ps)       (ps)
=============  =====  ======  =========  ==========
``rimd_corr``  func   SS      +5.3       +25.1
``rimd_corr``  func   FF      +289.2     +9.2
``rimd_corr``  shift  FF      +9,574.3   +9.2
``rimd_top``   func   SS      +41.1      +36.6
``rimd_top``   func   FF      +213.2     +10.7
``rimd_top``   shift  FF      +584.0     +10.7
=============  =====  ======  =========  ==========

Sign-off read the top's shift hold at FF as +1.3 ps on its own extraction,
so the +10.7 ps here is no margin to rely on.

The abstract of each level and its three timing views name the same signal
pins (674 for the partition, 1,004 for the top) and the supplies VDD and
VSS. Each GDS has the level as its one top cell, with the abstract's
extent. The three SPEF files of a level are byte-identical.

Bad cases
---------

=====================================================  ====  ============================================
case                                                   exit  what the check reports
=====================================================  ====  ============================================
SDC with a port and a library cell that do not exist   1     3 warnings, 2 queries that match nothing
SDC that sources the sign-off helper                   1     line 2 sources another file
SDC missing                                            2     missing input
budget given as a variable, to the generator           2     the delay uses ``$outside`` outside a port
                                                             delay, and no SDC is written
=====================================================  ====  ============================================

Scan files
----------

The scan DEF and the STIL protocol were added later and written for both
revisions of the clean build (``clean-signoff``) on commit 55d4bc0, with
``make handoff`` and ``make handoff HANDOFF_REVISION=eco`` after the whole
sign-off runs had ended. Each chain was traced in the hand-off netlist, from
its ``scan_in`` bit to its ``scan_out`` bit, and compared with the length
that the revision's stitch step reported.

=========  =============  ======  ==========  ====================  ========
revision   level          chains  flip-flops  length (flip-flops)   inverted
=========  =============  ======  ==========  ====================  ========
base       ``rimd_corr``  12      16,424      1,365 to 1,369        12
base       ``rimd_top``   58      77,834      260 to 1,369          48
ECO        ``rimd_corr``  12      16,425      1,365 to 1,370        11
ECO        ``rimd_top``   58      77,838      260 to 1,370          44
=========  =============  ======  ==========  ====================  ========

At the top 65,696 of the flip-flops (65,700 in the ECO revision) are in the
four partitions, and chain 57 alone runs on ``hclk``. The lengths equal the
stitch step's in every chain. The generator stops with exit 1 on a copy of
the partition's netlist with a chain cut, with a flip-flop taken out of its
chain and with two chains crossed, and on stitch lengths with one chain a
flip-flop short, and with exit 2 on a truncated netlist and a missing one.
No STIL parser or ATPG tool is installed, so the protocol was not read by
one.

Partition clock pins
--------------------

On the hand-off files at SS and FF (functional SDC, OpenSTA), each
partition's ``clk`` pin and its channel registers arrive as below. The
latency is the partition view's ``max_clock_tree_path`` at the pin's slew,
as the clock plan reads it, and the difference is the pin's arrival plus
that latency less the channel registers' mean, so a positive one clocks the
partition later than its channel.

==============  ======  ========  ========  ========  ==========
partition       corner  pin       channel   latency   difference
                        (ps)      (ps)      (ps)      (ps)
==============  ======  ========  ========  ========  ==========
``g_part[0]``   SS      297.5     747.4     463.4     +13.5
``g_part[1]``   SS      280.1     746.9     464.5     -2.3
``g_part[2]``   SS      273.9     754.4     461.3     -19.2
``g_part[3]``   SS      322.8     751.2     465.8     +37.4
``g_part[0]``   FF      190.9     457.5     278.6     +12.0
``g_part[1]``   FF      173.5     452.4     278.8     -0.1
``g_part[2]``   FF      177.4     459.0     277.7     -3.9
``g_part[3]``   FF      225.4     458.6     279.8     +46.6
==============  ======  ========  ========  ========  ==========

Unchecked
---------

* The TT figures are not compared with any sign-off figure, since sign-off
  reads TT only for power and clock slew.
* The Liberty views come from the views script as it stands; their arcs
  were not compared with the netlist's timing beyond the pin names.
* The hand-off SDCs are generated from the revision's constraints folder as
  it stands in the working tree (``constraints`` for base), not from a
  commit.
