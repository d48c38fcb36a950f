# clock wires are routed on M5 and estimated there
set_wire_rc -clock -layer M5

# macro clock pins
# the tree builder gives macros a tree of their own whose arrival drifts from the registers', which
# left hold repair short of buffers: the pins leave their net here and join a register leaf afterwards
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock_pre: [llength $::macro_clock_pins] macro clock pins held back from the tree"
