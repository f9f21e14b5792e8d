# dac_channel sign-off configuration: the implementation's part (paths, modes, crossings)
include = "signoff/dac_channel.limits.toml"
design = "designs/dac_channel.json"
patience = 2

[files]
synth = "build/dac_channel/synth/dac_channel.v"
def = "build/dac_channel/final/dac_channel.def"
gds = "build/dac_channel/final/dac_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/dac_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dac_channel.shift.sdc"]

# memories of the top, simulated by the top's bench that tests this partition where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# scan is stitched after global placement; shift mode is checked by the project's chain flush
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"
