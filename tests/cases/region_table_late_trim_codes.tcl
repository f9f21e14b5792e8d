# Trim code registers clocked late

# Clock the trim code registers behind their gate at 400 ps, so the trim codes' insertion must
# exceed the 350 ps limit of a dclk region.
set_clock_latency -clock dclk 400 [get_pins u_trim.code*/CLK]
