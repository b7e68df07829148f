# The hand-off views of the final layout: LEF abstract, Liberty timing model at the aged slow corner,
# netlist, SPEF and the functional constraints as read. Run from the project root with HANDOFF_IN and
# HANDOFF_OUT set.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(HANDOFF_IN)
set out $::env(HANDOFF_OUT)

# PARASITICS AND CONSTRAINTS
# The parasitics come before the constraints, whose port budgets pick their reference register from the
# clock arrivals, and are read again after them for the loads. The model leaves the port drivers to the
# level above, so the constraints' driving cells are skipped; with them every arc would carry the
# driver's delay once more at the top.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/scilly_icic.spef
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
source flow/parasitics.tcl
set_propagated_clock [all_clocks]
read_spef $out/scilly_icic.spef

# VIEWS
write_sdc $out/scilly_icic.sdc
write_timing_model $out/scilly_icic_ss_aged.lib
write_abstract_lef -bloat_occupied_layers $out/scilly_icic.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/scilly_icic.v
