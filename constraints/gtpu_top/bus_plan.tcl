# Bus plan of gtpu_top

# Read after the outline is derived. Places are boxes {x0 y0 x1 y1} in um,
# written with the outline's variables, and come out of subst. A station names
# its registers by pattern in the flat netlist and gets its place as a
# placement region, unless it says "region no" (the output stage, which fills
# the east arm beside and above the partition). A hop runs from the registers or
# partition pins of one end to those of the other; no bit may be longer, over
# its repeaters, than the farthest corners of the two places apart plus the
# detour share, nor have a stage between repeaters longer than its bus's
# repeater spacing below. Placement and repair space the repeaters they add
# by repeater_um, a slice with the ingress strip and a channel beside it.
# A hop that turns into a channel gets a repeater there for each bit, level
# with the bit's driver, so that it crosses the slice straight, and more along
# the channel. With "level sink" the last of them stands level with the bit's
# sink, so that the bit leaves the channel straight too, and with "step
# spacing" they stand the repeater spacing apart. With "align sink" the
# sending registers stand in the order of the partition pins that they feed.

set station_reach 20.0
set detour_share 0.2
set repeater_um {[expr {$ingress_width + $slice_width + $channel}]}

# Longest stage on minimum-width wire that meets the slew limit at SS, by
# layer (specification, section Repeater spacing). A bus's stages are held
# to the figure of the layer that its stage_layer names: M6 where its long
# runs cross the slices, M2 where they may run low in a channel or the spine.
set repeater_spacing {M2 145 M3 150 M4 165 M5 160 M6 180 M7 180}

set places {
  ingress          {[expr {$margin + $ingress_inset}] [expr {$spine_y - 2 * $station_reach}] [expr {$west_x - $header_descent_width}] [expr {$die_height - $margin}]}
  header_channel   {$centre_x [expr {$encap_y - $station_reach}] $east_x [expr {$spine_y - $station_reach}]}
  ingress_turn     {[expr {$west_x - $header_descent_width}] $encap_y $west_x [expr {$die_height - $margin}]}
  spine_west_arm   {[expr {$centre_x - $station_reach}] $spine_y $centre_x $north_y}
  spine_east_arm   {$east_x $spine_y [expr {$east_x + $station_reach}] $north_y}
  centre_crossing  {$centre_x [expr {$spine_y - $station_reach}] $east_x $north_y}
  east_crossing    {$east_channel_x [expr {$spine_y - $station_reach}] $encap_x [expr {$north_y + $station_reach}]}
  east_region      {[expr {$encap_x + $encap_width}] $margin [expr {$die_width - $margin}] [expr {$egress_y / 2}]}
  spine_east_middle {[expr {$east_x + $slice_width / 2 - 1.0}] $spine_y [expr {$east_x + $slice_width / 2 + 1.0}] $north_y}
  centre_channel   {$centre_x $margin $east_x [expr {$die_height - $margin}]}
  east_channel     {$east_channel_x $margin $encap_x [expr {$die_height - $margin}]}
  slice0_edge      {$west_x $north_y $centre_x $north_y}
  slice1_edge      {$east_x $north_y $east_channel_x $north_y}
  slice2_edge      {$west_x $spine_y $centre_x $spine_y}
  slice3_edge      {$east_x $spine_y $east_channel_x $spine_y}
  encap_west       {$encap_x $encap_y $encap_x [expr {$encap_y + $encap_height}]}
  encap_south      {$encap_x $encap_y [expr {$encap_x + $encap_width}] $encap_y}
  encap_east       {[expr {$encap_x + $encap_width}] $encap_y [expr {$encap_x + $encap_width}] [expr {$encap_y + $encap_height}]}
  east_arm         {$encap_x $margin [expr {$die_width - $margin}] [expr {$notch_y - $margin}]}
}

set bus_plan [dict create]

# header bus, 1,095 wires
dict set bus_plan header {
  wires 1095
  route {ingress, south along the ingress strip to the level of the
         partition's header pins, east over u_slice2 to the centre channel,
         east over u_slice3 and across the east channel into the west edge of
         u_encap}
  layers {over_slice {M6} ingress {M3 M7} channel {M2 M7}}
  stage_layer M6
  stations {
    input_register {
      cells {u_ingress.in_data_q* u_ingress.in_meta_q* u_ingress.in_tag_q* u_ingress.in_valid_q*}
      place ingress
    }
    header_station {
      cells {u_header_station.header_*}
      place header_channel
    }
  }
  hops {
    {from input_register to header_station turn ingress_turn level sink step spacing}
    {from header_station to u_encap/hin_* to_place encap_west turn header_channel align sink}
  }
}

# rewritten header, 1,089 wires out and the credit back
dict set bus_plan header_out {
  wires 1089
  route {east edge of u_encap into the output stage beside and above it, and
         north to the output pins beneath the notch}
  layers {east_arm {M2 M7}}
  stage_layer M2
  stations {
    output_stage {
      cells {u_output_stage.*}
      place east_arm
      region no
    }
  }
  hops {
    {from u_encap/hout_* from_place encap_east to output_stage}
  }
}

# freed tags, from the partition back to the ingress along the header bus
dict set bus_plan tag_return {
  wires 7
  route {west edge of u_encap, back along the header bus to the ingress}
  layers {over_slice {M6 M7} channel {M2 M7}}
  stage_layer M6
  stations {
    tag_station {
      cells {u_header_station.tag_*}
      place header_channel
    }
  }
  hops {
    {from u_encap/tag_* from_place encap_west to tag_station}
  }
}

# dispatch bus, 162 wires a slice
dict set bus_plan dispatch {
  wires 648
  route {ingress region along the slices' spine edges, with a station on the
         east arm of the spine for u_slice1 and u_slice3}
  layers {over_slice {M6} spine {M2 M6} pins {M5}}
  stage_layer M2
  stations {
    dispatch_register {
      cells {u_ingress.u_key_queue.key_*}
      place ingress
    }
    dispatch_station {
      cells {u_dispatch_station.key_*}
      place spine_east_arm
    }
  }
  hops {
    {from dispatch_register to u_slice0/key_* to_place slice0_edge}
    {from dispatch_register to u_slice2/key_* to_place slice2_edge}
    {from dispatch_register to dispatch_station}
    {from dispatch_station to u_slice1/key_* to_place slice1_edge}
    {from dispatch_station to u_slice3/key_* to_place slice3_edge}
  }
}

# result bus, 87 wires a slice
dict set bus_plan result {
  wires 348
  route {slice pins along the spine into the west edge of u_encap where the
         spine meets it, with a station on the west arm of the spine for
         u_slice0 and u_slice2}
  layers {over_slice {M6} spine {M2 M6}}
  stage_layer M2
  stations {
    result_station {
      cells {u_result_station.res_*}
      place spine_west_arm
    }
  }
  hops {
    {from u_slice0/res_* from_place slice0_edge to result_station}
    {from u_slice2/res_* from_place slice2_edge to result_station}
    {from result_station to u_encap/res0_* to_place encap_west}
    {from result_station to u_encap/res2_* to_place encap_west}
    {from u_slice1/res_* from_place slice1_edge to u_encap/res1_* to_place encap_west}
    {from u_slice3/res_* from_place slice3_edge to u_encap/res3_* to_place encap_west}
  }
}

# AXI4-Lite and configuration
dict set bus_plan configuration {
  wires 120
  route {south edge pins to the east region, up the east channel and west
         along the spine, with a configuration station where the spine
         crosses each channel and a repeater for each bit halfway between
         the two}
  layers {channel {M2 M5}}
  stage_layer M2
  stations {
    axi_port_registers {
      cells {u_axi_slave.*}
      place east_region
    }
    cfg_bridge {
      cells {u_cfg_bridge.*}
      place east_region
    }
    cfg_station_east {
      cells {u_cfg_station_east.*}
      place east_crossing
    }
    cfg_station_centre {
      cells {u_cfg_station_centre.*}
      place centre_crossing
    }
  }
  hops {
    {from cfg_bridge to cfg_station_east}
    {from cfg_station_east to cfg_station_centre turn spine_east_middle}
    {from cfg_station_east to u_slice1/cfg_req_* to_place slice1_edge}
    {from cfg_station_east to u_slice3/cfg_req_* to_place slice3_edge}
    {from cfg_station_centre to u_slice0/cfg_req_* to_place slice0_edge}
    {from cfg_station_centre to u_slice2/cfg_req_* to_place slice2_edge}
    {from cfg_bridge to u_encap/cfg_req_* to_place encap_south}
  }
}

# Farthest corners of two places apart, in um, as the plan's hop length.
proc plan_hop_um {box_a box_b} {
  lassign $box_a ax0 ay0 ax1 ay1
  lassign $box_b bx0 by0 bx1 by1
  expr {max($ax1 - $bx0, $bx1 - $ax0) + max($ay1 - $by0, $by1 - $ay0)}
}
