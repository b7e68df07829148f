include = ["signoff/scilly_icic_q2.limits.toml", "signoff/scilly_icic_q2.power.toml", "signoff/scilly_icic.common.toml"]
design = "q2/design.json"
# A large flat block: every tool gets three times its usual time.
patience = 3

[vars]
# The layout stage that the layout checks read, as for the top level.
stage = "final"

[files]
synth = "build/scilly_icic_q2/synth/scilly_icic.v"
def = "build/scilly_icic_q2/$stage/scilly_icic.def"
gds = "build/scilly_icic_q2/$stage/scilly_icic.gds"

# CROSSINGS OF ECO 2
# The derivative carries ECO 2's crossing, with the same two synchronizers as the ECO level.
# Sign-off's crossings check found both synchronizers with a synchroniser's structure and no other new
# crossing (run msig2: 8 of 8 items at each level; 6 of 7 at the derivative before they were listed).
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.config_pending", "u_crossing.host_running"]
reason = "the pending write and the hclk copy of hresetn are levels that clk_core reads through two-stage synchronizers; a write pending behind the configuration word keeps the core fetching, and hresetn in clk_core clears the status gather"

# The derivative's small views are committed in views/scilly_icic_q2/, and each must equal the one that
# make q2-handoff writes from this run's final database.
[[rebuilt]]
committed = "views/scilly_icic_q2/scilly_icic.lef"
built = "build/scilly_icic_q2/handoff/scilly_icic.lef"

[[rebuilt]]
committed = "views/scilly_icic_q2/scilly_icic_ss_aged.lib"
built = "build/scilly_icic_q2/handoff/scilly_icic_ss_aged.lib"

[[rebuilt]]
committed = "views/scilly_icic_q2/scilly_icic_ff_aged.lib"
built = "build/scilly_icic_q2/handoff/scilly_icic_ff_aged.lib"

[[rebuilt]]
committed = "views/scilly_icic_q2/scilly_icic_func.sdc"
built = "build/scilly_icic_q2/handoff/scilly_icic_func.sdc"

[[rebuilt]]
committed = "views/scilly_icic_q2/scilly_icic_shift.sdc"
built = "build/scilly_icic_q2/handoff/scilly_icic_shift.sdc"
