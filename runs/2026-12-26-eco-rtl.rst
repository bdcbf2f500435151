ECO revision RTL and tests
==========================

The ECO revision is built as two patches on a copy of the tracked files
(ECO revision patches). The partition's patch adds the window gate with one
flip-flop, ``pass_inside``, loaded at ``pass_end`` with
``{1'b0, bc_pos_pin} < cfg_win_len_pin`` and ANDed into the D input of
``update_write``, in place of the seven ``WIN_LEN`` flip-flops of the first
plan (design review, E4). The top's patch changes the two compressor inputs
of the threshold pipeline. It is made against the base files with the
partition's patch applied, and it does not apply to the base files alone
(E1)::

  checking file doc/interface.rst
  Hunk #1 FAILED at 334.
  1 out of 1 hunk FAILED

New instances
-------------

Each level's ECO RTL was synthesized and compared with the base netlist by
the ECO flow's cone comparison, the top against the base partition's timing
view. With the plan's OR on bit 4 of the last product row the comparison
stopped::

  eco_cones: registers or macros removed by the ECO, which this flow does not take out: ['u_decision.b_row_q[3][4]$_DFF_P_']

The base netlist keeps a flip-flop for that bit, which is always 0, and the
OR leaves it unread, so synthesis removed it. The bit is now inverted, which
adds the same 16 and keeps the flip-flop in use. The changed end points are
then exactly the four registers of the plan's table.

=========  ===========================  ============  ===========  ==========  =============
level      change                       end points    new flops    new cells   new instances
=========  ===========================  ============  ===========  ==========  =============
partition  seven ``WIN_LEN`` flops      1             7            29          36
partition  ``pass_inside``              1             1            20          21
top        OR on bit 4                  \-            \-           \-          stops
top        bit 4 inverted               4             0            24          24
=========  ===========================  ============  ===========  ==========  =============

The seven-flop row comes from the ECO flow's own comparison of a copy with
the first plan's partition change. Whole-netlist counts move by synthesis
noise (partition 59,757 to 59,923 cells, top without its partitions 28,168
to 28,155), while the registers go from 16,424 to 16,425 in the partition
and stay at 12,138 at the top.

Runs
----

The base tree gained ``thresh_round`` and ``window_floor`` with their base
records, an E3 window and per-window length in the partition's unit bench,
and one-position threshold edge windows in the decision unit's bench. Both
unit benches hold the ECO rule behind a parameter that the patches set.
``make eco-tree``, ``eco-bench`` and ``eco-cross`` ran with
``BUILD=build/h_ecortl``, so the copy was ``build/h_ecortl/eco/src``.

=====================================  ==========  ==========
runs                                   base RTL    ECO RTL
=====================================  ==========  ==========
14 bench runs, own records             pass        pass
partition unit bench, own rule         pass        pass
decision unit bench, own rule          pass        pass
four-state reset check                 pass        pass
=====================================  ==========  ==========

In ``eco-cross`` every run failed on the other revision's records, as
required::

  cross eco_rtl windows: fails at report record 0
  cross eco_rtl random_1: fails at report record 59
  cross eco_rtl random_2: fails at report record 0
  cross eco_rtl ingress_errors: fails at report record 0
  cross eco_rtl thresh_round: fails at report record 0
  cross eco_rtl window_floor: fails at report record 0
  cross eco_rtl rimd_corr_unit_tb: fails on the other rule
  cross eco_rtl rimd_decision_unit_tb: fails on the other rule
  (the same eight lines for base_rtl)
  ECO cross: every run fails on the other revision's records

Each check was seen to fail on a bad input. The generator stopped on a
``thresh_round`` with eight strong metrics in its 15/16 window ("window 1 is
the same in both revisions; fault product_only leaves window 1 as in the ECO
revision") and on a ``window_floor`` without position 40 ("fault inclusive
leaves window 1 as in the ECO revision"). ``eco-cross`` with ``thresh_zero``
added failed ("2 runs did not fail"). ``eco-bench`` on a copy with the
partition's patch alone failed in ``windows``, ``random_1``, ``random_2`` and
``thresh_round``, and passed ``window_floor``, which tests the gate only.
With the reference set to the ECO rule, the partition's unit bench failed a
compare against ``cfg_win_len_pin`` in the write cycle on 16 drain items
(E3), and the decision unit's bench failed both half-built threshold forms
(12 and 26 errors, E2).

In the ECO revision's ``reset_insert`` a probe of the peak list counted the
insertions in the 16 cycles before each core reset::

  PROBE reset 2: decision pos 18 metric_phase 1, last 16 cycles: offers 14, nonzero offers 14, insertions 4
  PROBE reset 3: decision pos 18 metric_phase 1, last 16 cycles: offers 15, nonzero offers 15, insertions 2
  ...
  PROBE reset 9: decision pos 18 metric_phase 1, last 16 cycles: offers 15, nonzero offers 15, insertions 3

The eight resets saw 4, 2, 4, 1, 2, 2, 1 and 3 insertions. The base run,
unchanged, saw none.

Review findings
---------------

====  =================================================================================================
id    answer
====  =================================================================================================
E1    top patch made on the partition's, applied in that order; the runs are in the base bench lists
E2    an edge a window; generator compares window by window and checks two half-built forms
E3    the window in the partition's unit bench; the write-cycle compare fails it
E4    adopted, 21 instances instead of 36
E5    one scan flip-flop; the chain length step belongs to the ECO layout flow
E6    ECO revision's ``reset_insert`` inserts before every reset; base run unchanged
E7    plan's table and ``eco-cross`` hold all six runs, and both unit benches
====  =================================================================================================

Not checked
-----------

The sign-off command's bench and mutants did not run on the ECO revision,
since no ECO sign-off configuration exists yet. Layout, equivalence and scan
of the ECO levels belong to the ECO layout flow and were not run here. The
base revision's ``reset_insert`` still resets among offers that insert
nothing. The peak list's insert-valid reset survivor was not answered: with
the reset removed in the ECO copy by hand, ``reset_insert`` still passed.
