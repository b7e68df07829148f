# Registers whose next-state cones are copied from the resynthesized netlist
u_crossing.config_valid       set only on a word with no write pending behind it
u_crossing.fetch              cleared only on a word with no write pending behind it
u_crossing.status_request     reset by hresetn in clk_core, not by the core reset
u_crossing.errors_pending[*]  reset by hresetn in clk_core, not by the core reset
u_crossing.symbols_pending[*] reset by hresetn in clk_core, not by the core reset
