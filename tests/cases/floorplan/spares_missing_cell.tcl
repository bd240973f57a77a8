# expect spare_mix
odb::dbInst_destroy [$block findInst spare_01_nor2_2]
