set design $::env(CHECK_DESIGN)
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
if {[catch {link_design $design} message]} {
  puts "FAIL netlist $design: $message"
  exit 1
}

# every leaf must have a timing view
set leaves 0
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] eq "NULL"} {
    dict incr boxes [get_property $cell ref_name]
  }
}

# the database's instances with a signal pin, as the masters list counts them
set expected 0
set channel [open $::env(CHECK_MASTERS)]
while {[gets $channel line] >= 0} {
  lassign $line master count kind
  if {$kind eq "logic"} {
    incr expected $count
  }
}
close $channel

set failed 0
dict for {master count} $boxes {
  puts "FAIL netlist $design: $count instances of $master unresolved"
  set failed 1
}
if {$leaves != $expected} {
  puts "FAIL netlist $design: $leaves leaf cells, the database has $expected"
  set failed 1
}
if {!$failed} {
  puts "PASS netlist $design: $leaves leaf cells linked, each with a timing view, as many as the database's logic cells"
}
