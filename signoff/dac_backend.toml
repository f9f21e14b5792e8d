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
# Written by scripts/bump_sources.py --def build/dac_backend/final/dac_backend.def --column-pitch 36
# --row-pitch 35 (the rows centred on the die); make bump-sources compares them with the routed DEF
[power]
# 80 bumps, VDD and VSS alternating, a 16.0 um pad each, 5 feed points on each M9 strap under a pad
sources.VDD = [["M9", 13.840, 7.570], ["M9", 13.840, 10.770], ["M9", 13.840, 13.970], ["M9", 13.840, 17.170], ["M9", 13.840, 20.370], ["M9", 78.640, 7.570], ["M9", 78.640, 10.770], ["M9", 78.640, 13.970], ["M9", 78.640, 17.170], ["M9", 78.640, 20.370], ["M9", 85.840, 7.570], ["M9", 85.840, 10.770], ["M9", 85.840, 13.970], ["M9", 85.840, 17.170], ["M9", 85.840, 20.370], ["M9", 150.640, 7.570], ["M9", 150.640, 10.770], ["M9", 150.640, 13.970], ["M9", 150.640, 17.170], ["M9", 150.640, 20.370], ["M9", 157.840, 7.570], ["M9", 157.840, 10.770], ["M9", 157.840, 13.970], ["M9", 157.840, 17.170], ["M9", 157.840, 20.370], ["M9", 222.640, 7.570], ["M9", 222.640, 10.770], ["M9", 222.640, 13.970], ["M9", 222.640, 17.170], ["M9", 222.640, 20.370], ["M9", 229.840, 7.570], ["M9", 229.840, 10.770], ["M9", 229.840, 13.970], ["M9", 229.840, 17.170], ["M9", 229.840, 20.370], ["M9", 294.640, 7.570], ["M9", 294.640, 10.770], ["M9", 294.640, 13.970], ["M9", 294.640, 17.170], ["M9", 294.640, 20.370], ["M9", 301.840, 7.570], ["M9", 301.840, 10.770], ["M9", 301.840, 13.970], ["M9", 301.840, 17.170], ["M9", 301.840, 20.370], ["M9", 366.640, 7.570], ["M9", 366.640, 10.770], ["M9", 366.640, 13.970], ["M9", 366.640, 17.170], ["M9", 366.640, 20.370], ["M9", 373.840, 7.570], ["M9", 373.840, 10.770], ["M9", 373.840, 13.970], ["M9", 373.840, 17.170], ["M9", 373.840, 20.370], ["M9", 438.640, 7.570], ["M9", 438.640, 10.770], ["M9", 438.640, 13.970], ["M9", 438.640, 17.170], ["M9", 438.640, 20.370], ["M9", 445.840, 7.570], ["M9", 445.840, 10.770], ["M9", 445.840, 13.970], ["M9", 445.840, 17.170], ["M9", 445.840, 20.370], ["M9", 510.640, 7.570], ["M9", 510.640, 10.770], ["M9", 510.640, 13.970], ["M9", 510.640, 17.170], ["M9", 510.640, 20.370], ["M9", 517.840, 7.570], ["M9", 517.840, 10.770], ["M9", 517.840, 13.970], ["M9", 517.840, 17.170], ["M9", 517.840, 20.370], ["M9", 42.640, 42.570], ["M9", 42.640, 45.770], ["M9", 42.640, 48.970], ["M9", 42.640, 52.170], ["M9", 42.640, 55.370], ["M9", 49.840, 42.570], ["M9", 49.840, 45.770], ["M9", 49.840, 48.970], ["M9", 49.840, 52.170], ["M9", 49.840, 55.370], ["M9", 114.640, 42.570], ["M9", 114.640, 45.770], ["M9", 114.640, 48.970], ["M9", 114.640, 52.170], ["M9", 114.640, 55.370], ["M9", 121.840, 42.570], ["M9", 121.840, 45.770], ["M9", 121.840, 48.970], ["M9", 121.840, 52.170], ["M9", 121.840, 55.370], ["M9", 186.640, 42.570], ["M9", 186.640, 45.770], ["M9", 186.640, 48.970], ["M9", 186.640, 52.170], ["M9", 186.640, 55.370], ["M9", 193.840, 42.570], ["M9", 193.840, 45.770], ["M9", 193.840, 48.970], ["M9", 193.840, 52.170], ["M9", 193.840, 55.370], ["M9", 258.640, 42.570], ["M9", 258.640, 45.770], ["M9", 258.640, 48.970], ["M9", 258.640, 52.170], ["M9", 258.640, 55.370], ["M9", 265.840, 42.570], ["M9", 265.840, 45.770], ["M9", 265.840, 48.970], ["M9", 265.840, 52.170], ["M9", 265.840, 55.370], ["M9", 330.640, 42.570], ["M9", 330.640, 45.770], ["M9", 330.640, 48.970], ["M9", 330.640, 52.170], ["M9", 330.640, 55.370], ["M9", 337.840, 42.570], ["M9", 337.840, 45.770], ["M9", 337.840, 48.970], ["M9", 337.840, 52.170], ["M9", 337.840, 55.370], ["M9", 402.640, 42.570], ["M9", 402.640, 45.770], ["M9", 402.640, 48.970], ["M9", 402.640, 52.170], ["M9", 402.640, 55.370], ["M9", 409.840, 42.570], ["M9", 409.840, 45.770], ["M9", 409.840, 48.970], ["M9", 409.840, 52.170], ["M9", 409.840, 55.370], ["M9", 474.640, 42.570], ["M9", 474.640, 45.770], ["M9", 474.640, 48.970], ["M9", 474.640, 52.170], ["M9", 474.640, 55.370], ["M9", 481.840, 42.570], ["M9", 481.840, 45.770], ["M9", 481.840, 48.970], ["M9", 481.840, 52.170], ["M9", 481.840, 55.370], ["M9", 546.640, 42.570], ["M9", 546.640, 45.770], ["M9", 546.640, 48.970], ["M9", 546.640, 52.170], ["M9", 546.640, 55.370], ["M9", 553.840, 42.570], ["M9", 553.840, 45.770], ["M9", 553.840, 48.970], ["M9", 553.840, 52.170], ["M9", 553.840, 55.370], ["M9", 13.840, 77.570], ["M9", 13.840, 80.770], ["M9", 13.840, 83.970], ["M9", 13.840, 87.170], ["M9", 13.840, 90.370], ["M9", 78.640, 77.570], ["M9", 78.640, 80.770], ["M9", 78.640, 83.970], ["M9", 78.640, 87.170], ["M9", 78.640, 90.370], ["M9", 85.840, 77.570], ["M9", 85.840, 80.770], ["M9", 85.840, 83.970], ["M9", 85.840, 87.170], ["M9", 85.840, 90.370], ["M9", 150.640, 77.570], ["M9", 150.640, 80.770], ["M9", 150.640, 83.970], ["M9", 150.640, 87.170], ["M9", 150.640, 90.370], ["M9", 157.840, 77.570], ["M9", 157.840, 80.770], ["M9", 157.840, 83.970], ["M9", 157.840, 87.170], ["M9", 157.840, 90.370], ["M9", 222.640, 77.570], ["M9", 222.640, 80.770], ["M9", 222.640, 83.970], ["M9", 222.640, 87.170], ["M9", 222.640, 90.370], ["M9", 229.840, 77.570], ["M9", 229.840, 80.770], ["M9", 229.840, 83.970], ["M9", 229.840, 87.170], ["M9", 229.840, 90.370], ["M9", 294.640, 77.570], ["M9", 294.640, 80.770], ["M9", 294.640, 83.970], ["M9", 294.640, 87.170], ["M9", 294.640, 90.370], ["M9", 301.840, 77.570], ["M9", 301.840, 80.770], ["M9", 301.840, 83.970], ["M9", 301.840, 87.170], ["M9", 301.840, 90.370], ["M9", 366.640, 77.570], ["M9", 366.640, 80.770], ["M9", 366.640, 83.970], ["M9", 366.640, 87.170], ["M9", 366.640, 90.370], ["M9", 373.840, 77.570], ["M9", 373.840, 80.770], ["M9", 373.840, 83.970], ["M9", 373.840, 87.170], ["M9", 373.840, 90.370], ["M9", 438.640, 77.570], ["M9", 438.640, 80.770], ["M9", 438.640, 83.970], ["M9", 438.640, 87.170], ["M9", 438.640, 90.370], ["M9", 445.840, 77.570], ["M9", 445.840, 80.770], ["M9", 445.840, 83.970], ["M9", 445.840, 87.170], ["M9", 445.840, 90.370], ["M9", 510.640, 77.570], ["M9", 510.640, 80.770], ["M9", 510.640, 83.970], ["M9", 510.640, 87.170], ["M9", 510.640, 90.370], ["M9", 517.840, 77.570], ["M9", 517.840, 80.770], ["M9", 517.840, 83.970], ["M9", 517.840, 87.170], ["M9", 517.840, 90.370], ["M9", 42.640, 112.570], ["M9", 42.640, 115.770], ["M9", 42.640, 118.970], ["M9", 42.640, 122.170], ["M9", 42.640, 125.370], ["M9", 49.840, 112.570], ["M9", 49.840, 115.770], ["M9", 49.840, 118.970], ["M9", 49.840, 122.170], ["M9", 49.840, 125.370], ["M9", 114.640, 112.570], ["M9", 114.640, 115.770], ["M9", 114.640, 118.970], ["M9", 114.640, 122.170], ["M9", 114.640, 125.370], ["M9", 121.840, 112.570], ["M9", 121.840, 115.770], ["M9", 121.840, 118.970], ["M9", 121.840, 122.170], ["M9", 121.840, 125.370], ["M9", 186.640, 112.570], ["M9", 186.640, 115.770], ["M9", 186.640, 118.970], ["M9", 186.640, 122.170], ["M9", 186.640, 125.370], ["M9", 193.840, 112.570], ["M9", 193.840, 115.770], ["M9", 193.840, 118.970], ["M9", 193.840, 122.170], ["M9", 193.840, 125.370], ["M9", 258.640, 112.570], ["M9", 258.640, 115.770], ["M9", 258.640, 118.970], ["M9", 258.640, 122.170], ["M9", 258.640, 125.370], ["M9", 265.840, 112.570], ["M9", 265.840, 115.770], ["M9", 265.840, 118.970], ["M9", 265.840, 122.170], ["M9", 265.840, 125.370], ["M9", 330.640, 112.570], ["M9", 330.640, 115.770], ["M9", 330.640, 118.970], ["M9", 330.640, 122.170], ["M9", 330.640, 125.370], ["M9", 337.840, 112.570], ["M9", 337.840, 115.770], ["M9", 337.840, 118.970], ["M9", 337.840, 122.170], ["M9", 337.840, 125.370], ["M9", 402.640, 112.570], ["M9", 402.640, 115.770], ["M9", 402.640, 118.970], ["M9", 402.640, 122.170], ["M9", 402.640, 125.370], ["M9", 409.840, 112.570], ["M9", 409.840, 115.770], ["M9", 409.840, 118.970], ["M9", 409.840, 122.170], ["M9", 409.840, 125.370], ["M9", 474.640, 112.570], ["M9", 474.640, 115.770], ["M9", 474.640, 118.970], ["M9", 474.640, 122.170], ["M9", 474.640, 125.370], ["M9", 481.840, 112.570], ["M9", 481.840, 115.770], ["M9", 481.840, 118.970], ["M9", 481.840, 122.170], ["M9", 481.840, 125.370], ["M9", 546.640, 112.570], ["M9", 546.640, 115.770], ["M9", 546.640, 118.970], ["M9", 546.640, 122.170], ["M9", 546.640, 125.370], ["M9", 553.840, 112.570], ["M9", 553.840, 115.770], ["M9", 553.840, 118.970], ["M9", 553.840, 122.170], ["M9", 553.840, 125.370], ["M9", 13.840, 147.570], ["M9", 13.840, 150.770], ["M9", 13.840, 153.970], ["M9", 13.840, 157.170], ["M9", 13.840, 160.370], ["M9", 78.640, 147.570], ["M9", 78.640, 150.770], ["M9", 78.640, 153.970], ["M9", 78.640, 157.170], ["M9", 78.640, 160.370], ["M9", 85.840, 147.570], ["M9", 85.840, 150.770], ["M9", 85.840, 153.970], ["M9", 85.840, 157.170], ["M9", 85.840, 160.370], ["M9", 150.640, 147.570], ["M9", 150.640, 150.770], ["M9", 150.640, 153.970], ["M9", 150.640, 157.170], ["M9", 150.640, 160.370], ["M9", 157.840, 147.570], ["M9", 157.840, 150.770], ["M9", 157.840, 153.970], ["M9", 157.840, 157.170], ["M9", 157.840, 160.370], ["M9", 222.640, 147.570], ["M9", 222.640, 150.770], ["M9", 222.640, 153.970], ["M9", 222.640, 157.170], ["M9", 222.640, 160.370], ["M9", 229.840, 147.570], ["M9", 229.840, 150.770], ["M9", 229.840, 153.970], ["M9", 229.840, 157.170], ["M9", 229.840, 160.370], ["M9", 294.640, 147.570], ["M9", 294.640, 150.770], ["M9", 294.640, 153.970], ["M9", 294.640, 157.170], ["M9", 294.640, 160.370], ["M9", 301.840, 147.570], ["M9", 301.840, 150.770], ["M9", 301.840, 153.970], ["M9", 301.840, 157.170], ["M9", 301.840, 160.370], ["M9", 366.640, 147.570], ["M9", 366.640, 150.770], ["M9", 366.640, 153.970], ["M9", 366.640, 157.170], ["M9", 366.640, 160.370], ["M9", 373.840, 147.570], ["M9", 373.840, 150.770], ["M9", 373.840, 153.970], ["M9", 373.840, 157.170], ["M9", 373.840, 160.370], ["M9", 438.640, 147.570], ["M9", 438.640, 150.770], ["M9", 438.640, 153.970], ["M9", 438.640, 157.170], ["M9", 438.640, 160.370], ["M9", 445.840, 147.570], ["M9", 445.840, 150.770], ["M9", 445.840, 153.970], ["M9", 445.840, 157.170], ["M9", 445.840, 160.370], ["M9", 510.640, 147.570], ["M9", 510.640, 150.770], ["M9", 510.640, 153.970], ["M9", 510.640, 157.170], ["M9", 510.640, 160.370], ["M9", 517.840, 147.570], ["M9", 517.840, 150.770], ["M9", 517.840, 153.970], ["M9", 517.840, 157.170], ["M9", 517.840, 160.370]]
sources.VSS = [["M9", 46.640, 7.570], ["M9", 46.640, 10.770], ["M9", 46.640, 13.970], ["M9", 46.640, 17.170], ["M9", 46.640, 20.370], ["M9", 53.840, 7.570], ["M9", 53.840, 10.770], ["M9", 53.840, 13.970], ["M9", 53.840, 17.170], ["M9", 53.840, 20.370], ["M9", 118.640, 7.570], ["M9", 118.640, 10.770], ["M9", 118.640, 13.970], ["M9", 118.640, 17.170], ["M9", 118.640, 20.370], ["M9", 125.840, 7.570], ["M9", 125.840, 10.770], ["M9", 125.840, 13.970], ["M9", 125.840, 17.170], ["M9", 125.840, 20.370], ["M9", 190.640, 7.570], ["M9", 190.640, 10.770], ["M9", 190.640, 13.970], ["M9", 190.640, 17.170], ["M9", 190.640, 20.370], ["M9", 197.840, 7.570], ["M9", 197.840, 10.770], ["M9", 197.840, 13.970], ["M9", 197.840, 17.170], ["M9", 197.840, 20.370], ["M9", 262.640, 7.570], ["M9", 262.640, 10.770], ["M9", 262.640, 13.970], ["M9", 262.640, 17.170], ["M9", 262.640, 20.370], ["M9", 269.840, 7.570], ["M9", 269.840, 10.770], ["M9", 269.840, 13.970], ["M9", 269.840, 17.170], ["M9", 269.840, 20.370], ["M9", 334.640, 7.570], ["M9", 334.640, 10.770], ["M9", 334.640, 13.970], ["M9", 334.640, 17.170], ["M9", 334.640, 20.370], ["M9", 341.840, 7.570], ["M9", 341.840, 10.770], ["M9", 341.840, 13.970], ["M9", 341.840, 17.170], ["M9", 341.840, 20.370], ["M9", 406.640, 7.570], ["M9", 406.640, 10.770], ["M9", 406.640, 13.970], ["M9", 406.640, 17.170], ["M9", 406.640, 20.370], ["M9", 413.840, 7.570], ["M9", 413.840, 10.770], ["M9", 413.840, 13.970], ["M9", 413.840, 17.170], ["M9", 413.840, 20.370], ["M9", 478.640, 7.570], ["M9", 478.640, 10.770], ["M9", 478.640, 13.970], ["M9", 478.640, 17.170], ["M9", 478.640, 20.370], ["M9", 485.840, 7.570], ["M9", 485.840, 10.770], ["M9", 485.840, 13.970], ["M9", 485.840, 17.170], ["M9", 485.840, 20.370], ["M9", 550.640, 7.570], ["M9", 550.640, 10.770], ["M9", 550.640, 13.970], ["M9", 550.640, 17.170], ["M9", 550.640, 20.370], ["M9", 557.840, 7.570], ["M9", 557.840, 10.770], ["M9", 557.840, 13.970], ["M9", 557.840, 17.170], ["M9", 557.840, 20.370], ["M9", 10.640, 42.570], ["M9", 10.640, 45.770], ["M9", 10.640, 48.970], ["M9", 10.640, 52.170], ["M9", 10.640, 55.370], ["M9", 17.840, 42.570], ["M9", 17.840, 45.770], ["M9", 17.840, 48.970], ["M9", 17.840, 52.170], ["M9", 17.840, 55.370], ["M9", 82.640, 42.570], ["M9", 82.640, 45.770], ["M9", 82.640, 48.970], ["M9", 82.640, 52.170], ["M9", 82.640, 55.370], ["M9", 89.840, 42.570], ["M9", 89.840, 45.770], ["M9", 89.840, 48.970], ["M9", 89.840, 52.170], ["M9", 89.840, 55.370], ["M9", 154.640, 42.570], ["M9", 154.640, 45.770], ["M9", 154.640, 48.970], ["M9", 154.640, 52.170], ["M9", 154.640, 55.370], ["M9", 161.840, 42.570], ["M9", 161.840, 45.770], ["M9", 161.840, 48.970], ["M9", 161.840, 52.170], ["M9", 161.840, 55.370], ["M9", 226.640, 42.570], ["M9", 226.640, 45.770], ["M9", 226.640, 48.970], ["M9", 226.640, 52.170], ["M9", 226.640, 55.370], ["M9", 233.840, 42.570], ["M9", 233.840, 45.770], ["M9", 233.840, 48.970], ["M9", 233.840, 52.170], ["M9", 233.840, 55.370], ["M9", 298.640, 42.570], ["M9", 298.640, 45.770], ["M9", 298.640, 48.970], ["M9", 298.640, 52.170], ["M9", 298.640, 55.370], ["M9", 305.840, 42.570], ["M9", 305.840, 45.770], ["M9", 305.840, 48.970], ["M9", 305.840, 52.170], ["M9", 305.840, 55.370], ["M9", 370.640, 42.570], ["M9", 370.640, 45.770], ["M9", 370.640, 48.970], ["M9", 370.640, 52.170], ["M9", 370.640, 55.370], ["M9", 377.840, 42.570], ["M9", 377.840, 45.770], ["M9", 377.840, 48.970], ["M9", 377.840, 52.170], ["M9", 377.840, 55.370], ["M9", 442.640, 42.570], ["M9", 442.640, 45.770], ["M9", 442.640, 48.970], ["M9", 442.640, 52.170], ["M9", 442.640, 55.370], ["M9", 449.840, 42.570], ["M9", 449.840, 45.770], ["M9", 449.840, 48.970], ["M9", 449.840, 52.170], ["M9", 449.840, 55.370], ["M9", 514.640, 42.570], ["M9", 514.640, 45.770], ["M9", 514.640, 48.970], ["M9", 514.640, 52.170], ["M9", 514.640, 55.370], ["M9", 521.840, 42.570], ["M9", 521.840, 45.770], ["M9", 521.840, 48.970], ["M9", 521.840, 52.170], ["M9", 521.840, 55.370], ["M9", 46.640, 77.570], ["M9", 46.640, 80.770], ["M9", 46.640, 83.970], ["M9", 46.640, 87.170], ["M9", 46.640, 90.370], ["M9", 53.840, 77.570], ["M9", 53.840, 80.770], ["M9", 53.840, 83.970], ["M9", 53.840, 87.170], ["M9", 53.840, 90.370], ["M9", 118.640, 77.570], ["M9", 118.640, 80.770], ["M9", 118.640, 83.970], ["M9", 118.640, 87.170], ["M9", 118.640, 90.370], ["M9", 125.840, 77.570], ["M9", 125.840, 80.770], ["M9", 125.840, 83.970], ["M9", 125.840, 87.170], ["M9", 125.840, 90.370], ["M9", 190.640, 77.570], ["M9", 190.640, 80.770], ["M9", 190.640, 83.970], ["M9", 190.640, 87.170], ["M9", 190.640, 90.370], ["M9", 197.840, 77.570], ["M9", 197.840, 80.770], ["M9", 197.840, 83.970], ["M9", 197.840, 87.170], ["M9", 197.840, 90.370], ["M9", 262.640, 77.570], ["M9", 262.640, 80.770], ["M9", 262.640, 83.970], ["M9", 262.640, 87.170], ["M9", 262.640, 90.370], ["M9", 269.840, 77.570], ["M9", 269.840, 80.770], ["M9", 269.840, 83.970], ["M9", 269.840, 87.170], ["M9", 269.840, 90.370], ["M9", 334.640, 77.570], ["M9", 334.640, 80.770], ["M9", 334.640, 83.970], ["M9", 334.640, 87.170], ["M9", 334.640, 90.370], ["M9", 341.840, 77.570], ["M9", 341.840, 80.770], ["M9", 341.840, 83.970], ["M9", 341.840, 87.170], ["M9", 341.840, 90.370], ["M9", 406.640, 77.570], ["M9", 406.640, 80.770], ["M9", 406.640, 83.970], ["M9", 406.640, 87.170], ["M9", 406.640, 90.370], ["M9", 413.840, 77.570], ["M9", 413.840, 80.770], ["M9", 413.840, 83.970], ["M9", 413.840, 87.170], ["M9", 413.840, 90.370], ["M9", 478.640, 77.570], ["M9", 478.640, 80.770], ["M9", 478.640, 83.970], ["M9", 478.640, 87.170], ["M9", 478.640, 90.370], ["M9", 485.840, 77.570], ["M9", 485.840, 80.770], ["M9", 485.840, 83.970], ["M9", 485.840, 87.170], ["M9", 485.840, 90.370], ["M9", 550.640, 77.570], ["M9", 550.640, 80.770], ["M9", 550.640, 83.970], ["M9", 550.640, 87.170], ["M9", 550.640, 90.370], ["M9", 557.840, 77.570], ["M9", 557.840, 80.770], ["M9", 557.840, 83.970], ["M9", 557.840, 87.170], ["M9", 557.840, 90.370], ["M9", 10.640, 112.570], ["M9", 10.640, 115.770], ["M9", 10.640, 118.970], ["M9", 10.640, 122.170], ["M9", 10.640, 125.370], ["M9", 17.840, 112.570], ["M9", 17.840, 115.770], ["M9", 17.840, 118.970], ["M9", 17.840, 122.170], ["M9", 17.840, 125.370], ["M9", 82.640, 112.570], ["M9", 82.640, 115.770], ["M9", 82.640, 118.970], ["M9", 82.640, 122.170], ["M9", 82.640, 125.370], ["M9", 89.840, 112.570], ["M9", 89.840, 115.770], ["M9", 89.840, 118.970], ["M9", 89.840, 122.170], ["M9", 89.840, 125.370], ["M9", 154.640, 112.570], ["M9", 154.640, 115.770], ["M9", 154.640, 118.970], ["M9", 154.640, 122.170], ["M9", 154.640, 125.370], ["M9", 161.840, 112.570], ["M9", 161.840, 115.770], ["M9", 161.840, 118.970], ["M9", 161.840, 122.170], ["M9", 161.840, 125.370], ["M9", 226.640, 112.570], ["M9", 226.640, 115.770], ["M9", 226.640, 118.970], ["M9", 226.640, 122.170], ["M9", 226.640, 125.370], ["M9", 233.840, 112.570], ["M9", 233.840, 115.770], ["M9", 233.840, 118.970], ["M9", 233.840, 122.170], ["M9", 233.840, 125.370], ["M9", 298.640, 112.570], ["M9", 298.640, 115.770], ["M9", 298.640, 118.970], ["M9", 298.640, 122.170], ["M9", 298.640, 125.370], ["M9", 305.840, 112.570], ["M9", 305.840, 115.770], ["M9", 305.840, 118.970], ["M9", 305.840, 122.170], ["M9", 305.840, 125.370], ["M9", 370.640, 112.570], ["M9", 370.640, 115.770], ["M9", 370.640, 118.970], ["M9", 370.640, 122.170], ["M9", 370.640, 125.370], ["M9", 377.840, 112.570], ["M9", 377.840, 115.770], ["M9", 377.840, 118.970], ["M9", 377.840, 122.170], ["M9", 377.840, 125.370], ["M9", 442.640, 112.570], ["M9", 442.640, 115.770], ["M9", 442.640, 118.970], ["M9", 442.640, 122.170], ["M9", 442.640, 125.370], ["M9", 449.840, 112.570], ["M9", 449.840, 115.770], ["M9", 449.840, 118.970], ["M9", 449.840, 122.170], ["M9", 449.840, 125.370], ["M9", 514.640, 112.570], ["M9", 514.640, 115.770], ["M9", 514.640, 118.970], ["M9", 514.640, 122.170], ["M9", 514.640, 125.370], ["M9", 521.840, 112.570], ["M9", 521.840, 115.770], ["M9", 521.840, 118.970], ["M9", 521.840, 122.170], ["M9", 521.840, 125.370], ["M9", 46.640, 147.570], ["M9", 46.640, 150.770], ["M9", 46.640, 153.970], ["M9", 46.640, 157.170], ["M9", 46.640, 160.370], ["M9", 53.840, 147.570], ["M9", 53.840, 150.770], ["M9", 53.840, 153.970], ["M9", 53.840, 157.170], ["M9", 53.840, 160.370], ["M9", 118.640, 147.570], ["M9", 118.640, 150.770], ["M9", 118.640, 153.970], ["M9", 118.640, 157.170], ["M9", 118.640, 160.370], ["M9", 125.840, 147.570], ["M9", 125.840, 150.770], ["M9", 125.840, 153.970], ["M9", 125.840, 157.170], ["M9", 125.840, 160.370], ["M9", 190.640, 147.570], ["M9", 190.640, 150.770], ["M9", 190.640, 153.970], ["M9", 190.640, 157.170], ["M9", 190.640, 160.370], ["M9", 197.840, 147.570], ["M9", 197.840, 150.770], ["M9", 197.840, 153.970], ["M9", 197.840, 157.170], ["M9", 197.840, 160.370], ["M9", 262.640, 147.570], ["M9", 262.640, 150.770], ["M9", 262.640, 153.970], ["M9", 262.640, 157.170], ["M9", 262.640, 160.370], ["M9", 269.840, 147.570], ["M9", 269.840, 150.770], ["M9", 269.840, 153.970], ["M9", 269.840, 157.170], ["M9", 269.840, 160.370], ["M9", 334.640, 147.570], ["M9", 334.640, 150.770], ["M9", 334.640, 153.970], ["M9", 334.640, 157.170], ["M9", 334.640, 160.370], ["M9", 341.840, 147.570], ["M9", 341.840, 150.770], ["M9", 341.840, 153.970], ["M9", 341.840, 157.170], ["M9", 341.840, 160.370], ["M9", 406.640, 147.570], ["M9", 406.640, 150.770], ["M9", 406.640, 153.970], ["M9", 406.640, 157.170], ["M9", 406.640, 160.370], ["M9", 413.840, 147.570], ["M9", 413.840, 150.770], ["M9", 413.840, 153.970], ["M9", 413.840, 157.170], ["M9", 413.840, 160.370], ["M9", 478.640, 147.570], ["M9", 478.640, 150.770], ["M9", 478.640, 153.970], ["M9", 478.640, 157.170], ["M9", 478.640, 160.370], ["M9", 485.840, 147.570], ["M9", 485.840, 150.770], ["M9", 485.840, 153.970], ["M9", 485.840, 157.170], ["M9", 485.840, 160.370], ["M9", 550.640, 147.570], ["M9", 550.640, 150.770], ["M9", 550.640, 153.970], ["M9", 550.640, 157.170], ["M9", 550.640, 160.370], ["M9", 557.840, 147.570], ["M9", 557.840, 150.770], ["M9", 557.840, 153.970], ["M9", 557.840, 157.170], ["M9", 557.840, 160.370]]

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

