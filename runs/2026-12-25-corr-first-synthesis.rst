rimd_corr first synthesis
=========================

The partition was synthesized at SS (0.63 V, 100 C) against the ``func``
constraints, with LVT, RVT and SLVT cells offered, registers kept under their
RTL names and the clock gates as instantiated (``make synth-corr``). LANES is
8.

==========================  ===========  ===========
figure                      first RTL    current RTL
==========================  ===========  ===========
cells, SRAMs included       60,468       60,564
registers                   12,885       16,424
cell and macro area (um2)   14,948       15,886
SRAM area (um2)             5,504        5,504
SLVT share                  9.1%         5.2%
==========================  ===========  ===========

The second RTL added pipeline registers in the lanes and the sample spine,
which raised the register count by 3,500 at about the same cell count.
Both are near the planned 65,000 cells. A trial synthesis of the same RTL
with nine lanes gave about 71,000 cells and missed the clock by 22 ps at
synthesis, and four lanes gave 34,081, so eight lanes (60,564, 4,400 below
the plan) are nearest to 65,000 and LANES stays at 8. Four partitions and the
top (29,826 at synthesis) come to about 272,000 cells, and 45 SRAMs.

Synthesis reports the clock as met by its own layout estimate, while its
timer reads -172 ps on the first RTL. That path runs from a lane's
``symbols`` register through a fan-out of 19 and 32 to the ``rows_q`` adder,
and the fan-out is left to placement to buffer, so the placed figures are the
ones that count (see the placement records).

The synthesized netlist was proved equal to the RTL (``make equiv-corr``).
