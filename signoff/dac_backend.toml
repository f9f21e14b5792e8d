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

# reserved bits of the packet word, which no packet reads
[[allow]]
what = "unread_input"
names = ["pkt_data[24]", "pkt_data[25]", "pkt_data[26]"]
reason = "reserved bits of the packet word, zero in every packet"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"

# crossings at the top: only the reset pins; the channel crossings lie inside the partitions
[[crossing]]
scheme = "reset"
from = ["cclk_rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "the cclk reset pin, synchronized and used synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["dclk0_rst_n", "dclk1_rst_n", "dclk2_rst_n", "dclk3_rst_n"]
to = ["u_chif0.u_reset_sync.stage1", "u_chif1.u_reset_sync.stage1", "u_chif2.u_reset_sync.stage1", "u_chif3.u_reset_sync.stage1"]
modes = ["func"]
reason = "each channel's dclk reset pin, synchronized into cclk as the channel-in-reset flag of its interface"
