# dac_channel sign-off configuration: the implementation's part (paths, modes, crossings)
include = "signoff/dac_channel.limits.toml"
design = "designs/dac_channel.json"
patience = 2

[files]
synth = "build/dac_channel/synth/dac_channel.v"
def = "build/dac_channel/final/dac_channel.def"
gds = "build/dac_channel/final/dac_channel.gds"

# Boundary budgets of the partition, the project's own split of a cycle between the top and the partition.
# The top's boundary registers sit at the partition's north edge, so samples get 600 ps inside; the command
# handshake logic needs more room than the short wires to the top's channel interface.
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["cmd_valid", "cmd_data", "rsp_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["cmd_ready", "rsp_valid", "rsp_data"]
modes = ["func"]
output_ns = [0.0, 0.55]

# DAC core side, the top's budgets counted from the dclk pin at this level too
[[timing.port]]
name = ["dac_data"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dac_trim", "obs_phase"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["obs_data", "dac_sysref"]
modes = ["func"]
input_ns = [0.0, 0.5]

# scan ports in both modes, every other port in shift, against the 100 MHz scan clock
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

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
