Release 1.1: one make signoff on the release commit
===================================================

One ``make signoff SIGNOFF_ARGS=--record`` ran on commit cf0fdfd, from a
fresh clone of the repository into an empty build folder, with an empty
``HOME``, at the default ``THREADS=4`` and ``ROUTE_THREADS=8``, from a
folder where the sign-off command finds the locked limits, and with no
other make or sign-off writing in its build folder. It rebuilt both levels
of both revisions and ran, each in a make of its own, the whole sign-off of
the partition, the partition's views, the whole sign-off of the top, the
project's own checks, the ECO layouts, the check of the ECO configurations'
frozen exceptions, the whole sign-off of the ECO partition and of the ECO
top, and the ECO revision's own checks. It gave all four verdicts in one
make, which the earlier clean run of 080150b (run record
``release-signoff``) did not. This is the run that names release 1.1.

Commit cf0fdfd holds the build inputs of 83d4d78 and adds one check,
``check-frozen-eco``, which compares each ECO configuration's
``[frozen] except`` list with the cells that its ECO layout's instance
report lists as removed or moved, before the ECO sign-off runs. Against
the development build's reports it passes for both configurations, and it
fails (exit 1) for the ECO top's configuration of 080150b, which named
release 1.0's cells and failed the sign-off's ``frozen`` check in the
earlier clean run. Its bad cases are in ``tests/cases/frozen``.

Attempts
--------

A first start of the same command on commit 3e93a5e, from a clone beside
the lock, was stopped after three minutes, in the partition's sign-off,
and its clone and build folder were deleted, so that the run would include
the new check; it gives no verdict. The run below started anew on
cf0fdfd. During its first 31 minutes (the partition's layout and most of
its sign-off) a CI trial of the same commit ran in another clone with a
build folder of its own (``.ci/run`` with an empty ``HOME``: passed, 30 min
16 s); it wrote nothing in this run's build folder, but it shared the
machine's cores, so the partition's sign-off time below is not a figure
for an idle machine.

Timeline
--------

==========================================  ============  ==========
step                                        start         minutes
==========================================  ============  ==========
partition: synthesis to GDS                 06:47         3
partition: whole sign-off                   06:51         37
partition views, top: synthesis to GDS      07:28         4
top: whole sign-off                         07:32         86
own checks                                  08:58         16
ECO tree and layouts of both levels         09:14         2
frozen exceptions, ECO partition sign-off   09:16         39
ECO top: whole sign-off                     09:55         86
ECO revision's own checks                   11:21         3
==========================================  ============  ==========

The make ended at 11:24 with exit status 0, 4 h 37 min after it began.
As in the earlier clean run, the synthesis and layout steps took minutes:
the synthesis and layout tools of this machine returned their earlier
results for inputs they had already seen. The layouts are those of the
release 1.1 development build: the top's flow read +43.7 ps setup and
+15.3 ps hold after routing with 107 tracks of global-route overflow, the
partition's +27.9 and +10.2 with 36 (``route_summary.rpt`` and
``grt_summary.rpt`` of each level).

Verdicts
--------

Every line of the make's log was searched for ``FAIL``: the only one is the
four-state check's bad case (the bench without a reset), which must fail
and did. The four sign-off verdicts::

  SIGNOFF PASS rimd_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rimd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rimd_corr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rimd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which writes the
figures instead of comparing them; the figures it wrote leave
``runs/signoff.csv`` unchanged from the committed file. The kit has no
antenna rules, and no ``[[fault]]`` or ``[[rebuilt]]`` entry is listed.
The ``lock`` check passed at every level. The partition's ``frozen`` is
not applicable since the base revision freezes nothing; the ECO levels'
``frozen`` checks passed (the top's with its 13 excepted cells).

=========================  ==============  ==============  ==============  ==============
figure                     ``rimd_corr``   ``rimd_top``    ``rimd_corr``   ``rimd_top``
                                                           ECO             ECO
=========================  ==============  ==============  ==============  ==============
setup at SS                +32.2 ps        +45.2 ps        +32.2 ps        +45.2 ps
hold at FF, both modes     +10.1 ps        +13.3 ps        +10.1 ps        +13.3 ps
``clock_latency_ns``       277.5 ps        523.0 ps        277.6 ps        523.0 ps
``power_mw``               106.00          506.18          106.01          506.20
``clock_power_mw``         7.71            5.94            7.71            5.94
static IR drop             0.34%           1.80%           0.34%           1.80%
placed cells               67,578          39,736          67,599          39,747
ECO instances              \-              \-              21 added,       24 added,
                                                           0 moved         0 moved,
                                                                           13 removed
DRC, router violations     0, 0            0, 0            0, 0            0, 0
=========================  ==============  ==============  ==============  ==============

Own checks
----------

Within the same make, the project's own checks passed: flat timing across
the partition boundary (+28.0 ps setup at SS and +10.2 ps hold at FF in
``func``, +235.2 ps setup and +10.7 ps hold in ``shift``), the scan shift
through all 12 and 58 chains of the two levels, the four-state reset
check, the floorplan, SLVT share, routed summary, partition taps and
release aims checks, each with its bad case failing as it must. The aims
check passed with the four misses that ``signoff/pending`` lists (hold
cells 1,800 and 3,108, routed cells 310,048, top overflow 107 tracks).

Before the ECO sign-off runs, ``check-frozen-eco`` passed for both ECO
configurations (0 excepted against 0 removed and 0 moved in the
partition; 13 excepted against 13 removed and 0 moved at the top). The
ECO revision's own checks then passed: both routed ECO netlists
EQUIVALENT to the patched RTL, the scan shift through all 12 and 58 chains
of the ECO levels, every ECO bench run, every cross run failing on the
other revision's records as it must, the ECO bad cases, and the frozen
exception check again with its six bad cases failing as expected.

Hand-off
--------

After the make, with the checkout unchanged so that no stamp changed,
``make handoff`` and ``make handoff HANDOFF_REVISION=eco`` wrote the views
of both revisions from this run's layouts in the same folder (11:24 to
11:31), and their read checks and bad cases passed (exit 0 each, ten bad
cases failing as expected in each). The partition's timing models of both
revisions (SS, TT and FF) are byte for byte those of the development build
of release 1.1, from which the integration notes take their insertion
delays and clock-to-output figures.

Not done here
-------------

The run's log is not in the project (logs are not committed); its status
lines are in the excerpts of ``runs/signoff/``, which now come from this
run. Nothing in the run was skipped beyond the checks that sign-off
reports as not applicable above. The release aims that ``signoff/pending``
lists stay open (run record ``clock-trees``).
