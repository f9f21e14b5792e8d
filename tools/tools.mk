# Synthesis, layout, partition views and equivalence

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 8
EQUIV_WALL_S ?= 3600

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(ASAP7)/lib/NLDM

# standard cells, RVT first
VTS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VTS),$(sort $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))
SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)
TT_LIBS := $(call corner_libs,TT)
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# SRAMs, with a typical view only
SRAM_LIBS := $(ASAP7_LIBS)/fakeregfile_64x64.lib $(ASAP7_LIBS)/fakeram_256x64.lib
SRAM_LEFS := $(ASAP7)/lef/fakeregfile_64x64.lef $(ASAP7)/lef/fakeram_256x64.lef

# sources of each level, from its design description
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
dac_channel_FILES ?= $(call design_files,dac_channel)
dac_backend_FILES ?= $(call design_files,dac_backend)

# units kept as modules, so that the flat netlist names every cell after its unit
# Inside gatesyn a kept module's cells are named across a /, where the flat netlist has a dot, so
# gatesyn reads a copy of the SDC with the first dot of each unit name changed.
dac_channel_KEEP := ch_fifo ch_remap ch_replica ch_residual ch_corr ch_trim ch_ctrl
dac_backend_KEEP := top_ingress top_refdelay top_boundary top_learn top_packet top_chanif

# macros of each level
# The partition is a black box in the top's synthesis, which times its outputs from 0.4 of the period
# and its inputs due at 0.6, so that the top synthesizes before the partition is laid out. The top's
# layout reads the partition's views.
PARTITION_VIEWS := $(BUILD)/dac_channel/views
dac_channel_BLACKBOXES :=
dac_channel_SYNTH_LIBS :=
dac_channel_MACRO_LIBS :=
dac_channel_MACRO_LEFS :=
dac_channel_NEEDS :=
dac_backend_BLACKBOXES := dac_channel
dac_backend_SYNTH_LIBS := $(SRAM_LIBS)
dac_backend_MACRO_LIBS := $(SRAM_LIBS) $(PARTITION_VIEWS)/dac_channel_slow.lib
dac_backend_MACRO_LEFS := $(SRAM_LEFS) $(PARTITION_VIEWS)/dac_channel.lef
dac_backend_NEEDS := $(PARTITION_VIEWS)/dac_channel.lef

dac_channel_CLOCKS := cclk dclk
dac_backend_CLOCKS := cclk dclk0 dclk1 dclk2 dclk3
dac_channel_PICTURE_RESOLUTION := 0.08
dac_backend_PICTURE_RESOLUTION := 0.25

# --------------------------------------------------------------------------------------------------
# synthesis: build/LEVEL/synth/LEVEL.v and LEVEL.sdc, the stages for equivalence, reports

define synth_rules
$(BUILD)/$(1)/synth/$(1).v: $$($(1)_FILES) constraints/$(1).func.sdc tools/synth.tcl
	@echo "synth-$(1): gatesyn on $$(words $$($(1)_FILES)) files"
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth
	sed -E 's#(^|[{ "])(u_[a-z]+[0-9*]*)\.#\1\2/#g' constraints/$(1).func.sdc > $(BUILD)/$(1)/synth/$(1).gatesyn.sdc
	@set -o pipefail; \
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$$($(1)_FILES)" SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$$($(1)_SYNTH_LIBS)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_KEEP="$$($(1)_KEEP)" SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_RC=$(ASAP7)/setRC.tcl SYNTH_SDC=$(BUILD)/$(1)/synth/$(1).gatesyn.sdc \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(BUILD)/$(1)/synth/synth.log
	cp constraints/$(1).func.sdc $(BUILD)/$(1)/synth/$(1).sdc
	@echo "synth-$(1): wrote $$@"

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

$(eval $(call synth_rules,dac_channel))
$(eval $(call synth_rules,dac_backend))

# --------------------------------------------------------------------------------------------------
# layout through detailed placement: build/LEVEL/place/LEVEL.def and LEVEL.v, timing reports,
# summary.txt and LEVEL.png
#
# The flow's synthesis step is skipped: the netlist and SDC are copied into its results folder and
# marked old (-o), so that make does not run synthesis again. The DEF takes its name only once the
# checks and the picture have passed.

define place_rules
$(1)_WORK := $(abspath $(BUILD)/$(1)/orfs)
$(1)_RESULTS := $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$$($(1)_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1 \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

$(BUILD)/$(1)/place/$(1).def: $(BUILD)/$(1)/synth/$(1).v $$($(1)_NEEDS) $(wildcard flow/$(1)/* flow/common/*) \
  constraints/$(1).func.sdc
	@echo "place-$(1): floorplan, power grid, scan, global and detailed placement"
	rm -rf $$($(1)_WORK) $(BUILD)/$(1)/place
	mkdir -p $$($(1)_RESULTS) $(BUILD)/$(1)/place
	cp $(BUILD)/$(1)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	cp $(BUILD)/$(1)/synth/$(1).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	@set -o pipefail; SDC_USE=layout $$($(1)_FLOW) $$($(1)_RESULTS)/3_5_place_dp.odb 2>&1 \
	  | tee $(BUILD)/$(1)/place/flow.log
	@echo "place-$(1): timing, utilization and floorplan checks"
	@set -o pipefail; \
	LEVEL=$(1) PLACED_DB=$$($(1)_RESULTS)/3_5_place_dp.odb PLACE_OUT=$(BUILD)/$(1)/place \
	LEVEL_SDC=constraints/$(1).func.sdc SS_LIBS="$(SS_LIBS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	PLATFORM_DIR=$(ASAP7) $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/report_placed.tcl \
	  2>&1 | tee $(BUILD)/$(1)/place/report.log
	@echo "place-$(1): picture"
	@QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/place/$(1).new.def \
	LEFS="$(CELL_LEFS) $$($(1)_MACRO_LEFS)" PICTURE=$(BUILD)/$(1)/place/$(1).png \
	RESOLUTION=$$($(1)_PICTURE_RESOLUTION) \
	$(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1
	mv $(BUILD)/$(1)/place/$(1).new.def $$@
	@echo "place-$(1): wrote $$@"

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/place/$(1).def
endef

$(eval $(call place_rules,dac_channel))
$(eval $(call place_rules,dac_backend))

# --------------------------------------------------------------------------------------------------
# partition views for the top: build/dac_channel/views/dac_channel.lef and a Liberty view a corner
#
# Each view is written in a session of its own, from the SDC without driving cells. Until the
# partition is routed they come from its placed database, without a clock tree, and are estimates.

VIEW_DB ?= $(dac_channel_RESULTS)/3_5_place_dp.odb
slow_LIBS := $(SS_LIBS)
fast_LIBS := $(FF_LIBS)
typical_LIBS := $(TT_LIBS)

$(PARTITION_VIEWS)/dac_channel.lef: $(BUILD)/dac_channel/place/dac_channel.def flow/common/write_views.tcl
	@echo "views-dac_channel: abstract and timing views from $(notdir $(VIEW_DB))"
	rm -rf $(PARTITION_VIEWS)
	mkdir -p $(PARTITION_VIEWS)
	@for corner in slow fast typical; do \
	  case $$corner in slow) libs="$(slow_LIBS)";; fast) libs="$(fast_LIBS)";; *) libs="$(typical_LIBS)";; esac; \
	  echo "views-dac_channel: $$corner"; \
	  SDC_USE=view LEVEL=dac_channel VIEW_OUT=$(PARTITION_VIEWS) VIEW_CORNER=$$corner VIEW_LIBS="$$libs" \
	  VIEW_DB=$(VIEW_DB) LEVEL_SDC=constraints/dac_channel.func.sdc PLATFORM_DIR=$(ASAP7) \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/write_views.tcl \
	    > $(PARTITION_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	@echo "views-dac_channel: wrote $(PARTITION_VIEWS)"

.PHONY: views-dac_channel
views-dac_channel: $(PARTITION_VIEWS)/dac_channel.lef

# --------------------------------------------------------------------------------------------------
# equivalence of the placed netlist with the RTL: build/LEVEL/equiv/report.json and passed
#
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. Scan is held off and the scan outputs are compared on neither
# side. At the top the partitions stay black boxes on both sides, compared at their pins; each is
# proved at its own level. Only exit 0 passes, and only then is equiv/passed written.

define equiv_rules
$(BUILD)/$(1)/equiv/passed: $(BUILD)/$(1)/place/$(1).def
	@echo "equiv-$(1): reference from the RTL"
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	@$(GATESYN) ref --top $(1) $$(foreach lib,$(SS_LIBS) $(SRAM_LIBS),--lib $$(lib)) \
	  $$(foreach box,$$($(1)_BLACKBOXES),--blackbox $$(box)) --remove-port scan_out \
	  -o $(BUILD)/$(1)/equiv/in/reference.v $$($(1)_FILES) > $(BUILD)/$(1)/equiv/reference.log 2>&1
	$(PYTHON) tools/drop_port.py scan_out $(BUILD)/$(1)/place/$(1).v $(BUILD)/$(1)/equiv/in/netlist.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages
	@$(PYTHON) tools/equiv_job.py --top $(1) --clocks "$$($(1)_CLOCKS)" --wall $(EQUIV_WALL_S) \
	  --threads $(THREADS) --libs "$(SS_LIBS) $(SRAM_LIBS)" $$(if $$($(1)_BLACKBOXES),--boxes) \
	  > $(BUILD)/$(1)/equiv/job.yaml
	@echo "equiv-$(1): eqcheck"
	set -o pipefail; cd -P $(BUILD)/$(1)/equiv && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log
	touch $$@
	@echo "equiv-$(1): passed"

.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/equiv/passed
endef

$(eval $(call equiv_rules,dac_channel))
$(eval $(call equiv_rules,dac_backend))
