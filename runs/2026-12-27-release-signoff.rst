Release 1.1 sign-off from a clean checkout
==========================================

One ``make signoff SIGNOFF_ARGS=--record`` ran on commit 080150b, from a
fresh clone of the repository into an empty build folder, with an empty
``HOME``, at the default ``THREADS=4`` and ``ROUTE_THREADS=8``, and with no
other make or sign-off writing in that folder. It rebuilt both levels of
both revisions and ran, each in a make of its own, the whole sign-off of
the partition, the partition's views, the whole sign-off of the top, the
project's own checks, the ECO layouts, the whole sign-off of the ECO
partition and of the ECO top, and the ECO revision's own checks. This is
the run that names release 1.1.

Attempts
--------

A first start of the same command, from a clone in a folder with no lock
beside it, was stopped during the partition's sign-off: its lock check read
``N/A  lock  ... nothing was compared``. The run below started anew from a
clone where the sign-off command finds the locked limits, and its ``lock``
check passed at every level.

A whole sign-off of the ECO top in the development build folder, started
beside the clean run to learn early whether the ECO top passes on the
release 1.1 layouts, was stopped once the clean run's own sign-off had
begun, so that only one whole sign-off ran at a time. By then it had
already failed the ``frozen`` check below, on the same cause, but only its
last lines were read when it was stopped, so the failure was first seen in
the clean run. Its other checks up to ``mutants`` had passed; ``drc``,
``levels`` and ``goals`` had not run. It gives no verdict.

Timeline
--------

==========================================  ============  ==========
step                                        start         minutes
==========================================  ============  ==========
partition: synthesis to GDS                 01:03         2
partition: whole sign-off                   01:05         38
partition views, top: synthesis to GDS      01:43         3
top: whole sign-off                         01:46         79
own checks                                  03:05         14
ECO tree and layouts of both levels         03:19         2
ECO partition: whole sign-off               03:21         35
ECO top: whole sign-off, failed             03:56         54
==========================================  ============  ==========

The synthesis and layout steps took minutes where the release 1.0 record
gives hours: the synthesis and layout tools of this machine returned
their earlier results for inputs they had already seen, as their logs show
(the partition's detailed route took 13 s). The layouts are those of the
release 1.1 build folder: the top's flow read +43.7 ps setup and +15.3 ps
hold after routing with 107 tracks of global-route overflow, the
partition's +27.9 and +10.2 with 36, as in the run record
``clock-trees``, and ``--record`` wrote ``runs/signoff.csv`` with no
change from the committed file.

Verdicts
--------

::

  SIGNOFF PASS rimd_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rimd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rimd_corr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL rimd_top_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which writes the
figures instead of comparing them. The kit has no antenna rules, and no
``[[fault]]`` or ``[[rebuilt]]`` entry is listed.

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
ECO instances              \-              \-              21              24
DRC, router violations     0, 0            0, 0            0, 0            0, 0
=========================  ==============  ==============  ==============  ==============

The project's own checks passed: flat timing across the partition boundary
(+28.0 ps setup at SS and +10.2 ps hold at FF in ``func``, +10.7 ps hold
in ``shift``), the scan shift through all chains of both levels, the
four-state reset check, the floorplan, SLVT share, routed summary,
partition taps and release aims checks, each with its bad case failing as
it must. The aims check passed with the misses that ``signoff/pending``
lists.

The ECO top failed one check::

  FAIL  frozen       4 of 6 items passed, 167 s
          fail placement: 13 changes: _44292_ (removed), _44293_ (removed), _44297_ (removed), _44298_ (removed), _44299_ (removed) and 8 more
          fail listed: 13 frozen.except names that match no change: _44332_, _44333_, _44337_, _44338_, _44339_ and 8 more

The ECO removes the same 13 cells of the old compressor cones as in
release 1.0, but the rebuilt base top names them anew, and the
configuration still excepted release 1.0's names. Its other 29 checks
passed. The make stopped there, before the ECO revision's own checks.

ECO top on the corrected configuration
--------------------------------------

Commit 83d4d78 names the removed cells as the ECO's instance report of the
release 1.1 base top lists them (``_44292_`` to ``_44305_`` without
``_44294_`` to ``_44296_``, ``_44377_`` and ``remap8010``) and changes
nothing else. In the same build folder, with no other make or sign-off in
it, ``signoff run signoff/rimd_top_eco.toml -j 8 --out
build/eco/signoff/rimd_top --record`` ran on that commit from 05:18 to
06:04 on the ECO layouts and the ECO partition's run of the clean build::

  PASS  frozen       6 of 6 items passed, 124 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS rimd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

==========================  ================
figure                      ``rimd_top`` ECO
==========================  ================
setup at SS                 +45.2 ps
hold at FF, both modes      +13.3 ps
``clock_latency_ns``        523.0 ps
``power_mw``                506.20
``clock_power_mw``          5.94
static IR drop              1.80%
placed cells                39,747
ECO instances               24 added, 0 moved, 13 removed
DRC, router violations      0, 0
==========================  ================

After it, with the checkout at 080150b so that no stamp of the build
changed, ``make eco-checks`` passed in the same folder from 06:04 to 06:07:
both routed ECO netlists EQUIVALENT to the patched RTL, the scan shift
through all 12 and 58 chains of the ECO levels, every ECO bench run, every
cross run failing on the other revision's records as it must, and the
three bad cases failing as expected. ``make handoff`` and ``make handoff
HANDOFF_REVISION=eco`` then wrote the views of both revisions from these
layouts and passed their read checks and bad cases (06:07 to 06:13).

The excerpts in ``runs/signoff/`` came from these four passing runs until
the run record ``single-signoff`` replaced them with those of its own run.

Not done here
-------------

No single ``make signoff`` ran on commit 83d4d78: the four passing verdicts
above come from one clean build, three of them within the make of 080150b
and the ECO top's in a run of its own on 83d4d78. One ``make signoff`` of
commit cf0fdfd, which holds 83d4d78's build inputs and adds a check of the
frozen exceptions against the ECO's instance report, followed and gave all
four verdicts (run record ``single-signoff``).
