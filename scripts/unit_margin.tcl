set run_dir [file normalize $env(MARGIN_RUN)]
set margin $env(MARGIN_PS)
set units $env(MARGIN_UNITS)
set path_count $env(MARGIN_PATHS)
set table_file $env(MARGIN_TABLE)
set corner SS
set mode func
set start_time [clock seconds]

proc stop {text} {
  puts "FAIL unit_margin $text"
  puts "unit margin: stopped"
  exit 1
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# The run's own timing script records the libraries, constraints and
# variables that it used. Only its plain settings are read, in a safe
# interpreter.
set script $run_dir/timing/$mode/$corner/sta.tcl
set layout $run_dir/layout/final.odb
set spef $run_dir/parasitics/$corner.spef
foreach file [list $script $layout $spef] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "input $file missing or empty"
  }
}
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set channel [open $script]
while {[gets $channel line] >= 0} {
  if {[regexp {^set ::so::(libs|sdc|vars|root) } $line]} {
    $reader eval $line
  }
}
close $channel
foreach name {libs sdc vars root} {
  if {![$reader eval [list info exists ::so::$name]]} {
    stop "$script sets no ::so::$name"
  }
  set run_$name [$reader eval [list set ::so::$name]]
}
interp delete $reader
if {[llength $run_libs] == 0 || [llength $run_sdc] == 0} {
  stop "$script names no library or no constraints"
}

# Inputs outside the run folder may have been rebuilt since the run.
set run_time [file mtime $script]
foreach file [concat $run_libs $run_sdc] {
  if {![file readable $file]} {
    stop "input $file, named by the run, missing"
  }
  if {[file mtime $file] > $run_time} {
    puts "NOTE $file changed after the run"
  }
}

# design at the slow corner, as the run timed it
suppress_message STA 1212
foreach library $run_libs {
  read_liberty $library
}
read_db $layout
read_spef $spef

dict for {name value} $run_vars {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set env(VIQ_ROOT) $run_root
cd $run_root
foreach file $run_sdc {
  if {[catch {source $file} message]} {
    stop "constraints $file: $message"
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the constraints ask for clock arrivals, after which the parasitics must be read again
read_spef $spef
puts "loaded in [expr {[clock seconds] - $start_time}] s"

# setup endpoints of the units: register data and enable pins, clock-gate enables
proc unit_of {name} {
  foreach unit $::units {
    if {[string match $unit.* $name]} {
      return $unit
    }
  }
  return ""
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]
}

# Synthesis names the clock gates it infers at the top (clockgate$_N), so a
# gate is given to the units whose registers its clock reaches, through the
# tree's buffers and any later gate.
proc gated_units {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[is_register $inst]} {
        set unit [unit_of [string map {\\ ""} [$inst getName]]]
        if {$unit ne ""} {
          dict set found $unit 1
        }
      }
    }
  }
  dict keys $found
}

set gate_units {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst findITerm GCLK] ne "NULL"} {
    set reached [gated_units $inst]
    if {[llength $reached]} {
      dict set gate_units [$inst getName] $reached
    }
  }
}
puts "NOTE [dict size $gate_units] clock gates drive registers of the units"

# scan inputs are timed in shift mode and are left out here
set endpoints {}
set skipped {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [$end pin]
  if {[$pin is_top_level_port]} {
    continue
  }
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[dict exists $gate_units [$inst getName]]} {
    set owners [dict get $gate_units [$inst getName]]
  } else {
    set owners [unit_of $name]
  }
  if {$owners eq ""} {
    continue
  }
  set role [$end check_role]
  set pin_name [get_property $pin lib_pin_name]
  if {$role ni {setup "clock gating setup" "gated clock setup"} || $pin_name in {SI SE}} {
    dict incr skipped "$role on $pin_name"
    continue
  }
  lappend endpoints [list [$end slack] $name $owners [get_full_name [get_property $end startpoint]]]
}
dict for {kind count} $skipped {
  puts "NOTE $count $kind checks of the units left out"
}
if {[llength $endpoints] == 0} {
  stop "no setup endpoint in $units"
}
set endpoints [lsort -real -index 0 $endpoints]

# every endpoint against the margin
set table [open $table_file w]
puts $table [format "%-8s %9s  %-16s %-56s %s" verdict slack_ps unit endpoint startpoint]
set failures 0
set counts {}
foreach endpoint $endpoints {
  lassign $endpoint slack name owners start
  set ok [expr {$slack * 1e12 >= $margin}]
  puts $table [format "%-8s %9s  %-16s %-56s %s" [expr {$ok ? "PASS" : "FAIL"}] [ps $slack] [join $owners ,] $name $start]
  if {!$ok} {
    puts "FAIL unit_margin_endpoint $name [ps $slack] ps from $start (at least $margin ps)"
    incr failures
  }
  foreach unit $owners {
    if {![dict exists $counts $unit]} {
      dict set counts $unit [list 0 0 $slack $name]
    }
    lassign [dict get $counts $unit] total failed worst worst_name
    dict set counts $unit [list [incr total] [expr {$failed + !$ok}] $worst $worst_name]
  }
}
close $table

# the worst paths, each with its start and end
puts "worst $path_count paths at $corner ($mode), slack in ps:"
foreach endpoint [lrange $endpoints 0 [expr {$path_count - 1}]] {
  lassign $endpoint slack name owners start
  puts [format "PATH %9s  %-56s from %s" [ps $slack] $name $start]
}

foreach unit $units {
  if {![dict exists $counts $unit]} {
    puts "FAIL unit_margin_$unit no setup endpoint (endpoints of $unit)"
    incr failures
    continue
  }
  lassign [dict get $counts $unit] total failed worst worst_name
  puts "FIGURE unit_margin_worst_ps_$unit [ps $worst]"
  if {$failed} {
    puts "FAIL unit_margin_$unit $failed of $total endpoints below $margin ps, worst [ps $worst] ps at $worst_name"
  } else {
    puts "PASS unit_margin_$unit $total endpoints, worst [ps $worst] ps at $worst_name"
  }
}
puts "unit margin: [expr {$failures ? "$failures failed" : "all passed"}] in [expr {[clock seconds] - $start_time}] s"
exit [expr {$failures > 0}]
