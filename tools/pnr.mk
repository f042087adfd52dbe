PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PNR_TOOL ?= laypnr
PNR_THREADS ?= 6
PNR_BUILD ?= build/pnr
PNR_SYNTH ?= build/synth
PNR_SDC_DIR ?= constraints
PNR_MODES ?= otu4 otu2 scan
PNR_IMAGES ?= doc

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# $(1) level, $(2) log name, $(3) script, $(4) more environment
define pnr_run
	@mkdir -p $(PNR_BUILD)/$(1)/reports $(PNR_BUILD)/$(1)/logs
	@cd $(PNR_ROOT) && start=$$(date +%s.%N) && \
	  PNR_DESIGN=$(1) PNR_OUT=$(PNR_BUILD)/$(1) PNR_THREADS=$(PNR_THREADS) PNR_SDC_DIR=$(PNR_SDC_DIR) \
	  PNR_SYNTH_DIR=$(PNR_SYNTH)/$(1) PNR_PARTITION_VIEWS=$(PNR_BUILD)/osux_port/views $(4) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit -log $(PNR_BUILD)/$(1)/logs/$(2).log flow/$(1)/$(3).tcl \
	    > $(PNR_BUILD)/$(1)/logs/$(2).out 2>&1 || { tail -20 $(PNR_BUILD)/$(1)/logs/$(2).log; exit 1; } ; \
	  end=$$(date +%s.%N) && \
	  awk -v stage=$(2) -v start=$$start -v end=$$end 'BEGIN { printf "%s\t%.1f\n", stage, end - start }' > $(PNR_BUILD)/$(1)/logs/$(2).time && \
	  grep -h '^\[flow\]' $(PNR_BUILD)/$(1)/logs/$(2).log | grep -v 'loaded\|saved' || true
endef

define pnr_level
$(PNR_BUILD)/$(1)/1_floorplan.odb: flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl flow/common/setup.tcl flow/common/macros.tcl $(wildcard $(PNR_SYNTH)/$(1)/*.v) $(2)
	$$(call pnr_run,$(1),1_floorplan,floorplan)

$(PNR_BUILD)/$(1)/2_scan_swap.odb: $(PNR_BUILD)/$(1)/1_floorplan.odb flow/$(1)/scan_swap.tcl flow/common/scan.tcl
	$$(call pnr_run,$(1),2_scan_swap,scan_swap)

$(PNR_BUILD)/$(1)/3_pdn.odb: $(PNR_BUILD)/$(1)/2_scan_swap.odb flow/$(1)/pdn.tcl
	$$(call pnr_run,$(1),3_pdn,pdn)

$(PNR_BUILD)/$(1)/4_global_place.odb: $(PNR_BUILD)/$(1)/3_pdn.odb flow/$(1)/global_place.tcl
	$$(call pnr_run,$(1),4_global_place,global_place)

$(PNR_BUILD)/$(1)/5_scan_chains.odb: $(PNR_BUILD)/$(1)/4_global_place.odb flow/$(1)/scan_chains.tcl flow/common/scan.tcl
	$$(call pnr_run,$(1),5_scan_chains,scan_chains)

$(PNR_BUILD)/$(1)/6_detail_place.odb: $(PNR_BUILD)/$(1)/5_scan_chains.odb flow/$(1)/detail_place.tcl
	$$(call pnr_run,$(1),6_detail_place,detail_place)

$(PNR_BUILD)/$(1)/reports/timing_%.tsv: $(PNR_BUILD)/$(1)/6_detail_place.odb flow/$(1)/timing.tcl flow/common/timing.tcl
	$$(call pnr_run,$(1),timing_$$*,timing,PNR_MODE=$$*)

pnr-$(1): $(foreach mode,$(PNR_MODES),$(PNR_BUILD)/$(1)/reports/timing_$(mode).tsv) $(PNR_IMAGES)/$(1)_placed.png
	@cat $$(filter %.tsv,$$^) | awk -F'\t' 'NR == 1 || $$$$1 != "level"' | column -t -s "$$$$(printf '\t')"
	@cat $(PNR_BUILD)/$(1)/logs/*.time | sort > $(PNR_BUILD)/$(1)/reports/runtime.tsv
	@column -t $(PNR_BUILD)/$(1)/reports/runtime.tsv

# cells vanish below a few pixels, so the picture is drawn fine and scaled down
$(PNR_IMAGES)/$(1)_placed.png: $(PNR_BUILD)/$(1)/6_detail_place.odb flow/common/image.tcl
	@cd $(PNR_ROOT) && QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_BUILD)/$(1)/6_detail_place.def \
	  IMAGE_LEFS="$(3)" IMAGE_FILE=$(PNR_BUILD)/$(1)/reports/placed.png IMAGE_RESOLUTION=$(4) \
	  openroad -no_splash -exit flow/common/image.tcl > $(PNR_BUILD)/$(1)/logs/image.log 2>&1 || { tail $(PNR_BUILD)/$(1)/logs/image.log; exit 1; }
	@cd $(PNR_ROOT) && magick $(PNR_BUILD)/$(1)/reports/placed.png -resize $(5) -colors 64 -strip PNG8:$$@

pnr-check-$(1):
	cd $(PNR_ROOT) && CHECK_LEVEL=$(1) CHECK_DEF=$(PNR_BUILD)/$(1)/6_detail_place.def CHECK_LEFS="$(3)" \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

pnr-early-$(1):
	cd $(PNR_ROOT) && signoff run -j $(PNR_THREADS) signoff/$(1).toml --early $(PNR_BUILD)/$(1)/6_detail_place.def

.PHONY: pnr-$(1) pnr-check-$(1) pnr-early-$(1)
endef

PNR_PORT_VIEWS := $(PNR_BUILD)/osux_port/views/osux_port.lef $(PNR_BUILD)/osux_port/views/osux_port_placed_ss.lib
PNR_SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

$(eval $(call pnr_level,osux_port,,,0.1,60%))
$(eval $(call pnr_level,osux_top,$(PNR_PORT_VIEWS),$(PNR_SRAM_LEFS) $(PNR_BUILD)/osux_port/views/osux_port.lef,0.25,50%))

$(PNR_PORT_VIEWS) &: $(PNR_BUILD)/osux_port/6_detail_place.odb flow/osux_port/views.tcl
	$(call pnr_run,osux_port,views,views)

pnr-osux_port: $(PNR_PORT_VIEWS)

pnr: pnr-osux_port pnr-osux_top
pnr-check: pnr-check-osux_port pnr-check-osux_top

.PHONY: pnr pnr-check
