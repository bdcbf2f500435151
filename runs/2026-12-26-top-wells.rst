rimd_top well taps
==================

The top's sign-off lvs check reports all 2,840 n-wells inside the four
partitions as reaching no tap (710 in each copy), while the partition's own
run passes the same item on the same GDS. The merged GDS is not the cause.
The check counts as taps only the tap master that the top itself places, and
the top places a different one from the partition.

The merged GDS
--------------

The top's ``6_final.gds`` (commit 85b4526 layout) holds each partition as one
of four instances of a cell ``rimd_corr``, with no suffix and the same
outline as the partition's own GDS (147.96 x 212.49 um). Inside it the 4,152
tap cells are instances of the kit's ``TAPCELL_ASAP7_75t_R``, as in the
partition's GDS. Both files stream the n-well on layer 1/0 with the platform's
layer map, no cell name carries a ``$`` suffix, and the only empty cells are
the four fake SRAMs that ``GDS_ALLOW_EMPTY`` lets through (black boxes in
both runs). The merge reads the kit's LVT, RVT and SLVT libraries and then
the partition's GDS into one layout, so each of the 297 kit cells that the
partition uses holds its shapes twice. The merged geometry of all 299
partition cells equals the partition's own, so the copies are harmless. The
flow's GDS step, run again on the same DEF, gives a layout identical to the
one signed off.

What the check reads
--------------------

The lvs check flattens every shape on layer 1/0 into n-wells, and takes as
taps the wells of cells whose name is a master of the top's database with
the class ``CORE WELLTAP``. It reports each n-well that touches no such tap
and holds a logic cell. The top's database lists one tap master,
``TAPCELL_ASAP7_75t_L`` (6,627 placed), because the top's first Vt is LVT.
The partition's taps are ``TAPCELL_ASAP7_75t_R``, since the partition's
first Vt is RVT, and the top's database does not list that master because
it sees the partition only as its abstract. The partitions' taps are
therefore never read as taps. The same selection, rebuilt with KLayout on
the signed-off GDS, gives exactly the check's figures:

=============================================  ==========  ===================
taps counted                                   tap wells   n-wells reported
=============================================  ==========  ===================
``TAPCELL_ASAP7_75t_L`` (the top's master)     6,627       2,840 (710 x 4)
and ``TAPCELL_ASAP7_75t_R``                    39,843      0
=============================================  ==========  ===================

The count of RVT tap wells (33,216 for 16,608 taps) is twice the number of
cells because of the doubled shapes noted above.

Fix
---

The top can place the partition's own tap cell, ``TAPCELL_ASAP7_75t_R``, by
``TAP_CELL_NAME`` in the top's flow settings. The tap has the same 0.108 x
0.27 um outline and no pins, so the rows, placement and routing are
unaffected. A trial took the routed top DEF with its 6,627 taps renamed to
the RVT cell, streamed it with the flow's GDS step, and ran the lvs group of
sign-off on that DEF and GDS:

===================  =======================  =======================
figure               as signed off            RVT taps at the top
===================  =======================  =======================
lvs items passed     6 of 7                   7 of 7
n-wells reported     2,840                    0
run time             918 s                    888 s
===================  =======================  =======================

With that change the item also covers the partitions' wells. Removing the
164 partition taps between y = 100 and 110 um from the trial GDS leaves 92
n-wells untied in the same selection.

The top has to be rebuilt from the floorplan (``make route-top``) and signed
off again before the ``rimd_top:lvs:wells`` row in ``signoff/pending`` can
be removed. DRC was not run on the trial, so the RVT taps beside the top's
LVT fill cells are unchecked, although the partition already mixes them and
passed. The placed netlist of the top will lose its tap cells, since
``placed_report.tcl`` drops ``TAPCELL_ASAP7_75t_R`` when it writes
``placed.v``.
