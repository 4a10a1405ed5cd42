# Views of the hardened partitions, as written by abstract.tcl

set abstract_dir $::env(ABSTRACT_DIR)
set partition_names {gtpu_slice gtpu_encap}

proc read_partition_layout {} {
  foreach name $::partition_names { read_lef $::abstract_dir/$name.lef }
}

proc read_partition_timing {corner} {
  set suffix [string tolower $corner]
  foreach name $::partition_names { read_liberty $::abstract_dir/${name}_$suffix.lib }
}
