ECO revision patches
====================

The ECO revision is the base revision with two patches applied, in this
order. The files under ``rtl/`` stay as they are, and the patches are applied
to a copy of the tracked files.

=====================  ===========  ==========================================================================
patch                  level        changes
=====================  ===========  ==========================================================================
``rimd_corr.patch``    partition    window gate: ``pass_inside`` flip-flop in ``rimd_corr`` and the
                                    ``update_write`` input in ``rimd_corr_store``; interface text of the
                                    gate; the partition's unit bench reference drops passes at or beyond
                                    ``W``
``rimd_top.patch``     top          rounded-up threshold: two compressor inputs in ``rimd_decision`` and the
                                    comment above them; interface text of the threshold; the decision
                                    unit's bench reference; ``reset_insert`` metrics that rise around its
                                    reset point
=====================  ===========  ==========================================================================

``rimd_top.patch`` is made against the base files with ``rimd_corr.patch``
applied, because both change neighbouring items of the interface's Report
list. It does not apply to the base files alone.

Both patches are unified diffs with ``a/`` and ``b/`` prefixes, applied with
``patch -p1`` and no fuzz, so a patch that no longer fits its file stops the
build. After a change to a patched file, remake the partition's patch against
the new base files, apply it to a fresh copy, and remake the top's patch
against that copy.

The separating runs ``thresh_round`` and ``window_floor`` and the unit
benches' edge windows belong to the base tree, with the base records. The
bench lists are therefore the same in both revisions, and neither patch
changes the design descriptions. The bench lists hold both separating runs as
one run, ``separating``, and ``eco-cross`` runs them alone. The ECO records
are written in the copy by ``gen_cases.py --eco`` and are not committed.

Targets
-------

================  ==============================================================================
target            action
================  ==============================================================================
``eco-tree``      copies the tracked files of ``HEAD`` to ``build/eco/src``, applies both
                  patches and writes the ECO records and design descriptions there
``eco-bench``     runs every run of the ECO bench lists and both unit benches on the copy;
                  each must end with its pass line
``eco-cross``     runs ``windows``, ``random_1``, ``random_2``, ``ingress_errors``,
                  ``thresh_round`` and ``window_floor`` and both unit benches on the ECO RTL
                  against the base records and on the base RTL against the ECO records; passes
                  only if every one of them fails on a record or drain item
================  ==============================================================================

``eco-tree`` is defined with the ECO layout flow in ``flow/eco/eco.mk``, the
other two in ``eco/bench.mk``. All three follow ``BUILD``, so
``make eco-cross BUILD=build/other`` builds its own copy in
``build/other/eco/src``.
