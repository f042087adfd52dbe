SHELL := /bin/bash
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/pnr.mk
include tools/flat.mk
include scripts/views/views.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
LEVELS := osux_port osux_top

.PHONY: all model sim bench bench-top bench-port coverage coverage-top coverage-port mutants early check bad-inputs \
  equiv ci signoff clean

all: synth pnr

# model checks of the slot and queue protocol, outside CI
model:
	model/run_models.sh

# the testbench outside signoff, every run
sim:
	tb/run_bench.sh

# sign-off groups that need only the sources
bench: bench-top bench-port

bench-top:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/osux_top.toml --only lock,design,bench --out build/signoff/bench-top

bench-port:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/osux_port.toml --only lock,design,bench --out build/signoff/bench-port

coverage: coverage-top coverage-port

coverage-top:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/osux_top.toml --only coverage --out build/signoff/coverage-top

coverage-port:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/osux_port.toml --only coverage --out build/signoff/coverage-port

mutants:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/osux_top.toml --only mutants --out build/signoff/mutants-top

# constraints and taps on the placed layouts
early: pnr-early-osux_port pnr-early-osux_top

# floorplan and scan targets on the placed layouts
check: pnr-check

# each own check once on an input that must fail it
bad-inputs:
	scripts/bad_inputs.sh

# equivalence of each level's synthesized netlist with its rtl, and of the routed partition; the routed
# top (equiv-routed-top) needs the top's layout
equiv:
	$(MAKE) --no-print-directory equiv-port equiv-top equiv-routed-port

ci:
	.ci/run

# From a clean checkout: both levels synthesized and laid out to GDS, every sign-off check at both
# levels (the partition first, since the top's run reads its report), the own checks (floorplan and scan
# targets, SLVT share, four-state reset, scan shift, flat timing and the clock trees across the
# hierarchy), then the hand-off views read back against these very runs. Every part runs, and the
# target fails if any part failed.
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory pnr
	status=0; \
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml || status=1; done; \
	$(MAKE) --no-print-directory check vt-share xcheck-port xcheck-top scan-sim || status=1; \
	$(MAKE) --no-print-directory -j3 flat-timing flat-clock || status=1; \
	$(MAKE) --no-print-directory views views-check VIEWS_REFERENCE="$(foreach level,$(LEVELS),build/signoff/$(level)/report.json)" || status=1; \
	exit $$status

clean:
	rm -rf build/synth build/pnr build/signoff build/bench build/model build/views build/views_bad

.PHONY: xcheck-port xcheck-top vt-share

# four-state reset check of each level on the rtl and the netlists
xcheck-port: $(SYNTH_DIR)/osux_port/osux_port.v
	XCHECK_PORT_NETLIST=$< scripts/xcheck/run_xcheck.sh port

xcheck-top: $(SYNTH_DIR)/osux_port/osux_port.v $(SYNTH_DIR)/osux_top/osux_top.v
	XCHECK_PORT_NETLIST=$(word 1,$^) XCHECK_TOP_NETLIST=$(word 2,$^) scripts/xcheck/run_xcheck.sh top

# slvt share of each level
vt-share: $(SYNTH_DIR)/osux_port/osux_port.v $(SYNTH_DIR)/osux_top/osux_top.v
	mkdir -p build/vt
	scripts/check_vt_share.py $(word 1,$^) --report build/vt/osux_port.txt
	scripts/check_vt_share.py $(word 2,$^) --report build/vt/osux_top.txt

# netlist simulations: scan shift through every chain, and the rate switch at the clock multiplexers
.PHONY: scan-sim scan-sim-bad mux-sim mux-sim-sdf mux-sim-bad mux-exit
SIM_PORT_NETLIST ?= build/pnr/osux_port/final.v
SIM_TOP_NETLIST ?= build/pnr/osux_top/final.v
SIM_PORT_REPORT ?= build/pnr/osux_port/reports/scan_chains.tsv
SIM_TOP_REPORT ?= build/pnr/osux_top/reports/scan_chains.tsv
SIM_TOP_ODB ?= build/pnr/osux_top/final.odb
SIM_TOP_SDF ?= build/mux_sim/sdf/osux_top_otu4_tt.sdf

scan-sim:
	scripts/scan_sim/run_scan_sim.sh port port $(SIM_PORT_NETLIST) "" $(SIM_PORT_REPORT)
	scripts/scan_sim/run_scan_sim.sh top top $(SIM_PORT_NETLIST) $(SIM_TOP_NETLIST) $(SIM_TOP_REPORT)

scan-sim-bad:
	scripts/scan_sim/run_bad_inputs.sh $(SIM_PORT_NETLIST) $(SIM_TOP_NETLIST)

mux-sim:
	scripts/mux_sim/run_mux_sim.sh zero_delay $(SIM_TOP_NETLIST) stub

$(SIM_TOP_SDF): $(SIM_TOP_ODB) scripts/mux_sim/write_sdf.tcl
	mkdir -p $(@D)
	PNR_DESIGN=osux_top PNR_OUT=$(@D) SDF_ODB=$< SDF_FILE=$@ tools/netlist_sim.sh sdf scripts/mux_sim/write_sdf.tcl $(@D)/write_sdf.log

mux-sim-sdf: $(SIM_TOP_SDF)
	scripts/mux_sim/run_mux_sim.sh sdf_max $(SIM_TOP_NETLIST) stub $(SIM_TOP_SDF)

mux-sim-bad:
	scripts/mux_sim/run_bad_inputs.sh $(SIM_TOP_NETLIST)

# the RTL multiplexer alone, leaving scan mode at 1,000 phases of its clocks
mux-exit:
	scripts/mux_sim/run_mux_exit.sh

# rate switch under traffic, with core resets while every port runs at 10G, on the routed netlists of both
# levels, at zero delay and with the delays of the routed layouts at each corner of RATE_SIM_CORNERS (make -j3
# runs the corners side by side)
.PHONY: rate-sim rate-sim-sdf rate-sim-bad
SIM_PORT_ODB ?= build/pnr/osux_port/final.odb
SIM_PORT_SPEF ?= build/pnr/osux_port/final.spef
SIM_TOP_SPEF ?= build/pnr/osux_top/final_otu4_CORNER.spef
RATE_SIM_DIR ?= build/rate_sim
RATE_SIM_CORNERS ?= tt
RATE_SIM_ARGS ?= +test=rate_switch +together_ns=2000 +core_resets=4

rate-sim:
	scripts/rate_sim/run_rate_sim.sh zero_delay $(SIM_TOP_NETLIST) $(SIM_PORT_NETLIST) -- $(RATE_SIM_ARGS)

rate-sim-sdf: $(addprefix rate-sim-sdf-,$(RATE_SIM_CORNERS))

# the SDF is written by the script, not by a rule, so that make never reaches for the layout's own rules
rate-sim-sdf-%:
	scripts/rate_sim/write_sdfs.sh $* $(RATE_SIM_DIR)/sdf/$* $(SIM_TOP_ODB) $(subst CORNER,$*,$(SIM_TOP_SPEF)) \
	  $(SIM_PORT_ODB) $(SIM_PORT_SPEF)
	scripts/rate_sim/run_rate_sim.sh sdf_$* $(SIM_TOP_NETLIST) $(SIM_PORT_NETLIST) $(RATE_SIM_DIR)/sdf/$* -- $(RATE_SIM_ARGS)

rate-sim-bad:
	scripts/rate_sim/run_bad_inputs.sh $(SIM_TOP_NETLIST) $(SIM_PORT_NETLIST) -- $(RATE_SIM_ARGS)

# the bench's run head_last with a probe bound into every port_in (outside the sign-off list and CI);
# the bench's list runs in the four-state simulator with the RTL assertions on, outside CI:
# four-state runs the committed bench, and fails while two of its runs leave calendars
# unwritten; four-state-calendar runs a copy that writes them as the interface asks
.PHONY: four-state four-state-calendar
four-state:
	FOUR_STATE_CALENDAR=0 scripts/four_state/run_list.sh

four-state-calendar:
	FOUR_STATE_CALENDAR=1 scripts/four_state/run_list.sh

# head-last-mutant builds the mutant drawn at port_in's next_last into u_port_in4 and must fail
.PHONY: head-last head-last-mutant
head-last:
	MUTANT=0 scripts/head_last/run_head_last.sh head_last

head-last-mutant:
	@MUTANT=1 scripts/head_last/run_head_last.sh head_last; \
	log=$${HEAD_LAST_BUILD:-build/head_last}/mutant1/bench/test=head_last.log; \
	if grep -q "head_last_probe [^ ]*u_port_in4[^ ]*: a sixth that is not the last waited" "$$log" 2>/dev/null; then \
	  echo "head-last-mutant: the probe failed the mutant at next_last in u_port_in4, as it must"; \
	else echo "FAIL: no probe error at u_port_in4 in $$log"; exit 1; fi
