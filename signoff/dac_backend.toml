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

# supply feed points under the chip's bumps on M9, as the integration notes give them
# Written by scripts/bump_sources.py --def build/dac_backend/final/dac_backend.def --column-pitch 43.2
# --rows 21.87 65.61 109.35 153.09
[power]
# 52 bumps, VDD and VSS alternating, a 16.0 um pad each, 5 feed points on each M9 strap under a pad
sources.VDD = [["M9", 13.840, 15.470], ["M9", 13.840, 18.670], ["M9", 13.840, 21.870], ["M9", 13.840, 25.070], ["M9", 13.840, 28.270], ["M9", 93.040, 15.470], ["M9", 93.040, 18.670], ["M9", 93.040, 21.870], ["M9", 93.040, 25.070], ["M9", 93.040, 28.270], ["M9", 100.240, 15.470], ["M9", 100.240, 18.670], ["M9", 100.240, 21.870], ["M9", 100.240, 25.070], ["M9", 100.240, 28.270], ["M9", 179.440, 15.470], ["M9", 179.440, 18.670], ["M9", 179.440, 21.870], ["M9", 179.440, 25.070], ["M9", 179.440, 28.270], ["M9", 186.640, 15.470], ["M9", 186.640, 18.670], ["M9", 186.640, 21.870], ["M9", 186.640, 25.070], ["M9", 186.640, 28.270], ["M9", 265.840, 15.470], ["M9", 265.840, 18.670], ["M9", 265.840, 21.870], ["M9", 265.840, 25.070], ["M9", 265.840, 28.270], ["M9", 273.040, 15.470], ["M9", 273.040, 18.670], ["M9", 273.040, 21.870], ["M9", 273.040, 25.070], ["M9", 273.040, 28.270], ["M9", 352.240, 15.470], ["M9", 352.240, 18.670], ["M9", 352.240, 21.870], ["M9", 352.240, 25.070], ["M9", 352.240, 28.270], ["M9", 359.440, 15.470], ["M9", 359.440, 18.670], ["M9", 359.440, 21.870], ["M9", 359.440, 25.070], ["M9", 359.440, 28.270], ["M9", 438.640, 15.470], ["M9", 438.640, 18.670], ["M9", 438.640, 21.870], ["M9", 438.640, 25.070], ["M9", 438.640, 28.270], ["M9", 445.840, 15.470], ["M9", 445.840, 18.670], ["M9", 445.840, 21.870], ["M9", 445.840, 25.070], ["M9", 445.840, 28.270], ["M9", 525.040, 15.470], ["M9", 525.040, 18.670], ["M9", 525.040, 21.870], ["M9", 525.040, 25.070], ["M9", 525.040, 28.270], ["M9", 532.240, 15.470], ["M9", 532.240, 18.670], ["M9", 532.240, 21.870], ["M9", 532.240, 25.070], ["M9", 532.240, 28.270], ["M9", 49.840, 59.210], ["M9", 49.840, 62.410], ["M9", 49.840, 65.610], ["M9", 49.840, 68.810], ["M9", 49.840, 72.010], ["M9", 57.040, 59.210], ["M9", 57.040, 62.410], ["M9", 57.040, 65.610], ["M9", 57.040, 68.810], ["M9", 57.040, 72.010], ["M9", 136.240, 59.210], ["M9", 136.240, 62.410], ["M9", 136.240, 65.610], ["M9", 136.240, 68.810], ["M9", 136.240, 72.010], ["M9", 143.440, 59.210], ["M9", 143.440, 62.410], ["M9", 143.440, 65.610], ["M9", 143.440, 68.810], ["M9", 143.440, 72.010], ["M9", 222.640, 59.210], ["M9", 222.640, 62.410], ["M9", 222.640, 65.610], ["M9", 222.640, 68.810], ["M9", 222.640, 72.010], ["M9", 229.840, 59.210], ["M9", 229.840, 62.410], ["M9", 229.840, 65.610], ["M9", 229.840, 68.810], ["M9", 229.840, 72.010], ["M9", 309.040, 59.210], ["M9", 309.040, 62.410], ["M9", 309.040, 65.610], ["M9", 309.040, 68.810], ["M9", 309.040, 72.010], ["M9", 316.240, 59.210], ["M9", 316.240, 62.410], ["M9", 316.240, 65.610], ["M9", 316.240, 68.810], ["M9", 316.240, 72.010], ["M9", 395.440, 59.210], ["M9", 395.440, 62.410], ["M9", 395.440, 65.610], ["M9", 395.440, 68.810], ["M9", 395.440, 72.010], ["M9", 402.640, 59.210], ["M9", 402.640, 62.410], ["M9", 402.640, 65.610], ["M9", 402.640, 68.810], ["M9", 402.640, 72.010], ["M9", 481.840, 59.210], ["M9", 481.840, 62.410], ["M9", 481.840, 65.610], ["M9", 481.840, 68.810], ["M9", 481.840, 72.010], ["M9", 489.040, 59.210], ["M9", 489.040, 62.410], ["M9", 489.040, 65.610], ["M9", 489.040, 68.810], ["M9", 489.040, 72.010], ["M9", 13.840, 102.950], ["M9", 13.840, 106.150], ["M9", 13.840, 109.350], ["M9", 13.840, 112.550], ["M9", 13.840, 115.750], ["M9", 93.040, 102.950], ["M9", 93.040, 106.150], ["M9", 93.040, 109.350], ["M9", 93.040, 112.550], ["M9", 93.040, 115.750], ["M9", 100.240, 102.950], ["M9", 100.240, 106.150], ["M9", 100.240, 109.350], ["M9", 100.240, 112.550], ["M9", 100.240, 115.750], ["M9", 179.440, 102.950], ["M9", 179.440, 106.150], ["M9", 179.440, 109.350], ["M9", 179.440, 112.550], ["M9", 179.440, 115.750], ["M9", 186.640, 102.950], ["M9", 186.640, 106.150], ["M9", 186.640, 109.350], ["M9", 186.640, 112.550], ["M9", 186.640, 115.750], ["M9", 265.840, 102.950], ["M9", 265.840, 106.150], ["M9", 265.840, 109.350], ["M9", 265.840, 112.550], ["M9", 265.840, 115.750], ["M9", 273.040, 102.950], ["M9", 273.040, 106.150], ["M9", 273.040, 109.350], ["M9", 273.040, 112.550], ["M9", 273.040, 115.750], ["M9", 352.240, 102.950], ["M9", 352.240, 106.150], ["M9", 352.240, 109.350], ["M9", 352.240, 112.550], ["M9", 352.240, 115.750], ["M9", 359.440, 102.950], ["M9", 359.440, 106.150], ["M9", 359.440, 109.350], ["M9", 359.440, 112.550], ["M9", 359.440, 115.750], ["M9", 438.640, 102.950], ["M9", 438.640, 106.150], ["M9", 438.640, 109.350], ["M9", 438.640, 112.550], ["M9", 438.640, 115.750], ["M9", 445.840, 102.950], ["M9", 445.840, 106.150], ["M9", 445.840, 109.350], ["M9", 445.840, 112.550], ["M9", 445.840, 115.750], ["M9", 525.040, 102.950], ["M9", 525.040, 106.150], ["M9", 525.040, 109.350], ["M9", 525.040, 112.550], ["M9", 525.040, 115.750], ["M9", 532.240, 102.950], ["M9", 532.240, 106.150], ["M9", 532.240, 109.350], ["M9", 532.240, 112.550], ["M9", 532.240, 115.750], ["M9", 49.840, 146.690], ["M9", 49.840, 149.890], ["M9", 49.840, 153.090], ["M9", 49.840, 156.290], ["M9", 49.840, 159.490], ["M9", 57.040, 146.690], ["M9", 57.040, 149.890], ["M9", 57.040, 153.090], ["M9", 57.040, 156.290], ["M9", 57.040, 159.490], ["M9", 136.240, 146.690], ["M9", 136.240, 149.890], ["M9", 136.240, 153.090], ["M9", 136.240, 156.290], ["M9", 136.240, 159.490], ["M9", 143.440, 146.690], ["M9", 143.440, 149.890], ["M9", 143.440, 153.090], ["M9", 143.440, 156.290], ["M9", 143.440, 159.490], ["M9", 222.640, 146.690], ["M9", 222.640, 149.890], ["M9", 222.640, 153.090], ["M9", 222.640, 156.290], ["M9", 222.640, 159.490], ["M9", 229.840, 146.690], ["M9", 229.840, 149.890], ["M9", 229.840, 153.090], ["M9", 229.840, 156.290], ["M9", 229.840, 159.490], ["M9", 309.040, 146.690], ["M9", 309.040, 149.890], ["M9", 309.040, 153.090], ["M9", 309.040, 156.290], ["M9", 309.040, 159.490], ["M9", 316.240, 146.690], ["M9", 316.240, 149.890], ["M9", 316.240, 153.090], ["M9", 316.240, 156.290], ["M9", 316.240, 159.490], ["M9", 395.440, 146.690], ["M9", 395.440, 149.890], ["M9", 395.440, 153.090], ["M9", 395.440, 156.290], ["M9", 395.440, 159.490], ["M9", 402.640, 146.690], ["M9", 402.640, 149.890], ["M9", 402.640, 153.090], ["M9", 402.640, 156.290], ["M9", 402.640, 159.490], ["M9", 481.840, 146.690], ["M9", 481.840, 149.890], ["M9", 481.840, 153.090], ["M9", 481.840, 156.290], ["M9", 481.840, 159.490], ["M9", 489.040, 146.690], ["M9", 489.040, 149.890], ["M9", 489.040, 153.090], ["M9", 489.040, 156.290], ["M9", 489.040, 159.490]]
sources.VSS = [["M9", 53.840, 15.470], ["M9", 53.840, 18.670], ["M9", 53.840, 21.870], ["M9", 53.840, 25.070], ["M9", 53.840, 28.270], ["M9", 61.040, 15.470], ["M9", 61.040, 18.670], ["M9", 61.040, 21.870], ["M9", 61.040, 25.070], ["M9", 61.040, 28.270], ["M9", 140.240, 15.470], ["M9", 140.240, 18.670], ["M9", 140.240, 21.870], ["M9", 140.240, 25.070], ["M9", 140.240, 28.270], ["M9", 147.440, 15.470], ["M9", 147.440, 18.670], ["M9", 147.440, 21.870], ["M9", 147.440, 25.070], ["M9", 147.440, 28.270], ["M9", 226.640, 15.470], ["M9", 226.640, 18.670], ["M9", 226.640, 21.870], ["M9", 226.640, 25.070], ["M9", 226.640, 28.270], ["M9", 233.840, 15.470], ["M9", 233.840, 18.670], ["M9", 233.840, 21.870], ["M9", 233.840, 25.070], ["M9", 233.840, 28.270], ["M9", 313.040, 15.470], ["M9", 313.040, 18.670], ["M9", 313.040, 21.870], ["M9", 313.040, 25.070], ["M9", 313.040, 28.270], ["M9", 320.240, 15.470], ["M9", 320.240, 18.670], ["M9", 320.240, 21.870], ["M9", 320.240, 25.070], ["M9", 320.240, 28.270], ["M9", 399.440, 15.470], ["M9", 399.440, 18.670], ["M9", 399.440, 21.870], ["M9", 399.440, 25.070], ["M9", 399.440, 28.270], ["M9", 406.640, 15.470], ["M9", 406.640, 18.670], ["M9", 406.640, 21.870], ["M9", 406.640, 25.070], ["M9", 406.640, 28.270], ["M9", 485.840, 15.470], ["M9", 485.840, 18.670], ["M9", 485.840, 21.870], ["M9", 485.840, 25.070], ["M9", 485.840, 28.270], ["M9", 493.040, 15.470], ["M9", 493.040, 18.670], ["M9", 493.040, 21.870], ["M9", 493.040, 25.070], ["M9", 493.040, 28.270], ["M9", 10.640, 59.210], ["M9", 10.640, 62.410], ["M9", 10.640, 65.610], ["M9", 10.640, 68.810], ["M9", 10.640, 72.010], ["M9", 17.840, 59.210], ["M9", 17.840, 62.410], ["M9", 17.840, 65.610], ["M9", 17.840, 68.810], ["M9", 17.840, 72.010], ["M9", 97.040, 59.210], ["M9", 97.040, 62.410], ["M9", 97.040, 65.610], ["M9", 97.040, 68.810], ["M9", 97.040, 72.010], ["M9", 104.240, 59.210], ["M9", 104.240, 62.410], ["M9", 104.240, 65.610], ["M9", 104.240, 68.810], ["M9", 104.240, 72.010], ["M9", 183.440, 59.210], ["M9", 183.440, 62.410], ["M9", 183.440, 65.610], ["M9", 183.440, 68.810], ["M9", 183.440, 72.010], ["M9", 190.640, 59.210], ["M9", 190.640, 62.410], ["M9", 190.640, 65.610], ["M9", 190.640, 68.810], ["M9", 190.640, 72.010], ["M9", 269.840, 59.210], ["M9", 269.840, 62.410], ["M9", 269.840, 65.610], ["M9", 269.840, 68.810], ["M9", 269.840, 72.010], ["M9", 277.040, 59.210], ["M9", 277.040, 62.410], ["M9", 277.040, 65.610], ["M9", 277.040, 68.810], ["M9", 277.040, 72.010], ["M9", 356.240, 59.210], ["M9", 356.240, 62.410], ["M9", 356.240, 65.610], ["M9", 356.240, 68.810], ["M9", 356.240, 72.010], ["M9", 363.440, 59.210], ["M9", 363.440, 62.410], ["M9", 363.440, 65.610], ["M9", 363.440, 68.810], ["M9", 363.440, 72.010], ["M9", 442.640, 59.210], ["M9", 442.640, 62.410], ["M9", 442.640, 65.610], ["M9", 442.640, 68.810], ["M9", 442.640, 72.010], ["M9", 449.840, 59.210], ["M9", 449.840, 62.410], ["M9", 449.840, 65.610], ["M9", 449.840, 68.810], ["M9", 449.840, 72.010], ["M9", 529.040, 59.210], ["M9", 529.040, 62.410], ["M9", 529.040, 65.610], ["M9", 529.040, 68.810], ["M9", 529.040, 72.010], ["M9", 536.240, 59.210], ["M9", 536.240, 62.410], ["M9", 536.240, 65.610], ["M9", 536.240, 68.810], ["M9", 536.240, 72.010], ["M9", 53.840, 102.950], ["M9", 53.840, 106.150], ["M9", 53.840, 109.350], ["M9", 53.840, 112.550], ["M9", 53.840, 115.750], ["M9", 61.040, 102.950], ["M9", 61.040, 106.150], ["M9", 61.040, 109.350], ["M9", 61.040, 112.550], ["M9", 61.040, 115.750], ["M9", 140.240, 102.950], ["M9", 140.240, 106.150], ["M9", 140.240, 109.350], ["M9", 140.240, 112.550], ["M9", 140.240, 115.750], ["M9", 147.440, 102.950], ["M9", 147.440, 106.150], ["M9", 147.440, 109.350], ["M9", 147.440, 112.550], ["M9", 147.440, 115.750], ["M9", 226.640, 102.950], ["M9", 226.640, 106.150], ["M9", 226.640, 109.350], ["M9", 226.640, 112.550], ["M9", 226.640, 115.750], ["M9", 233.840, 102.950], ["M9", 233.840, 106.150], ["M9", 233.840, 109.350], ["M9", 233.840, 112.550], ["M9", 233.840, 115.750], ["M9", 313.040, 102.950], ["M9", 313.040, 106.150], ["M9", 313.040, 109.350], ["M9", 313.040, 112.550], ["M9", 313.040, 115.750], ["M9", 320.240, 102.950], ["M9", 320.240, 106.150], ["M9", 320.240, 109.350], ["M9", 320.240, 112.550], ["M9", 320.240, 115.750], ["M9", 399.440, 102.950], ["M9", 399.440, 106.150], ["M9", 399.440, 109.350], ["M9", 399.440, 112.550], ["M9", 399.440, 115.750], ["M9", 406.640, 102.950], ["M9", 406.640, 106.150], ["M9", 406.640, 109.350], ["M9", 406.640, 112.550], ["M9", 406.640, 115.750], ["M9", 485.840, 102.950], ["M9", 485.840, 106.150], ["M9", 485.840, 109.350], ["M9", 485.840, 112.550], ["M9", 485.840, 115.750], ["M9", 493.040, 102.950], ["M9", 493.040, 106.150], ["M9", 493.040, 109.350], ["M9", 493.040, 112.550], ["M9", 493.040, 115.750], ["M9", 10.640, 146.690], ["M9", 10.640, 149.890], ["M9", 10.640, 153.090], ["M9", 10.640, 156.290], ["M9", 10.640, 159.490], ["M9", 17.840, 146.690], ["M9", 17.840, 149.890], ["M9", 17.840, 153.090], ["M9", 17.840, 156.290], ["M9", 17.840, 159.490], ["M9", 97.040, 146.690], ["M9", 97.040, 149.890], ["M9", 97.040, 153.090], ["M9", 97.040, 156.290], ["M9", 97.040, 159.490], ["M9", 104.240, 146.690], ["M9", 104.240, 149.890], ["M9", 104.240, 153.090], ["M9", 104.240, 156.290], ["M9", 104.240, 159.490], ["M9", 183.440, 146.690], ["M9", 183.440, 149.890], ["M9", 183.440, 153.090], ["M9", 183.440, 156.290], ["M9", 183.440, 159.490], ["M9", 190.640, 146.690], ["M9", 190.640, 149.890], ["M9", 190.640, 153.090], ["M9", 190.640, 156.290], ["M9", 190.640, 159.490], ["M9", 269.840, 146.690], ["M9", 269.840, 149.890], ["M9", 269.840, 153.090], ["M9", 269.840, 156.290], ["M9", 269.840, 159.490], ["M9", 277.040, 146.690], ["M9", 277.040, 149.890], ["M9", 277.040, 153.090], ["M9", 277.040, 156.290], ["M9", 277.040, 159.490], ["M9", 356.240, 146.690], ["M9", 356.240, 149.890], ["M9", 356.240, 153.090], ["M9", 356.240, 156.290], ["M9", 356.240, 159.490], ["M9", 363.440, 146.690], ["M9", 363.440, 149.890], ["M9", 363.440, 153.090], ["M9", 363.440, 156.290], ["M9", 363.440, 159.490], ["M9", 442.640, 146.690], ["M9", 442.640, 149.890], ["M9", 442.640, 153.090], ["M9", 442.640, 156.290], ["M9", 442.640, 159.490], ["M9", 449.840, 146.690], ["M9", 449.840, 149.890], ["M9", 449.840, 153.090], ["M9", 449.840, 156.290], ["M9", 449.840, 159.490], ["M9", 529.040, 146.690], ["M9", 529.040, 149.890], ["M9", 529.040, 153.090], ["M9", 529.040, 156.290], ["M9", 529.040, 159.490], ["M9", 536.240, 146.690], ["M9", 536.240, 149.890], ["M9", 536.240, 153.090], ["M9", 536.240, 156.290], ["M9", 536.240, 159.490]]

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

# the reset pins also go straight to each partition's own reset pins, synchronized inside the partition
[[crossing]]
scheme = "other"
from = ["cclk_rst_n"]
to = ["u_ch*.cclk_rst_n"]
modes = ["func"]
reason = "the partition synchronizes its cclk reset into both of its domains, which its own crossing check covers"

[[crossing]]
scheme = "other"
from = ["dclk0_rst_n", "dclk1_rst_n", "dclk2_rst_n", "dclk3_rst_n"]
to = ["u_ch*.dclk_rst_n"]
modes = ["func"]
reason = "the partition synchronizes its dclk reset into both of its domains, which its own crossing check covers"

