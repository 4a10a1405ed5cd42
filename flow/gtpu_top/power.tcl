# gtpu_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells: rails on M1 and M2, M5 and M6 straps in the channels and arms,
# and the M8 and M9 mesh fed from the bumps, each rail every 50 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 2.0 -extend_to_boundary

# The top's cells are fed sideways on M6 from the M9 straps, since M8 runs
# only every 50 um. At 288 nm the M6 straps dropped 4.2% of VDD at the
# ingress strip's west edge, 37 um from the first VDD strap, so they are
# twice as wide. The mesh starts 6.5 um in, which puts the first VSS strap
# just west of the ingress logic and the first VDD strap over it.
add_pdn_stripe -grid top -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 23.4 -pitch 50 -offset 6.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 6.5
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

# Slices bring their supply up to M5 straps, which cross the M8 straps.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells gtpu_slice
add_pdn_connect -grid slice -layers {M5 M8} {*}$stack_options -max_rows 7

# The partition brings its supply up to M6 straps, which cross the M9 straps.
define_pdn_grid -name encap -voltage_domains CORE -macro -cells gtpu_encap
add_pdn_connect -grid encap -layers {M6 M9} {*}$stack_options -max_columns 8
