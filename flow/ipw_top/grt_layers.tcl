# Global routing layers of the top, for the flow's global routing and the ECO

# GRT blocks the top signal layer over any macro whose obstructions reach the
# layer just below it. The banks are obstructed up to M6, so with M7 on top
# there would be no track over them at all. We give global routing M8 as its
# top layer at zero capacity, which keeps M7 open over the banks and puts
# nothing on M8.
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0

