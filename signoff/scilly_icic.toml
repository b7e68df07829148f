include = ["signoff/scilly_icic.limits.toml", "signoff/scilly_icic.power.toml", "signoff/scilly_icic.common.toml"]
design = "design.json"
# A large flat block: every tool gets three times its usual time.
patience = 3

[vars]
# The layout stage that the layout checks read; final is the routed database with fill, and earlier stages
# (place, cts) serve for timing between layouts.
stage = "final"

[files]
synth = "build/scilly_icic/synth/scilly_icic.v"
def = "build/scilly_icic/$stage/scilly_icic.def"
gds = "build/scilly_icic/$stage/scilly_icic.gds"

# HAND-OFF VIEWS
# The small views that chip integration reads are committed in views/, and each must equal the one that
# make handoff writes from this run's final database.
[[rebuilt]]
committed = "views/scilly_icic.lef"
built = "build/scilly_icic/handoff/scilly_icic.lef"

[[rebuilt]]
committed = "views/scilly_icic_ss_aged.lib"
built = "build/scilly_icic/handoff/scilly_icic_ss_aged.lib"

[[rebuilt]]
committed = "views/scilly_icic_ff_aged.lib"
built = "build/scilly_icic/handoff/scilly_icic_ff_aged.lib"

[[rebuilt]]
committed = "views/scilly_icic_func.sdc"
built = "build/scilly_icic/handoff/scilly_icic_func.sdc"

[[rebuilt]]
committed = "views/scilly_icic_shift.sdc"
built = "build/scilly_icic/handoff/scilly_icic_shift.sdc"
