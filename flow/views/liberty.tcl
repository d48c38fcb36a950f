read_db $::env(VIEW_ODB)
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}

# view constraints
# the top's constraints drive every input with a buffer, and the model would count that buffer's delay into
# every arc from the pin, where the chip drives the pin with its own cells into the pin's capacitance. The view
# therefore reads a copy without the driving cell.
set channel [open $::env(VIEW_CONSTRAINTS)]
set text [read $channel]
close $channel
set drivers [regsub -all -line {^\s*set_driving_cell .*$} $text {} text]
if {$drivers == 0} {
  error "no set_driving_cell in $::env(VIEW_CONSTRAINTS)"
}
set view_sdc $::env(VIEW_WORK)/[file rootname [file tail $::env(VIEW_CONSTRAINTS)]]_view.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(VIEW_SPEF)

# one corner a session, so that the fast view keeps its own clock-to-output
write_timing_model $::env(VIEW_LIB)
source [file join [file dirname [info script]] register_arcs.tcl]
