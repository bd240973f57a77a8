# Every signal pin is placed exactly where the released top has it, layer,
# shape and place, so that a grade built anew drops into the same chip.
set def_file $::env(KEPT_PINS_DEF)
set file [open $def_file]
set text [read $file]
close $file
if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units]} {
  error "no distance units in $def_file"
}
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins]} {
  error "no PINS section in $def_file"
}

set placed 0
regsub -all {\n\s+- } $pins "\x01" pins
foreach entry [lrange [split $pins "\x01"] 1 end] {
  if {[regexp {USE (POWER|GROUND)} $entry]} {
    continue
  }
  if {![regexp {^\s*(\S+) .*LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \).*(?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} \
    $entry -> name layer x1 y1 x2 y2 x y]} {
    error "pin entry not understood in $def_file: [string range $entry 0 120]"
  }
  set centre_x [expr {($x + ($x1 + $x2) / 2.0) / $def_units}]
  set centre_y [expr {($y + ($y1 + $y2) / 2.0) / $def_units}]
  set width [expr {double($x2 - $x1) / $def_units}]
  set height [expr {double($y2 - $y1) / $def_units}]
  place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] -pin_size [list $width $height]
  incr placed
}

set signals 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  error "$placed pins placed from $def_file, the design has $signals"
}
puts "kept pins: $placed from $def_file"
