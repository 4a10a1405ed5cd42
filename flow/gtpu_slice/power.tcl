# gtpu_slice power grid: rails on M1 and M2, straps and pins on M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Each memory's M4 supply bars meet the M5 straps that run across it.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
