ECO build on the routed base layouts
====================================

The ECO revision was built by ``make eco`` from ``eco/rimd_corr.patch`` and
``eco/rimd_top.patch`` on the routed base layouts of both levels, the
partition's of commit 0b4af07 and the top's of 85b4526, which were read and
not written. Each level's patched RTL was synthesized as the base, the
changed logic was found by comparing the two synthesized netlists, and it
was built into a copy of the level's ``6_final.odb``. The top was laid out
on the ECO partition's views and merges the ECO partition's GDS.

Changed logic
-------------

A first comparison hashed each register's fan-in cone by structure. It
found 9,630 changed end points in the partition for a one-line change,
because synthesis restructures lanes far from the change when the netlist
moves. The comparison now simulates both netlists on 2,048 random patterns
of the same register outputs, ports and macro outputs, and an end point
changes when its values differ. It found the plan's registers exactly:

=========  =============================================================  ==========  ==========
level      changed end points                                             new flops   new cells
=========  =============================================================  ==========  ==========
partition  ``u_store.update_write``                                       1           20
top        ``c_sum_q[4]``, ``c_carry_q[5]``, ``d_generate_q[0]``,         0           24
           ``d_propagate_q[0]`` of ``u_decision``
=========  =============================================================  ==========  ==========

``pass_inside`` was placed beside the register whose data input shares most
leaves with its own, ``pass_position[0]``, on its clock leaf and after it in
its scan chain. The first version took the nearest ungated flop instead; the
200 flops nearest to the new logic were all behind lane clock gates, and the
step stopped. No spare cell was used: the partition's cluster holds no
flip-flop, and the new cells are all placed at their cones.

Layouts
-------

Only the new cells were legalized, with every other cell locked, and only
the 42 (partition) and 55 (top) touched nets were routed again. Fillers
that no new cell covers kept their names and places. The timing repair
after routing is guarded by the extracted slack and limits, and did not run
in either level. From ``eco_instances.rpt`` and the flow's stage report::

  partition  added: 21  moved: 0  removed: 0   router violations: 0
  top        added: 24  moved: 0  removed: 15  router violations: 0

The 15 cells removed at the top are the old compressor cells that fed the
four changed registers and nothing else.

=========  ================  ===============  ==============  ==============
level      instances         setup WNS (SS)   hold WNS (FF)   area (um2)
           added and moved   base / ECO       base / ECO      base / ECO
=========  ================  ===============  ==============  ==============
partition  21                +5.2 / +5.2      +9.2 / +9.2     18,150 / 18,152
top        24                +26.9 / +26.9    +12.5 / +12.5   144,705 / 144,706
=========  ================  ===============  ==============  ==============

Sign-off's own groups on the ECO layouts (``--only``, own ``--out``) agreed:

=========  =====================================  ==================================================
level      groups                                 result
=========  =====================================  ==================================================
partition  lock, design, structure                pass
partition  frozen, goals                          frozen pass; cells_added 21, cells_moved 0
partition  slack, electrical                      pass, setup +11.1 ps, hold +8.3 ps
top        lock, design, structure, frozen        pass, 15 removed cells under ``frozen.except``
top        slack, electrical                      pass, setup +40.9 ps, hold +1.7 ps
=========  =====================================  ==================================================

Equivalence and scan
--------------------

Both routed ECO netlists were proved equal to the patched RTL, with
``scan_en`` held low and the scan outputs left out, by the equivalence
checker's SAT solver:

=========  ===========  ==============  ========
level      verdict      compare points  time (s)
=========  ===========  ==============  ========
partition  EQUIVALENT   801             17.5
top        EQUIVALENT   3,880           5.3
=========  ===========  ==============  ========

The base's routed partition against the patched RTL was not equivalent
(exit 1). The base's routed top against the patched RTL ended after 11
minutes with no answer (exit 2), since the changed registers lie deep behind
the ports, so the top has no such case. ``make check-eco-selftest`` repeats
the partition's case, and runs the comparison on two equal netlists ("the
ECO netlist changes no end point") and with a limit of 10 ("21 new
instances, over the limit of 10"), each of which must stop it.

The scan shift passed through all 12 chains of the partition and all 58 of
the top. The ECO step wrote each chain's length to its own stitch log, in
which chain 5 of the partition grows from 1,369 to 1,370 flops and all
others keep their base lengths.

Run time
--------

A clean ``make eco`` with ``THREADS=4 ROUTE_THREADS=4`` took 3 minutes 4
seconds: copy and patches, both syntheses, both ECO layouts to merged GDS,
the partition's views, both proofs and both scan runs. A run with unchanged
inputs redoes only the scan simulations (6 seconds).

On the clean build
------------------

The ECO revision was built again by ``make eco`` in the clean build's
folder, on the final base layouts (partition of commit 71a6a33, top of
commit 5bc9b95). The same registers changed. The partition again took 21
new instances. The top took 25 new instances and lost 13 cells of the old
compressor cones; none moved. Synthesis of the unchanged base top names
those cells the same in every build, so the top's ECO configuration lists
them by name (commit 8044344). Both routed ECO netlists were proved equal to
the patched RTL, and the scan shift passed through all 12 and 58 chains.

=========  =====  =====  =======  ==================  ========================
level      added  moved  removed  flow's routed        sign-off
                                  timing (ps)
=========  =====  =====  =======  ==================  ========================
partition  21     0      0        +25.3 SS, +9.4 FF   SIGNOFF PASS, 29 checks
top        25     0      13       +15.3 SS, +14.2 FF  SIGNOFF PASS, 30 checks
=========  =====  =====  =======  ==================  ========================

Not checked
-----------

The guarded repair after routing has never run. The top's
``frozen.except`` list names the removed cells of the base top's
synthesis, and must be renewed if that synthesis changes.
