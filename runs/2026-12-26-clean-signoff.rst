Clean build and sign-off of both revisions
==========================================

The layouts of the hold work were built again from a clean checkout into an
empty build folder, with ``THREADS=4`` and ``ROUTE_THREADS=8``, and signed
off level by level, the base revision first and then the ECO revision built
on it.

Attempts
--------

The first clean run, on commit c9364e8, stopped at the partition's design
check::

  FAIL  design       13 of 14 items passed, 24 s
          fail bench/runs: 14 runs (at most 12)

Two directed runs had joined the twelve. They were joined into one run
(``separating``), and ``reset_core`` and ``reset_host`` into another
(``reset_core_host``), with every case's records kept.

The second, on commit 71a6a33, gave the partition SIGNOFF PASS (28
checks), but the
top's flow read -222.8 ps of setup at SS after the tree. ``make signoff``
had run both levels in one make, which looked for the partition's views
when it read the top's rules, before the partition had written them, so the
top was synthesized against the partition's stand-in. ``make signoff`` now
runs each step in a make of its own (commit 3b1dcd5). The build folder was
kept, the checkout moved to 3b1dcd5, which changes nothing that the
partition's layout or sign-off reads, and the top was built and signed off
there; its synthesis then read the partition's views::

  SYN_LIBS='... build/rimd_corr/views/rimd_corr_ss.lib'

That top's whole run failed the port skew of the stream interface (53.4 ps
against 37.0 ps at SS, 13 of 792 port registers, see the hold record), and
the next, on commit 21488d1, the shift-mode hold of one scan input
(-6.4 ps). Each was fixed in the top's flow (commits 21488d1 and 5bc9b95),
the top was built again in the same folder, and the third whole run of the
top passed. The partition's files did not change after 71a6a33.

Base revision
-------------

==========================  =====================  =====================
figure                      ``rimd_corr``          ``rimd_top``
                            (71a6a33)              (5bc9b95)
==========================  =====================  =====================
verdict                     SIGNOFF PASS, 28       SIGNOFF PASS, 29
                            checks                 checks
setup at SS                 +31.8 ps               +37.5 ps
hold at FF, func and shift  +10.5 ps               +11.9 ps
static IR drop              0.31%                  1.85% VDD, 1.46% VSS
clock skew                  27.9 ps                60.1 ps
mutants, all and control    100%, 100%             100%, 95%
lines, branches covered     99.4%, 98.9%           99.9%, 99.2%
gate-level simulation       24 of 24               24 of 24
DRC, LVS                    pass, pass (7 of 7)    pass, pass (7 of 7)
run time                    39 minutes             89 minutes
routed cells                67,792                 40,466
==========================  =====================  =====================

The project's own checks passed on the same layouts (``make own-checks``,
08:36 to 08:49): flat timing across the boundary (+25.4 ps setup at SS,
+10.5 ps hold at FF in ``func``, +11.7 ps hold in ``shift``), the scan shift
through all 12 and 58 chains, the four-state reset check, the floorplan,
SLVT (6.6% and 5.2% routed), route and partition tap checks, each with its
bad cases. The top's lvs now passes the well item, since the top places the
partition's RVT tap cell, and ``signoff/pending`` is empty.

Excerpts: ``runs/signoff/rimd_corr-excerpt.txt`` and
``rimd_top-excerpt.txt``.

ECO revision
------------

``make eco`` built the ECO revision in the same folder on the base layouts
above (runs, ECO build on the routed base layouts). Each ECO level was then
signed off whole with its own configuration: the same locked limits, a
``[frozen]`` table started from the base layout that keeps ports, pins, pin
order, outline and placement, and a goal of at most 300 added and moved
instances.

==========================  =====================  =====================
figure                      ``rimd_corr_eco``      ``rimd_top_eco``
==========================  =====================  =====================
verdict                     SIGNOFF PASS, 29       SIGNOFF PASS, 30
                            checks                 checks
frozen                      pass: 21 added, none   pass: 25 added, none
                            moved or removed       moved, 13 removed
setup at SS                 +31.8 ps               +37.5 ps
hold at FF, func and shift  +10.5 ps               +11.9 ps
static IR drop              0.31%                  1.85% VDD, 1.46% VSS
power (TT, workload)        106.1 mW               506.4 mW, partitions
                                                   included
mutants, all and control    100%, 100%             100%, 95%
gate-level simulation       24 of 24               24 of 24
DRC, LVS                    pass, pass (7 of 7)    pass, pass (7 of 7)
run time (-j 8)             22 minutes             66 minutes
==========================  =====================  =====================

The figures are those of the last pair of runs, on commit 6469c85, which
``make signoff-eco THREADS=8 SIGNOFF_ARGS=--record`` started one after the
other, with no other make in the folder until both had ended. Two earlier
attempts at the ECO top did not count.

A first whole run of the ECO top ended its power and IR checks in an error
("there is no file build/eco/rimd_corr/.../6_final.gds"): a ``make
eco-checks`` started beside it with another ``ROUTE_THREADS`` rebuilt both
ECO layouts, since that setting entered the ECO layout's stamp. The layouts
came out the same (the partition's DEF has the same checksum at 4 and 8
routing threads). They were built again with the run's settings and the ECO
top's whole run started anew, with no make beside it. That run failed one
check::

  FAIL  levels       0 of 1 items passed, 0 s
          fail rimd_corr: no run of its own has judged this GDS; see 'signoff help levels'

The ECO partition's whole run (commit 8044344, SIGNOFF PASS) had judged the
GDS files of the first ECO build, and the rebuilds wrote new files of the
same layout. That top run's power (81.9 mW) and IR drop (1.68% on VDD) left
the partitions out. The thread count then left the ECO layout's stamp
(commit 33b2b9d), and on 6469c85 ``make eco-layout-rimd_corr``,
``eco-views-corr`` and ``eco-layout-rimd_top`` wrote both ECO layouts and the
partition's views once more, since their stamp had changed. They hold the
same added, moved and removed instances as before, and the routed netlists
are the same byte for byte. The ECO partition's and the ECO top's whole runs
followed on those files, and the top's ``levels`` check passed with the
partition's run::

  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS rimd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Both routed ECO netlists were proved equal to the patched RTL, and the scan
shift passed through all chains of both ECO levels (``make eco``). After the
last pair of runs, ``make eco-checks`` passed on the same layouts: both
equivalence proofs, the scan shift through all 12 and 58 chains, the ECO
bench, the cross runs and the bad cases. Excerpts:
``runs/signoff/rimd_corr_eco-excerpt.txt`` and
``rimd_top_eco-excerpt.txt``.
