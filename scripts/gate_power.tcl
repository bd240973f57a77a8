set gate_name $::env(POWER_GATE)
if {![file readable $::env(POWER_SAIF)]} {
  error "no activity file $::env(POWER_SAIF)"
}

# Load the design and its activity exactly as the power ratios do, so that
# every figure below comes from the same session as their totals.
source [file join [file dirname [info script]] power_ratio.tcl]

set gate [get_cells -quiet $gate_name]
if {[llength $gate] != 1} {
  error "no cell $gate_name"
}

# branch below the gate
set tree {}
set next_cells {}
set clock_pins {}
set gates 0
set registers 0
set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[get_property $pin is_hierarchical]} {
      error "branch of $gate_name enters the block [get_full_name $cell]"
    }
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      lappend tree $cell
      lappend nets [get_nets -of_objects $outputs]
    } elseif {[dict exists $register_names [get_full_name $cell]] && [get_property $pin is_register_clock]} {
      lappend next_cells $cell
      lappend clock_pins $pin
      incr registers
    } elseif {[llength $outputs] == 1 && [sta::is_clock $outputs]} {
      lappend next_cells $cell
      lappend clock_pins $pin
      incr gates
    } else {
      error "branch of $gate_name reaches [get_full_name $pin] ([get_property $cell ref_name]), neither a clock buffer, a clock gate nor a register clock"
    }
  }
}
if {[llength $clock_pins] == 0} {
  error "branch of $gate_name ends on no clock gate or register"
}

proc power_sum {cells} {
  set sum {0.0 0.0 0.0 0.0}
  foreach cell $cells {
    set sum [lmap total $sum value [sta::instance_power $cell $::scene] { expr {$total + $value} }]
  }
  return $sum
}

proc milliwatts {values} {
  join [lmap value $values { format %.4f [expr {$value * 1e3}] }]
}

set gate_power [power_sum $gate]
set tree_power [power_sum $tree]
set next_power [power_sum $next_cells]

# Internal power is not reported per pin, so the clock pins' share is found by
# halving their activity. Only the clock pin's own internal power scales with
# it, because the outputs' internal power of these cells relates to the clock
# pin alone and keeps its weight.
set toggling 0
foreach pin $clock_pins {
  set activity [net_activity $pin]
  if {$activity eq ""} {
    error "no activity on [get_full_name $pin]"
  }
  lassign $activity duty toggles
  if {$toggles > 0} {
    incr toggling
  }
  set_power_activity -pins $pin -density [expr {0.5 * $toggles / $duration * $density_scale}] -duty $duty
}
set half_power [power_sum $next_cells]
foreach part {1 2} name {switching leakage} {
  set full [lindex $next_power $part]
  if {abs($full - [lindex $half_power $part]) > 1e-6 * max(abs($full), 1e-12)} {
    error "halving the clock pins' activity moved the $name power of the next cells"
  }
}
set clock_pin_internal [expr {2.0 * ([lindex $next_power 0] - [lindex $half_power 0])}]
if {$clock_pin_internal < 0.0 || ($toggling > 0 && $clock_pin_internal == 0.0)} {
  error "clock pins' internal power of $gate_name not found ([format %.6e $clock_pin_internal] W with $toggling pins toggling)"
}

set top_total 0.0
foreach group {clock sequential combinational} {
  set top_total [expr {$top_total + [lindex [dict get $sums top $group] 3]}]
}
set branch [expr {[lindex $gate_power 3] + [lindex $tree_power 3] + $clock_pin_internal}]

# figures in mW
puts "gate $gate_name ([get_property $gate ref_name]) activity $saif window $::env(POWER_WINDOW)"
puts "columns: internal switching leakage total"
puts "gate cell 1 cell: [milliwatts $gate_power]"
puts "clock tree [llength $tree] buffers and inverters: [milliwatts $tree_power]"
puts "clock pins of $gates clock gates and $registers registers: [milliwatts $clock_pin_internal] - - [milliwatts $clock_pin_internal]"
puts "branch total: [milliwatts $branch]"
puts "next cells whole, not in the branch: [milliwatts $next_power]"
puts "top own total: [milliwatts $top_total]"
puts "design total: [milliwatts [lindex $design 3]]"
puts "branch share of the top: [format %.2f [expr {100.0 * $branch / $top_total}]] %"
