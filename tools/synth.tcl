# gatesyn tools/synth.tcl OUT_DIR TOP THREADS SDC SOURCE...
lassign $argv out_dir top threads sdc_file
set sources [lrange $argv 4 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set_thread_count $threads

# LIBRARIES
# Slow corner only, RVT first so that it gives the units, then LVT and SLVT, then the macros.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}

# CELLS
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the flow swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# REGISTERS
# Registers keep their names, values and polarity, so the equivalence and sign-off checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top -ignore_assertions {*}$sources
set ::env(SIGNOFF_ROLE) slow
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates of the wrappers stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 -format end > $out_dir/timing.txt
