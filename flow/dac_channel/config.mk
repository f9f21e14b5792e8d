# dac_channel layout settings

export DESIGN_NAME = dac_channel
export DESIGN_NICKNAME = dac_channel
export PLATFORM = asap7
export LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

# netlist and constraints
# The netlist comes from synthesis; the flow starts from its copy in the results folder.
export VERILOG_FILES = $(PROJECT_DIR)/build/dac_channel/synth/dac_channel.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dac_channel.func.sdc
export LEVEL_SDC = $(SDC_FILE)

# libraries: RVT first (taps, ties, hold buffers), LVT and SLVT for repair
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/parasitics.tcl

# barred cells
# The platform sets its own list, so this one is an override. DFFHQx4 and DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

# floorplan
# The outline after the hold recovery (specification, Outline after the hold recovery): 5,515 um2 of
# routed cells fill 58% of a core of 134.784 x 70.47 um (312 steps of 0.432 um, 261 rows), narrowed so
# that the top keeps about 3.5:1. The width stays a multiple of 0.432 um, the common step of the sites
# and the M3 and M5 tracks, so the top keeps its pins on track.
export DIE_AREA = 0 0 136.944 72.63
export CORE_AREA = 1.08 1.08 135.864 71.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export REMOVE_ABC_BUFFERS = 0

# pins, regions and scan
# Pins are placed by script while the floorplan is made; the flow then skips its own pin placer.
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_chains.tcl

# placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree and repair
# One skew bound serves both clocks, and the tree is built for balance alone (no skew spent on
# timing), so the port band lands at the mean of all dclk registers and the write side keeps its
# 40 ps. Port budgets follow the tree, so timing repair runs only after the SDC is read again with the
# tree built.
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export CTS_ARGS = -max_skew 20 -no_timing
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
# The hold margin covers the error of the repair's global route estimate against sign-off's extraction
# (run record Hold repair of the partition and its margin): at 12 ps sign-off keeps about +3.5 ps at FF,
# and half of the hold buffers of a 20 ps margin, nearly all on scan inputs, are saved.
export HOLD_SLACK_MARGIN = 12
# Hold is repaired after the clock tree too: the placement estimate of this level's clock wires is close
# to their global routes (a repair there met 53 endpoints short of the margin, against 810 after the
# tree), and buffers placed before global routing leave the routes room for them.
export HOLD_REPAIR_AFTER_CTS = 1
# The kit's hold buffers stay barred here (flow/common/hold_repair.tcl): the padded paths are mostly the
# DAC core side inputs, whose hold needs the FF insertion (about 150 ps) while setup leaves about 500 ps
# at SS. Padded with hold buffers, dac_sysref took 590 ps at SS, and its setup constraint in the
# partition's timing view rose from 243 to 450 ps, which the top then missed by 7 ps.
export SETUP_SLACK_MARGIN = 0
# Cells that setup repair left in LVT or SLVT go back to RVT after the repair on the global routes
# wherever every path through them keeps 15 ps on those routes (flow/common/vt_recovery.tcl), which the
# final extraction reads a few ps better.
export VT_RECOVERY_SETUP_MARGIN = 15
# Cells on the output paths go back only where those keep 70 ps, which the top spends on its wires and
# buffers: obs_phase has about 40 ps in the partition, and the top missed it by 20 ps once those paths
# were sized down as well.
export VT_RECOVERY_OUTPUT_MARGIN = 70
# A second setup repair gives the slack beyond its target to power, output paths held (the layout tool's
# repair settings, in the tools folder).
export REPAIR_FOR_POWER = 1
export TNS_END_PERCENT = 100

# routing
# Timing is repaired after global routing by the level's own step, setup first and then hold with the
# kit's hold buffers free for it alone, in place of the flow's repair of both at once. Antennas are
# repaired once after that with a margin, in place of the flow's repair without one.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/global_route_repair.tcl
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
