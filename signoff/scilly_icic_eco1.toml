include = ["signoff/scilly_icic_eco1.limits.toml", "signoff/scilly_icic.power.toml", "signoff/scilly_icic.common.toml"]
design = "eco/eco1/design.json"
# A large flat block: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/scilly_icic_eco1/synth/scilly_icic.v"
def = "build/scilly_icic_eco1/final/scilly_icic.def"
gds = "build/scilly_icic_eco1/final/scilly_icic.gds"

# FROZEN LAYOUT
# The ECO starts from release 1.1's final layout, and everything of it stays but the cells that it removes
# and the clock sinks that it adds.
[frozen]
start = "build/scilly_icic/final/scilly_icic.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 1 on release 1.1's layout: integration keeps its LEF, pins and outline, and the verified placement and clock trees stay"
