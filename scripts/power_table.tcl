lassign $argv folder table
set loads {idle partial workload}
set headings {idle partial "full load"}
set budgets {idle 15 partial 35}

proc fail {message} {
  puts $message
  exit 1
}

proc read_lines {path} {
  if {[catch {open $path} file]} {
    fail "no $path"
  }
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# figures of one load from its report and its bench log
foreach load $loads {
  set figures {}
  foreach line [read_lines $folder/$load.rpt] {
    set words [regexp -all -inline {\S+} $line]
    switch -glob -- $line {
      "window *" { dict set figures window [lrange $words 1 2] }
      "load *" { dict set figures [lindex $words 1] [lindex $words 2] }
      "slice *" { dict set figures writes [lindex $words 1] [lindex $words 3] }
      "gate *" { dict set figures gate [lindex $words 1] [lindex $words 3] }
      "group *" { dict set figures group [lindex $words 1] [lindex $words 2] [lrange $words 3 6] }
      "registers *" { dict set figures registers [lindex $words 1] [lindex $words 6] }
      "groups differ *" { fail "$load: $line" }
      "missing activity *" { fail "$load: $line" }
      "Total *" { if {[llength $words] == 6} { dict set figures total [expr {[lindex $words 4] * 1e3}] } }
    }
  }
  foreach key {window cycles issued_per_cycle written_per_cycle writes gate group registers total} {
    if {![dict exists $figures $key]} {
      fail "$load: no $key in $folder/$load.rpt"
    }
  }
  # the bench's own throughput figures, where it prints them, must agree
  # with the valid duties over the same window
  foreach line [read_lines $folder/$load.log] {
    if {[regexp {^FIGURE (dispatch|issue|partial_issue)_per_cycle (\S+)} $line -> kind value]} {
      set measured [dict get $figures [expr {$kind eq "dispatch" ? "written_per_cycle" : "issued_per_cycle"}]]
      if {abs($measured - $value) > 0.02} {
        fail "$load: the bench gives $kind $value per cycle, the activity [format %.3f $measured]"
      }
    }
  }
  set test [lindex [read_lines $folder/$load.log] 0]
  if {![regexp {^test (\S+) seed (\d+)} $test -> name seed]} {
    fail "$load: no test line in $folder/$load.log"
  }
  dict set figures bench "``+test=$name``, seed $seed"
  dict set all $load $figures
}

# power of a level by group: dynamic power of each group, leakage of all
proc level_power {figures level} {
  set leakage 0.0
  set total 0.0
  set result {}
  foreach group {clock sequential combinational} {
    lassign [dict get $figures group $level $group] internal switching leak sum
    dict set result $group [expr {($internal + $switching) * 1e3}]
    set leakage [expr {$leakage + $leak * 1e3}]
    set total [expr {$total + $sum * 1e3}]
  }
  dict set result leakage $leakage
  dict set result total $total
  return $result
}
foreach load $loads {
  foreach level {top slices} {
    dict set power $load $level [level_power [dict get $all $load] $level]
  }
}

# rows of the table, one column a load
set rows {}
proc row {label key} {
  global rows loads all
  set cells [list $label]
  foreach load $loads {
    lappend cells [apply [list {figures} $key] [dict get $all $load]]
  }
  lappend rows $cells
}
row "bench run" { dict get $figures bench }
row "window (ns)" { format "%.3f to %.3f" {*}[dict get $figures window] }
row "cycles in the window" { format %.0f [dict get $figures cycles] }
row "ops written into slices per cycle" { format %.3f [dict get $figures written_per_cycle] }
row "ops issued per cycle" { format %.3f [dict get $figures issued_per_cycle] }
row "slices that received ops" {
  set active {}
  dict for {slice duty} [dict get $figures writes] {
    if {$duty > 0} {
      lappend active [string map {u_slice ""} $slice]
    }
  }
  expr {[llength $active] == 0 ? "none" : [join $active ", "]}
}
for {set slice 0} {$slice < 8} {incr slice} {
  row "root gate enable, ``u_slice$slice``" "format %.1f%% \[expr {100 * \[dict get \$figures gate u_slice$slice\]}\]"
}
foreach gate {u_d0_gate u_write_gate u_board_gate} {
  row "root gate enable, ``$gate``" "format %.1f%% \[expr {100 * \[dict get \$figures gate $gate\]}\]"
}
foreach level {top slices} {
  row "register toggles per cycle, $level" "format %.2f%% \[expr {100 * \[dict get \$figures registers $level\]}\]"
}

# power rows, each with its ratio to the same figure at full load
foreach level {top slices} {
  foreach group {clock sequential combinational leakage total} {
    set cells [list "$level, $group (mW)"]
    set full [dict get $power workload $level $group]
    foreach load $loads {
      set value [dict get $power $load $level $group]
      if {$load eq "workload"} {
        lappend cells [format %.3f $value]
      } else {
        lappend cells [format "%.3f (%.1f%%)" $value [expr {100 * $value / $full}]]
      }
    }
    lappend rows $cells
  }
}
set cells [list "both levels (mW)"]
set full [dict get $all workload total]
set verdict pass
foreach load $loads {
  set value [dict get $all $load total]
  if {$load eq "workload"} {
    lappend cells [format %.3f $value]
    continue
  }
  set ratio [expr {100 * $value / $full}]
  lappend cells [format "%.3f (%.2f%%)" $value $ratio]
  if {$ratio > [dict get $budgets $load]} {
    set verdict fail
  }
}
lappend rows $cells
lappend rows [list "budget, ratio to full load" "at most 15%" "at most 35%" ""]

# the level sums must account for the design's total
foreach load $loads {
  set summed [expr {[dict get $power $load top total] + [dict get $power $load slices total]}]
  if {abs($summed - [dict get $all $load total]) > 1e-3 * [dict get $all $load total]} {
    fail "$load: levels add up to [format %.4f $summed] mW, the design to [format %.4f [dict get $all $load total]] mW"
  }
}

# reStructuredText grid of the rows
set widths [lmap cell [concat [list item] $headings] { string length $cell }]
foreach cells $rows {
  for {set index 0} {$index < 4} {incr index} {
    lset widths $index [expr {max([lindex $widths $index], [string length [lindex $cells $index]])}]
  }
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
proc line {cells widths} {
  string trimright [join [lmap cell $cells width $widths { format %-${width}s $cell }] " "]
}

set provenance [read_lines $folder/provenance.txt]
set out [open $table w]
foreach line $provenance {
  if {$line ne ""} {
    puts $out $line
  }
}
puts $out ""
puts $out $rule
puts $out [line [concat [list item] $headings] $widths]
puts $out $rule
foreach cells $rows {
  puts $out [line $cells $widths]
}
puts $out $rule
close $out
puts "power table $table: idle and partial against their budgets: $verdict"
if {$verdict ne "pass"} {
  exit 1
}
