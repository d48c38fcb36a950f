# outline and macro grid of rfft_top, derived from the lane abstract
source [file join [file dirname [info script]] .. lib floorplan.tcl]

proc lef_macro_size {lef_file macro} {
  set channel [open $lef_file r]
  set text [read $channel]
  close $channel
  set pattern "MACRO\\s+$macro\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)"
  if {![regexp $pattern $text -> width height]} {
    error "no SIZE for $macro in $lef_file"
  }
  return [list $width $height]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

lassign [lef_macro_size $::env(LANE_LEF) rfft_lane] lane_width lane_height
lassign [lef_macro_size $::env(MEMORY_LEF) fakeram_256x128] memory_width memory_height

set lane_count 8
set site_width 0.054

# lane origins sit on a grid of 9 sites, which is also 9 M5 tracks, so lane pins land on the top's tracks
set lane_grid 0.432
set channel_max 12.0
set lane_pitch [snap_down [expr {$lane_width + $channel_max}] $lane_grid]
set channel [expr {$lane_pitch - $lane_width}]
set lane_row_width [expr {($lane_count - 1) * $lane_pitch + $lane_width}]

# north strip for the link input buffers and the clk_if tree
set north_strip 8.64

# the strip under the lanes holds the 84 um memories flush with the core edge and, above them, the trunk channel
set core_margin 1.08
set trunk_channel_min 21.6
set strip_min [expr {$core_margin + $memory_height + $trunk_channel_min}]

# 2:1 outline: width from the lane row with an outer margin of one channel, height from the column if that is larger
set die_width [snap_up [expr {$lane_row_width + 2 * $channel}] 1.08]
set die_height [expr {$die_width / 2.0}]
set column_height [expr {$north_strip + $lane_height + $strip_min}]
if {$die_height < $column_height} {
  set die_height [snap_up $column_height 0.54]
  set die_width [expr {2.0 * $die_height}]
}

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]

set lane_x0 [snap_down [expr {($die_width - $lane_row_width) / 2.0}] $lane_grid]
set lane_y [snap_down [expr {$die_height - $north_strip - $lane_height}] 2.16]
set strip_top [expr {$lane_y - $core_margin}]

# pll keep-out, centred on the south edge
set keepout_size 30.0
set keepout_llx [expr {$die_width / 2.0 - $keepout_size / 2.0}]
set keepout_urx [expr {$die_width / 2.0 + $keepout_size / 2.0}]
set keepout_lly 0.0
set keepout_ury $keepout_size

proc lane_llx {index} {
  return [expr {$::lane_x0 + $index * $::lane_pitch}]
}

if {[info exists argv0] && [file tail $argv0] eq "setup.tcl"} {
  switch -- [lindex $argv 0] {
    die { puts [format "0 0 %.3f %.3f" $die_width $die_height] }
    core { puts [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury] }
    default {
      puts [format "lane %.3f x %.3f, pitch %.3f, channel %.3f" $lane_width $lane_height $lane_pitch $channel]
      puts [format "die %.3f x %.3f, lane row at x %.3f y %.3f, strip %.3f" $die_width $die_height $lane_x0 $lane_y $strip_top]
    }
  }
}
