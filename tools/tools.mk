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
SYNTH_DEPTHS ?= 7 8 9 10 11 12 13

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
EQ_THREADS ?= 4
EQ_WALL_S ?= 3600

comma := ,
empty :=
space := $(empty) $(empty)

# The checker refuses paths through the build link and inputs in its own
# folder, so each job runs in the real folder with its inputs in in/.
define EQ_JOB
	rm -rf $(1)/eq
	mkdir -p $(1)/eq/in
	gatesyn ref --top $(2) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) --ignore-assertions \
	  --findings $(1)/eq/in/ref.findings -o $(1)/eq/in/ref.v $(5) >$(1)/eq/ref.log 2>&1
	cp $(1)/$(2).v $(1)/eq/in/
	cp -r $(1)/stages $(1)/eq/in/stages
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))|" \
	  -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" tools/eqcheck/$(2).yaml >$(1)/eq/job.yaml
	cd $$(realpath $(1)/eq) && eqcheck --config job.yaml >run.log 2>&1 || { tail -n 5 run.log; exit 1; }
	grep -h 'Verdict' $(1)/eq/run.log
endef

.PHONY: eqcheck eqcheck-port eqcheck-top

eqcheck: eqcheck-port eqcheck-top

eqcheck-port: $(SYNTH_DIR)/osux_port/osux_port.v tools/eqcheck/osux_port.yaml
	$(call EQ_JOB,$(SYNTH_DIR)/osux_port,osux_port,$(SYNTH_LIBS),,$(SYNTH_PORT_RTL))

eqcheck-top: $(SYNTH_DIR)/osux_top/osux_top.v tools/eqcheck/osux_top.yaml
	$(call EQ_JOB,$(SYNTH_DIR)/osux_top,osux_top,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),osux_port,$(SYNTH_TOP_RTL))
