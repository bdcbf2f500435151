rimd_corr placement at SS
=========================

The partition was placed from the synthesized netlist through the floorplan
(56% utilization, macros and pins by script, power grid, taps, scan swap),
global placement with the scan chains stitched and the spare cells added,
and detailed placement, on 4 threads. Timing is read at SS with 5% OCV, 25 ps
of setup uncertainty and ideal clocks, with wires estimated from placement.

First placement
---------------

The first RTL (12,885 registers) on a 140.4 by 202.5 um core closed
placement 53 ps short, beyond the 37 ps (5% of the period) allowed at this
stage::

  Startpoint: gen_lane[1].u_lane.rows_q[57]$_DFF_P_
  Endpoint: gen_lane[1].u_lane.group_q[21]$_DFF_P_
  ...   -53.4   slack (VIOLATED)

The worst paths were all RTL stages with more logic than the 480 ps that the
plan allows a stage at placement:

==============================================  ====================================  =====  ======  =====
start                                           end                                   cells  logic   slack
==============================================  ====================================  =====  ======  =====
``gen_lane[1].u_lane.rows_q[57]``               ``gen_lane[1].u_lane.group_q[21]``    15     630 ps  -53.4
``gen_lane[1].u_lane.group_q[21]``              ``gen_lane[1].u_lane.square[105]``    14     600 ps  -35.9
``bc_data_pin[82]``                             ``sample_difference[50]``             22     582 ps  -29.9
``gen_lane[7].u_lane.total_carry[0]``           ``gen_lane[7].u_lane.low_total[23]``  16     590 ps  -25.0
==============================================  ====================================  =====  ======  =====

The group sum (``rows`` to ``group``) and the squarer input run full carry
chains of FAx1 cells, and the sample difference takes a 16-bit carry chain
straight from the pin register. With the current RTL (16,424 registers) the
worst path before repair is 12 ps short, on the store's write data.

Placement repair
----------------

The stock flow repairs setup only after the clock tree, so placement was
judged on unrepaired cells. A setup repair now follows detailed placement
(``flow/rimd_corr/detail_place.tcl``), then a second legalization. It sizes
and swaps Vt on the failing paths and recovers area elsewhere.

============================  ==============  ==============  ==============
figure                        first RTL,      first RTL,      current RTL,
                              no repair       repair          repair
============================  ==============  ==============  ==============
core (um)                     140.4 x 202.5   140.4 x 202.5   145.8 x 209.8
WNS before repair (ps)        -53.4           -53.4           -12.1
WNS (ps)                      -53.4           +14.8           +14.8
TNS (ps)                      -827            0               0
worst hold, ideal clock (ps)  +18.1           +20.6           +21.0
cell area (um2)               16,440          16,013          17,257
cells, taps left out          64,886          64,298          65,609
SLVT share                    6.1%            7.4%            5.8%
============================  ==============  ==============  ==============

The repair touched 27,236 cells on the current RTL (most of them sized down
on paths that met) and removed 1,472 buffers for 824 new ones, a net area
change of -2.5%.

Not yet checked: timing with a built clock tree, hold at FF, and routing.
The SRAM clock pins stay on the default tree until the clock-tree step
moves them onto the register tree.
