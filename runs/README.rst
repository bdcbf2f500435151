Runs
====

Each run below reached the stage named and is timed at SS (0.63 V, 100 C)
with 5% OCV and 25 ps of setup uncertainty. Before the clock tree the clocks
are ideal, so hold is the ideal-clock figure, and routing figures
(overflow, DRC count) are open until the level routes. A record beside
this file gives the cause and the fix for each run that decided something.

=====================================  =========  =====  =====  ====  ========  ===  ==========  ======
run                                    stage      WNS    TNS    hold  overflow  DRC  area (um2)  cells
                                                  (ps)   (ps)   (ps)
=====================================  =========  =====  =====  ====  ========  ===  ==========  ======
``corr-first-synthesis``, first RTL    synthesis  -172   -66k   \-    \-        \-   14,948      60,468
``corr-placement``, first RTL          placement  -53.4  -827   18.1  \-        \-   16,440      64,886
``corr-placement``, repair             placement  +14.8  0      20.6  \-        \-   16,013      64,298
``corr-first-synthesis``, current RTL  synthesis  \-     \-     \-    \-        \-   15,886      60,564
``corr-sram-grid``, current RTL        floorplan  \-     \-     \-    \-        \-   \-          60,564
``corr-placement``, current RTL        placement  +14.8  0      21.0  \-        \-   17,257      65,609
=====================================  =========  =====  =====  ====  ========  ===  ==========  ======

Area is that of the cells and the SRAMs. Synthesis counts the SRAMs among
its cells and times without placement buffers, and placement counts standard
cells without taps.
