# gtpu_slice routing settings

source flow/partition/route.tcl
