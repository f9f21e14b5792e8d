# Partition clock arriving late

# Clock every cclk register of u_ch1 at 700 ps, past the insertion limit and far behind the other
# partitions and the top, as a partition tree that was not tapped early by its own insertion would.
# The boundary hold and the cclk insertion and skew must fail.
set_clock_latency -clock cclk 700 [get_pins u_ch1/*/CLK]
