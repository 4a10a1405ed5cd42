# gtpu_top floorplan settings

# Channels between partitions are 12 um, the ingress strip on the west edge
# 64 um and the strip under the notch 10 um. The ingress logic takes the west
# 40 um of the strip, since at 24 um it overflowed in global routing with the
# header's input registers and the key extraction. The header falls from its
# pins to the partition's level in the east 24 um. The traffic manager's
# notch takes 40% of the width and 45% of the height.
set ingress_width 64.0
set header_descent_width 24.0

# The ingress logic draws half of the top's power. It keeps 10 um off the
# west edge, so that none of it is fed over more than about 25 um of M6
# from the nearest VDD and VSS straps on M9.
set ingress_inset 10.0
set channel 12.0
set egress_height 10.0
set notch_width_share 0.40
set notch_height_share 0.45

# Rows stand 0.54 um inside the die, since a rail on the die's edge is cut
# off the grid, and 1.08 um off the partitions.
set core_margin 0.54
set macro_halo 1.08
set tap_distance 25

# scan
# The ingress strip and the stations west of the partition hold about a
# third of the top's flops. Chains 0 to 2 take them and leave on the west
# edge, and the others take the east arm and leave on the south edge there.
set scan_chains 8
set west_scan_chains {0 1 2}
