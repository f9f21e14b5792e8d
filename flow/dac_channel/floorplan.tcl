# dac_channel floorplan

source $::env(PROJECT_DIR)/flow/common/regions.tcl
source $::env(PROJECT_DIR)/flow/common/pins.tcl
source $::env(PROJECT_DIR)/flow/common/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x2 - $core_x1}]

# swap to scan flops first, so that the regions hold the scan flops
# The swap makes each flop again, which drops the timing exceptions that named it, so the SDC is read again.
swap_to_scan_flops
read_sdc $::env(LEVEL_SDC)

# region fill targets
# Each region is sized from its own cells' area; the slack leaves room for hold buffers and the tree.
set band_fill 0.55
set bank_fill 0.62

# The port band is lower on the wide outline, and the trim code drivers that crowd into its east end
# overflowed the M3 tracks there at 55%, so it is filled to 50%.
set port_fill 0.50

# port band along the south edge
# The DAC port registers, the trim port registers and the bare observation and sysref capture registers
# sit in one band under their pins, so the DAC retimer sees a short, even clock and data spread.
set port_registers [port_registers [concat \
  [bus_bits dac_data 608] [bus_bits dac_trim 384] [bus_bits obs_phase 2] \
  [bus_bits obs_data 24] dac_sysref]]
set band_height [expr {[cell_area $port_registers] / $port_fill / $core_width}]
set band_top [row_floor [expr {$core_y1 + $band_height + 0.54}]]
make_region port_band [list $core_x1 $core_y1 $core_x2 $band_top] $port_registers

# FIFO along the north edge, but for its sysref capture register in the port band
set fifo [without [instances_matching {u_fifo.*}] $port_registers]
set fifo_height [expr {[cell_area $fifo] / $band_fill / $core_width}]
set fifo_bottom [row_floor [expr {$core_y2 - $fifo_height - 0.27}]]
make_region fifo [list $core_x1 $fifo_bottom $core_x2 $core_y2] $fifo

# correlation bank in the middle, shaped like the space between the bands
# The residual is registered eight times over to feed the accumulators in one cycle. The copies sit
# in a strip along the bank's middle, so no accumulator is more than half the bank's height away from
# a copy. Each copy feeds the accumulators above and below it, so their wires run straight up and
# down; packed in a square at the centre, they drew every wire to a few columns, which overflowed the
# vertical layers there.
set copy_fill 0.40
set bank [instances_matching {u_corr.*}]
set copies [instances_matching {u_residual.residual_copy*}]
set bank_area [expr {[cell_area $bank] / $bank_fill + [cell_area $copies] / $copy_fill}]
set middle_height [expr {$fifo_bottom - $band_top}]
set bank_height [expr {min($middle_height - 2.16, sqrt($bank_area * $middle_height / $core_width))}]
set bank_width [expr {min($core_width - 8.0, $bank_area / $bank_height)}]
set bank_x1 [expr {$core_x1 + ($core_width - $bank_width) / 2}]
set bank_x2 [expr {$bank_x1 + $bank_width}]
set bank_y1 [row_floor [expr {$band_top + ($middle_height - $bank_height) / 2}]]
set bank_y2 [row_floor [expr {$bank_y1 + $bank_height + 0.27}]]

# the copies' strip, and the bank above and below it
# The two regions share no area, since a cell of one standing in the other's box fails the
# placement check.
set copy_height [expr {[cell_area $copies] / $copy_fill / $bank_width}]
set copy_y1 [row_floor [expr {($bank_y1 + $bank_y2 - $copy_height) / 2}]]
set copy_y2 [row_floor [expr {$copy_y1 + $copy_height + 0.27}]]
make_region residual_copies [list $bank_x1 $copy_y1 $bank_x2 $copy_y2] $copies
make_region correlation_bank [list [list $bank_x1 $bank_y1 $bank_x2 $copy_y1] \
  [list $bank_x1 $copy_y2 $bank_x2 $bank_y2]] $bank
