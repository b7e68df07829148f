# One round of repairs on the routed database at one corner: slew and capacitance, setup and hold on
# extracted parasitics, then incremental global and detailed routing of the nets that changed. Each corner
# has a session of its own, as in sign-off, because the port budgets count from the mean clock arrival
# of the corner in the session. Run from the project root with ECO_CORNER (slow or fast), ECO_IN, ECO_OUT
# and ECO_DIR set.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(ECO_CORNER)
set tag [dict get {slow SS fast FF} $corner]

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# CONSTRAINTS
# The parasitics come first, as in sign-off, because the port budgets pick their reference register from
# the clock arrivals. The loads of the constraints then need the parasitics read once more.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(ECO_DIR)/$corner.spef
write_spef $spef
set ::env(SIGNOFF_ROLE) $corner
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_propagated_clock [all_clocks]
read_spef $spef
set dont_use_file [open flow/dont_use.txt]
set_dont_use [lmap line [split [read $dont_use_file] \n] { if {[regexp {^#|^$} $line]} continue; lindex $line 0 }]
close $dont_use_file
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/route_pre.tcl

# NET SIGNATURES
# A net is rerouted when its pins or the places of their cells change.
proc eco_signature {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins "[$inst getName]/[[$pin getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [eco_signature $net]
  }
}

# BEFORE
set start_wns [worst_slack -max]
set start_hold [worst_slack -min]
set start_slew [sta::max_slew_violation_count]
puts [format "eco: $corner before wns_ps %.1f hold_ps %.1f slew_violations %d" $start_wns $start_hold $start_slew]

# REPAIRS
# Each repair runs only where its check fails, because a setup repair with nothing to mend resizes the
# whole design for area, and a hold repair called for a slack of +3.6 ps against a 5 ps margin changed
# 3,293 nets and took 10.7 ps of setup at SS.
set hold_margin 3
global_route -start_incremental
if {$start_slew > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin
}
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
detailed_placement
check_placement

# CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [eco_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $corner $changed nets changed"
if {$changed > 5000} {
  error "eco: $changed nets changed, far more than a round of repairs should touch"
}
global_route -end_incremental
if {$changed} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0 \
    -output_drc $::env(ECO_DIR)/route_drc.rpt
}

# AFTER
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts [format "eco: $corner after wns_ps %.1f hold_ps %.1f slew_violations %d" [worst_slack -max] [worst_slack -min] \
  [sta::max_slew_violation_count]]
write_db $::env(ECO_OUT)
