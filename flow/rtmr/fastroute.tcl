set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The lane buses cross the SRAMs on M6, as the SRAMs block M1 to M4 and
# their own M5 straps take much of M5, so M6 keeps more of its tracks for
# global routing than the other layers. The floorplan leaves about a fifth
# of the M6 tracks over an SRAM free, less than the other layers' derate.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.10
