# floorplan figures, um; kept in a namespace because the flow sources hooks inside a proc
namespace eval plan {
  variable west_region 20.0
  variable channel 10.0
  variable spine 36.0
  variable die_margin 2.7
  variable site_width 0.054
  variable row_height 0.27

  # The 1 GHz grade keeps release 1.2's outline, which was laid out round a
  # slice of this frame. Its own slice then fills the frame's outer columns
  # and rows, and the channels and the spine take up the difference.
  variable frame [expr {[info exists ::env(PLAN_FRAME)] ? $::env(PLAN_FRAME) : ""}]

  proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
  }

  proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
  }

  proc frame_column_left {core_x0 slice_width column} {
    variable west_region
    variable channel
    variable site_width
    set pitch [snap_up [expr {$slice_width + $channel}] $site_width]
    expr {$core_x0 + [snap_up $west_region $site_width] + $column * $pitch}
  }

  proc frame_north_row_bottom {core_y0 slice_height} {
    variable spine
    variable row_height
    expr {$core_y0 + [snap_up [expr {$slice_height + $spine}] $row_height]}
  }

  proc column_left {core_x0 slice_width column} {
    variable frame
    variable site_width
    if {$frame eq ""} {
      return [frame_column_left $core_x0 $slice_width $column]
    }
    lassign $frame frame_width
    set west [frame_column_left $core_x0 $frame_width 0]
    set east [expr {[frame_column_left $core_x0 $frame_width 3] + $frame_width - $site_width}]
    expr {$west + [snap_down [expr {$column * ($east - $west - $slice_width) / 3.0}] $site_width]}
  }

  proc north_row_bottom {core_y0 slice_height} {
    variable frame
    variable row_height
    if {$frame eq ""} {
      return [frame_north_row_bottom $core_y0 $slice_height]
    }
    lassign $frame frame_width frame_height
    set north [expr {[frame_north_row_bottom $core_y0 $frame_height] + $frame_height}]
    expr {$core_y0 + [snap_down [expr {$north - $slice_height - $core_y0}] $row_height]}
  }
}
