# laypnr's own commands for the further ECO passes of a routed partition

# A repair of a routed level that still misses setup: it routes a round for
# any gain, and at the end of a narrow miss shortens late nets that go round
# and moves the clocks of late registers.
proc repair_routed_level_again {setup_margin hold_margin electrical_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -design_args [list -slew_margin $electrical_margin -cap_margin $electrical_margin] \
    -route_args [list -output_drc $drc_report]
}

# The routed clock tree evened out, with skew spent on late data paths, each
# round routed, extracted and kept only where the worst slack gains.
proc repair_routed_clock_tree {useful_skew max_skew drc_report extraction_rules} {
  repair_clock_tree -useful_skew $useful_skew -max_skew $max_skew -judge_by worst_slack \
    -route_args [list -output_drc $drc_report] \
    -extract_args [list -ext_model_file $extraction_rules]
}
