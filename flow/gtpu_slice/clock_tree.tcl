# gtpu_slice clock tree and repair settings

source flow/partition/clock_tree.tcl
