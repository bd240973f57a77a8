# expect spare_share
foreach inst [$block getInsts] {
  if {[string match spare_01_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
