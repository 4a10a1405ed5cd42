# Routing settings of both partitions

# Share of each signal layer's tracks that global routing leaves to the
# detailed router for pin access and vias.
set route_adjustment 0.25

# Setup slack in ps that repair on the global routes aims for.
set route_setup_margin 5

# ECO on the routed level: slew and capacitance margin in percent of the
# limits, and the setup slack in ps that its repair aims for.
set eco_electrical_margin 20
set eco_setup_margin 10
set eco_max_slew 270
set port_buffer_cell BUFx4_ASAP7_75t_R
