# gtpu_top clock tree and repair settings

# SLVT buffers, as in the partitions, keep the tree short: every picosecond
# of insertion costs a tenth of it in on-chip variation between branches.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Over a slice only M6 and M7 are open, so the trunks run there.
set clock_wire_layer M6

# The port registers' window allows 25 ps of spread at FF, about 36 ps at SS.
set clock_skew_limit 30

# Slack in ps kept for routing, and hold slack kept for the partitions' inner
# paths, which flat timing reads a few ps worse than their views.
set tree_setup_margin 15
set hold_margin 10

# Mean clock insertion from each partition's clock pin to its registers, in
# ps at SS and FF, as the partition's own timing views measured it on its
# routed database with its SPEF.
set partition_insertion {}
foreach name {gtpu_slice gtpu_encap} {
  foreach corner {SS FF} {
    set file $::env(ABSTRACT_DIR)/${name}_[string tolower $corner]_clock.txt
    set channel [open $file]
    set words [read $channel]
    close $channel
    if {[lindex $words 0] ne "clk" || ![string is double -strict [lindex $words 1]]} {
      error "no clock insertion in $file"
    }
    dict set partition_insertion $name $corner [lindex $words 1]
  }
}

# Partition branches. The delay per micron and the guard are kept high, so
# that a branch starts early and ends on delay buffers at the pin.
set partition_branch_buffer BUFx12f_ASAP7_75t_SL
set partition_pad_buffer BUFx4_ASAP7_75t_SL

# A branch starts within 400 um where a tree buffer there is early enough,
# and else up to 700 um off, since the tree's early levels can lie away from
# the pin (u_slice0 of the top on run F9's slice).
set partition_branch_reach {400 700}
set partition_branch_spacing 100
set partition_branch_delay 0.35
set partition_branch_guard 30

# A routed branch came out 4 to 16 ps later than the tree stage estimated
# it at SS, and up to 35 ps where routing moved the trunks, so every branch
# is aimed early and ends on delay buffers, which the ECO counts again on
# the extracted clock.
set partition_branch_aim {SS -12 FF -8}

# A long branch comes out later still. Its repeaters are placed on the line
# from the start to the pin, and those that fall on a partition are moved
# off it by legalization, which can leave a stage of 260 um: u_encap's
# branch on the top of run F9's slice came out 43 ps late, and the ingress
# gate's on the top of run F8's slice 60 ps late at FF, with no delay buffer
# left for the trims to take away. Every branch therefore starts early by a
# lead, which delay buffers at the pin make up, and the trims take away
# where the branch comes out late.
set branch_lead 40

# The ingress clock gate's branch may start farther off still.
set gate_branch_reach 700

# At most so many delay buffers go in front of the tree's root where a
# branch can't reach its pin in time.
set tree_lead_limit 12
