rimd_corr routing and first sign-off
====================================

The partition was routed from the tree of the clock tree record and the
floorplan of the store channel record (``make route-corr``): global routing
on M2 to M5 with repair at both corners, detailed routing on 8 threads,
filler cells, the GDS and ``build/rimd_corr/final.def``. The router ended
with no violation, and ASAP7 has no antenna rules.

Scan outputs
------------

The first routed layout failed sign-off's ``electrical`` check::

  fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], scan_out[3], scan_out[5], scan_out[6] and 2 more

The scan chains are stitched after global placement, and the ports had been
buffered before that, so the stitch joined each ``scan_out`` straight to the
chain's last flop. Stitching before the ports were buffered gave a different
placement that overflowed global routing by 1,863 tracks and missed setup by
far, so that order was dropped. ``flow/rimd_corr/global_place.tcl`` now puts
a buffer at each ``scan_out`` pin after the stitch.

The next run failed ``structure`` (drivers on ``scan_out[0]``), ``equiv`` and
``rtl`` on one register::

  fail registers: 1 of 16424 registers' next states differ from the synthesised netlist: gen_lane[5].u_lane.square[291]

Synthesis had tied ``square[291]`` low through the net ``scan_out[0]``, which
kept that name after the stitch took the port away. In the written netlist
that net stood for the port, so the register read chain 0's scan output. The
step now renames such a net. The same run also failed ``structure`` on
``test_mode``, which no cell of the partition reads; it is listed under
``[[allow]]`` with that reason.

SRAM clock buffers
------------------

The first routed layout also failed ``clocks`` on the slew at five register
clock pins of one leaf at TT (69 ps against 60), where an SRAM clock pin hung
on the leaf. The clock tree record gives the fix.

Results
-------

=======================================  ==============  ==============
figure                                   routed, first   routed, final
=======================================  ==============  ==============
setup WNS at SS, flow (ps)               +26.0           +5.2
hold WNS at FF, flow (ps)                +9.0            +9.2
setup slack, sign-off (ps)               +29.5
hold slack, sign-off (ps)                +9.4
router violations                        0               0
overflow after global routing (tracks)   2               33
cell area (um2)                          18,097          18,150
standard cells, no taps or fill          73,382          73,883
mean clock arrival, SS / FF (ps)         404 / 239       423 / 252
=======================================  ==============  ==============
