# picture of the spares that an ECO used, around the units that it changed;
# IMAGE_LEFS, IMAGE_DEF, IMAGE_PNG, IMAGE_AREA (x1 y1 x2 y2 in um), IMAGE_WIDTH
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# used spares drive a net; the others' outputs are open
set used {}
set unused {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driving 1
    }
  }
  if {$driving} {
    lappend used [$inst getName]
  } else {
    lappend unused [$inst getName]
  }
}
puts "picture: [llength $used] used spares, [llength $unused] unused"

gui::show {
  # cells alone, the used spares in one colour and the others in another
  foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach name $used {
    select -type Inst -name $name -highlight 1
  }
  foreach name $unused {
    select -type Inst -name $name -highlight 5
  }
  gui::zoom_to {*}$::env(IMAGE_AREA)
  save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
} false
