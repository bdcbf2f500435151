Release 1.4: one make of the 1.45 GHz grade on release 1.3's RTL
=================================================================

``make signoff-f145 SIGNOFF_ARGS="--record -j 10"`` ran once on commit
740e0db, from a fresh clone into an empty build folder, with an empty
``HOME``, at the default ``THREADS=4`` and ``ROUTE_THREADS=8``, from a
folder where the sign-off command finds the locked limits, and with no
other make or sign-off writing in its build folder. The second ``-j``
follows the make's own ``-j 4`` on the sign-off command's line and so sets
its cores to 10; the number of cores sets how many of the sign-off's tools
run at once, not what they judge. The make took 1 h 48 min and ended with
exit 0. This is the run that names release 1.4.

Commit 740e0db holds release 1.3's RTL with the host change of run record
``hresetn-cut`` and the grade's placement hook of the top
(``flow/grade/rimd_top_detail_place.tcl``), which puts a buffer back on a
stream, host or reset input that the setup repair left without one. Beside
the make, a CI trial of commit aee57e1 ran ``.ci/run`` with an empty
``HOME`` in a folder of its own and passed in 2,473 s, and simulations of
the unit benches and two timing sessions on release 1.3's layouts (below)
ran; they shared the cores, so the times below are not those of an idle
machine.

Timeline
--------

==========================================  ============  ==========
step                                        start         minutes
==========================================  ============  ==========
partition: synthesis to GDS                 06:54         3
partition: whole sign-off                   06:57         25
partition views, top: synthesis to GDS      07:22         5
top: whole sign-off                         07:27         55
grade's own checks                          08:22         20
==========================================  ============  ==========

Release 1.2's make of the same steps took about 2 h 25 min at ``-j 4``.

Verdicts
--------

The make's log was searched for ``FAIL`` and ``error``: there is none
outside the bad cases, 30 of which fail as expected. The ``lock`` check
passed at both levels.

==================  ==========================================  =========  ========  ========  =======  =====
configuration       verdict                                     setup      hold      power     IR drop  cells
                                                                (SS, ps)   (FF, ps)  (mW)
==================  ==========================================  =========  ========  ========  =======  =====
``rimd_corr_f145``  **SIGNOFF PASS**, 28 checks                 +33.6      +10.4     113.93    0.36%    68,169
``rimd_top_f145``   **SIGNOFF PASS**, 29 checks                 +31.2      +14.2     543.75    1.90%    39,472
==================  ==========================================  =========  ========  ========  =======  =====

Hold is the same in ``func`` and ``shift`` at both levels. Every goal of
both configurations passed (setup and hold of at least 10 ps, and 571 mW at
the top). Against release 1.2:

=========================  ==============  ==============  ==============
figure                     release 1.2     release 1.4     release 1.4
                           ``rimd_top``    ``rimd_top``    ``rimd_corr``
=========================  ==============  ==============  ==============
setup at SS                +22.0 ps        +31.2 ps        +33.6 ps
hold at FF, both modes     +12.2 ps        +14.2 ps        +10.4 ps
``clock_latency_ns``       593.5 ps        528.6 ps        317.0 ps
``power_mw``               543.14          543.75          113.93
``clock_power_mw``         6.07            6.54            8.05
IR drop                    1.90%           1.90%           0.36%
placed cells               39,593          39,472          68,169
=========================  ==============  ==============  ==============

The partition's figures equal release 1.2's but for power (113.90 mW
there), since the bench's workload now runs 69 cycles longer (67,970); its
routed DEF is byte for byte that of the development build. The top's
routed DEF is byte for byte the development build's second grade layout
(run record ``hresetn-cut``), which read +39.6 ps of setup and +14.6 ps of
hold in the flow; sign-off reads +31.2 and +14.2 ps. Excerpts of both runs
are in ``runs/signoff/``, and ``runs/signoff.csv`` changed only in the two
configurations' rows.

The grade's own checks
----------------------

=========================================  =============================================
check                                      result
=========================================  =============================================
flat timing, ``func``                      +31.8 ps setup at SS, +11.1 ps hold at FF
flat timing, ``shift``                     +385.2 ps setup at SS, +12.5 ps hold at FF
scan shift                                 12 chains of the partition, 58 of the top
SLVT share, routed                         partition 10.6%, top 7.4% (limit 35%)
routed summaries, floorplan, taps          pass at both levels
aims                                       all met but the partition's routed cells
                                           (68,169 against 67,578), listed as open
bad cases                                  30 fail as they must
=========================================  =============================================

Across the boundary, flat hold at FF in ``func`` is +26.1 ps into and
+89.8 ps out of the partitions. The top has 3,012 hold cells against the
grade's aim of 3,108 and the partition 1,018 against 1,800.

Clock gates in ``shift``
------------------------

``shift`` holds ``scan_en`` and ``test_mode`` high by case analysis, and so
the test enable of every clock gate. Since an ICG cell whose enable or test
enable is held at 1 can pass no rising edge in OpenSTA, the flat timing
session of ``check-flat`` was run once more on release 1.3's routed levels
with probes in place of its reports, in ``shift`` and ``func`` at FF. In
both modes every one of the 77,881 register clock pins had a clock, and
each of the 122 registers sampled at the outputs of the 233 gate cells
that the session found had a hold path to its data or scan input, so the flat
``shift`` figures include the gated registers. The probe is not part of
the project.

Hand-off
--------

After the make, ``make GRADE=f145 handoff`` passed in the same folder: the
views of both levels at three corners and two modes, the scan DEF and the
STIL protocol, the read checks, and their 10 bad cases, each failing as
expected. At 10 ps of clock slew the ``max_clock_tree_path`` reads:

=============  ========  ===========================  ===========================
level          clock     release 1.2, SS / TT / FF    release 1.4, SS / TT / FF
                         (ps)                         (ps)
=============  ========  ===========================  ===========================
``rimd_top``   ``clk``   594.1 / 472.1 / 406.9        536.6 / 433.4 / 376.8
``rimd_top``   ``hclk``  126.6 / 99.7 / 85.1          130.1 / 104.2 / 89.6
``rimd_corr``  ``clk``   323.2 / 255.1 / 217.2        323.2 / 255.1 / 217.2
=============  ========  ===========================  ===========================

The new grade top's ``clk`` insertion is 6.3 ps below release 1.3's
1.35 GHz top at SS (542.9 ps) and 1.0 ps below it at FF. The partition's
``dr_busy`` clock-to-output at the smallest slew and load reads 524.9,
385.8 and 309.4 ps at SS, TT and FF, as in release 1.2. The layout
pictures of both grade levels (``make GRADE=f145 grade-images``) come from
this folder.

Not done here
-------------

The run's log is not in the project; its status lines are in the excerpts.
The 1.35 GHz configurations were not signed off again, since none of
their stage inputs changed after release 1.3. The ECO revision is not
built at this grade.
