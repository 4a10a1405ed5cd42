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

# On run F20 the gate's branch came out 33 ps later at SS and 26 ps at FF
# once routed than the tree stage left it, and two delay buffers stood at its
# pin. Aiming at the mean, the ECO took one away, since the second's 20 ps at
# SS against 13 ps at FF would have put the registers 16 ps early at SS, and
# left them 13 ps late on average at FF, up to 18.4 ps. Its branch starts
# with a larger lead, which leaves more delay buffers for the ECO to take
# away where routing makes it later still.
set gate_branch_lead 80

# The ECO aims each branch at an offset in ps from the top's mean, by corner,
# and trims the clock gates below the same way, by their registers' mean.
# The registers behind the ingress gate are aimed early: the port window at
# FF bounds them from above, and every picosecond earlier is one more for the
# header's hop into its station and one less of hold padding on the header
# inputs. Those behind the output gate are aimed late. That gate's enable
# comes from hdr_out_ready, whose budget counts from the mean, and is checked
# at the gate's own clock pin, a whole subtree (122 ps at SS) ahead of its
# registers, which flat timing of run F20 read 3.9 ps short. Its registers
# keep over 100 ps of setup into the output ports and 45 ps from the
# entries, and their hold is repaired after the trim.
set gate_register_aim {
  u_ingress.u_input_gate.u_gate {SS -8 FF -8}
  u_output_stage.u_out_gate.u_gate {SS 28 FF 18}
}

# The tree builder balances with chains of buffers of fanout one, and can
# leave a whole region late: on a build of this flow on F19's slices the
# 644 registers below one such chain in the ingress strip, the tag
# pool's among them, came 9.5 to 14.0 ps after the mean at FF, against the
# port window's +13 ps for input registers (section Clock arrival at the
# port registers of the specification). Where input port registers stand
# later than this at FF, in ps from the mean, the ECO takes a buffer out of
# the chain above them, so long as no output port register below it comes
# earlier than the other limit.
set port_register_late 11
set port_register_early -10

# The header station's registers end the header's hop over u_slice2 and
# start its hop over u_slice3. The same build left them 22 to 30 ps after
# the mean at SS, and on the sign-off's parasitics the second hop missed by
# up to 44.8 ps on 110 ends while the first missed by 28.1 ps on 4, which
# puts the balance about 12 ps earlier. Chain buffers above them come out the
# same way, before those above late port registers, while any stands later
# than this at SS.
set station_register_late 19

# Flat timing of run F20 read each partition copy's registers 3.4 to 4.1 ps
# later at SS, and 1.7 to 1.8 ps later at FF, than the pin's arrival plus
# the view's insertion, because the views measure the partitions' trees
# without the top's drive at the pin. Four fifths of the engine's registers
# are the partitions', so the gap moved the engine's mean, from which flat
# timing counts the port budgets. The ECO aims the views' figure early by it.
set partition_view_gap {SS 3.8 FF 1.8}

# A partition's branch and its own tree change between corners unlike the
# top's tree, so no number of delay buffers brings its registers to the
# top's mean at both: on a build of this flow on F19's slices they came 2 to
# 7 ps late at SS and 1 to 8 ps early at FF. The ECO aims them at SS, where
# flat timing's setup of the port budgets is tight, and holds them within
# this many ps of the aim at FF, where hold keeps its padding margin.
set partition_fast_tolerance 10

# The ECO trims a branch by whole delay buffers and then by the threshold
# flavour of the one nearest the pin, each a few ps slower than SLVT.
set partition_pad_flavours {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}

# At most so many delay buffers go in front of the tree's root where a
# branch can't reach its pin in time.
set tree_lead_limit 12
