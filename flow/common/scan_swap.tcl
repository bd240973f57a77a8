set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops to scan flops of the same drive and threshold voltage
# Synchronizer stages stay plain flops, so that shift never loads a crossing.
# They are known by the wrapper's leaf names, which survive flattening.
set swapped 0
set exempt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  if {[regexp {(^|[./])u_(first|second)$} [string map {\\ ""} [$inst getName]]]} {
    lappend exempt [$inst getName]
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates inferred by synthesis have their test enable tied low. They
# take scan_en, as the instantiated gates do, so that shift clocks every flop.
set ties {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend ties $net
  }
  $test_enable connect $scan_enable
  incr gates
}

# tie cells left with no load
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# sequential cells left without a scan twin
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend others [$inst getName]
  }
}
puts "scan swap: $swapped flops, $gates clock gates moved to scan_en, [llength $exempt] synchronizer stages kept $exempt, [llength $others] other sequential cells $others"
