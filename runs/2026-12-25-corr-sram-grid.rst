rimd_corr power grid over the SRAMs
===================================

The first grid gave each SRAM a macro grid of its own M5 straps, joined to
the SRAM's M4 supply bars. The floorplan log then read::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 10 part(s) with
  0 cell and 10 block pins. The largest: (45.252, 1.392) - (61.972, 85.392) um
  [WARNING PDN-0259] Parts of the grid are cut off from the rest.

The macro grid's straps stood only over each macro, beside the core's M5
straps but never crossing them, and the core grid has no horizontal layer
above M2 to join them. Every SRAM was therefore unpowered. A second warning
(PDN-0257) showed rails beside the banks with no via up, because the core
straps stopped at the macro halo.

The macro grid now holds no straps. The core's M5 straps run on over the
macros, and the macro grid only joins them to the M4 bars. The row halo
was raised from 1.08 to 2.16 um, the same as the macro halo.

=========================  ======  =====
check                      before  after
=========================  ======  =====
parts cut off, VDD         10      0
parts cut off, VSS         10      0
PDN-0257 and PDN-0195      17      0
=========================  ======  =====

``check_power_grid`` now reports every shape of VDD and VSS as connected.
Static IR drop is not yet measured, since it needs the routed layout.
