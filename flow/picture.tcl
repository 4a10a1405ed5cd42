# Picture of a layout from its DEF, for openroad on an offscreen display

source flow/platform.tcl
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
read_def $::env(DEF_FILE)

# cells, macros and pins, without the supply straps
save_image -width 1600 \
  -display_option [list Nets/Power false] -display_option [list Nets/Ground false] \
  -display_option [list "Misc/Scale bar" true] \
  $::env(IMAGE_FILE)
