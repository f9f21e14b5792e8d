# Project checks on the layout files: utilization, threshold mix, channels and M7 tracks

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECKS ?= $(BUILD)/checks
COUNT_PLATFORM := $(FLOW_HOME)/platforms/asap7
COUNT_LEFS = $(COUNT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(COUNT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(COUNT_PLATFORM)/lef/fakeregfile_64x64.lef $(COUNT_PLATFORM)/lef/fakeram_256x64.lef \
  $(BUILD)/dac_channel/views/dac_channel.lef

# the hand-off DEF of a level once it exists, which carries the routing blockages, else the routed
# DEF, else the placed one, unless LEVEL_COUNT_DEF names one
dac_channel_COUNT_DEF ?=
dac_backend_COUNT_DEF ?=
dac_channel_COUNT_STAGE ?=
dac_backend_COUNT_STAGE ?=
count_def = $(or $($(1)_COUNT_DEF),$(firstword $(wildcard $(BUILD)/$(1)/views/$(1).def $(BUILD)/$(1)/final/$(1).def) $(BUILD)/$(1)/place/$(1).def))
count_stage = $(or $($(1)_COUNT_STAGE),$(if $(wildcard $(BUILD)/$(1)/views/$(1).def $(BUILD)/$(1)/final/$(1).def),routed,placed))

.PHONY: level-counts level-counts-case
level-counts:
	mkdir -p $(CHECKS)/counts
	@status=0; \
	$(PYTHON) scripts/level_counts.py --level dac_channel --def $(call count_def,dac_channel) \
	  --stage $(call count_stage,dac_channel) --config flow/dac_channel/config.mk --lef $(COUNT_LEFS) \
	  --out $(CHECKS)/counts/dac_channel.txt || status=1; \
	$(PYTHON) scripts/level_counts.py --level dac_backend --def $(call count_def,dac_backend) \
	  --stage $(call count_stage,dac_backend) --config flow/dac_backend/config.mk --lef $(COUNT_LEFS) \
	  --partition-def $(call count_def,dac_channel) $(if $(wildcard $(BUILD)/dac_backend/place/dac_backend.def),--reserve-def $(BUILD)/dac_backend/place/dac_backend.def) \
	  --out $(CHECKS)/counts/dac_backend.txt || status=1; \
	exit $$status

# The same count on settings whose core is too narrow for the top's cells and macros must fail.
level-counts-case:
	@echo "level-counts-case: the top on a core 100 um narrower must fail"
	mkdir -p $(CHECKS)/counts
	if $(PYTHON) scripts/level_counts.py --level dac_backend --def $(call count_def,dac_backend) \
	  --stage $(call count_stage,dac_backend) --config tests/cases/dac_backend_narrow_core.mk --lef $(COUNT_LEFS) \
	  --out $(CHECKS)/counts/dac_backend_case.txt > $(CHECKS)/counts/dac_backend_case.log; then \
	  echo "level-counts-case: the narrow core passed" >&2; exit 1; fi
	grep "FAIL utilization_pct" $(CHECKS)/counts/dac_backend_case.log
	@echo "level-counts-case: the narrow core was refused"

# every project check, and every check once on its bad input
# Run them one at a time: the timing sessions use two threads each, side by side.
.PHONY: checks checks-cases
checks: scan-flush-dac_channel scan-flush-dac_backend reset-known flat-timing region-table level-counts
checks-cases: scan-flush-case reset-known-case flat-timing-case region-table-case level-counts-case
