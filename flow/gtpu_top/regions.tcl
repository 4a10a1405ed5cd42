# Placement regions of the stations and of the ingress

source constraints/gtpu_top/bus_plan.tcl

# Stations that share a box share one region, since the legalizer fails on
# regions that overlap. A region that exists already takes the cells that
# have left it, since the scan swap makes its flops anew.
proc region_for {name box patterns} {
  global block dbu region_groups
  set box [lmap value $box { expr {round($value * $dbu)} }]
  if {[dict exists $region_groups $box]} {
    set group [dict get $region_groups $box]
  } elseif {[$block findRegion $name] ne "NULL"} {
    set group [lindex [[$block findRegion $name] getGroups] 0]
    dict set region_groups $box $group
  } else {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    dict set region_groups $box $group
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {[llength [$group getInsts]] == 0} { error "region $name holds no cell of $patterns" }
  puts "region $name: $count cells join [$group getName]"
}

set region_groups [dict create]

# stations of the bus plan
dict for {bus plan} $bus_plan {
  dict for {station spec} [dict get $plan stations] {
    if {[dict exists $spec region] && ![dict get $spec region]} continue
    region_for $station [subst [dict get $places [dict get $spec place]]] [dict get $spec cells]
  }
}

# The rest of the ingress shares the strip with its two stations. Both
# synchronizers of the AXI domain stand with the AXI4-Lite slave whose
# outputs they gate.
region_for ingress [subst [dict get $places ingress]] {u_ingress.*}
region_for axi_reset [subst [dict get $places east_region]] {u_reset.u_axi_rstsync.* u_reset.u_axi_core_rstsync.*}
