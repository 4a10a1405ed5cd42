# Picture of a gtpu_top layout, drawn by openroad from its DEF

source flow/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef [glob $::env(ABSTRACT_DIR)/*.lef] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Cells and pins show; the supply mesh would cover them.
set options {}
foreach net {Power Ground} {
  lappend options -display_option [list Nets/$net false]
}
if {[info exists ::env(IMAGE_AREA)]} { lappend options -area $::env(IMAGE_AREA) }
save_image -width 2400 {*}$options $::env(IMAGE)
