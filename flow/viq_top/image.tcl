# picture of a top layout; IMAGE_LEFS, IMAGE_DEF, IMAGE_PNG and IMAGE_WIDTH from the environment
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and slices with the M7 straps, without rails and the M8 and M9 mesh
gui::show {
  gui::fit
  foreach layer {M1 V1 M2 V2 V6 M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}] $::env(IMAGE_PNG)
} false
