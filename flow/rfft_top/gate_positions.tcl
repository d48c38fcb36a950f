# every gate fed from the trunk, with its place, its clock driver and the trunk cell behind that driver,
# as a table for doc/trunk.rst: openroad -exit flow/rfft_top/gate_positions.tcl with ODB and OUT set
read_db $::env(ODB)
set block [ord::get_db_block]

proc clock_driver {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return NULL
  }
  set net [$term getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# buffers, inverters and delay cells pass the clock on; the walk stops at the first other cell
proc trunk_cell {inst} {
  set cells 0
  while {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {[string match trunk_* [$inst getName]]} {
      return [list [$inst getName] $cells]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list "" $cells]
    }
    incr cells
    set inst [clock_driver $inst]
  }
  return [list "" $cells]
}

set rows {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [clock_driver $inst]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [trunk_cell $driver] trunk cells
  if {$trunk eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set name [regsub {(/u_clock_gate)?/u_icg$} [string map {\\ ""} [$inst getName]] ""]
  set name [regsub {\.u_gate$} [regsub {^u_clocking/} $name ""] ""]
  lappend rows [list $name [format %.2f [expr {$x / 1000.0}]] [format %.2f [expr {$y / 1000.0}]] \
    "[$driver getName] ([regsub {_ASAP7_75t_.*} [[$driver getMaster] getName] ""])" $trunk $cells]
}
if {[llength $rows] == 0} {
  error "no gate is fed from a trunk cell in $::env(ODB)"
}

set rule "================================  ======  ======  ======================================  ==================  ======"
set channel [open $::env(OUT) w]
puts $channel $rule
puts $channel [format "%-32s  %-6s  %-6s  %-38s  %-18s  %-6s" Gate "x (um)" "y (um)" "Clock driver" "Trunk cell" Cells]
puts $channel $rule
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row name x y driver trunk chain
  puts $channel [format "%-32s  %-6s  %-6s  %-38s  %-18s  %-6s" "``$name``" $x $y $driver "``$trunk``" $chain]
}
puts $channel $rule
close $channel
puts "gate positions: [llength $rows] gates fed from the trunk, table in $::env(OUT)"
