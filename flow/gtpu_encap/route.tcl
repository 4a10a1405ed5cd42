# gtpu_encap routing settings

source flow/partition/route.tcl
