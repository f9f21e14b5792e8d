# dac_backend layout settings

export DESIGN_NAME = dac_backend
export DESIGN_NICKNAME = dac_backend
export PLATFORM = asap7
export LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
export PARTITION_VIEWS = $(PROJECT_DIR)/build/dac_channel/views

# netlist and constraints
export VERILOG_FILES = $(PROJECT_DIR)/build/dac_backend/synth/dac_backend.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dac_backend.func.sdc
export LEVEL_SDC = $(SDC_FILE)

# libraries: RVT first (taps, ties, hold buffers), LVT and SLVT for repair
# The SRAMs have a typical view only, which stands in at both corners. The partitions come with a
# view for each corner.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/dac_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/dac_channel_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PARTITION_VIEWS)/dac_channel.lef
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/parasitics.tcl

# barred cells
# The platform sets its own list, so this one is an override. DFFHQx4 and DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

# floorplan
# The outline after the hold recovery (specification, Outline after the hold recovery): four partitions
# of 136.944 x 72.63 um in a row, 8.208 um apart, over a 3.24 um strip of port buffer rows along the
# south core edge. With the partition and SRAM footprints counted as macros, about 49,300 um2 of cells
# and macros fill 52% of the 94,892 um2 core (614 rows); the die is 3.51 times as wide as tall.
export DIE_AREA = 0 0 589.68 167.94
export CORE_AREA = 8.64 1.08 581.04 166.86
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export REMOVE_ABC_BUFFERS = 0
# Rows stop 1.08 um beside every macro, so the 8.2 um channels between partitions keep rows of 6 um,
# each with a tap at both ends. Without them no row spans the partitions' height, and the placement
# check of the sign-off tools stops on the gap (vector::_M_range_check in check_placement).
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# macros, pins, blockages and scan
# Macros and pins are placed by script while the floorplan is made; the flow then skips its own pin placer.
export FOOTPRINT_TCL = $(LEVEL_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/routing_blockages.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/after_global_place.tcl

# placement
# Ports are buffered by script after global placement, so that each DAC-side buffer stands straight
# under its partition pin; buffers put in before it would be taken out again by the placer's own
# clean-up.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree and repair
# cclk runs from its pin on a planned trunk along the north band, with a drop into each slice, and
# the tree builder builds only below the drops and behind the clock gates. Trunk nets and the upper
# levels of the trees route on M6 and M7. Each tap tree takes its partition's cclk pin early by the
# partition's own insertion, which its view states, and the taps are then brought to one mean. The
# SRAM clock pins stay off the tree while it is built and are hung on it afterwards. Port budgets
# follow the tree, so timing repair runs only after the SDC is read again with the tree built.
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export CTS_ARGS = -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export MIN_CLK_ROUTING_LAYER = M6
export HOLD_SLACK_MARGIN = 20
# Hold is repaired with the kit's hold buffers (flow/common/hold_repair.tcl). Most of the top's padded
# paths are the ingress inputs, whose 450 ps setup budget leaves room for their slower SS delay.
export HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
# Setup keeps 10 ps in hand, which hold repair may not spend: with none, the ingress paths came out of
# hold repair 2.6 ps short of setup at SS in the flow's final report and 0.3 ps short at sign-off, since
# their hold buffers take about three times their FF delay at SS.
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# routing
# Timing is repaired after global routing by the level's own step, setup first and then hold with the
# kit's hold buffers free for it alone, in place of the flow's repair of both at once. Antennas are
# repaired once after that with a margin, in place of the flow's repair without one.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/global_route_repair.tcl
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl

# GDS
# The kit's two-port register file has no layout, so its cell stays empty in the merged GDS.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/dac_channel/final/dac_channel.gds
export GDS_ALLOW_EMPTY = fake.*
