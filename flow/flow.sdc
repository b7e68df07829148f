# Every query of the constraints must find something, so a name that matches nothing stops the flow.
set flow_sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $flow_sdc_queries {
  rename $query flow_sdc_$query
  proc $query {args} [format {
    set found [flow_sdc_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "constraints: %1$s $args matches nothing"
    }
    return $found
  } $query]
}

source $::env(PROJECT_DIR)/constraints/func.sdc

foreach query $flow_sdc_queries {
  rename $query {}
  rename flow_sdc_$query $query
}
