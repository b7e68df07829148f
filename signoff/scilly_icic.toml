include = "signoff/scilly_icic.limits.toml"
design = "design.json"

[files]
synth = "build/scilly_icic/synth/scilly_icic.v"
def = "build/scilly_icic/final/scilly_icic.def"
gds = "build/scilly_icic/final/scilly_icic.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
