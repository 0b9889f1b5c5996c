# Sign-off configuration of the flat block khojak_pcg
include = "signoff/khojak_pcg.limits.toml"
design = "design.json"

[files]
synth = "build/khojak_pcg/synth/khojak_pcg.v"
def = "build/khojak_pcg/final/khojak_pcg.def"
gds = "build/khojak_pcg/final/khojak_pcg.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's views, our own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan is stitched in layout; functional checks hold scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so scan_out is tied low in the RTL"
