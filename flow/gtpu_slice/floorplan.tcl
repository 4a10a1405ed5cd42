# gtpu_slice floorplan settings

# Outline. The netlist at 60.15% of the core comes to 62.0% once port
# buffers, the clock tree and repair are in (60% came to 61.9%). The area
# comes out of the height (north band below), since a narrower core crowded
# the streets between stacked memories and the routed ECO ended 109 to
# 132 ps short of setup.
set utilization 0.6025
set core_margin 2.16

# Memory columns from west to east, each a table pattern, its master, the
# number of memories stacked in one column and the streets between them. The
# logic they serve lies in the channel that their pins face.
#
# A street carries wires across a column and keeps the wire to a pin at the
# end of one memory clear of the next one's blockage. With 2 um the
# channels' east-west wires crowded into the south band, and global routing
# detoured them by up to 366 ps; 6 um gave 212 ps and a twentieth of the
# failing total. Where two columns stand back to back, streets that meet
# offset at their shared edge leave the router no room to jog. The lookup's
# results cross from the downlink channel to the uplink one at mid-height,
# and where the two streets met only at a corner, that corner held up to 150
# router markers. The downlink ways' street is therefore 12 um, so that the
# uplink ways' middle street opens into it along its whole height.
set memory_columns {
  {*dl_way*   fakeram_256x128 2 12.0}
  {*ul_way*   fakeram_256x64  4 {6.0 6.0 6.0}}
  {*qos*      fakeram7_64x256 2 6.0}
  {*ctx_bank* fakeram_256x128 2 6.0}
}
set macro_halo 2.0
set pin_channel 22.0
set least_band 26.0

# A channel's wires leave it at both ends, through a band of logic under the
# north edge as well as the one along the south edge, on the vertical layers
# M3 and M5 (48.6 tracks a micron), of which the memories' escapes may take
# a little over half. Channels whose two columns have more pins than that
# carries in 22 um are widened. The north band holds few cells, and 6.9 um
# routes without overflow where the south band could not lose as much.
set north_band 6.86
set escape_tracks 26.0
set macro_orients {fakeram_256x128 {R0 MY} fakeram_256x64 {R0 MY} fakeram7_64x256 {R0 MY}}

set tap_distance 25

# Every signal pin is on the south edge, facing the spine: dispatch at the
# west end, results at the east end, the rest between them.
set pin_edges {
  south {key_* clk rst_n cfg_req_* cfg_rsp_* ready scan_en test_mode res_*}
}
set pin_layers {south {M5}}
set pin_spans {
  {key_*} {0.02 0.34}
  {clk rst_n cfg_req_* cfg_rsp_* ready scan_en test_mode} {0.38 0.62}
  {res_*} {0.66 0.98}
}

# Each chain's ports stand over its eighth of the south edge, on M3 below the
# other pins' layer, so that no chain ends far from its output.
set scan_edge south
set scan_layer M3

# routing
set top_layer M5

# Scan chains. A synchronizer's first stage takes its data from another
# domain, so no chain may end on one.
set scan_chains 8
set sync_first_stage {*sync*stage_q?0?*}
