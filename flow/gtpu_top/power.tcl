# gtpu_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells: rails on M1 and M2, M5 and M6 straps in the channels and arms,
# and the M8 and M9 mesh fed from the bumps. M9 carries each rail every
# 50 um, over the bumps, and M8 every 25 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 2.0 -extend_to_boundary

# The top's cells are fed sideways on M6 from the M9 straps, which cross
# it every 25 um. At 288 nm the M6 straps dropped 4.2% of VDD at the
# ingress strip's west edge, 37 um from the first VDD strap, so they are
# twice as wide. The mesh starts 11.5 um in, which puts the first VSS strap
# (x = 11.2 um) and the first VDD strap (36.2 um) over the ingress logic,
# a VSS strap wholly inside the centre channel (311.2 um) and a VDD strap
# (786.2 um) at the west edge of the east arm beside u_encap. At 6.5 um in,
# the east arm's VDD came from a strap 45 um east of the output stage's
# west end, since the M8 straps stop at u_encap.
add_pdn_stripe -grid top -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 10.9 -pitch 25 -offset 11.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 11.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Stacks through M6 and M7
# The generator spaces V6 cuts by the LEF's 34 nm, but the rules want 45 nm,
# so every stack through V6 takes the M7_M6 rule's 78 nm pitch. Its landings
# on M6 and M7 run across the layer's direction and may be at most 640 nm
# wide: 7 rows give 522 nm of M6 on an M5 strap, and 8 columns 578 nm of M7
# on an M6 strap. The wide V6 bars are left out, since their M7 spans the
# whole M9 strap.
set stack_options {-cut_pitch 0.078 -dont_use_vias {.*widePWR.*}}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack_options -max_rows 7
add_pdn_connect -grid top -layers {M6 M9} {*}$stack_options -max_columns 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Channel straps
# A 12 um channel holds at most one of the M9 straps, which stand 25 um
# apart, and its M6 straps end at its edges. On run F12 the VSS strap then
# at x = 306.2 um grazed the centre channel's edge, its stacks met the
# channel's M6 straps over 94 nm, and the clock tree's trunk buffers there
# dropped 3.19% of VSS. The header station draws about 3 mA in the centre
# channel, so each channel between the slices gets four pairs of M7 straps,
# tied to every M6 strap they cross and to the M8 mesh, M8 crosses it every
# 12.5 um, and M5 straps every 5.4 um keep every cell within about 3 um of
# one (run record of the top's drop at 62%).
source $design_dir/floorplan.tcl
source $design_dir/outline.tcl
foreach channel_x [list $centre_x $east_channel_x] {
  add_pdn_stripe -grid top -layer M7 -width 0.576 -spacing 0.096 -pitch 2.7 \
    -offset [expr {$channel_x + 0.9 - $margin}] -number_of_straps 4
}
add_pdn_connect -grid top -layers {M6 M7} {*}$stack_options
add_pdn_connect -grid top -layers {M7 M8} {*}$stack_options

# Slices bring their supply up to M5 straps, which cross the M8 straps.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells gtpu_slice
add_pdn_connect -grid slice -layers {M5 M8} {*}$stack_options -max_rows 7

# The partition brings its supply up to M6 straps, which cross the M9 straps.
# The top's M6 straps stop 1 um short of its west edge. Where they ran up to
# the edge, their ends sat in front of the header pins on M6 and M4 at every
# 5.4 um, and detailed routing left 116 markers there.
define_pdn_grid -name encap -voltage_domains CORE -macro -cells gtpu_encap -halo {1.0 0 0 0}
add_pdn_connect -grid encap -layers {M6 M9} {*}$stack_options -max_columns 8
