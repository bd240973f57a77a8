# expect spare_vt
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
[$block findInst spare_00_nand2_1] swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_SL]
