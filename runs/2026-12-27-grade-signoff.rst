Release 1.2: one make of the 1.45 GHz grade
===========================================

``make signoff-f145 SIGNOFF_ARGS=--record`` ran once on commit c504076,
from a fresh clone beside the lock, into an empty build folder, with an
empty ``HOME``, at ``THREADS=4`` and ``ROUTE_THREADS=8``, and nothing else
wrote in its build folder. It took about 2 h 25 min and ended with exit 0.
A first start on commit d00ae42 was stopped during the partition's tree
step, before any sign-off, because that commit lacked the pending row of
the partition's cell aim, which the grade's own checks would have failed
on; it gives no verdict. A CI trial of commit c504076 ran beside the make in
a folder of its own.

The make synthesized and laid out the partition, ran its whole sign-off and
wrote its views, then synthesized and laid out the top on those views, ran
the top's whole sign-off, and ran ``grade-checks``. The whole log was
searched for FAIL and error: there is none outside the bad cases, 30 of
which fail as expected.

Verdicts
--------

==================  ==========================================  =========  ========  ========  =======  =====
configuration       verdict                                     setup      hold      power     IR drop  cells
                                                                (SS, ps)   (FF, ps)  (mW)
==================  ==========================================  =========  ========  ========  =======  =====
``rimd_corr_f145``  **SIGNOFF PASS**, 28 checks                 +33.6      +10.4     113.90    0.36%    68,169
``rimd_top_f145``   **SIGNOFF PASS**, 29 checks                 +22.0      +12.2     543.14    1.90%    39,593
==================  ==========================================  =========  ========  ========  =======  =====

Hold is the same in ``func`` and ``shift`` at both levels. The partition's
clock latency is 317.0 ps and its clock network 8.04 mW; the top's are
593.5 ps and 6.07 mW. Every goal of both configurations passed (setup and
hold of at least 10 ps, and 571 mW at the top). Excerpts of both runs are
in ``runs/signoff/``.

The grade's own checks
----------------------

=========================================  =============================================
check                                      result
=========================================  =============================================
flat timing, ``func``                      +31.8 ps setup at SS, +11.1 ps hold at FF
flat timing, ``shift``                     +393.1 ps setup at SS, +12.5 ps hold at FF
scan shift                                 12 chains of the partition, 58 of the top
SLVT share, routed                         partition 10.6%, top 7.6% (limit 35%)
routed summaries, floorplan, taps          pass at both levels
aims                                       all met but the partition's routed cells
                                           (68,169 against 67,578), listed as open
bad cases                                  30 fail as they must
=========================================  =============================================

Layouts and stamps
------------------

The routed DEF and netlist of both levels and the partition's four views
are byte for byte those of the development build of the second layout
(run record ``grade-layout``), so ``make GRADE=f145 handoff`` there gives the
clean make's views. ``runs/signoff.csv`` gained the 32 rows of the two
configurations and no other change.

Release 1.1 still builds unchanged. The stamps of all five stages of both
1.35 GHz levels in the development build, recomputed after every change of
this release, equal those of the clean release 1.1 folder of commit cf0fdfd,
so no 1.35 GHz layout was rebuilt. Of the ECO revision's stamps, those of
its synthesis equal cf0fdfd's; those of its layouts equal the development
build's before this release and differ from the clean folder's only by the
checkout's path, which they hash; and the copy's stamp names the commit's
tree and so changes with every commit, by design.

Hand-off
--------

After the make, ``make GRADE=f145 handoff`` passed in the same folder: the
views of both levels at three corners and two modes, the scan DEF and the
STIL protocol, the read checks and their bad cases. Every view equals the
development build's byte for byte, except the two GDS files, whose cells
and shapes KLayout's layout comparison found equal; the bytes that differ
were not traced further. At 10 ps of
clock slew the partition's ``max_clock_tree_path`` reads 323.2, 255.1 and
217.2 ps at SS, TT and FF (296.9, 233.2 and 198.3 ps at 1.35 GHz), and the
top's 594.1, 472.1 and 406.9 ps on ``clk`` (550.2, 437.6 and 376.7 ps).

Not done here
-------------

The 1.35 GHz configurations were not signed off again, since none of their
stage inputs changed. The ECO revision is not built at this grade.
