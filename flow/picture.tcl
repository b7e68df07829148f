# A layout as a picture, drawn from its DEF. Run from the project root with LAYOUT_DEF and PICTURE.
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# The supply mesh would hide the rows, so supply nets are left out of the picture.
save_image -resolution 0.25 -display_option {Nets/Power 0} -display_option {Nets/Ground 0} $::env(PICTURE)
