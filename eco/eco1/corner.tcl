# LIBRARIES AND CONSTRAINTS OF ONE CORNER
# Sourced after read_db with ECO_CORNER (slow or fast) and ECO_DIR set, and eco_parasitics set to
# extracted (routed wires) or placement (estimates for cells not yet routed). The parasitics come before
# the constraints, as in sign-off, because the port budgets pick their reference register from the clock
# arrivals, and the loads of the constraints then need the parasitics read once more.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(ECO_CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

source flow/parasitics.tcl
if {$eco_parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(ECO_DIR)/$corner.spef
  write_spef $spef
} else {
  estimate_parasitics -placement
}
set ::env(SIGNOFF_ROLE) $corner
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$eco_parasitics eq "extracted"} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set dont_use_file [open flow/dont_use.txt]
set_dont_use [lmap line [split [read $dont_use_file] \n] { if {[regexp {^#|^$} $line]} continue; lindex $line 0 }]
close $dont_use_file
