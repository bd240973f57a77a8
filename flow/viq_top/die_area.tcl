# tclsh die_area.tcl die|core SLICE.lef
source [file join [file dirname [info script]] plan.tcl]
lassign $argv box lef

set file [open $lef]
set text [read $file]
close $file
if {![regexp {MACRO\s+viq_slice\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> slice_width slice_height]} {
  error "no SIZE of viq_slice in $lef"
}
if {$plan::frame ne ""} {
  lassign $plan::frame slice_width slice_height
}

# west region and four columns across, two rows and the spine up
set core_x0 $plan::die_margin
set core_y0 $plan::die_margin
set core_x1 [plan::snap_up [expr {[plan::frame_column_left $core_x0 $slice_width 3] + $slice_width}] $plan::site_width]
set core_y1 [plan::snap_up [expr {[plan::frame_north_row_bottom $core_y0 $slice_height] + $slice_height}] $plan::row_height]

switch $box {
  core { puts [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1] }
  die { puts [format "0 0 %.3f %.3f" [expr {$core_x1 + $plan::die_margin}] [expr {$core_y1 + $plan::die_margin}]] }
  default { error "box must be die or core" }
}
