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
# --rows 17.5 52.5 87.5 122.5 157.5
[power]
# 80 bumps, VDD and VSS alternating, a 16.0 um pad each, 5 feed points on each M9 strap under a pad
sources.VDD = [["M9", 13.840, 11.100], ["M9", 13.840, 14.300], ["M9", 13.840, 17.500], ["M9", 13.840, 20.700], ["M9", 13.840, 23.900], ["M9", 78.640, 11.100], ["M9", 78.640, 14.300], ["M9", 78.640, 17.500], ["M9", 78.640, 20.700], ["M9", 78.640, 23.900], ["M9", 85.840, 11.100], ["M9", 85.840, 14.300], ["M9", 85.840, 17.500], ["M9", 85.840, 20.700], ["M9", 85.840, 23.900], ["M9", 150.640, 11.100], ["M9", 150.640, 14.300], ["M9", 150.640, 17.500], ["M9", 150.640, 20.700], ["M9", 150.640, 23.900], ["M9", 157.840, 11.100], ["M9", 157.840, 14.300], ["M9", 157.840, 17.500], ["M9", 157.840, 20.700], ["M9", 157.840, 23.900], ["M9", 222.640, 11.100], ["M9", 222.640, 14.300], ["M9", 222.640, 17.500], ["M9", 222.640, 20.700], ["M9", 222.640, 23.900], ["M9", 229.840, 11.100], ["M9", 229.840, 14.300], ["M9", 229.840, 17.500], ["M9", 229.840, 20.700], ["M9", 229.840, 23.900], ["M9", 294.640, 11.100], ["M9", 294.640, 14.300], ["M9", 294.640, 17.500], ["M9", 294.640, 20.700], ["M9", 294.640, 23.900], ["M9", 301.840, 11.100], ["M9", 301.840, 14.300], ["M9", 301.840, 17.500], ["M9", 301.840, 20.700], ["M9", 301.840, 23.900], ["M9", 366.640, 11.100], ["M9", 366.640, 14.300], ["M9", 366.640, 17.500], ["M9", 366.640, 20.700], ["M9", 366.640, 23.900], ["M9", 373.840, 11.100], ["M9", 373.840, 14.300], ["M9", 373.840, 17.500], ["M9", 373.840, 20.700], ["M9", 373.840, 23.900], ["M9", 438.640, 11.100], ["M9", 438.640, 14.300], ["M9", 438.640, 17.500], ["M9", 438.640, 20.700], ["M9", 438.640, 23.900], ["M9", 445.840, 11.100], ["M9", 445.840, 14.300], ["M9", 445.840, 17.500], ["M9", 445.840, 20.700], ["M9", 445.840, 23.900], ["M9", 510.640, 11.100], ["M9", 510.640, 14.300], ["M9", 510.640, 17.500], ["M9", 510.640, 20.700], ["M9", 510.640, 23.900], ["M9", 517.840, 11.100], ["M9", 517.840, 14.300], ["M9", 517.840, 17.500], ["M9", 517.840, 20.700], ["M9", 517.840, 23.900], ["M9", 42.640, 46.100], ["M9", 42.640, 49.300], ["M9", 42.640, 52.500], ["M9", 42.640, 55.700], ["M9", 42.640, 58.900], ["M9", 49.840, 46.100], ["M9", 49.840, 49.300], ["M9", 49.840, 52.500], ["M9", 49.840, 55.700], ["M9", 49.840, 58.900], ["M9", 114.640, 46.100], ["M9", 114.640, 49.300], ["M9", 114.640, 52.500], ["M9", 114.640, 55.700], ["M9", 114.640, 58.900], ["M9", 121.840, 46.100], ["M9", 121.840, 49.300], ["M9", 121.840, 52.500], ["M9", 121.840, 55.700], ["M9", 121.840, 58.900], ["M9", 186.640, 46.100], ["M9", 186.640, 49.300], ["M9", 186.640, 52.500], ["M9", 186.640, 55.700], ["M9", 186.640, 58.900], ["M9", 193.840, 46.100], ["M9", 193.840, 49.300], ["M9", 193.840, 52.500], ["M9", 193.840, 55.700], ["M9", 193.840, 58.900], ["M9", 258.640, 46.100], ["M9", 258.640, 49.300], ["M9", 258.640, 52.500], ["M9", 258.640, 55.700], ["M9", 258.640, 58.900], ["M9", 265.840, 46.100], ["M9", 265.840, 49.300], ["M9", 265.840, 52.500], ["M9", 265.840, 55.700], ["M9", 265.840, 58.900], ["M9", 330.640, 46.100], ["M9", 330.640, 49.300], ["M9", 330.640, 52.500], ["M9", 330.640, 55.700], ["M9", 330.640, 58.900], ["M9", 337.840, 46.100], ["M9", 337.840, 49.300], ["M9", 337.840, 52.500], ["M9", 337.840, 55.700], ["M9", 337.840, 58.900], ["M9", 402.640, 46.100], ["M9", 402.640, 49.300], ["M9", 402.640, 52.500], ["M9", 402.640, 55.700], ["M9", 402.640, 58.900], ["M9", 409.840, 46.100], ["M9", 409.840, 49.300], ["M9", 409.840, 52.500], ["M9", 409.840, 55.700], ["M9", 409.840, 58.900], ["M9", 474.640, 46.100], ["M9", 474.640, 49.300], ["M9", 474.640, 52.500], ["M9", 474.640, 55.700], ["M9", 474.640, 58.900], ["M9", 481.840, 46.100], ["M9", 481.840, 49.300], ["M9", 481.840, 52.500], ["M9", 481.840, 55.700], ["M9", 481.840, 58.900], ["M9", 546.640, 46.100], ["M9", 546.640, 49.300], ["M9", 546.640, 52.500], ["M9", 546.640, 55.700], ["M9", 546.640, 58.900], ["M9", 553.840, 46.100], ["M9", 553.840, 49.300], ["M9", 553.840, 52.500], ["M9", 553.840, 55.700], ["M9", 553.840, 58.900], ["M9", 13.840, 81.100], ["M9", 13.840, 84.300], ["M9", 13.840, 87.500], ["M9", 13.840, 90.700], ["M9", 13.840, 93.900], ["M9", 78.640, 81.100], ["M9", 78.640, 84.300], ["M9", 78.640, 87.500], ["M9", 78.640, 90.700], ["M9", 78.640, 93.900], ["M9", 85.840, 81.100], ["M9", 85.840, 84.300], ["M9", 85.840, 87.500], ["M9", 85.840, 90.700], ["M9", 85.840, 93.900], ["M9", 150.640, 81.100], ["M9", 150.640, 84.300], ["M9", 150.640, 87.500], ["M9", 150.640, 90.700], ["M9", 150.640, 93.900], ["M9", 157.840, 81.100], ["M9", 157.840, 84.300], ["M9", 157.840, 87.500], ["M9", 157.840, 90.700], ["M9", 157.840, 93.900], ["M9", 222.640, 81.100], ["M9", 222.640, 84.300], ["M9", 222.640, 87.500], ["M9", 222.640, 90.700], ["M9", 222.640, 93.900], ["M9", 229.840, 81.100], ["M9", 229.840, 84.300], ["M9", 229.840, 87.500], ["M9", 229.840, 90.700], ["M9", 229.840, 93.900], ["M9", 294.640, 81.100], ["M9", 294.640, 84.300], ["M9", 294.640, 87.500], ["M9", 294.640, 90.700], ["M9", 294.640, 93.900], ["M9", 301.840, 81.100], ["M9", 301.840, 84.300], ["M9", 301.840, 87.500], ["M9", 301.840, 90.700], ["M9", 301.840, 93.900], ["M9", 366.640, 81.100], ["M9", 366.640, 84.300], ["M9", 366.640, 87.500], ["M9", 366.640, 90.700], ["M9", 366.640, 93.900], ["M9", 373.840, 81.100], ["M9", 373.840, 84.300], ["M9", 373.840, 87.500], ["M9", 373.840, 90.700], ["M9", 373.840, 93.900], ["M9", 438.640, 81.100], ["M9", 438.640, 84.300], ["M9", 438.640, 87.500], ["M9", 438.640, 90.700], ["M9", 438.640, 93.900], ["M9", 445.840, 81.100], ["M9", 445.840, 84.300], ["M9", 445.840, 87.500], ["M9", 445.840, 90.700], ["M9", 445.840, 93.900], ["M9", 510.640, 81.100], ["M9", 510.640, 84.300], ["M9", 510.640, 87.500], ["M9", 510.640, 90.700], ["M9", 510.640, 93.900], ["M9", 517.840, 81.100], ["M9", 517.840, 84.300], ["M9", 517.840, 87.500], ["M9", 517.840, 90.700], ["M9", 517.840, 93.900], ["M9", 42.640, 116.100], ["M9", 42.640, 119.300], ["M9", 42.640, 122.500], ["M9", 42.640, 125.700], ["M9", 42.640, 128.900], ["M9", 49.840, 116.100], ["M9", 49.840, 119.300], ["M9", 49.840, 122.500], ["M9", 49.840, 125.700], ["M9", 49.840, 128.900], ["M9", 114.640, 116.100], ["M9", 114.640, 119.300], ["M9", 114.640, 122.500], ["M9", 114.640, 125.700], ["M9", 114.640, 128.900], ["M9", 121.840, 116.100], ["M9", 121.840, 119.300], ["M9", 121.840, 122.500], ["M9", 121.840, 125.700], ["M9", 121.840, 128.900], ["M9", 186.640, 116.100], ["M9", 186.640, 119.300], ["M9", 186.640, 122.500], ["M9", 186.640, 125.700], ["M9", 186.640, 128.900], ["M9", 193.840, 116.100], ["M9", 193.840, 119.300], ["M9", 193.840, 122.500], ["M9", 193.840, 125.700], ["M9", 193.840, 128.900], ["M9", 258.640, 116.100], ["M9", 258.640, 119.300], ["M9", 258.640, 122.500], ["M9", 258.640, 125.700], ["M9", 258.640, 128.900], ["M9", 265.840, 116.100], ["M9", 265.840, 119.300], ["M9", 265.840, 122.500], ["M9", 265.840, 125.700], ["M9", 265.840, 128.900], ["M9", 330.640, 116.100], ["M9", 330.640, 119.300], ["M9", 330.640, 122.500], ["M9", 330.640, 125.700], ["M9", 330.640, 128.900], ["M9", 337.840, 116.100], ["M9", 337.840, 119.300], ["M9", 337.840, 122.500], ["M9", 337.840, 125.700], ["M9", 337.840, 128.900], ["M9", 402.640, 116.100], ["M9", 402.640, 119.300], ["M9", 402.640, 122.500], ["M9", 402.640, 125.700], ["M9", 402.640, 128.900], ["M9", 409.840, 116.100], ["M9", 409.840, 119.300], ["M9", 409.840, 122.500], ["M9", 409.840, 125.700], ["M9", 409.840, 128.900], ["M9", 474.640, 116.100], ["M9", 474.640, 119.300], ["M9", 474.640, 122.500], ["M9", 474.640, 125.700], ["M9", 474.640, 128.900], ["M9", 481.840, 116.100], ["M9", 481.840, 119.300], ["M9", 481.840, 122.500], ["M9", 481.840, 125.700], ["M9", 481.840, 128.900], ["M9", 546.640, 116.100], ["M9", 546.640, 119.300], ["M9", 546.640, 122.500], ["M9", 546.640, 125.700], ["M9", 546.640, 128.900], ["M9", 553.840, 116.100], ["M9", 553.840, 119.300], ["M9", 553.840, 122.500], ["M9", 553.840, 125.700], ["M9", 553.840, 128.900], ["M9", 13.840, 151.100], ["M9", 13.840, 154.300], ["M9", 13.840, 157.500], ["M9", 13.840, 160.700], ["M9", 13.840, 163.900], ["M9", 78.640, 151.100], ["M9", 78.640, 154.300], ["M9", 78.640, 157.500], ["M9", 78.640, 160.700], ["M9", 78.640, 163.900], ["M9", 85.840, 151.100], ["M9", 85.840, 154.300], ["M9", 85.840, 157.500], ["M9", 85.840, 160.700], ["M9", 85.840, 163.900], ["M9", 150.640, 151.100], ["M9", 150.640, 154.300], ["M9", 150.640, 157.500], ["M9", 150.640, 160.700], ["M9", 150.640, 163.900], ["M9", 157.840, 151.100], ["M9", 157.840, 154.300], ["M9", 157.840, 157.500], ["M9", 157.840, 160.700], ["M9", 157.840, 163.900], ["M9", 222.640, 151.100], ["M9", 222.640, 154.300], ["M9", 222.640, 157.500], ["M9", 222.640, 160.700], ["M9", 222.640, 163.900], ["M9", 229.840, 151.100], ["M9", 229.840, 154.300], ["M9", 229.840, 157.500], ["M9", 229.840, 160.700], ["M9", 229.840, 163.900], ["M9", 294.640, 151.100], ["M9", 294.640, 154.300], ["M9", 294.640, 157.500], ["M9", 294.640, 160.700], ["M9", 294.640, 163.900], ["M9", 301.840, 151.100], ["M9", 301.840, 154.300], ["M9", 301.840, 157.500], ["M9", 301.840, 160.700], ["M9", 301.840, 163.900], ["M9", 366.640, 151.100], ["M9", 366.640, 154.300], ["M9", 366.640, 157.500], ["M9", 366.640, 160.700], ["M9", 366.640, 163.900], ["M9", 373.840, 151.100], ["M9", 373.840, 154.300], ["M9", 373.840, 157.500], ["M9", 373.840, 160.700], ["M9", 373.840, 163.900], ["M9", 438.640, 151.100], ["M9", 438.640, 154.300], ["M9", 438.640, 157.500], ["M9", 438.640, 160.700], ["M9", 438.640, 163.900], ["M9", 445.840, 151.100], ["M9", 445.840, 154.300], ["M9", 445.840, 157.500], ["M9", 445.840, 160.700], ["M9", 445.840, 163.900], ["M9", 510.640, 151.100], ["M9", 510.640, 154.300], ["M9", 510.640, 157.500], ["M9", 510.640, 160.700], ["M9", 510.640, 163.900], ["M9", 517.840, 151.100], ["M9", 517.840, 154.300], ["M9", 517.840, 157.500], ["M9", 517.840, 160.700], ["M9", 517.840, 163.900]]
sources.VSS = [["M9", 46.640, 11.100], ["M9", 46.640, 14.300], ["M9", 46.640, 17.500], ["M9", 46.640, 20.700], ["M9", 46.640, 23.900], ["M9", 53.840, 11.100], ["M9", 53.840, 14.300], ["M9", 53.840, 17.500], ["M9", 53.840, 20.700], ["M9", 53.840, 23.900], ["M9", 118.640, 11.100], ["M9", 118.640, 14.300], ["M9", 118.640, 17.500], ["M9", 118.640, 20.700], ["M9", 118.640, 23.900], ["M9", 125.840, 11.100], ["M9", 125.840, 14.300], ["M9", 125.840, 17.500], ["M9", 125.840, 20.700], ["M9", 125.840, 23.900], ["M9", 190.640, 11.100], ["M9", 190.640, 14.300], ["M9", 190.640, 17.500], ["M9", 190.640, 20.700], ["M9", 190.640, 23.900], ["M9", 197.840, 11.100], ["M9", 197.840, 14.300], ["M9", 197.840, 17.500], ["M9", 197.840, 20.700], ["M9", 197.840, 23.900], ["M9", 262.640, 11.100], ["M9", 262.640, 14.300], ["M9", 262.640, 17.500], ["M9", 262.640, 20.700], ["M9", 262.640, 23.900], ["M9", 269.840, 11.100], ["M9", 269.840, 14.300], ["M9", 269.840, 17.500], ["M9", 269.840, 20.700], ["M9", 269.840, 23.900], ["M9", 334.640, 11.100], ["M9", 334.640, 14.300], ["M9", 334.640, 17.500], ["M9", 334.640, 20.700], ["M9", 334.640, 23.900], ["M9", 341.840, 11.100], ["M9", 341.840, 14.300], ["M9", 341.840, 17.500], ["M9", 341.840, 20.700], ["M9", 341.840, 23.900], ["M9", 406.640, 11.100], ["M9", 406.640, 14.300], ["M9", 406.640, 17.500], ["M9", 406.640, 20.700], ["M9", 406.640, 23.900], ["M9", 413.840, 11.100], ["M9", 413.840, 14.300], ["M9", 413.840, 17.500], ["M9", 413.840, 20.700], ["M9", 413.840, 23.900], ["M9", 478.640, 11.100], ["M9", 478.640, 14.300], ["M9", 478.640, 17.500], ["M9", 478.640, 20.700], ["M9", 478.640, 23.900], ["M9", 485.840, 11.100], ["M9", 485.840, 14.300], ["M9", 485.840, 17.500], ["M9", 485.840, 20.700], ["M9", 485.840, 23.900], ["M9", 550.640, 11.100], ["M9", 550.640, 14.300], ["M9", 550.640, 17.500], ["M9", 550.640, 20.700], ["M9", 550.640, 23.900], ["M9", 557.840, 11.100], ["M9", 557.840, 14.300], ["M9", 557.840, 17.500], ["M9", 557.840, 20.700], ["M9", 557.840, 23.900], ["M9", 10.640, 46.100], ["M9", 10.640, 49.300], ["M9", 10.640, 52.500], ["M9", 10.640, 55.700], ["M9", 10.640, 58.900], ["M9", 17.840, 46.100], ["M9", 17.840, 49.300], ["M9", 17.840, 52.500], ["M9", 17.840, 55.700], ["M9", 17.840, 58.900], ["M9", 82.640, 46.100], ["M9", 82.640, 49.300], ["M9", 82.640, 52.500], ["M9", 82.640, 55.700], ["M9", 82.640, 58.900], ["M9", 89.840, 46.100], ["M9", 89.840, 49.300], ["M9", 89.840, 52.500], ["M9", 89.840, 55.700], ["M9", 89.840, 58.900], ["M9", 154.640, 46.100], ["M9", 154.640, 49.300], ["M9", 154.640, 52.500], ["M9", 154.640, 55.700], ["M9", 154.640, 58.900], ["M9", 161.840, 46.100], ["M9", 161.840, 49.300], ["M9", 161.840, 52.500], ["M9", 161.840, 55.700], ["M9", 161.840, 58.900], ["M9", 226.640, 46.100], ["M9", 226.640, 49.300], ["M9", 226.640, 52.500], ["M9", 226.640, 55.700], ["M9", 226.640, 58.900], ["M9", 233.840, 46.100], ["M9", 233.840, 49.300], ["M9", 233.840, 52.500], ["M9", 233.840, 55.700], ["M9", 233.840, 58.900], ["M9", 298.640, 46.100], ["M9", 298.640, 49.300], ["M9", 298.640, 52.500], ["M9", 298.640, 55.700], ["M9", 298.640, 58.900], ["M9", 305.840, 46.100], ["M9", 305.840, 49.300], ["M9", 305.840, 52.500], ["M9", 305.840, 55.700], ["M9", 305.840, 58.900], ["M9", 370.640, 46.100], ["M9", 370.640, 49.300], ["M9", 370.640, 52.500], ["M9", 370.640, 55.700], ["M9", 370.640, 58.900], ["M9", 377.840, 46.100], ["M9", 377.840, 49.300], ["M9", 377.840, 52.500], ["M9", 377.840, 55.700], ["M9", 377.840, 58.900], ["M9", 442.640, 46.100], ["M9", 442.640, 49.300], ["M9", 442.640, 52.500], ["M9", 442.640, 55.700], ["M9", 442.640, 58.900], ["M9", 449.840, 46.100], ["M9", 449.840, 49.300], ["M9", 449.840, 52.500], ["M9", 449.840, 55.700], ["M9", 449.840, 58.900], ["M9", 514.640, 46.100], ["M9", 514.640, 49.300], ["M9", 514.640, 52.500], ["M9", 514.640, 55.700], ["M9", 514.640, 58.900], ["M9", 521.840, 46.100], ["M9", 521.840, 49.300], ["M9", 521.840, 52.500], ["M9", 521.840, 55.700], ["M9", 521.840, 58.900], ["M9", 46.640, 81.100], ["M9", 46.640, 84.300], ["M9", 46.640, 87.500], ["M9", 46.640, 90.700], ["M9", 46.640, 93.900], ["M9", 53.840, 81.100], ["M9", 53.840, 84.300], ["M9", 53.840, 87.500], ["M9", 53.840, 90.700], ["M9", 53.840, 93.900], ["M9", 118.640, 81.100], ["M9", 118.640, 84.300], ["M9", 118.640, 87.500], ["M9", 118.640, 90.700], ["M9", 118.640, 93.900], ["M9", 125.840, 81.100], ["M9", 125.840, 84.300], ["M9", 125.840, 87.500], ["M9", 125.840, 90.700], ["M9", 125.840, 93.900], ["M9", 190.640, 81.100], ["M9", 190.640, 84.300], ["M9", 190.640, 87.500], ["M9", 190.640, 90.700], ["M9", 190.640, 93.900], ["M9", 197.840, 81.100], ["M9", 197.840, 84.300], ["M9", 197.840, 87.500], ["M9", 197.840, 90.700], ["M9", 197.840, 93.900], ["M9", 262.640, 81.100], ["M9", 262.640, 84.300], ["M9", 262.640, 87.500], ["M9", 262.640, 90.700], ["M9", 262.640, 93.900], ["M9", 269.840, 81.100], ["M9", 269.840, 84.300], ["M9", 269.840, 87.500], ["M9", 269.840, 90.700], ["M9", 269.840, 93.900], ["M9", 334.640, 81.100], ["M9", 334.640, 84.300], ["M9", 334.640, 87.500], ["M9", 334.640, 90.700], ["M9", 334.640, 93.900], ["M9", 341.840, 81.100], ["M9", 341.840, 84.300], ["M9", 341.840, 87.500], ["M9", 341.840, 90.700], ["M9", 341.840, 93.900], ["M9", 406.640, 81.100], ["M9", 406.640, 84.300], ["M9", 406.640, 87.500], ["M9", 406.640, 90.700], ["M9", 406.640, 93.900], ["M9", 413.840, 81.100], ["M9", 413.840, 84.300], ["M9", 413.840, 87.500], ["M9", 413.840, 90.700], ["M9", 413.840, 93.900], ["M9", 478.640, 81.100], ["M9", 478.640, 84.300], ["M9", 478.640, 87.500], ["M9", 478.640, 90.700], ["M9", 478.640, 93.900], ["M9", 485.840, 81.100], ["M9", 485.840, 84.300], ["M9", 485.840, 87.500], ["M9", 485.840, 90.700], ["M9", 485.840, 93.900], ["M9", 550.640, 81.100], ["M9", 550.640, 84.300], ["M9", 550.640, 87.500], ["M9", 550.640, 90.700], ["M9", 550.640, 93.900], ["M9", 557.840, 81.100], ["M9", 557.840, 84.300], ["M9", 557.840, 87.500], ["M9", 557.840, 90.700], ["M9", 557.840, 93.900], ["M9", 10.640, 116.100], ["M9", 10.640, 119.300], ["M9", 10.640, 122.500], ["M9", 10.640, 125.700], ["M9", 10.640, 128.900], ["M9", 17.840, 116.100], ["M9", 17.840, 119.300], ["M9", 17.840, 122.500], ["M9", 17.840, 125.700], ["M9", 17.840, 128.900], ["M9", 82.640, 116.100], ["M9", 82.640, 119.300], ["M9", 82.640, 122.500], ["M9", 82.640, 125.700], ["M9", 82.640, 128.900], ["M9", 89.840, 116.100], ["M9", 89.840, 119.300], ["M9", 89.840, 122.500], ["M9", 89.840, 125.700], ["M9", 89.840, 128.900], ["M9", 154.640, 116.100], ["M9", 154.640, 119.300], ["M9", 154.640, 122.500], ["M9", 154.640, 125.700], ["M9", 154.640, 128.900], ["M9", 161.840, 116.100], ["M9", 161.840, 119.300], ["M9", 161.840, 122.500], ["M9", 161.840, 125.700], ["M9", 161.840, 128.900], ["M9", 226.640, 116.100], ["M9", 226.640, 119.300], ["M9", 226.640, 122.500], ["M9", 226.640, 125.700], ["M9", 226.640, 128.900], ["M9", 233.840, 116.100], ["M9", 233.840, 119.300], ["M9", 233.840, 122.500], ["M9", 233.840, 125.700], ["M9", 233.840, 128.900], ["M9", 298.640, 116.100], ["M9", 298.640, 119.300], ["M9", 298.640, 122.500], ["M9", 298.640, 125.700], ["M9", 298.640, 128.900], ["M9", 305.840, 116.100], ["M9", 305.840, 119.300], ["M9", 305.840, 122.500], ["M9", 305.840, 125.700], ["M9", 305.840, 128.900], ["M9", 370.640, 116.100], ["M9", 370.640, 119.300], ["M9", 370.640, 122.500], ["M9", 370.640, 125.700], ["M9", 370.640, 128.900], ["M9", 377.840, 116.100], ["M9", 377.840, 119.300], ["M9", 377.840, 122.500], ["M9", 377.840, 125.700], ["M9", 377.840, 128.900], ["M9", 442.640, 116.100], ["M9", 442.640, 119.300], ["M9", 442.640, 122.500], ["M9", 442.640, 125.700], ["M9", 442.640, 128.900], ["M9", 449.840, 116.100], ["M9", 449.840, 119.300], ["M9", 449.840, 122.500], ["M9", 449.840, 125.700], ["M9", 449.840, 128.900], ["M9", 514.640, 116.100], ["M9", 514.640, 119.300], ["M9", 514.640, 122.500], ["M9", 514.640, 125.700], ["M9", 514.640, 128.900], ["M9", 521.840, 116.100], ["M9", 521.840, 119.300], ["M9", 521.840, 122.500], ["M9", 521.840, 125.700], ["M9", 521.840, 128.900], ["M9", 46.640, 151.100], ["M9", 46.640, 154.300], ["M9", 46.640, 157.500], ["M9", 46.640, 160.700], ["M9", 46.640, 163.900], ["M9", 53.840, 151.100], ["M9", 53.840, 154.300], ["M9", 53.840, 157.500], ["M9", 53.840, 160.700], ["M9", 53.840, 163.900], ["M9", 118.640, 151.100], ["M9", 118.640, 154.300], ["M9", 118.640, 157.500], ["M9", 118.640, 160.700], ["M9", 118.640, 163.900], ["M9", 125.840, 151.100], ["M9", 125.840, 154.300], ["M9", 125.840, 157.500], ["M9", 125.840, 160.700], ["M9", 125.840, 163.900], ["M9", 190.640, 151.100], ["M9", 190.640, 154.300], ["M9", 190.640, 157.500], ["M9", 190.640, 160.700], ["M9", 190.640, 163.900], ["M9", 197.840, 151.100], ["M9", 197.840, 154.300], ["M9", 197.840, 157.500], ["M9", 197.840, 160.700], ["M9", 197.840, 163.900], ["M9", 262.640, 151.100], ["M9", 262.640, 154.300], ["M9", 262.640, 157.500], ["M9", 262.640, 160.700], ["M9", 262.640, 163.900], ["M9", 269.840, 151.100], ["M9", 269.840, 154.300], ["M9", 269.840, 157.500], ["M9", 269.840, 160.700], ["M9", 269.840, 163.900], ["M9", 334.640, 151.100], ["M9", 334.640, 154.300], ["M9", 334.640, 157.500], ["M9", 334.640, 160.700], ["M9", 334.640, 163.900], ["M9", 341.840, 151.100], ["M9", 341.840, 154.300], ["M9", 341.840, 157.500], ["M9", 341.840, 160.700], ["M9", 341.840, 163.900], ["M9", 406.640, 151.100], ["M9", 406.640, 154.300], ["M9", 406.640, 157.500], ["M9", 406.640, 160.700], ["M9", 406.640, 163.900], ["M9", 413.840, 151.100], ["M9", 413.840, 154.300], ["M9", 413.840, 157.500], ["M9", 413.840, 160.700], ["M9", 413.840, 163.900], ["M9", 478.640, 151.100], ["M9", 478.640, 154.300], ["M9", 478.640, 157.500], ["M9", 478.640, 160.700], ["M9", 478.640, 163.900], ["M9", 485.840, 151.100], ["M9", 485.840, 154.300], ["M9", 485.840, 157.500], ["M9", 485.840, 160.700], ["M9", 485.840, 163.900], ["M9", 550.640, 151.100], ["M9", 550.640, 154.300], ["M9", 550.640, 157.500], ["M9", 550.640, 160.700], ["M9", 550.640, 163.900], ["M9", 557.840, 151.100], ["M9", 557.840, 154.300], ["M9", 557.840, 157.500], ["M9", 557.840, 160.700], ["M9", 557.840, 163.900]]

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

