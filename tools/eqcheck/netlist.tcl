# A netlist for the equivalence jobs, from a database or a Verilog netlist, with the scan outputs taken
# off and the taps left out.
set design $::env(EQUIV_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_lef $lef_dir/$macro.lef
  }
  foreach lib $::env(EQUIV_LIBS) {
    read_liberty $lib
  }
  read_verilog $design
  link_design $::env(EQUIV_TOP)
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
