rimd_top first synthesis
========================

The top was synthesized at SS (0.63 V, 100 C) against the ``func``
constraints, with LVT, RVT and SLVT cells offered, registers kept under their
RTL names and the clock gates as instantiated (``make synth-top``). The four
partitions are black boxes through the partition's timing view, which takes
the place of the ``rimd_corr`` RTL. The first run read the stand-in view that
carries the partition's port budgets; the current one reads the view written
from the placed partition.

==========================  ==============  ==============
figure                      first RTL,      current RTL,
                            stand-in view   partition view
==========================  ==============  ==============
standard cells              29,437          29,826
registers                   11,483          11,676
standard cell area (um2)    4,542           4,774
macros                      9               9
SLVT share                  \-              1.5%
LVT share                   \-              2.0%
==========================  ==============  ==============

The macros are the four partitions, four fakeram7_256x256 and one
fakeregfile_64x64. The count is near the planned 30,000 cells. Half of the registers are in the
decision unit (5,150, of which 2,790 hold the 96 floors), and the channel and
mid registers take another 3,800.

Synthesis times the design with ideal clocks and wires by fan-out alone, and
reads -157 ps before any repair. Its own layout estimate calls the clock met
with 4 ps to spare. The worst paths before repair run from
``u_decision.record_valid_q`` through an unbuffered fan-out of 65 into the
report FIFO write registers, which placement buffers, so the placed figures
are the ones that count (see the placement record).

Not checked here: equivalence of the netlist to the RTL.
