SYNTH_THREADS ?= 4
SYNTH_DIR ?= build/synth
SYNTH_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS ?= RVT LVT SLVT
SYNTH_SLVT_LIMIT ?= 35
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# an unmatched constraint or any other guess stops the run
SYNTH_GUESS ?= --no-guess

# slow corner only; the first file sets the units and the macros come last
SYNTH_LIBS ?= $(foreach vt,$(SYNTH_VTS),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_MACRO_LIBS ?= $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib $(SYNTH_LIB_DIR)/fakeram7_256x32.lib

# liberty views of the hardened partition, once place and route has made them;
# until then the partition is a black box whose pin times synthesis guesses
SYNTH_BLOCK_LIBS ?=
SYNTH_TOP_GUESS = $(SYNTH_GUESS) $(if $(SYNTH_BLOCK_LIBS),,--allow GUESS-236)

SYNTH_PACKAGE ?= rtl/common/osux_pkg.sv
SYNTH_COMMON_RTL = $(SYNTH_PACKAGE) $(filter-out rtl/common/osux_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SYNTH_PORT_RTL = $(SYNTH_COMMON_RTL) $(sort $(wildcard rtl/port/*.sv))
SYNTH_TOP_RTL = $(SYNTH_PORT_RTL) $(sort $(wildcard rtl/top/*.sv))

SYNTH_PORT_SDC ?= constraints/osux_port_otu4.sdc
SYNTH_TOP_SDC ?= constraints/osux_top_otu4.sdc

SYNTH_RUN = gatesyn $(SYNTH_RUN_GUESS) --run-record $(@D)/run.json tools/synth.tcl >$(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

.PHONY: synth synth-port synth-top

synth: synth-port synth-top

synth-port: $(SYNTH_DIR)/osux_port/osux_port.v

synth-top: $(SYNTH_DIR)/osux_top/osux_top.v

$(SYNTH_DIR)/osux_port/osux_port.v: SYNTH_RUN_GUESS = $(SYNTH_GUESS)
$(SYNTH_DIR)/osux_top/osux_top.v: SYNTH_RUN_GUESS = $(SYNTH_TOP_GUESS)

$(SYNTH_DIR)/osux_port/osux_port.v: $(SYNTH_PORT_RTL) $(SYNTH_PORT_SDC) tools/synth.tcl tools/tools.mk
	@test -n "$(SYNTH_LIBS)" || { echo "no ASAP7 Liberty under $(SYNTH_LIB_DIR)"; exit 1; }
	mkdir -p $(@D)
	SYNTH_TOP=osux_port SYNTH_OUT=$(@D) SYNTH_RTL="$(SYNTH_PORT_RTL)" SYNTH_SDC=$(SYNTH_PORT_SDC) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="" SYNTH_BLACKBOXES="" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SLVT_LIMIT=$(SYNTH_SLVT_LIMIT) \
	$(SYNTH_RUN)
	cat $(@D)/counts.txt

$(SYNTH_DIR)/osux_top/osux_top.v: $(SYNTH_TOP_RTL) $(SYNTH_TOP_SDC) $(SYNTH_BLOCK_LIBS) tools/synth.tcl tools/tools.mk
	@test -n "$(SYNTH_LIBS)" || { echo "no ASAP7 Liberty under $(SYNTH_LIB_DIR)"; exit 1; }
	mkdir -p $(@D)
	SYNTH_TOP=osux_top SYNTH_OUT=$(@D) SYNTH_RTL="$(SYNTH_TOP_RTL)" SYNTH_SDC=$(SYNTH_TOP_SDC) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS) $(SYNTH_BLOCK_LIBS)" SYNTH_BLACKBOXES=osux_port \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SLVT_LIMIT=$(SYNTH_SLVT_LIMIT) \
	$(SYNTH_RUN)
	cat $(@D)/counts.txt

# crossing depth trials on a scratch copy of the package
SYNTH_DEPTHS ?= 12 13

.PHONY: synth-depths
synth-depths: $(foreach depth,$(SYNTH_DEPTHS),$(SYNTH_DIR)/depth$(depth)/osux_port/osux_port.v)
	@for depth in $(SYNTH_DEPTHS); do echo "depth $$depth"; cat $(SYNTH_DIR)/depth$$depth/osux_port/counts.txt; done

.PRECIOUS: $(SYNTH_DIR)/depth%/osux_pkg.sv

$(SYNTH_DIR)/depth%/osux_pkg.sv: rtl/common/osux_pkg.sv
	mkdir -p $(@D)
	sed 's/CROSSING_DEPTH = [0-9]*;/CROSSING_DEPTH = $*;/' $< >$@
	grep -q 'CROSSING_DEPTH = $*;' $@

$(SYNTH_DIR)/depth%/osux_port/osux_port.v: $(SYNTH_DIR)/depth%/osux_pkg.sv $(SYNTH_PORT_RTL) $(SYNTH_PORT_SDC) tools/synth.tcl
	$(MAKE) -f tools/tools.mk --no-print-directory $@ SYNTH_DIR=$(SYNTH_DIR)/depth$* SYNTH_PACKAGE=$<

# equivalence of each netlist with its rtl
EQ_THREADS ?= 3
EQ_JOBS ?= 3
EQ_WALL_S ?= 1800
EQ_DIR ?= build/eq
EQ_PROVE = python3 tools/eqcheck/prove.py

# The top is proved through a netlist of the same rtl whose units keep their
# borders: each unit and the shell against the rtl, then that netlist against
# the flat one gate by gate.
EQ_UNITS ?= port_in lookup cal_sched port_out slot_alloc queue_mgr write_arb write_xbar \
  buffer_bank read_arb read_xbar apb_regs
EQ_UNITS_SYNTH = $(EQ_DIR)/units-synth/osux_top/osux_top.v
EQ_UNITS_NETLIST ?= $(EQ_UNITS_SYNTH)
EQ_UNITS_DIR ?= $(EQ_DIR)/top-units

EQ_PORT_NETLIST ?= $(SYNTH_DIR)/osux_port/osux_port.v
EQ_TOP_NETLIST ?= $(SYNTH_DIR)/osux_top/osux_top.v
EQ_PORT_ROUTED ?= build/pnr/osux_port/final.v
EQ_TOP_ROUTED ?= build/pnr/osux_top/final.v

EQ_PORT_ARGS = --top osux_port --libs $(SYNTH_LIBS) --rtl $(SYNTH_PORT_RTL) --threads $(EQ_THREADS) --wall $(EQ_WALL_S)
EQ_GATES_ARGS = --top osux_top --golden $(EQ_UNITS_NETLIST) --boxes $(EQ_UNITS_DIR)/boxes.v \
  --libs $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) --threads $(EQ_THREADS) --wall $(EQ_WALL_S)

.PHONY: eqcheck eqcheck-port eqcheck-top equiv-port equiv-top equiv-top-units equiv-routed equiv-routed-port equiv-routed-top

# the first two names are those that the Makefile calls
eqcheck: equiv-port equiv-top
eqcheck-port: equiv-port
eqcheck-top: equiv-top

equiv-port:
	$(EQ_PROVE) rtl --dir $(EQ_DIR)/port --netlist $(EQ_PORT_NETLIST) $(EQ_PORT_ARGS)

equiv-top: $(EQ_UNITS_DIR)/proved
	$(EQ_PROVE) gates --dir $(EQ_DIR)/top-gates --name "osux_top against the units netlist" \
	  --netlist $(EQ_TOP_NETLIST) $(EQ_GATES_ARGS)

equiv-top-units: $(EQ_UNITS_DIR)/proved

equiv-routed: equiv-routed-port equiv-routed-top

equiv-routed-port:
	$(EQ_PROVE) rtl --dir $(EQ_DIR)/routed-port --netlist $(EQ_PORT_ROUTED) --remove-port scan_out $(EQ_PORT_ARGS)

equiv-routed-top: $(EQ_UNITS_DIR)/proved
	@echo "golden $(EQ_UNITS_NETLIST): units and shell proved against the rtl in" \
	  "$$(grep -c '^PROVED' $(EQ_UNITS_DIR)/summary.tsv) of $$(wc -l < $(EQ_UNITS_DIR)/summary.tsv) jobs"
	$(EQ_PROVE) gates --dir $(EQ_DIR)/routed-top --name "routed osux_top against the units netlist" \
	  --netlist $(EQ_TOP_ROUTED) --remove-port scan_out $(EQ_GATES_ARGS)

# the mark stays only while every unit and the shell are proved
$(EQ_UNITS_DIR)/proved: $(EQ_UNITS_NETLIST) tools/eqcheck/prove.py tools/eqcheck/split_units.py tools/eqcheck/netlist_copy.py
	rm -f $@
	$(EQ_PROVE) units --dir $(EQ_UNITS_DIR) --netlist $(EQ_UNITS_NETLIST) --units $(EQ_UNITS) --blackbox osux_port \
	  --top osux_top --libs $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) --rtl $(SYNTH_TOP_RTL) \
	  --jobs $(EQ_JOBS) --threads 1 --wall $(EQ_WALL_S)
	touch $@

# same script and options as synth-top, with the units kept in place
$(EQ_UNITS_SYNTH): $(SYNTH_TOP_RTL) $(SYNTH_TOP_SDC) $(SYNTH_BLOCK_LIBS) tools/synth.tcl tools/eqcheck/synth_units.tcl tools/tools.mk
	@test -n "$(SYNTH_LIBS)" || { echo "no ASAP7 Liberty under $(SYNTH_LIB_DIR)"; exit 1; }
	mkdir -p $(@D)
	SYNTH_TOP=osux_top SYNTH_OUT=$(@D) SYNTH_RTL="$(SYNTH_TOP_RTL)" SYNTH_SDC=$(SYNTH_TOP_SDC) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS) $(SYNTH_BLOCK_LIBS)" SYNTH_BLACKBOXES=osux_port \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(EQ_THREADS) SYNTH_SLVT_LIMIT=$(SYNTH_SLVT_LIMIT) EQ_UNITS="$(EQ_UNITS)" \
	gatesyn $(SYNTH_TOP_GUESS) --run-record $(@D)/run.json tools/eqcheck/synth_units.tcl >$(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }

# every tool that the make includes call must be on PATH
TOOLS_NEEDED ?= gatesyn laypnr eqcheck $(PNR_KLAYOUT)

.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; done
	@echo "found: $(TOOLS_NEEDED)"
