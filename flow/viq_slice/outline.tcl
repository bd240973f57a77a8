# tclsh outline.tcl die|core SYNTH_COUNTS [ASPECT]
lassign $argv box counts aspect
if {$aspect eq ""} {
  set aspect 1.0
}

set file [open $counts]
set text [read $file]
close $file
if {![regexp -line {^area_um2\s+([0-9.]+)$} $text -> cell_area]} {
  error "no area_um2 in $counts"
}

# The synthesized cells fill 52% of the core less the keep-out's placement
# blockage, which is the 10 um square with four rows of margin on each side.
set utilization 0.52
set blockage [expr {(10.0 + 2 * 1.08) ** 2}]
set core_area [expr {$cell_area / $utilization + $blockage}]

# core of the given width to height on whole rows and sites, four rows of
# margin to the die
set site_width 0.054
set row_height 0.27
set margin 1.08
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width - 1e-6) * $site_width}]

switch $box {
  core {
    puts [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  }
  die {
    puts [format "0 0 %.3f %.3f" [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
  }
  default {
    error "box must be die or core"
  }
}
