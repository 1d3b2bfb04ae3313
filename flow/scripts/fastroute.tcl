# Global routing layers

# Set the routing capacity of each layer
# The platform keeps a quarter of every layer back for detailed routing. With that, the write crossbar
# left M2, M4 and M6 edges one or two tracks over capacity in the middle band. M2 is only 14% used, and
# M4 and M6 carry no cell pins, so these layers keep back less. The read crossbar at the centre of the
# band later left M3 and M7 edges one track over, with M3 24% and M7 23% used over the die, so M3 keeps
# back as little as M2, and M7, which carries no cell pins either, as little as M4 and M6. With revision B's
# spare cells the compact outline left one M4 edge one track over in the write crossbar, where M4 is the
# most used layer (34%), so M4 keeps back a tenth. The next layout there left two M5 edges and one M3 edge
# one track over. M5 carries no cell pins, so it keeps back as little as M6 and M7.
set_global_routing_layer_adjustment $::env(SIGNAL_ROUTING_LAYERS) 0.25
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
set_routing_layers -signal $::env(SIGNAL_ROUTING_LAYERS)
