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

# reserved bits of the command word, which no command reads
[[allow]]
what = "unread_input"
names = ["cmd_data[14]", "cmd_data[15]", "cmd_data[22]", "cmd_data[23]"]
reason = "reserved bits of the command word: register values are 14 bits wide and bits 23:22 are unused"

# scan is stitched after global placement; shift mode is checked by the project's chain flush
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"

# crossings: every one inside the partition, between cclk and dclk or from a reset pin
[[crossing]]
scheme = "reset"
from = ["cclk_rst_n"]
to = ["u_ctrl.u_sync_cclk_rst_c.stage1", "u_ctrl.u_sync_cclk_rst_d.stage1"]
modes = ["func"]
reason = "the cclk reset pin, synchronized in each domain it reaches and used synchronously"

[[crossing]]
scheme = "reset"
from = ["dclk_rst_n"]
to = ["u_ctrl.u_sync_dclk_rst_c.stage1", "u_ctrl.u_sync_dclk_rst_d.stage1"]
modes = ["func"]
reason = "the dclk reset pin, synchronized in each domain it reaches and used synchronously"

[[crossing]]
scheme = "reset"
from = ["u_ctrl.d_active"]
modes = ["func"]
reason = "the dclk side's out-of-reset state, synchronized into cclk so that both sides of each FIFO leave reset together"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.cmd_rd_gray", "u_ctrl.cmd_wr_gray", "u_ctrl.rsp_rd_gray", "u_ctrl.rsp_wr_gray"]
reason = "Gray-coded pointers of the command and response FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_align_error", "u_fifo.wr_aligned"]
reason = "the sample FIFO write side's alignment state, static between alignments"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.cmd_mem"]
to = ["u_ctrl.ex_cmd"]
reason = "command FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.rsp_mem"]
to = ["u_ctrl.rsp_data"]
reason = "response FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_live", "u_fifo.entry_ref", "u_fifo.entry_mark", "u_fifo.entry_lap"]
reason = "sample FIFO entries, read 2 to 7 cycles after they are written and 1 to 6 cycles before they are written again, and only while the synchronized write side state says aligned"

# release 1.4's power goal: release 1.2's 16.576 mW and 0.5% (specification, section Release 1.4), an
# estimate
[[goal]]
figure = "power_mw"
max = 16.66
