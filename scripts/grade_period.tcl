# clk period in ns of the speed grade that VIQ_GRADE names
source [file join [file dirname [info script]] .. constraints grades.sdc]
puts [expr {$core_period / 1000.0}]
