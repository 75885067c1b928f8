# Routing layers of global route

# Clocks stay on M4 to M7. The lower layers lose more of their capacity
# because the cell pins, the M1 and M2 rails and the macro pins on M4 all
# crowd them, and the crossbar's long runs belong on M5 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20
