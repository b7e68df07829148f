include = ["signoff/scilly_icic_eco2.limits.toml", "signoff/scilly_icic.power.toml", "signoff/scilly_icic.common.toml",
  "signoff/scilly_icic_eco2.frozen.toml"]
design = "eco/eco2/design.json"
# A large flat block: every tool gets three times its usual time.
patience = 3

[files]
# Release 1.2's netlist with ECO 2's cones copied in (make eco2-netlist), which the layout implements.
synth = "build/scilly_icic_eco2/netlist/scilly_icic.v"
def = "build/scilly_icic_eco2/final/scilly_icic.def"
gds = "build/scilly_icic_eco2/final/scilly_icic.gds"

# GOALS OF THE ECO
# No frozen cell moves, and the cells that the ECO adds and removes stay under 5% of release 1.1's 117,286
# placed cells. The rerouted nets are recorded.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed"
max = 6000

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# CROSSINGS OF THE ECO
# Sign-off's crossings check found both synchronizers with a synchroniser's structure and no other new
# crossing (run msig2: 8 of 8 items at each level; 6 of 7 at the derivative before they were listed).
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.config_pending", "u_crossing.host_running"]
reason = "the pending write and the hclk copy of hresetn are levels that clk_core reads through two-stage synchronizers; a write pending behind the configuration word keeps the core fetching, and hresetn in clk_core clears the status gather"

# HAND-OFF VIEWS
# The abstract must equal release 1.1's byte for byte, so it is compared with the committed one of the top
# level. The timing views and constraints of the level are its own.
[[rebuilt]]
committed = "views/scilly_icic.lef"
built = "build/scilly_icic_eco2/handoff/scilly_icic.lef"

[[rebuilt]]
committed = "views/scilly_icic_eco2/scilly_icic_ss_aged.lib"
built = "build/scilly_icic_eco2/handoff/scilly_icic_ss_aged.lib"

[[rebuilt]]
committed = "views/scilly_icic_eco2/scilly_icic_ff_aged.lib"
built = "build/scilly_icic_eco2/handoff/scilly_icic_ff_aged.lib"

[[rebuilt]]
committed = "views/scilly_icic_eco2/scilly_icic_func.sdc"
built = "build/scilly_icic_eco2/handoff/scilly_icic_func.sdc"

[[rebuilt]]
committed = "views/scilly_icic_eco2/scilly_icic_shift.sdc"
built = "build/scilly_icic_eco2/handoff/scilly_icic_shift.sdc"
