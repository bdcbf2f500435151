rimd_corr store channel
=======================

Global routing was judged before the router ran. On the first floorplan it
closed 56 ps short at SS, and over its capacity in the strip under the store
SRAMs::

  [INFO GRT-9011] Tightest area (59.3, 1.1) (61.6, 3.4) um: 110% of what detailed routing can fill
  [INFO GRT-9010] 216 gcell edges exceed the adjusted capacity by 223 tracks; all have free tracks.

Every failing path ran through the correlation store, and each had a wire of
170 to 240 ps in it::

  Startpoint: u_store.floor_delta[182]$_DFF_P_
  Endpoint: u_store.floor_sum[678]$_DFFE_PP_
     1   50.9  215.1   60.5  637.7 v load_slew18212/Y (BUFx2_ASAP7_75t_SL)
     3    7.6   53.7  243.0  880.6 v rebuffer8591/Y (BUFx2_ASAP7_75t_SL)
  ...                       -50.2   slack (VIOLATED)

The store SRAMs stood flush with the south core edge. Each is 16.72 by 84 um
and blocks M1 to M4 over its whole area, and M5 runs north to south, so no
horizontal wire can cross one. The placer, which sees the straight distance,
had put store logic (``floor_delta``, repair buffers) beside the SRAMs'
outer edges. A net from there into the store between the SRAMs went round
the SRAM's north end, about 170 um further, or squeezed into the 1.35 um
strip between the core and the die edge.

The store SRAMs now stand 5.4 um above the core edge
(``flow/rimd_corr/floorplan.tcl``), which leaves 12 rows of cells and a
routing channel under them. The floorplan checks still pass. With the
channel's rows open to the placer, the first pass of global routing still
overflowed at the gap's south end, where the crossing nets meet the store
logic and the SRAMs' pins (up to 1,863 tracks in a later placement). A soft
placement blockage now keeps the placer's cells out of the channel under
each SRAM, and the fixed taps stay in it.

===================================  ==============  ==============  ==============
global routing                       flush SRAMs     5.4 um channel  channel kept
                                                                     free (final)
===================================  ==============  ==============  ==============
setup WNS at SS (ps)                 -55.9           +3.8            +4.0
setup TNS at SS (ps)                 -2,028          0               0
hold WNS at FF (ps)                  +6.6            +10.2           +9.8
overflow, first pass (tracks)        251             720             46
overflow after repair (tracks)       223             2               33
mean clock arrival at SS (ps)        458.1           437.8           460.3
cell area (um2)                      18,208          18,097          18,150
===================================  ==============  ==============  ==============

Overflow is counted against the adjusted capacity (half of each layer). On
the final layout the 33 tracks that remain lie one to an edge, 20 of them
between x 40 and 60 um and y 160 and 200 um, with no area above 101% of what
detailed routing can fill, and the router ended with no violation. The middle column also holds no port
buffers on the scan outputs and no SRAM clock buffers, which came later (see
the routing record).
