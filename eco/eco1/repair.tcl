# Run from the project root with ECO_CORNER (slow or fast), ECO_IN, ECO_OUT, ECO_DIR and ECO_FROZEN (the
# cells of release 1.1's layout) set.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set eco_parasitics extracted
source eco/eco1/corner.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/route_pre.tcl

# FROZEN CELLS
source eco/eco1/frozen.tcl
set frozen [read_frozen $::env(ECO_FROZEN)]
set frozen_insts [frozen_insts $frozen]
hold_frozen $frozen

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
# Cells move only in legalization, and frozen cells never.
# Each repair runs only where its check fails, because a setup repair with nothing to mend resizes the
# whole design for area, and a hold repair called for a slack of +3.6 ps against a 5 ps margin changed
# 3,293 nets and took 10.7 ps of setup at SS. Hold repair also pads ends that already meet the margin
# unless told not to: one added port register at -5.8 ps brought 1,214 buffers onto paths that met it.
set hold_margin 3
global_route -start_incremental
lock_frozen $frozen_insts
if {$start_slew > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_MISSED_ONLY_ARGS) {*}$::env(REPAIR_IN_PLACE_ARGS)
}
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 {*}$::env(REPAIR_IN_PLACE_ARGS)
}
detailed_placement -max_displacement {60 20}
check_placement
unlock_frozen $frozen_insts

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
