# Global routing capacity by layer
# Run 021's first detailed pass left 70% of its 46,148 violations on M2 and
# a fifth on M3, where global routing had used 34% and 37% of the tracks,
# against 18% on M5 and 3% on M7. Fewer M2 and M3 tracks at global route
# move wires up to the emptier layers. The other layers keep the platform's
# 0.25, which floorplanning set and placement read.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
