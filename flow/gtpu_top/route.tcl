# gtpu_top routing settings

# Share of each signal layer's tracks that global routing leaves to the
# detailed router for pin access and vias.
set route_adjustment 0.25

# M6 and M7 run over the partitions, where they reach no pins, and carry the
# header as straight wires on neighbouring tracks, so they keep less.
set upper_layers M6-M7
set upper_adjustment 0.10

# Setup slack in ps that repair on the global routes aims for.
set route_setup_margin 5
