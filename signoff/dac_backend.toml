# dac_backend sign-off configuration: the implementation's part (paths, modes, macros, crossings)
include = "signoff/dac_backend.limits.toml"
design = "designs/dac_backend.json"
patience = 3

[files]
synth = "build/dac_backend/synth/dac_backend.v"
def = "build/dac_backend/final/dac_backend.def"
gds = "build/dac_backend/final/dac_backend.gds"

# The packet lane's ready, a registered output beside the status lane, with the status lane's budget
[[timing.port]]
name = ["pkt_ready"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[mode]]
name = "func"
sdc = ["constraints/dac_backend.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dac_backend.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the hardened partition, placed four times; its views come from its own routed run
[[macro]]
name = "dac_channel"
lef = "build/dac_channel/views/dac_channel.lef"
gds = "build/dac_channel/final/dac_channel.gds"
lib = { slow = "build/dac_channel/views/dac_channel_slow.lib", fast = "build/dac_channel/views/dac_channel_fast.lib", typical = "build/dac_channel/views/dac_channel_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"
