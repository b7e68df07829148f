proc select_list {args} {
  return [yosys tee -q -s result.string select -list {*}$args]
}

# Each flop behind a lane clock gate is moved to the lane clock with the gate's latch input as its
# enable. The latch holds that value through the high phase, so both agree at every rising edge.
foreach {gate unit} {u_gram_gate u_gram u_factor_gate u_factor u_substitution_gate u_substitution u_soft_gate u_soft_symbol} {
  foreach flop [select_list w:$unit.clk %co1 t:\$dff %i] {
    set name [lindex [split $flop /] end]
    yosys chtype -set \$dffe $name
    yosys setparam -set EN_POLARITY 1 $name
    yosys connect -port $name EN $gate.u_icg.enable_open
    yosys connect -port $name CLK clk
  }
}
