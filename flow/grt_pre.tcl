# HOLD PADDING
# The router's hold repair pads endpoints that already meet the hold margin, for coupling that it
# expects from detailed routing. In release 1.0 that took 1,999 buffers at global routing, for 14
# endpoints under the margin whose worst slack did not move. The margin stays at 8 ps, and only ends
# that miss it are repaired; the ECO rounds then judge hold on extracted wires.
rename repair_timing_helper repair_timing_helper_stock
proc repair_timing_helper {args} {
  repair_timing_helper_stock {*}$args {*}$::env(HOLD_MISSED_ONLY_ARGS)
}

# TRUNK LAYERS
source $::env(CLOCK_TRUNK_LAYERS_TCL)
