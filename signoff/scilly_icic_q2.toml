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
