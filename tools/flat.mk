FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_TOOL ?= laypnr
FLAT_THREADS ?= 1
FLAT_TOP_DIR ?= build/pnr/osux_top
FLAT_PORT_DIR ?= build/pnr/osux_port
FLAT_DIR ?= build/flat/pnr
FLAT_MODES ?= otu4 otu2 scan
FLAT_CORNERS ?= ss ff
FLAT_SDC_DIR ?= constraints
FLAT_TOP_REFERENCE ?= $(FLAT_TOP_DIR)/reports
FLAT_PORT_REFERENCE ?= $(FLAT_PORT_DIR)/reports
# 1 times the top's nets without wires where the top has no SPEF yet; every report then says so
FLAT_NO_TOP_SPEF ?=
FLAT_CLOCK_ARGS ?=

FLAT_TABLES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).tsv))
FLAT_INPUTS := $(FLAT_TOP_DIR)/final.v $(FLAT_PORT_DIR)/final.v $(wildcard $(FLAT_TOP_DIR)/final*.spef) \
  $(wildcard $(FLAT_PORT_DIR)/final*.spef) scripts/flat_timing.tcl scripts/flat/partition_exceptions.tcl

# one session for each mode and corner, so that each corner's views and latencies stay apart; run with make -j
# $(1) mode, $(2) corner
define flat_session
$(FLAT_DIR)/$(1)_$(2).tsv: $(FLAT_INPUTS) $(FLAT_SDC_DIR)/osux_top_$(1).sdc $(FLAT_SDC_DIR)/osux_port_$(1).sdc
	@mkdir -p $(FLAT_DIR)/logs
	@cd $(FLAT_ROOT) && rm -f $$@ && \
	  FLAT_TOP=$(FLAT_TOP_DIR) FLAT_PORT=$(FLAT_PORT_DIR) FLAT_OUT=$(FLAT_DIR) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
	  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) \
	  FLAT_TOP_REFERENCE=$(FLAT_TOP_REFERENCE) FLAT_PORT_REFERENCE=$(FLAT_PORT_REFERENCE) \
	  /usr/bin/time -f "$(1)_$(2) %e s %M kB" -o $(FLAT_DIR)/logs/$(1)_$(2).time \
	  $(FLAT_TOOL) -threads $(FLAT_THREADS) -no_splash -exit -log $(FLAT_DIR)/logs/$(1)_$(2).log scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/logs/$(1)_$(2).out 2>&1 || { grep '^\[flat\]' $(FLAT_DIR)/logs/$(1)_$(2).out | tail -5; exit 1; } ; \
	  grep '^\[flat\] done' $(FLAT_DIR)/logs/$(1)_$(2).out && cat $(FLAT_DIR)/logs/$(1)_$(2).time
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

$(FLAT_DIR)/summary.txt: $(FLAT_TABLES) scripts/flat/summary.py
	cd $(FLAT_ROOT) && python3 scripts/flat/summary.py $(FLAT_DIR) > $@ && cat $@

flat-timing: $(FLAT_DIR)/summary.txt

flat-clock: $(FLAT_TABLES)
	cd $(FLAT_ROOT) && set -o pipefail && python3 scripts/check_clock_tree.py --top $(FLAT_TOP_DIR) --port $(FLAT_PORT_DIR) \
	  --flat $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) $(FLAT_CLOCK_ARGS) | tee $(FLAT_DIR)/clock_check.txt

.PHONY: flat-timing flat-clock
