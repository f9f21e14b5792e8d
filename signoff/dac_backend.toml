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
# --rows 14.65 49.65 84.65 119.65 154.65 (the rows centered on the die)
[power]
# 85 bumps, VDD and VSS alternating, a 16.0 um pad each, 5 feed points on each M9 strap under a pad
sources.VDD = [["M9", 13.840, 8.250], ["M9", 13.840, 11.450], ["M9", 13.840, 14.650], ["M9", 13.840, 17.850], ["M9", 13.840, 21.050], ["M9", 78.640, 8.250], ["M9", 78.640, 11.450], ["M9", 78.640, 14.650], ["M9", 78.640, 17.850], ["M9", 78.640, 21.050], ["M9", 85.840, 8.250], ["M9", 85.840, 11.450], ["M9", 85.840, 14.650], ["M9", 85.840, 17.850], ["M9", 85.840, 21.050], ["M9", 150.640, 8.250], ["M9", 150.640, 11.450], ["M9", 150.640, 14.650], ["M9", 150.640, 17.850], ["M9", 150.640, 21.050], ["M9", 157.840, 8.250], ["M9", 157.840, 11.450], ["M9", 157.840, 14.650], ["M9", 157.840, 17.850], ["M9", 157.840, 21.050], ["M9", 222.640, 8.250], ["M9", 222.640, 11.450], ["M9", 222.640, 14.650], ["M9", 222.640, 17.850], ["M9", 222.640, 21.050], ["M9", 229.840, 8.250], ["M9", 229.840, 11.450], ["M9", 229.840, 14.650], ["M9", 229.840, 17.850], ["M9", 229.840, 21.050], ["M9", 294.640, 8.250], ["M9", 294.640, 11.450], ["M9", 294.640, 14.650], ["M9", 294.640, 17.850], ["M9", 294.640, 21.050], ["M9", 301.840, 8.250], ["M9", 301.840, 11.450], ["M9", 301.840, 14.650], ["M9", 301.840, 17.850], ["M9", 301.840, 21.050], ["M9", 366.640, 8.250], ["M9", 366.640, 11.450], ["M9", 366.640, 14.650], ["M9", 366.640, 17.850], ["M9", 366.640, 21.050], ["M9", 373.840, 8.250], ["M9", 373.840, 11.450], ["M9", 373.840, 14.650], ["M9", 373.840, 17.850], ["M9", 373.840, 21.050], ["M9", 438.640, 8.250], ["M9", 438.640, 11.450], ["M9", 438.640, 14.650], ["M9", 438.640, 17.850], ["M9", 438.640, 21.050], ["M9", 445.840, 8.250], ["M9", 445.840, 11.450], ["M9", 445.840, 14.650], ["M9", 445.840, 17.850], ["M9", 445.840, 21.050], ["M9", 510.640, 8.250], ["M9", 510.640, 11.450], ["M9", 510.640, 14.650], ["M9", 510.640, 17.850], ["M9", 510.640, 21.050], ["M9", 517.840, 8.250], ["M9", 517.840, 11.450], ["M9", 517.840, 14.650], ["M9", 517.840, 17.850], ["M9", 517.840, 21.050], ["M9", 582.640, 8.250], ["M9", 582.640, 11.450], ["M9", 582.640, 14.650], ["M9", 582.640, 17.850], ["M9", 582.640, 21.050], ["M9", 589.840, 8.250], ["M9", 589.840, 11.450], ["M9", 589.840, 14.650], ["M9", 589.840, 17.850], ["M9", 589.840, 21.050], ["M9", 42.640, 43.250], ["M9", 42.640, 46.450], ["M9", 42.640, 49.650], ["M9", 42.640, 52.850], ["M9", 42.640, 56.050], ["M9", 49.840, 43.250], ["M9", 49.840, 46.450], ["M9", 49.840, 49.650], ["M9", 49.840, 52.850], ["M9", 49.840, 56.050], ["M9", 114.640, 43.250], ["M9", 114.640, 46.450], ["M9", 114.640, 49.650], ["M9", 114.640, 52.850], ["M9", 114.640, 56.050], ["M9", 121.840, 43.250], ["M9", 121.840, 46.450], ["M9", 121.840, 49.650], ["M9", 121.840, 52.850], ["M9", 121.840, 56.050], ["M9", 186.640, 43.250], ["M9", 186.640, 46.450], ["M9", 186.640, 49.650], ["M9", 186.640, 52.850], ["M9", 186.640, 56.050], ["M9", 193.840, 43.250], ["M9", 193.840, 46.450], ["M9", 193.840, 49.650], ["M9", 193.840, 52.850], ["M9", 193.840, 56.050], ["M9", 258.640, 43.250], ["M9", 258.640, 46.450], ["M9", 258.640, 49.650], ["M9", 258.640, 52.850], ["M9", 258.640, 56.050], ["M9", 265.840, 43.250], ["M9", 265.840, 46.450], ["M9", 265.840, 49.650], ["M9", 265.840, 52.850], ["M9", 265.840, 56.050], ["M9", 330.640, 43.250], ["M9", 330.640, 46.450], ["M9", 330.640, 49.650], ["M9", 330.640, 52.850], ["M9", 330.640, 56.050], ["M9", 337.840, 43.250], ["M9", 337.840, 46.450], ["M9", 337.840, 49.650], ["M9", 337.840, 52.850], ["M9", 337.840, 56.050], ["M9", 402.640, 43.250], ["M9", 402.640, 46.450], ["M9", 402.640, 49.650], ["M9", 402.640, 52.850], ["M9", 402.640, 56.050], ["M9", 409.840, 43.250], ["M9", 409.840, 46.450], ["M9", 409.840, 49.650], ["M9", 409.840, 52.850], ["M9", 409.840, 56.050], ["M9", 474.640, 43.250], ["M9", 474.640, 46.450], ["M9", 474.640, 49.650], ["M9", 474.640, 52.850], ["M9", 474.640, 56.050], ["M9", 481.840, 43.250], ["M9", 481.840, 46.450], ["M9", 481.840, 49.650], ["M9", 481.840, 52.850], ["M9", 481.840, 56.050], ["M9", 546.640, 43.250], ["M9", 546.640, 46.450], ["M9", 546.640, 49.650], ["M9", 546.640, 52.850], ["M9", 546.640, 56.050], ["M9", 553.840, 43.250], ["M9", 553.840, 46.450], ["M9", 553.840, 49.650], ["M9", 553.840, 52.850], ["M9", 553.840, 56.050], ["M9", 13.840, 78.250], ["M9", 13.840, 81.450], ["M9", 13.840, 84.650], ["M9", 13.840, 87.850], ["M9", 13.840, 91.050], ["M9", 78.640, 78.250], ["M9", 78.640, 81.450], ["M9", 78.640, 84.650], ["M9", 78.640, 87.850], ["M9", 78.640, 91.050], ["M9", 85.840, 78.250], ["M9", 85.840, 81.450], ["M9", 85.840, 84.650], ["M9", 85.840, 87.850], ["M9", 85.840, 91.050], ["M9", 150.640, 78.250], ["M9", 150.640, 81.450], ["M9", 150.640, 84.650], ["M9", 150.640, 87.850], ["M9", 150.640, 91.050], ["M9", 157.840, 78.250], ["M9", 157.840, 81.450], ["M9", 157.840, 84.650], ["M9", 157.840, 87.850], ["M9", 157.840, 91.050], ["M9", 222.640, 78.250], ["M9", 222.640, 81.450], ["M9", 222.640, 84.650], ["M9", 222.640, 87.850], ["M9", 222.640, 91.050], ["M9", 229.840, 78.250], ["M9", 229.840, 81.450], ["M9", 229.840, 84.650], ["M9", 229.840, 87.850], ["M9", 229.840, 91.050], ["M9", 294.640, 78.250], ["M9", 294.640, 81.450], ["M9", 294.640, 84.650], ["M9", 294.640, 87.850], ["M9", 294.640, 91.050], ["M9", 301.840, 78.250], ["M9", 301.840, 81.450], ["M9", 301.840, 84.650], ["M9", 301.840, 87.850], ["M9", 301.840, 91.050], ["M9", 366.640, 78.250], ["M9", 366.640, 81.450], ["M9", 366.640, 84.650], ["M9", 366.640, 87.850], ["M9", 366.640, 91.050], ["M9", 373.840, 78.250], ["M9", 373.840, 81.450], ["M9", 373.840, 84.650], ["M9", 373.840, 87.850], ["M9", 373.840, 91.050], ["M9", 438.640, 78.250], ["M9", 438.640, 81.450], ["M9", 438.640, 84.650], ["M9", 438.640, 87.850], ["M9", 438.640, 91.050], ["M9", 445.840, 78.250], ["M9", 445.840, 81.450], ["M9", 445.840, 84.650], ["M9", 445.840, 87.850], ["M9", 445.840, 91.050], ["M9", 510.640, 78.250], ["M9", 510.640, 81.450], ["M9", 510.640, 84.650], ["M9", 510.640, 87.850], ["M9", 510.640, 91.050], ["M9", 517.840, 78.250], ["M9", 517.840, 81.450], ["M9", 517.840, 84.650], ["M9", 517.840, 87.850], ["M9", 517.840, 91.050], ["M9", 582.640, 78.250], ["M9", 582.640, 81.450], ["M9", 582.640, 84.650], ["M9", 582.640, 87.850], ["M9", 582.640, 91.050], ["M9", 589.840, 78.250], ["M9", 589.840, 81.450], ["M9", 589.840, 84.650], ["M9", 589.840, 87.850], ["M9", 589.840, 91.050], ["M9", 42.640, 113.250], ["M9", 42.640, 116.450], ["M9", 42.640, 119.650], ["M9", 42.640, 122.850], ["M9", 42.640, 126.050], ["M9", 49.840, 113.250], ["M9", 49.840, 116.450], ["M9", 49.840, 119.650], ["M9", 49.840, 122.850], ["M9", 49.840, 126.050], ["M9", 114.640, 113.250], ["M9", 114.640, 116.450], ["M9", 114.640, 119.650], ["M9", 114.640, 122.850], ["M9", 114.640, 126.050], ["M9", 121.840, 113.250], ["M9", 121.840, 116.450], ["M9", 121.840, 119.650], ["M9", 121.840, 122.850], ["M9", 121.840, 126.050], ["M9", 186.640, 113.250], ["M9", 186.640, 116.450], ["M9", 186.640, 119.650], ["M9", 186.640, 122.850], ["M9", 186.640, 126.050], ["M9", 193.840, 113.250], ["M9", 193.840, 116.450], ["M9", 193.840, 119.650], ["M9", 193.840, 122.850], ["M9", 193.840, 126.050], ["M9", 258.640, 113.250], ["M9", 258.640, 116.450], ["M9", 258.640, 119.650], ["M9", 258.640, 122.850], ["M9", 258.640, 126.050], ["M9", 265.840, 113.250], ["M9", 265.840, 116.450], ["M9", 265.840, 119.650], ["M9", 265.840, 122.850], ["M9", 265.840, 126.050], ["M9", 330.640, 113.250], ["M9", 330.640, 116.450], ["M9", 330.640, 119.650], ["M9", 330.640, 122.850], ["M9", 330.640, 126.050], ["M9", 337.840, 113.250], ["M9", 337.840, 116.450], ["M9", 337.840, 119.650], ["M9", 337.840, 122.850], ["M9", 337.840, 126.050], ["M9", 402.640, 113.250], ["M9", 402.640, 116.450], ["M9", 402.640, 119.650], ["M9", 402.640, 122.850], ["M9", 402.640, 126.050], ["M9", 409.840, 113.250], ["M9", 409.840, 116.450], ["M9", 409.840, 119.650], ["M9", 409.840, 122.850], ["M9", 409.840, 126.050], ["M9", 474.640, 113.250], ["M9", 474.640, 116.450], ["M9", 474.640, 119.650], ["M9", 474.640, 122.850], ["M9", 474.640, 126.050], ["M9", 481.840, 113.250], ["M9", 481.840, 116.450], ["M9", 481.840, 119.650], ["M9", 481.840, 122.850], ["M9", 481.840, 126.050], ["M9", 546.640, 113.250], ["M9", 546.640, 116.450], ["M9", 546.640, 119.650], ["M9", 546.640, 122.850], ["M9", 546.640, 126.050], ["M9", 553.840, 113.250], ["M9", 553.840, 116.450], ["M9", 553.840, 119.650], ["M9", 553.840, 122.850], ["M9", 553.840, 126.050], ["M9", 13.840, 148.250], ["M9", 13.840, 151.450], ["M9", 13.840, 154.650], ["M9", 13.840, 157.850], ["M9", 13.840, 161.050], ["M9", 78.640, 148.250], ["M9", 78.640, 151.450], ["M9", 78.640, 154.650], ["M9", 78.640, 157.850], ["M9", 78.640, 161.050], ["M9", 85.840, 148.250], ["M9", 85.840, 151.450], ["M9", 85.840, 154.650], ["M9", 85.840, 157.850], ["M9", 85.840, 161.050], ["M9", 150.640, 148.250], ["M9", 150.640, 151.450], ["M9", 150.640, 154.650], ["M9", 150.640, 157.850], ["M9", 150.640, 161.050], ["M9", 157.840, 148.250], ["M9", 157.840, 151.450], ["M9", 157.840, 154.650], ["M9", 157.840, 157.850], ["M9", 157.840, 161.050], ["M9", 222.640, 148.250], ["M9", 222.640, 151.450], ["M9", 222.640, 154.650], ["M9", 222.640, 157.850], ["M9", 222.640, 161.050], ["M9", 229.840, 148.250], ["M9", 229.840, 151.450], ["M9", 229.840, 154.650], ["M9", 229.840, 157.850], ["M9", 229.840, 161.050], ["M9", 294.640, 148.250], ["M9", 294.640, 151.450], ["M9", 294.640, 154.650], ["M9", 294.640, 157.850], ["M9", 294.640, 161.050], ["M9", 301.840, 148.250], ["M9", 301.840, 151.450], ["M9", 301.840, 154.650], ["M9", 301.840, 157.850], ["M9", 301.840, 161.050], ["M9", 366.640, 148.250], ["M9", 366.640, 151.450], ["M9", 366.640, 154.650], ["M9", 366.640, 157.850], ["M9", 366.640, 161.050], ["M9", 373.840, 148.250], ["M9", 373.840, 151.450], ["M9", 373.840, 154.650], ["M9", 373.840, 157.850], ["M9", 373.840, 161.050], ["M9", 438.640, 148.250], ["M9", 438.640, 151.450], ["M9", 438.640, 154.650], ["M9", 438.640, 157.850], ["M9", 438.640, 161.050], ["M9", 445.840, 148.250], ["M9", 445.840, 151.450], ["M9", 445.840, 154.650], ["M9", 445.840, 157.850], ["M9", 445.840, 161.050], ["M9", 510.640, 148.250], ["M9", 510.640, 151.450], ["M9", 510.640, 154.650], ["M9", 510.640, 157.850], ["M9", 510.640, 161.050], ["M9", 517.840, 148.250], ["M9", 517.840, 151.450], ["M9", 517.840, 154.650], ["M9", 517.840, 157.850], ["M9", 517.840, 161.050], ["M9", 582.640, 148.250], ["M9", 582.640, 151.450], ["M9", 582.640, 154.650], ["M9", 582.640, 157.850], ["M9", 582.640, 161.050], ["M9", 589.840, 148.250], ["M9", 589.840, 151.450], ["M9", 589.840, 154.650], ["M9", 589.840, 157.850], ["M9", 589.840, 161.050]]
sources.VSS = [["M9", 46.640, 8.250], ["M9", 46.640, 11.450], ["M9", 46.640, 14.650], ["M9", 46.640, 17.850], ["M9", 46.640, 21.050], ["M9", 53.840, 8.250], ["M9", 53.840, 11.450], ["M9", 53.840, 14.650], ["M9", 53.840, 17.850], ["M9", 53.840, 21.050], ["M9", 118.640, 8.250], ["M9", 118.640, 11.450], ["M9", 118.640, 14.650], ["M9", 118.640, 17.850], ["M9", 118.640, 21.050], ["M9", 125.840, 8.250], ["M9", 125.840, 11.450], ["M9", 125.840, 14.650], ["M9", 125.840, 17.850], ["M9", 125.840, 21.050], ["M9", 190.640, 8.250], ["M9", 190.640, 11.450], ["M9", 190.640, 14.650], ["M9", 190.640, 17.850], ["M9", 190.640, 21.050], ["M9", 197.840, 8.250], ["M9", 197.840, 11.450], ["M9", 197.840, 14.650], ["M9", 197.840, 17.850], ["M9", 197.840, 21.050], ["M9", 262.640, 8.250], ["M9", 262.640, 11.450], ["M9", 262.640, 14.650], ["M9", 262.640, 17.850], ["M9", 262.640, 21.050], ["M9", 269.840, 8.250], ["M9", 269.840, 11.450], ["M9", 269.840, 14.650], ["M9", 269.840, 17.850], ["M9", 269.840, 21.050], ["M9", 334.640, 8.250], ["M9", 334.640, 11.450], ["M9", 334.640, 14.650], ["M9", 334.640, 17.850], ["M9", 334.640, 21.050], ["M9", 341.840, 8.250], ["M9", 341.840, 11.450], ["M9", 341.840, 14.650], ["M9", 341.840, 17.850], ["M9", 341.840, 21.050], ["M9", 406.640, 8.250], ["M9", 406.640, 11.450], ["M9", 406.640, 14.650], ["M9", 406.640, 17.850], ["M9", 406.640, 21.050], ["M9", 413.840, 8.250], ["M9", 413.840, 11.450], ["M9", 413.840, 14.650], ["M9", 413.840, 17.850], ["M9", 413.840, 21.050], ["M9", 478.640, 8.250], ["M9", 478.640, 11.450], ["M9", 478.640, 14.650], ["M9", 478.640, 17.850], ["M9", 478.640, 21.050], ["M9", 485.840, 8.250], ["M9", 485.840, 11.450], ["M9", 485.840, 14.650], ["M9", 485.840, 17.850], ["M9", 485.840, 21.050], ["M9", 550.640, 8.250], ["M9", 550.640, 11.450], ["M9", 550.640, 14.650], ["M9", 550.640, 17.850], ["M9", 550.640, 21.050], ["M9", 557.840, 8.250], ["M9", 557.840, 11.450], ["M9", 557.840, 14.650], ["M9", 557.840, 17.850], ["M9", 557.840, 21.050], ["M9", 10.640, 43.250], ["M9", 10.640, 46.450], ["M9", 10.640, 49.650], ["M9", 10.640, 52.850], ["M9", 10.640, 56.050], ["M9", 17.840, 43.250], ["M9", 17.840, 46.450], ["M9", 17.840, 49.650], ["M9", 17.840, 52.850], ["M9", 17.840, 56.050], ["M9", 82.640, 43.250], ["M9", 82.640, 46.450], ["M9", 82.640, 49.650], ["M9", 82.640, 52.850], ["M9", 82.640, 56.050], ["M9", 89.840, 43.250], ["M9", 89.840, 46.450], ["M9", 89.840, 49.650], ["M9", 89.840, 52.850], ["M9", 89.840, 56.050], ["M9", 154.640, 43.250], ["M9", 154.640, 46.450], ["M9", 154.640, 49.650], ["M9", 154.640, 52.850], ["M9", 154.640, 56.050], ["M9", 161.840, 43.250], ["M9", 161.840, 46.450], ["M9", 161.840, 49.650], ["M9", 161.840, 52.850], ["M9", 161.840, 56.050], ["M9", 226.640, 43.250], ["M9", 226.640, 46.450], ["M9", 226.640, 49.650], ["M9", 226.640, 52.850], ["M9", 226.640, 56.050], ["M9", 233.840, 43.250], ["M9", 233.840, 46.450], ["M9", 233.840, 49.650], ["M9", 233.840, 52.850], ["M9", 233.840, 56.050], ["M9", 298.640, 43.250], ["M9", 298.640, 46.450], ["M9", 298.640, 49.650], ["M9", 298.640, 52.850], ["M9", 298.640, 56.050], ["M9", 305.840, 43.250], ["M9", 305.840, 46.450], ["M9", 305.840, 49.650], ["M9", 305.840, 52.850], ["M9", 305.840, 56.050], ["M9", 370.640, 43.250], ["M9", 370.640, 46.450], ["M9", 370.640, 49.650], ["M9", 370.640, 52.850], ["M9", 370.640, 56.050], ["M9", 377.840, 43.250], ["M9", 377.840, 46.450], ["M9", 377.840, 49.650], ["M9", 377.840, 52.850], ["M9", 377.840, 56.050], ["M9", 442.640, 43.250], ["M9", 442.640, 46.450], ["M9", 442.640, 49.650], ["M9", 442.640, 52.850], ["M9", 442.640, 56.050], ["M9", 449.840, 43.250], ["M9", 449.840, 46.450], ["M9", 449.840, 49.650], ["M9", 449.840, 52.850], ["M9", 449.840, 56.050], ["M9", 514.640, 43.250], ["M9", 514.640, 46.450], ["M9", 514.640, 49.650], ["M9", 514.640, 52.850], ["M9", 514.640, 56.050], ["M9", 521.840, 43.250], ["M9", 521.840, 46.450], ["M9", 521.840, 49.650], ["M9", 521.840, 52.850], ["M9", 521.840, 56.050], ["M9", 586.640, 43.250], ["M9", 586.640, 46.450], ["M9", 586.640, 49.650], ["M9", 586.640, 52.850], ["M9", 586.640, 56.050], ["M9", 593.840, 43.250], ["M9", 593.840, 46.450], ["M9", 593.840, 49.650], ["M9", 593.840, 52.850], ["M9", 593.840, 56.050], ["M9", 46.640, 78.250], ["M9", 46.640, 81.450], ["M9", 46.640, 84.650], ["M9", 46.640, 87.850], ["M9", 46.640, 91.050], ["M9", 53.840, 78.250], ["M9", 53.840, 81.450], ["M9", 53.840, 84.650], ["M9", 53.840, 87.850], ["M9", 53.840, 91.050], ["M9", 118.640, 78.250], ["M9", 118.640, 81.450], ["M9", 118.640, 84.650], ["M9", 118.640, 87.850], ["M9", 118.640, 91.050], ["M9", 125.840, 78.250], ["M9", 125.840, 81.450], ["M9", 125.840, 84.650], ["M9", 125.840, 87.850], ["M9", 125.840, 91.050], ["M9", 190.640, 78.250], ["M9", 190.640, 81.450], ["M9", 190.640, 84.650], ["M9", 190.640, 87.850], ["M9", 190.640, 91.050], ["M9", 197.840, 78.250], ["M9", 197.840, 81.450], ["M9", 197.840, 84.650], ["M9", 197.840, 87.850], ["M9", 197.840, 91.050], ["M9", 262.640, 78.250], ["M9", 262.640, 81.450], ["M9", 262.640, 84.650], ["M9", 262.640, 87.850], ["M9", 262.640, 91.050], ["M9", 269.840, 78.250], ["M9", 269.840, 81.450], ["M9", 269.840, 84.650], ["M9", 269.840, 87.850], ["M9", 269.840, 91.050], ["M9", 334.640, 78.250], ["M9", 334.640, 81.450], ["M9", 334.640, 84.650], ["M9", 334.640, 87.850], ["M9", 334.640, 91.050], ["M9", 341.840, 78.250], ["M9", 341.840, 81.450], ["M9", 341.840, 84.650], ["M9", 341.840, 87.850], ["M9", 341.840, 91.050], ["M9", 406.640, 78.250], ["M9", 406.640, 81.450], ["M9", 406.640, 84.650], ["M9", 406.640, 87.850], ["M9", 406.640, 91.050], ["M9", 413.840, 78.250], ["M9", 413.840, 81.450], ["M9", 413.840, 84.650], ["M9", 413.840, 87.850], ["M9", 413.840, 91.050], ["M9", 478.640, 78.250], ["M9", 478.640, 81.450], ["M9", 478.640, 84.650], ["M9", 478.640, 87.850], ["M9", 478.640, 91.050], ["M9", 485.840, 78.250], ["M9", 485.840, 81.450], ["M9", 485.840, 84.650], ["M9", 485.840, 87.850], ["M9", 485.840, 91.050], ["M9", 550.640, 78.250], ["M9", 550.640, 81.450], ["M9", 550.640, 84.650], ["M9", 550.640, 87.850], ["M9", 550.640, 91.050], ["M9", 557.840, 78.250], ["M9", 557.840, 81.450], ["M9", 557.840, 84.650], ["M9", 557.840, 87.850], ["M9", 557.840, 91.050], ["M9", 10.640, 113.250], ["M9", 10.640, 116.450], ["M9", 10.640, 119.650], ["M9", 10.640, 122.850], ["M9", 10.640, 126.050], ["M9", 17.840, 113.250], ["M9", 17.840, 116.450], ["M9", 17.840, 119.650], ["M9", 17.840, 122.850], ["M9", 17.840, 126.050], ["M9", 82.640, 113.250], ["M9", 82.640, 116.450], ["M9", 82.640, 119.650], ["M9", 82.640, 122.850], ["M9", 82.640, 126.050], ["M9", 89.840, 113.250], ["M9", 89.840, 116.450], ["M9", 89.840, 119.650], ["M9", 89.840, 122.850], ["M9", 89.840, 126.050], ["M9", 154.640, 113.250], ["M9", 154.640, 116.450], ["M9", 154.640, 119.650], ["M9", 154.640, 122.850], ["M9", 154.640, 126.050], ["M9", 161.840, 113.250], ["M9", 161.840, 116.450], ["M9", 161.840, 119.650], ["M9", 161.840, 122.850], ["M9", 161.840, 126.050], ["M9", 226.640, 113.250], ["M9", 226.640, 116.450], ["M9", 226.640, 119.650], ["M9", 226.640, 122.850], ["M9", 226.640, 126.050], ["M9", 233.840, 113.250], ["M9", 233.840, 116.450], ["M9", 233.840, 119.650], ["M9", 233.840, 122.850], ["M9", 233.840, 126.050], ["M9", 298.640, 113.250], ["M9", 298.640, 116.450], ["M9", 298.640, 119.650], ["M9", 298.640, 122.850], ["M9", 298.640, 126.050], ["M9", 305.840, 113.250], ["M9", 305.840, 116.450], ["M9", 305.840, 119.650], ["M9", 305.840, 122.850], ["M9", 305.840, 126.050], ["M9", 370.640, 113.250], ["M9", 370.640, 116.450], ["M9", 370.640, 119.650], ["M9", 370.640, 122.850], ["M9", 370.640, 126.050], ["M9", 377.840, 113.250], ["M9", 377.840, 116.450], ["M9", 377.840, 119.650], ["M9", 377.840, 122.850], ["M9", 377.840, 126.050], ["M9", 442.640, 113.250], ["M9", 442.640, 116.450], ["M9", 442.640, 119.650], ["M9", 442.640, 122.850], ["M9", 442.640, 126.050], ["M9", 449.840, 113.250], ["M9", 449.840, 116.450], ["M9", 449.840, 119.650], ["M9", 449.840, 122.850], ["M9", 449.840, 126.050], ["M9", 514.640, 113.250], ["M9", 514.640, 116.450], ["M9", 514.640, 119.650], ["M9", 514.640, 122.850], ["M9", 514.640, 126.050], ["M9", 521.840, 113.250], ["M9", 521.840, 116.450], ["M9", 521.840, 119.650], ["M9", 521.840, 122.850], ["M9", 521.840, 126.050], ["M9", 586.640, 113.250], ["M9", 586.640, 116.450], ["M9", 586.640, 119.650], ["M9", 586.640, 122.850], ["M9", 586.640, 126.050], ["M9", 593.840, 113.250], ["M9", 593.840, 116.450], ["M9", 593.840, 119.650], ["M9", 593.840, 122.850], ["M9", 593.840, 126.050], ["M9", 46.640, 148.250], ["M9", 46.640, 151.450], ["M9", 46.640, 154.650], ["M9", 46.640, 157.850], ["M9", 46.640, 161.050], ["M9", 53.840, 148.250], ["M9", 53.840, 151.450], ["M9", 53.840, 154.650], ["M9", 53.840, 157.850], ["M9", 53.840, 161.050], ["M9", 118.640, 148.250], ["M9", 118.640, 151.450], ["M9", 118.640, 154.650], ["M9", 118.640, 157.850], ["M9", 118.640, 161.050], ["M9", 125.840, 148.250], ["M9", 125.840, 151.450], ["M9", 125.840, 154.650], ["M9", 125.840, 157.850], ["M9", 125.840, 161.050], ["M9", 190.640, 148.250], ["M9", 190.640, 151.450], ["M9", 190.640, 154.650], ["M9", 190.640, 157.850], ["M9", 190.640, 161.050], ["M9", 197.840, 148.250], ["M9", 197.840, 151.450], ["M9", 197.840, 154.650], ["M9", 197.840, 157.850], ["M9", 197.840, 161.050], ["M9", 262.640, 148.250], ["M9", 262.640, 151.450], ["M9", 262.640, 154.650], ["M9", 262.640, 157.850], ["M9", 262.640, 161.050], ["M9", 269.840, 148.250], ["M9", 269.840, 151.450], ["M9", 269.840, 154.650], ["M9", 269.840, 157.850], ["M9", 269.840, 161.050], ["M9", 334.640, 148.250], ["M9", 334.640, 151.450], ["M9", 334.640, 154.650], ["M9", 334.640, 157.850], ["M9", 334.640, 161.050], ["M9", 341.840, 148.250], ["M9", 341.840, 151.450], ["M9", 341.840, 154.650], ["M9", 341.840, 157.850], ["M9", 341.840, 161.050], ["M9", 406.640, 148.250], ["M9", 406.640, 151.450], ["M9", 406.640, 154.650], ["M9", 406.640, 157.850], ["M9", 406.640, 161.050], ["M9", 413.840, 148.250], ["M9", 413.840, 151.450], ["M9", 413.840, 154.650], ["M9", 413.840, 157.850], ["M9", 413.840, 161.050], ["M9", 478.640, 148.250], ["M9", 478.640, 151.450], ["M9", 478.640, 154.650], ["M9", 478.640, 157.850], ["M9", 478.640, 161.050], ["M9", 485.840, 148.250], ["M9", 485.840, 151.450], ["M9", 485.840, 154.650], ["M9", 485.840, 157.850], ["M9", 485.840, 161.050], ["M9", 550.640, 148.250], ["M9", 550.640, 151.450], ["M9", 550.640, 154.650], ["M9", 550.640, 157.850], ["M9", 550.640, 161.050], ["M9", 557.840, 148.250], ["M9", 557.840, 151.450], ["M9", 557.840, 154.650], ["M9", 557.840, 157.850], ["M9", 557.840, 161.050]]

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

