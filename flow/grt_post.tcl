# GLOBAL ROUTE FIGURES
# Timing on the global routes at both corners of the session, for the decision to route in detail.
set summary [open $::env(REPORTS_DIR)/grt_summary.txt w]
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_ps [format %.1f [worst_slack -min]]"
puts $summary "slew_cap_fanout_violations [sta::max_slew_violation_count]/[sta::max_capacitance_violation_count]/[sta::max_fanout_violation_count]"
close $summary
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/grt_setup_endpoints.txt
report_checks -path_delay max -digits 1 > $::env(REPORTS_DIR)/grt_setup_path.txt
report_checks -path_delay min -digits 1 > $::env(REPORTS_DIR)/grt_hold_path.txt
