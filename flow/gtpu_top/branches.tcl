# Clock branches of the top: the partitions' clock pins and the ingress
# clock gate, each with delay buffers at its pin

# Arrival of clk at a pin in ps, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock tree: no clk arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

proc branch_pin {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

# Clock pins of the registers behind a clock gate, through the buffers of
# its own subtree
proc gated_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc gate_insertion {gate pins corner} {
  set base [clock_arrival [get_pins [$gate getName]/CLK] $corner]
  set total 0.0
  foreach pin $pins { set total [expr {$total + [clock_arrival $pin $corner] - $base}] }
  expr {$total / [llength $pins]}
}

