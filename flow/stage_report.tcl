# Timing of a saved stage at the slow corner in the functional mode, its figures, and its DEF and netlist.
# Run from the project root with STAGE_NAME, STAGE_ODB, STAGE_DIR, STAGE_CLOCKS (ideal or propagated) and
# STAGE_PARASITICS (placement or extracted) set.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

# SLOW CORNER
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set clock_tree_built [expr {$::env(STAGE_CLOCKS) eq "propagated"}]

# PARASITICS AND CONSTRAINTS
# The parasitics come first, as in sign-off, because the port budgets pick their reference register from
# the clock arrivals, and come again after the constraints, whose loads need them read once more.
source flow/parasitics.tcl
proc stage_parasitics {} {
  switch $::env(STAGE_PARASITICS) {
    placement {
      estimate_parasitics -placement
    }
    extracted {
      set spef $::env(STAGE_DIR)/stage.spef
      if {![file exists $spef]} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
      }
      read_spef $spef
    }
    default {
      error "stage report: unknown parasitics $::env(STAGE_PARASITICS)"
    }
  }
}
file delete $::env(STAGE_DIR)/stage.spef
stage_parasitics
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built $clock_tree_built
read_sdc constraints/func.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
stage_parasitics

# TIMING
set out $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 10 -format end > $out/setup_endpoints.txt
report_checks -path_delay max -digits 1 > $out/setup_path.txt
report_checks -path_delay min -digits 1 > $out/hold_path.txt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
if {$clock_tree_built} {
  report_clock_skew -digits 1 > $out/clock_skew.txt
  report_clock_min_period > $out/clock_period.txt
}

# CELLS AND AREA
set cells 0
set cell_area 0
set macro_area 0
set physical 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
  } else {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_um2 [expr {$cell_area / double($micron * $micron)}]
set macro_um2 [expr {$macro_area / double($micron * $micron)}]

set summary [open $out/summary.txt w]
foreach {key value} [list \
    wns_ps [format %.1f $wns] tns_ps [format %.1f $tns] hold_ps [format %.1f $hold] \
    slew_cap_fanout_violations [join $electrical /] \
    placed_cells $cells taps_and_fill $physical slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    cell_area_um2 [format %.1f $cell_um2] \
    macro_area_um2 [format %.1f $macro_um2] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    die_um [format "%.3f x %.3f" [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]] \
    core_um [format "%.3f x %.3f" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}]]] {
  puts "$::env(STAGE_NAME): $key $value"
  puts $summary "$key $value"
}
close $summary

write_def $out/scilly_icic.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/scilly_icic.v
