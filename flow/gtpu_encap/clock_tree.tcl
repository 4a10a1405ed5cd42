# gtpu_encap clock tree and repair settings

source flow/partition/clock_tree.tcl

# Clock edges. Sign-off holds every register clock pin to 60 ps, and the
# ECO's routes lengthen a few leaf nets, so the tree is built to 48 ps at SS.
# A leaf cluster no wider than a channel keeps leaf nets off the park's
# columns: one that spanned a column pair reached 98 ps after the ECO.
set_max_transition -clock_path 48 [get_clocks clk]
set_cts_config -sink_clustering_max_diameter 12
