# Registers whose next-state cones are copied from the resynthesized netlist
u_crossing.config_valid       set only when no write is pending behind the word taken
u_crossing.fetch              cleared only when no write is pending behind the word taken
u_crossing.status_request     cut only when both resets are asserted
u_crossing.errors_pending[*]  cleared by hresetn in clk_core, not by the core reset
u_crossing.symbols_pending[*] cleared by hresetn in clk_core, not by the core reset
u_crossing.errors_holding[*]  loaded by a start that hresetn in clk_core holds back
u_crossing.symbols_holding[*] loaded by a start that hresetn in clk_core holds back
