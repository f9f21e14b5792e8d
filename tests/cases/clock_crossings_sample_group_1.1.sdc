# Sample FIFO entry group of release 1.1

# Leave entry_lap out of the sources and rd_lap out of the readers, as release 1.1 did, so that their
# paths from cclk to dclk are timed as one cycle with both clocks' insertion.
set sample_entries [get_cells {u_fifo.entry_live* u_fifo.entry_ref* u_fifo.entry_mark*}]
set sample_readers [get_pins {u_fifo.rd_live*/D u_fifo.rd_ref*/D u_fifo.rd_aligned*/D u_fifo.mark_error*/D}]
set_max_delay 1000 -ignore_clock_latency -from $sample_entries -to $sample_readers
set_false_path -hold -from $sample_entries -to $sample_readers
