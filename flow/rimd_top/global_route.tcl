# Over the partitions and the SRAMs the top routes on M6 and M7 alone, with
# few pins and no cells below, so those layers keep more of their tracks
# than the platform's share, and the lower layers a little more. Placement
# still sees the platform's share.
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10
