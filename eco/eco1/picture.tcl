# The ECO's final layout with its own cells highlighted, drawn from its DEF. Run from the project root with
# LAYOUT_DEF, ECO_FROZEN (the cells of release 1.1) and PICTURE.
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# ECO CELLS
# Every cell that is neither in release 1.1's list nor fill is the ECO's: cone cells, repair buffers and the
# ten added flops.
set frozen_file [open $::env(ECO_FROZEN)]
set frozen [dict create]
foreach name [split [string trim [read $frozen_file]] \n] {
  dict set frozen $name 1
}
close $frozen_file
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name] && ![regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} {
    select -type Inst -name [string map {\\ {}} $name] -highlight 0
    incr added
  }
}
puts "picture: $added ECO cells highlighted"

set die [[ord::get_db_block] getDieArea]
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution 0.25 -area [list [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] \
  -display_option {Nets/Power 0} -display_option {Nets/Ground 0} \
  -display_option {Nets/Signal 0} -display_option {Nets/Clock 0} $::env(PICTURE)
