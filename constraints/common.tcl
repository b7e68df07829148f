# CORNER DERATES
# Each corner role in the session adds its derates and the widest value of each kind is kept. Sign-off
# times one role at a time; the flow times its slow and fast corners in one session and names both.
if {[info exists ::SIGNOFF_ROLE]} {
  set corner_roles $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_roles $::env(SIGNOFF_ROLE)
} else {
  error "SIGNOFF_ROLE is not set, so the corner derates are unknown"
}

# late data cells, late clock cells, early cells, late nets, early nets, late fakeram, early fakeram
set derate_by_role [dict create \
  slow    {1.09 1.09 0.95 1.05 0.95 1.14 0.90} \
  fast    {1.05 1.09 0.95 1.05 0.95 1.10 0.90} \
  typical {1.05 1.05 0.95 1.05 0.95 1.10 0.90}]

set derate {0 0 2 0 2 0 2}
foreach role $corner_roles {
  if {![dict exists $derate_by_role $role]} {
    error "no derates for the corner role $role"
  }
  set widened {}
  foreach kind {late late early late early late early} held $derate given [dict get $derate_by_role $role] {
    lappend widened [expr {$kind eq "late" ? max($held, $given) : min($held, $given)}]
  }
  set derate $widened
}
lassign $derate cell_late_data cell_late_clock cell_early net_late net_early macro_late macro_early

set_timing_derate -late -data -cell_delay $cell_late_data
set_timing_derate -late -clock -cell_delay $cell_late_clock
set_timing_derate -early -cell_delay $cell_early
set_timing_derate -late -net_delay $net_late
set_timing_derate -early -net_delay $net_early

# The fakeram views are typical only, so they carry the wider macro derates at every corner.
set fakeram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay $macro_late $fakeram_cells
set_timing_derate -early -cell_delay $macro_early $fakeram_cells

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# TRANSITION LIMITS
set_max_transition 120 [current_design]
set_max_transition 120 [all_outputs]
set_max_transition -clock_path 60 [all_clocks]

# CLOCK CROSSINGS
# The configuration and status words cross in a four-phase handshake and are held until the far side has
# sampled them, so each direction is bounded below one clk_core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# CORE RESET
# rst_core_n is asserted asynchronously and released through the reset synchronizer, so it has no clock.
# The bound keeps its tree short, and hold is cut because the release is retimed inside the block.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
