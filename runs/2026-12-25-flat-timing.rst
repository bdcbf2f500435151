Flat timing across the hierarchy
================================

The routed top was timed flat with the four routed copies of ``rimd_corr``
inside it, so that every path across a partition boundary is timed through
the partition's own cells and wires and not through its timing view. Each
level's final netlist and parasitics come from the stock flow's final step
(``6_final.v`` and ``6_final.spef``, extracted with the platform's RC rules).
OpenSTA reads both netlists, links ``rimd_top``, reads the top's SPEF and
then the partition's SPEF once for each instance with ``-path
g_part[k].u_corr``, reads the top's SDC and propagates the clocks. Each
corner runs in a session of its own::

  make check-flat
  make check-flat-selftest

The script is ``flow/flat/flat_timing.tcl`` and the judgement is
``flow/flat/check_flat.py``. Setup is read at SS and hold at FF, in the
func and shift modes. The top was routed at 21:07 and the partition at
20:36. The four sessions ran two at a time with two threads each, in 10 to
12 min (about 7 min for a func session and 4.5 min for a shift session, with
5.5 GB each). About 1 min of a session is reading and linking, and most of
the rest goes to the SDC's port budgets, which measure the clock latency of
every register of the top and the four partitions.

Constraints
-----------

The top's SDC applies unchanged. It names ports, clocks and library cells
only, never a pin of the partition, and every object in it was found in the
flat netlist. Two things differ from timing the top alone:

* The port budgets are taken against the register nearest the clock's mean
  arrival, and flat that mean counts the 65,736 partition registers too. At
  SS in func mode the reference pin for ``clk`` is
  ``g_part[1].u_corr/u_store.mem_read_data[70]$_DFF_P_/CLK``, and at FF it
  is ``u_ingress.in_data_q[29]$_DFF_P_/CLK``. The port budgets therefore
  stand against a slightly different clock arrival than they do for the top
  alone. No port path is among the worst paths below, at either corner.
* The partition's SDC gives its SRAMs (``fakeram7_256x32``,
  ``fakeram_256x128``) a derate of 0.90 and 1.10 for their typical-only
  views. The top's SDC does not name these cells, so the script takes the
  ``set_timing_derate`` lines on library cells from the partition's SDC.

Net names that clash with instances
-----------------------------------

The first run lost part of the wiring of partition 0's clock. The clock plan
of the top names the nets behind its two new buffers after the buffers
themselves (``clock_plan_tap_0`` and ``clock_plan_drive_0`` are both a net
and an instance). OpenSTA reads an internal node ``clock_plan_tap_0:26`` of
such a net as pin ``26`` of the instance, warns (Warning 1652, 553 times)
and drops the resistors and capacitors on those nodes. The tap net then
showed 0.5 fF of load in place of 18.5 fF, and partition 0's clock arrived
about 33 ps early at SS. Into partition 0 the worst setup slack read 63.9 ps
instead of 99.6 ps.

``flow/flat/rename_clashes.py`` now copies each level's netlist and SPEF to
``build/flat/inputs`` and renames every net that has an instance's name
(here to ``clock_plan_tap_0_net`` and ``clock_plan_drive_0_net``). The
session then reads the SPEF without a warning. The clock plan should give
its nets names of their own, after which the copy changes nothing.

Results
-------

Every group is met at both corners in both modes, with no violating
endpoint, so TNS is 0 everywhere. The groups are all paths, paths from the
top into a partition pin (``into``), paths out of a partition pin
(``out_of``), and paths from a partition register to a partition register
(``inside``).

=====  =====  ======  ==========  =======================================================  ======================================================
mode   check  group   slack (ps)  startpoint                                               endpoint
=====  =====  ======  ==========  =======================================================  ======================================================
func   setup  all     +5.3        ``g_part[1].u_corr/gen_lane[6].u_lane.total_sum[0]``     ``g_part[1].u_corr/gen_lane[6].u_lane.low_total[22]``
func   setup  into    +99.6       ``g_part[0].u_channel.u_bc_stage.data_out[485]``         ``g_part[0].u_corr/bc_data_pin[485]``
func   setup  out_of  +75.2       ``g_part[3].u_corr/u_store.dr_progress[1]``              ``g_part[3].u_channel.u_dr_stage.ctrl_out[1]``
func   hold   all     +9.2        ``g_part[0].u_corr/gen_lane[6].u_lane.bank_address[5]``  ``g_part[0].u_corr/gen_lane[6].u_lane.u_bank.u_macro``
func   hold   into    +54.3       ``g_part[3].u_channel.u_bc_stage.data_out[9]``           ``g_part[3].u_corr/bc_data_pin[9]``
func   hold   out_of  +51.5       ``g_part[0].u_corr/u_store.dr_value[22]``                ``g_part[0].u_channel.u_dr_stage.data_out[22]``
shift  setup  all     +407.3      ``u_host.u_cfg_handshake.hold_run_q``                    ``u_host.u_cfg_handshake.cfg_run``
shift  setup  into    +9,369.9    ``g_part[3].u_channel.u_bc_stage.ctrl_out[1]``           ``g_part[3].u_corr/cfg_scale_pin[1]``
shift  setup  out_of  +6,785.3    ``g_part[3].u_corr/bc_data_pin[286]``                    ``scan_out[42]``
shift  hold   all     +9.2        as func
shift  hold   into    +59.3       ``g_part[3].u_channel.u_ld_stage.ctrl_out``              ``g_part[3].u_corr/ld_valid_pin``
shift  hold   out_of  +59.1       ``g_part[1].u_corr/u_store.dr_progress[4]``              ``g_part[1].u_channel.u_dr_stage.ctrl_out[4]``
=====  =====  ======  ==========  =======================================================  ======================================================

The inside group gives the same paths as all, except for setup in shift
mode, where its worst slack is +9,322.0 ps. Setup is read at SS and hold at
FF. The register names lose their
``$_DFF_P_`` and ``$_DFFE_PP_`` suffixes here. The worst paths of both
checks lie inside a partition and are the ones that the partition alone
reports. The boundary paths keep 75 ps or more of setup and 51 ps or more of
hold, so the clock plan, which drives each partition's ``clk`` pin early by
the partition's insertion delay, holds across the boundary. The partition's
registers still run ahead of the channel registers. In the worst setup path
into a partition at SS the channel register is clocked at 776 ps (late
derate) and the partition's pin register at 633 ps (early derate), which
costs that path 143 ps and leaves it 99.6 ps.

Comparison with each level alone
--------------------------------

=======================================  ==========  =========
run                                      setup SS    hold FF
                                         (ps)        (ps)
=======================================  ==========  =========
partition alone, flow's final report     +5.2        +9.2
partition alone, sign-off (own RC)       +11.1       +8.3
top alone, flow's final report (views)   +45.2       +8.1
flat, func                               +5.3        +9.2
=======================================  ==========  =========

The flow's final reports read the same SPEF files as the flat run, and the
flat figures inside the partition equal those of the partition alone to
0.1 ps, on the same paths. The 4 to 6 ps of extra hold loss that the
sign-off notes give for blocks on ASAP7 did not appear here. The sign-off run of the
partition extracts its own parasitics, which moves its setup by 6 ps. The
top alone sees only its own registers and the partition's views, so its
worst paths lie in the top or end at a partition pin. Flat, the top's own paths come after the
partition's at both corners.

Hold buffers at the top
-----------------------

``make check-flat`` counts the top's hold buffers in the routed netlist.
The routed top holds 12,826 of them (instances ``hold*``: 7,941
``BUFx2_ASAP7_75t_R`` and 4,885 ``BUFx4_ASAP7_75t_R``) among its 48,804
cells. Repair after the clock tree inserted 8,132 and repair after global
routing 4,694. Followed from each buffer to the first cell that is not a
hold buffer:

========================================================  =======
chains end at                                             buffers
========================================================  =======
stream input registers (``u_ingress``, ``u_seq_loader``)  5,047
symbol buffer write data and SRAM inputs                  1,647
channel and middle-stage registers, D pins                507
channel and middle-stage registers, scan inputs           1,422
other top registers and the report FIFO's register file   564
inverters and buffers ahead of a register                 2,552
nets with two loads                                       1,087
========================================================  =======

Traced through the netlist, no hold buffer lies on a path into a partition,
and six lie on one path out of one (``dr_value`` of ``g_part[0].u_corr``
into ``g_part[0].u_channel.u_dr_stage.data_out[4]``). The channel
registers' buffers sit on the hops between the middle stages and the
channels and on the scan chains, so the count does not come from the
partition insertion (Puyo-RIMD design review, R8). Most of the buffers sit
behind the stream input ports and on the symbol buffer's write data.

Not checked
-----------

TT was not run. The SRAM views are typical only, so every path through an
SRAM is an estimate, as in sign-off. Both levels were read with the flow's
single RC extraction at both corners, and the top has no sign-off run of its
own yet to compare with. Coupling is grounded and no crosstalk is timed.
Removing hold buffers where the flat slack allows it was not tried.

Bad cases
---------

``make check-flat-selftest`` (6 min 24 s) runs the session on a missing
SPEF, which stops it with exit 2, and on a copy of the SDC with a clock
period of 600 ps at SS, which the check fails with exit 1::

  FAIL  func setup at SS: worst -135.4 ps, TNS -926798.3 ps, 17040 endpoints

The short period leaves 168 violating endpoints into the partitions and 16
out of them. The count of violating endpoints equals OpenSTA's own
(``sta::endpoint_violation_count``). A summary without the violating
endpoints of a negative group is taken as unreadable (exit 2), which the
first version of the check did not catch: it read the endpoint lines
wrongly and reported 0 endpoints at a slack of -135.4 ps.
