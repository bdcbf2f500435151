Release 1.3: one make signoff on the release commit
===================================================

One ``make signoff SIGNOFF_ARGS=--record`` ran on commit 743f74c, from a
fresh clone of the repository into an empty build folder, with an empty
``HOME``, at the default ``THREADS=4`` and ``ROUTE_THREADS=8``, from a
folder where the sign-off command finds the locked limits, and with no
other make or sign-off writing in its build folder. It rebuilt both levels
of both revisions and ran, each in a make of its own, the whole sign-off of
the partition, the partition's views, the whole sign-off of the top, the
project's own checks, the ECO layouts, the check of the ECO configurations'
frozen exceptions and the whole sign-off of the ECO partition. The make was
then stopped as it started the ECO top's sign-off, which at ``-j 4`` had
taken the top 104 minutes, and that sign-off ran by hand in the same clone
and build folder with the make's command and ``--record`` but ``-j 10``,
followed by ``make eco-checks``, as the make would have run them. The
number of cores sets how many of the sign-off's tools run at once, not what
they judge. This is the run that names release 1.3.

Commit 743f74c holds the host change of e752ff1 (run record
``hresetn-cut``), its unit bench, the interface text of b891f29, and the
ECO top's frozen exceptions for the new base top. Before it started, the
development build of the same inputs had passed sign-off's checks other
than ``drc``, ``lvs``, ``mutants`` and ``gatesim`` at the top with
``--only``, and the project's own checks.

During the make, other work ran on the machine in folders of its own: a CI
trial of commit c3f28f9 (``.ci/run`` with an empty ``HOME``), a second
layout of the 1.45 GHz grade's top in the development build, ``--only``
runs of sign-off and the grade's own checks on it, and ``make handoff``
and clock reports of the development build. None wrote in this run's build
folder, but they shared the cores, so the run's times are not those of an
idle machine. The ECO top's sign-off ran alone.

Timeline
--------

==========================================  ============  ==========
step                                        start         minutes
==========================================  ============  ==========
partition: synthesis to GDS                 01:24         4
partition: whole sign-off                   01:28         54
partition views, top: synthesis to GDS      02:22         5
top: whole sign-off                         02:27         104
own checks                                  04:11         16
ECO tree and layouts of both levels         04:27         4
frozen exceptions, ECO partition sign-off   04:31         49
ECO top: whole sign-off, ``-j 10``          05:20         57
ECO revision's own checks                   06:17         4
==========================================  ============  ==========

Of release 1.1's make the same steps took 37, 86, 16, 2, 39 and 86
minutes on a machine that ran nothing else beside its first half hour.

Verdicts
--------

The make's log and the ECO top's sign-off log were searched for ``FAIL``:
the only one is the four-state check's bad case
(the bench without a reset), which must fail and did. The verdicts::

  SIGNOFF PASS rimd_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rimd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rimd_corr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rimd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which writes the
figures instead of comparing them into ``runs/signoff.csv``. The kit has no
antenna rules, and no ``[[fault]]`` or ``[[rebuilt]]`` entry is listed.
The ``lock`` check passed at every level.

=========================  ==============  ==============  ==============  ==============  ==============
figure                     ``rimd_corr``   ``rimd_top``    ``rimd_corr``   ``rimd_top``    release 1.1
                                                           ECO             ECO             ``rimd_top``
=========================  ==============  ==============  ==============  ==============  ==============
setup at SS                +32.2 ps        +56.2 ps        +32.2 ps        +56.2 ps        +45.2 ps
hold at FF, both modes     +10.1 ps        +12.0 ps        +10.1 ps        +12.0 ps        +13.3 ps
``clock_latency_ns``       277.5 ps        513.3 ps        277.6 ps        513.3 ps        523.0 ps
``power_mw``               105.96          505.84          105.97          505.87          506.18
``clock_power_mw``         7.70            6.08            7.71            6.08            5.94
static IR drop             0.34%           1.80%           0.34%           1.80%           1.80%
placed cells               67,578          39,487          67,599          39,496          39,736
mutants, control           100%            95%             100%            95%             95%
ECO instances              \-              \-              21 added,       24 added,       \-
                                                           0 moved         0 moved,
                                                                           15 removed
DRC, router violations     0, 0            0, 0            0, 0            0, 0            0, 0
=========================  ==============  ==============  ==============  ==============  ==============

The partition's slacks, latency, cells and drop are release 1.1's, on the
same layout; its power moved from 106.00 to 105.96 mW because the bench's
workload now runs 69 cycles longer (67,970), with the host's writes and
entry removals taking effect one ``hclk`` cycle later than before. The top's power is that of the partitions
and of its own 82.0 mW. The top's control mutant left is the peak list's
insert-valid reset, which no allowed reset shows (``tb/README.rst``).

Own checks
----------

Within the same make, the project's own checks passed: flat timing across
the partition boundary (+28.0 ps setup at SS and +10.2 ps hold at FF in
``func``, 43.4 ps into and 56.6 ps out of the partitions, +10.7 ps hold in
``shift``), the scan shift through all 12 and 58 chains of the two levels,
the four-state reset check, the floorplan, SLVT share, routed summary,
partition taps and release aims checks, each with its bad case failing as
it must. The aims check passed with the three misses that
``signoff/pending`` lists (partition hold cells 1,800, routed cells
309,799, top overflow 141 tracks); the top's hold cells, 2,839, now meet
their aim of 3,000.

Before the ECO sign-off, ``check-frozen-eco`` passed for both ECO
configurations (0 excepted against 0 removed and 0 moved in the
partition; 15 excepted against 15 removed and 0 moved at the top).
``make eco-checks`` ran in the run's folder after the ECO top's sign-off,
from 06:17 to 06:21, and passed: both routed ECO netlists EQUIVALENT to the
patched RTL, all 12 and 58 chains shifted, every ECO bench and cross run
passed, the frozen exceptions passed, and each bad case failed as it
must.

Development build and hand-off
------------------------------

The run's routed DEFs of both levels and the partition's timing views are
byte for byte those of the development build of the same inputs; the GDS
files differ in their header only. In the development build, ``make
handoff`` and ``make handoff HANDOFF_REVISION=eco`` passed, with their bad
cases failing as expected, and ``make eco`` proved both routed ECO
netlists EQUIVALENT to the patched RTL and shifted all 12 and 58 chains of
the ECO levels. The integration notes take the top's insertion delays and
mean arrivals from that hand-off. The ECO bench and cross runs passed in a
CI trial of commit c3f28f9, which ran the whole ``.ci/run`` with an empty
``HOME`` in 40 minutes beside this make.

Not done here
-------------

The run's log is not in the project; its status lines are in the excerpts
of ``runs/signoff/``, which now come from this run for all four
configurations. ``make handoff`` was not run in this run's
folder. The 1.45 GHz grade is not part of this make; it is signed off on
the release's RTL in release 1.4 (run record ``release14-signoff``).
