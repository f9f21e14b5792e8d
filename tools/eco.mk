# Pair mask ECO: synthesis of the patched RTL and the functional ECO on the routed top

ECO_DIR := $(BUILD)/eco/pair_mask
ECO_FILES = $(call design_files,dac_backend_pair_mask)
ECO_WORK := $(abspath $(ECO_DIR)/orfs)
ECO_RESULTS := $(ECO_WORK)/results/asap7/dac_backend/base
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/dac_backend/config.mk) WORK_HOME=$(ECO_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1
flow_setting = $(shell sed -n 's/^\(override \)\{0,1\}export $(1) = //p' flow/dac_backend/config.mk)
ECO_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# the patched sources come from eco-src
$(filter $(ECO_SRC)/%,$(ECO_FILES)): $(ECO_SRC)/patched ;

# synthesis of the patched RTL with the base script and settings
$(eval $(call stamp_rule,synth-pair_mask,$(ECO_FILES) constraints/dac_backend.func.sdc tools/synth.tcl))

$(ECO_DIR)/synth/dac_backend.v: $(call stamp,synth-pair_mask)
	@echo "synth-pair_mask: gatesyn on the patched RTL"
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	sed -E 's#(^|[{ "])(u_[a-z]+[0-9*]*)\.#\1\2/#g' constraints/dac_backend.func.sdc > $(ECO_DIR)/synth/dac_backend.gatesyn.sdc
	@set -o pipefail; \
	SYNTH_TOP=dac_backend SYNTH_OUT=$(ECO_DIR)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(ECO_FILES)" SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(dac_backend_SYNTH_LIBS)" \
	SYNTH_BLACKBOXES="$(dac_backend_BLACKBOXES)" SYNTH_KEEP="$(dac_backend_KEEP)" SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_RC=$(ASAP7)/setRC.tcl SYNTH_SDC=$(ECO_DIR)/synth/dac_backend.gatesyn.sdc \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(ECO_DIR)/synth/synth.log
	@echo "synth-pair_mask: wrote $@"

# the ECO's netlist: the patched synthesis with the routed top's flop kinds, scan inputs and chain ends
$(ECO_DIR)/target.v: $(ECO_DIR)/synth/dac_backend.v $(BUILD)/dac_backend/final/dac_backend.v scripts/eco_target.py
	$(PYTHON) scripts/eco_target.py --routed $(BUILD)/dac_backend/final/dac_backend.v --synth $< --top dac_backend \
	  --ports "scan_out[20]" "scan_out[21]" -o $@.new
	mv $@.new $@

# the layout ECO: netlist, placement, clock leaves, scan, routing and repair, from the routed top
$(eval $(call stamp_rule,eco-layout,$(ECO_DIR)/target.v $(BUILD)/dac_backend/final/dac_backend.def \
  tools/eco_layout.tcl $(wildcard flow/pair_mask/*.tcl) flow/common/scan.tcl flow/common/regions.tcl \
  flow/common/parasitics.tcl flow/dac_backend/fastroute.tcl constraints/dac_backend.func.sdc))

$(ECO_LAYOUT)/5_route.odb: $(call stamp,eco-layout)
	@echo "eco-layout: the ECO on the routed top"
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT)
	@set -o pipefail; SDC_USE=layout PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(ASAP7) ECO_OUT=$(ECO_LAYOUT) \
	ECO_SLOW_LIBS="$(SS_LIBS) $(call dac_backend_CORNER_MACROS,slow)" \
	ECO_FAST_LIBS="$(FF_LIBS) $(call dac_backend_CORNER_MACROS,fast)" \
	ECO_BASE_DB=$(dac_backend_RESULTS)/6_final.odb ECO_NETLIST=$(ECO_DIR)/target.v \
	LEVEL_SDC=constraints/dac_backend.func.sdc MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
	DONT_USE_CELLS="$(call flow_setting,DONT_USE_CELLS)" HOLD_CELLS="$(call flow_setting,HOLD_CELLS)" \
	SETUP_SLACK_MARGIN=$(call flow_setting,SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) \
	FILL_CELLS="$(ECO_FILL_CELLS)" \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) tools/eco_layout.tcl 2>&1 | tee $(ECO_LAYOUT)/eco.log
	@test -f $(ECO_LAYOUT)/5_route.odb || { echo "eco-layout: no routed database" >&2; exit 1; }

# metal fill, final report, extraction and GDS as for the base, then timing, the picture and the outputs
$(ECO_DIR)/final/dac_backend.def: $(ECO_LAYOUT)/5_route.odb
	@echo "eco-final: fill, extraction and GDS"
	rm -rf $(ECO_WORK) $(ECO_DIR)/final
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)/final
	cp $(ECO_LAYOUT)/5_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(dac_backend_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@set -o pipefail; SDC_USE=layout $(ECO_FLOW) do-finish do-gds 2>&1 | tee $(ECO_DIR)/final/flow.log
	@for corner in slow fast typical; do \
	  case $$corner in slow) libs="$(SS_LIBS) $(call dac_backend_CORNER_MACROS,slow)";; \
	    fast) libs="$(FF_LIBS) $(call dac_backend_CORNER_MACROS,fast)";; *) libs="$(TT_LIBS) $(call dac_backend_CORNER_MACROS,typical)";; esac; \
	  echo "eco-final: timing and clock trees at $$corner"; \
	  LEVEL=dac_backend ROUTED_DB=$(ECO_RESULTS)/6_final.odb ROUTED_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ROUTE_OUT=$(ECO_DIR)/final REPORT_CORNER=$$corner CORNER_LIBS="$$libs" \
	  LEVEL_SDC=constraints/dac_backend.func.sdc CLOCK_PORTS="$(dac_backend_CLOCK_PORTS)" PORT_BUSES="$(dac_backend_PORT_BUSES)" \
	  PORT_BITS="$(dac_backend_PORT_BITS)" PORT_REGISTER_WINDOW_PS=$(PORT_REGISTER_WINDOW_PS) PLATFORM_DIR=$(ASAP7) \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/report_routed.tcl \
	    > $(ECO_DIR)/final/report_$$corner.log 2>&1 || { tail -5 $(ECO_DIR)/final/report_$$corner.log; exit 1; }; \
	  tail -1 $(ECO_DIR)/final/report_$$corner.log; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final/dac_backend.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final/dac_backend.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/final/dac_backend.spef
	cp $(ECO_LAYOUT)/added.txt $(ECO_LAYOUT)/removed.txt $(ECO_DIR)/final/
	@echo "eco-final: picture, the cells that the routed top lacks marked"
	$(PYTHON) scripts/eco_picture.py --def $(ECO_RESULTS)/6_final.def --start $(BUILD)/dac_backend/final/dac_backend.def \
	  --lef $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) $(dac_backend_MACRO_LEFS) -o $(ECO_DIR)/final/dac_backend.png
	cp $(ECO_RESULTS)/6_final.def $@
	@echo "eco-final: wrote $@"

$(ECO_DIR)/final/dac_backend.gds $(ECO_DIR)/final/dac_backend.v: $(ECO_DIR)/final/dac_backend.def

# timing and abstract views of the ECO's top, one corner a session
$(ECO_DIR)/views/dac_backend.lef: $(ECO_DIR)/final/dac_backend.def flow/common/write_views.tcl
	rm -rf $(ECO_DIR)/views
	mkdir -p $(ECO_DIR)/views
	@for corner in slow fast typical; do \
	  case $$corner in slow) libs="$(SS_LIBS) $(call dac_backend_CORNER_MACROS,slow)";; \
	    fast) libs="$(FF_LIBS) $(call dac_backend_CORNER_MACROS,fast)";; *) libs="$(TT_LIBS) $(call dac_backend_CORNER_MACROS,typical)";; esac; \
	  echo "views-pair_mask: $$corner"; \
	  SDC_USE=view LEVEL=dac_backend VIEW_OUT=$(ECO_DIR)/views VIEW_CORNER=$$corner VIEW_LIBS="$$libs" \
	  VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	  VIEW_CLOSED_LAYERS="$(dac_backend_VIEW_CLOSED)" VIEW_BLOAT=$(dac_backend_VIEW_BLOAT) \
	  LEVEL_SDC=constraints/dac_backend.func.sdc PLATFORM_DIR=$(ASAP7) \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/write_views.tcl \
	    > $(ECO_DIR)/views/$$corner.log 2>&1 || { tail -5 $(ECO_DIR)/views/$$corner.log; exit 1; }; \
	done

.PHONY: synth-pair_mask eco-layout eco-pair_mask views-pair_mask
synth-pair_mask: $(ECO_DIR)/synth/dac_backend.v
eco-layout: $(ECO_LAYOUT)/5_route.odb
eco-pair_mask: $(ECO_DIR)/final/dac_backend.def
views-pair_mask: $(ECO_DIR)/views/dac_backend.lef

# equivalence of the ECO's routed netlist with the patched RTL, as for the base levels
$(eval $(call stamp_rule,equiv-pair_mask,$(ECO_DIR)/final/dac_backend.def $(ECO_FILES) tools/equiv_job.py tools/drop_port.py))

$(ECO_DIR)/equiv/passed: $(call stamp,equiv-pair_mask)
	@echo "equiv-pair_mask: reference from the patched RTL"
	rm -rf $(ECO_DIR)/equiv
	mkdir -p $(ECO_DIR)/equiv/in
	@$(GATESYN) ref --top dac_backend $(foreach lib,$(SS_LIBS) $(SRAM_LIBS),--lib $(lib)) \
	  $(foreach box,$(dac_backend_BLACKBOXES),--blackbox $(box)) --remove-port scan_out \
	  -o $(ECO_DIR)/equiv/in/reference.v $(ECO_FILES) > $(ECO_DIR)/equiv/reference.log 2>&1
	$(PYTHON) tools/drop_port.py scan_out $(ECO_DIR)/final/dac_backend.v $(ECO_DIR)/equiv/in/netlist.v
	cp -r $(ECO_DIR)/synth/stages $(ECO_DIR)/equiv/in/stages
	@$(PYTHON) tools/equiv_job.py --top dac_backend --clocks "$(dac_backend_CLOCKS)" --wall $(EQUIV_WALL_S) \
	  --threads $(THREADS) --libs "$(SS_LIBS) $(SRAM_LIBS)" --boxes > $(ECO_DIR)/equiv/job.yaml
	@echo "equiv-pair_mask: eqcheck"
	set -o pipefail; cd -P $(ECO_DIR)/equiv && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log
	touch $@
	@echo "equiv-pair_mask: passed"

.PHONY: equiv-pair_mask
equiv-pair_mask: $(ECO_DIR)/equiv/passed
