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
``top-first-synthesis``, first RTL     synthesis  -148   -96k   \-    \-        \-   15,948      29,442
``top-first-synthesis``, current RTL   synthesis  -157   -110k  \-    \-        \-   16,180      29,831
``top-placement``, stock flow          placement  -540   -273k  48    \-        \-   \-          \-
``top-placement``, repair              placement  -168   -24k   45    \-        \-   \-          \-
``top-placement``, current RTL         placement  -379   -266k  37    \-        \-   20,162      63,587
``top-placement``, package change      placement  -449   -391k  39    \-        \-   20,585      \-
``top-placement``, partition step      placement  -771   -440k  31    \-        \-   20,893      64,653
``corr-clock-tree``, RVT tree          CTS        -36.0  -459   4.5   \-        \-   18,136      \-
``corr-clock-tree``, LVT tree          CTS        +6.1   0      10.1  \-        \-   18,041      \-
``corr-store-channel``, flush SRAMs    GRT        -55.9  -2.0k  6.6   223       \-   18,208      \-
``corr-store-channel``, channel        GRT        +3.8   0      10.2  2         \-   18,097      73,382
``corr-store-channel``, channel        routing    +26.0  0      9.0   \-        0    18,097      73,382
``corr-routing``, stitch before ports  GRT        -353   -6.4k  10.3  1,863     \-   17,881      \-
``corr-routing``, port buffers         GRT        +7.3   0      10.0  60        \-   18,123      \-
``corr-routing``, port buffers         routing    +8.9   0      8.8   \-        0    18,123      \-
``corr-routing``, SRAM clock buffers   CTS        +6.9   0      10.0  \-        \-   18,019      72,429
``corr-routing``, SRAM clock buffers   GRT        +4.0   0      9.8   33        \-   18,150      73,883
``corr-routing``, SRAM clock buffers   routing    +5.2   0      9.2   \-        0    18,150      73,883
``corr-routing``, sign-off             sign-off   +11.1  0      8.3   33        0    18,150      73,883
``top-rtl-timing``, 29-bit bank        placement  -817   -545k  30    \-        \-   \-          \-
``top-rtl-timing``, FIFO heads         placement  -325   -82k   34    \-        \-   \-          \-
``top-rtl-timing``, entry gates        placement  -453   -189k  30    \-        \-   \-          \-
``top-rtl-timing``, interlock          placement  -300   -86k   31    \-        \-   \-          \-
``top-rtl-timing``, final, regions     placement  -394   -108k  66    \-        \-   \-          \-
``top-rtl-timing``, before, no region  placement  +28.6  0      20    \-        \-   17,731      35,502
``top-rtl-timing``, after, no region   placement  +61.7  0      20    \-        \-   17,822      34,413
``top-route``, regions                 placement  -533   -442k  31    \-        \-   \-          62,170
``top-route``, regions                 CTS        -178   -48k   4.9   \-        \-   \-          \-
``top-route``, regions                 GRT        \-     \-     \-    2.17M     \-   \-          \-
``top-route``, no regions              placement  +43.6  0      19.5  \-        \-   17,527      35,388
``top-route``, no regions              GRT        -32.6  -6.4k  8.9   639       \-   \-          \-
``top-route``, no regions              routing    -13.1  -220   2.7   \-        0    18,802      49,662
``top-route``, current RTL             placement  +55.1  0      19.6  \-        \-   17,483      33,841
``top-route``, current RTL             CTS        +15.4  0      10.1  \-        \-   18,249      42,528
``top-route``, current RTL             GRT        +32.3  0      -1.0  736       \-   18,796      48,804
``top-route``, current RTL             routing    +45.2  0      8.1   \-        0    18,796      48,804
``flat-timing``, routed levels         flat       +5.3   0      9.2   \-        \-   \-          \-
``corr-routing``, pin pieces           sign-off   +11.1  0      8.3   33        0    18,150      73,883
``top-signoff``, first whole run       sign-off   +29.0  0      4.6   \-        0    18,796      48,804
``top-signoff``, grid and SRAM clocks  GRT        +0.2   0      9.0   640       \-   18,893      \-
``top-signoff``, grid and SRAM clocks  routing    +40.7  0      10.1  \-        0    18,893      48,534
``top-signoff``, final layout          GRT        +3.3   0      13.4  441       \-   18,945      \-
``top-signoff``, final layout          routing    +26.9  0      12.5  \-        0    18,945      49,206
``top-signoff``, final layout          sign-off   +40.9  0      1.3   441       0    18,945      49,206
``handoff``, partition, numeric SDC    hand-off   +5.3   0      9.2   \-        \-   \-          \-
``handoff``, top, numeric SDC          hand-off   +41.1  0      10.7  \-        \-   \-          \-
``eco-rtl``, partition ECO RTL         synthesis  \-     \-     \-    \-        \-   15,851      59,923
``eco-rtl``, top ECO RTL               synthesis  \-     \-     \-    \-        \-   15,923      28,155
``eco-build``, partition ECO           routing    +5.2   0      9.2   \-        0    18,152      73,904
``eco-build``, partition, slack group  sign-off   +11.1  0      8.3   \-        \-   \-          \-
``eco-build``, top ECO                 routing    +26.9  0      12.5  \-        0    18,946      49,215
``eco-build``, top, slack group        sign-off   +40.9  0      1.7   \-        \-   \-          \-
``hold-closure``, partition            GRT        +25.7  0      10.3  15        \-   17,623      \-
``hold-closure``, partition, final     routing    +25.5  0      9.4   27        0    17,608      67,792
``hold-closure``, top, delay cells     GRT        -20.7  -5.2k  10.1  836       \-   \-          \-
``hold-closure``, top, c9364e8         routing    +18.7  0      9.9   1,080     0    \-          \-
``hold-closure``, top, db53aab         routing    +26.9  0      14.1  1,637     0    18,170      40,669
``hold-closure``, top, final           routing    +15.3  0      14.2  1,383     0    18,170      40,466
``clean-signoff``, partition           sign-off   +31.8  0      10.5  27        0    17,608      67,792
``clean-signoff``, top                 sign-off   +37.5  0      11.9  1,383     0    18,170      40,466
``clean-signoff``, ECO partition       sign-off   +31.8  0      10.5  \-        0    17,610      67,813
``clean-signoff``, ECO top             sign-off   +37.5  0      11.9  \-        0    18,170      40,478
``clock-trees``, partition, SLVT tree  routing    +18.0  0      10.0  18        0    17,581      \-
``clock-trees``, partition, final      routing    +27.9  0      10.2  36        0    17,571      67,578
``clock-trees``, partition, final      sign-off   +32.2  0      10.1  36        0    17,571      67,578
``clock-trees``, top, SLVT tree        routing    +52.1  0      13.6  1,728     0    \-          \-
``clock-trees``, top, gap and band     routing    +57.0  0      14.9  381       0    \-          \-
``clock-trees``, top, 5915474          routing    +36.8  0      14.3  3         0    18,047      38,959
``clock-trees``, top, final            routing    +43.7  0      15.3  107       0    18,106      39,736
``clock-trees``, top, final            sign-off   +45.2  0      13.3  107       0    18,106      39,736
``clock-trees``, ECO partition         sign-off   +32.2  0      10.1  \-        0    17,573      67,599
``release-signoff``, partition         sign-off   +32.2  0      10.1  36        0    17,571      67,578
``release-signoff``, top               sign-off   +45.2  0      13.3  107       0    18,106      39,736
``release-signoff``, ECO partition     sign-off   +32.2  0      10.1  \-        0    17,573      67,599
``release-signoff``, ECO top, 83d4d78  sign-off   +45.2  0      13.3  \-        0    18,106      39,747
``single-signoff``, partition          sign-off   +32.2  0      10.1  36        0    17,571      67,578
``single-signoff``, top                sign-off   +45.2  0      13.3  107       0    18,106      39,736
``single-signoff``, ECO partition      sign-off   +32.2  0      10.1  \-        0    17,573      67,599
``single-signoff``, ECO top            sign-off   +45.2  0      13.3  \-        0    18,106      39,747
``grade-measure``, partition 689.6 ps  STA        -23.1  -1.3k  \-    \-        \-   17,571      67,578
``grade-measure``, top 689.6 ps        STA        -10.5  -11    \-    \-        \-   18,106      39,736
``grade-measure``, flat 689.6 ps       STA        -23.1  -5.1k  \-    \-        \-   \-          \-
``grade-layout``, partition, first     placement  +15.6  0      -1.4  \-        \-   17,400      \-
``grade-layout``, partition, first     CTS        +15.2  0      9.6   \-        \-   17,545      \-
``grade-layout``, partition, first     GRT        +21.8  0      10.2  40        \-   17,632      \-
``grade-layout``, partition, first     routing    +24.1  0      9.8   40        0    17,632      69,085
``grade-layout``, partition, first     sign-off   +27.5  0      9.9   40        0    17,632      69,085
``grade-layout``, top, first           routing    +16.6  0      12.7  12        0    18,108      39,458
``grade-layout``, flat, first          flat       +22.9  0      9.8   \-        \-   \-          \-
``grade-layout``, partition, second    CTS        +26.2  0      12.0  \-        \-   17,602      \-
``grade-layout``, partition, second    GRT        +25.8  0      12.1  68        \-   17,627      \-
``grade-layout``, partition, second    routing    +31.7  0      11.1  68        0    17,627      68,169
``grade-layout``, top, second          routing    +16.1  0      12.6  4         0    18,083      39,593
``grade-layout``, flat, second         flat       +31.8  0      11.1  \-        \-   \-          \-
``grade-layout``, 1.35 GHz synthesis   routing    +22.5  0      11.5  103       0    17,560      67,663
``grade-layout``, repair to 5 ps       routing    +26.1  0      9.5   72        0    17,615      67,971
``grade-signoff``, partition           sign-off   +33.6  0      10.4  68        0    17,627      68,169
``grade-signoff``, top                 sign-off   +22.0  0      12.2  4         0    18,083      39,593
``hresetn-cut``, top                   routing    +64.5  0      12.6  141       0    18,094      39,487
``hresetn-cut``, grade top, first      routing    +36.3  0      14.1  67        0    18,080      \-
``hresetn-cut``, grade top, buffer     routing    +39.6  0      14.6  2         0    18,093      39,472
``release13-signoff``, partition       sign-off   +32.2  0      10.1  36        0    17,571      67,578
``release13-signoff``, top             sign-off   +56.2  0      12.0  141       0    18,094      39,487
``release13-signoff``, ECO partition   sign-off   +32.2  0      10.1  \-        0    17,573      67,599
``release13-signoff``, ECO top         sign-off   +56.2  0      12.0  \-        0    \-          39,496
``release14-signoff``, partition       sign-off   +33.6  0      10.4  68        0    17,627      68,169
``release14-signoff``, top             sign-off   +31.2  0      14.2  2         0    18,093      39,472
=====================================  =========  =====  =====  ====  ========  ===  ==========  ======

Rows named ``grade-`` or ``release14-``, and the ``hresetn-cut`` rows of
the grade top, are timed at the 1.45 GHz grade's 689.6 ps, the others at
740.7 ps. From the clock tree on, setup is read at SS and hold at
FF with the built tree, and overflow is the count of tracks over the router's adjusted
capacity after global routing and its repairs. Area is that of the cells
and the SRAMs. Synthesis counts the SRAMs among its cells and times without
placement buffers, and placement counts standard cells without taps (and
without fill from routing on). At the top the partitions are left out of
the area and the cell count.
