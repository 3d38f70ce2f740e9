SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# the configuration: release 1.0 (kernite_rqt), the derivative at four samples per cycle (kernite_rqt_8k),
# or ECO 1 on either (kernite_rqt_eco1, kernite_rqt_8k_eco1); each has its build folder, design
# description, defines, view name and sign-off configuration
# or the speed grade at 1.2 GHz (kernite_rqt_8k_1200) and the production base with spare cells
# (kernite_rqt_8k_spares), laid out from the patched sources, or ECO 2 on the metal masks of that
# base (kernite_rqt_8k_eco2), or the low-power derivative (kernite_rqt_8k_lp), laid out from the
# ECO 2 sources with the power changes
BASE_CONFIGS := kernite_rqt kernite_rqt_8k
ECO_CONFIGS := kernite_rqt_eco1 kernite_rqt_8k_eco1 kernite_rqt_8k_eco2
PATCHED_CONFIGS := kernite_rqt_8k_1200 kernite_rqt_8k_spares kernite_rqt_8k_lp
CONFIGS := $(BASE_CONFIGS) $(ECO_CONFIGS) $(PATCHED_CONFIGS)
CONFIG ?= kernite_rqt
ifeq ($(filter $(CONFIG),$(CONFIGS)),)
$(error CONFIG is $(CONFIG); it must be one of $(CONFIGS))
endif
ECO_BASE :=
ECO_FLOW :=
PATCHED :=
CORE_PERIOD :=
SYNTH_PERIOD :=
include flow/config/$(CONFIG).mk
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
# pins kept from another layout: the configuration's table, written from that layout's DEF
# (PINS_REFERENCE), and the placed layout and the committed table, each held to that DEF
PIN_TABLE := $(shell sed -n 's/^set flow(pin_table) *//p' flow/config/$(CONFIG).tcl)
# clock gates split into copies after placement (flow(gate_registers)); the equivalence check folds
# the copies back, and its fault cases run where there are copies
GATE_COPIES := $(filter-out 0,$(shell sed -n 's/^set flow(gate_registers) *//p' flow/config/$(CONFIG).tcl))

# ECO 1 changes copies of the frozen RTL, bench and model, patched in build/eco1/src, and its
# configurations synthesize from there
ECO_SRC := build/eco1/src
ECO_PATCH := eco/error_ctu.patch
# ECO 2 changes a copy of the ECO 1 sources: the RTL and model by its patch, then the bench by its own
ECO2_SRC := build/eco2/src
ECO2_PATCHES := eco/scale_error.patch eco/scale_error_bench.patch
SYNTH_LIKE :=
ifneq ($(ECO_BASE),)
FILE_LIST := $(if $(filter eco2,$(ECO_FLOW)),$(ECO2_SRC),$(ECO_SRC))/rtl/files.f
SYNTH_LIKE := $(BASE_BUILD_DIR)/synth/synth_choices.txt
endif
# the speed grade and the spare base lay out the patched sources from synthesis, as a base does, and
# the low-power derivative its own copy
LP_SRC := build/lp/src
LP_PATCH := eco/low_power.patch
ifneq ($(PATCHED),)
FILE_LIST := $(if $(filter lp,$(PATCHED)),$(LP_SRC),$(ECO_SRC))/rtl/files.f
endif
# the core period in ps, which the constraints read; 1,000 where the configuration gives none
ifneq ($(CORE_PERIOD),)
export CORE_PERIOD
endif

TECH_DIR  := $(BUILD_DIR)/tech
LOG_DIR   := $(BUILD_DIR)/logs
PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
FILE_LIST ?= rtl/files.f
SDC       := constraints/frozen/func.sdc
FILLED_DIR := $(BUILD_DIR)/filled
FINAL_DIR := $(BUILD_DIR)/final
# The stages up to fill keep the functional constraints that they were built with, in which rst_n
# takes 450 ps. The reset gate stage, the views and the sign-off take the finished layouts' own.
FUNC_SDC := constraints/func.sdc
GATED_NETLIST = $(BUILD_DIR)/synth/kernite_rqt_gated.v

# the thread count is fixed, so runs compare and stay within their share of the machine
THREADS := 4

export CONFIG BUILD_DIR CHECK_DIR TECH_DIR THREADS SDC DESIGN DEFINES VIEW_CELL FLOW_HOOKS
export NETLIST := $(BUILD_DIR)/synth/kernite_rqt.v

RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(FILE_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]' | tr -s ' \t' '\n\n')
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/config/$(CONFIG).tcl tools/tools.mk $(FLOW_HOOKS)

.PHONY: eco-source eco_edit signoff-config all tech synth floorplan powergrid scan_swap place scan_stitch report picture check-floorplan \
	cts grt route eco filled final gds check-place equivalence views final-picture signoff signoff-timing ci ci-config ci-bench ci-flow check-tools bench-four-state clean-flow FORCE

all: report picture check-floorplan

# a stage reruns only when the hash of its inputs changes, and its hash file is rewritten only then
# (the temporary file is the shell's own, since two configurations can share an input's hash)
define hash_inputs
	@mkdir -p $(dir $@)
	@cat $(1) | sha256sum > $@.new.$$$$; if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# technology set-up
$(BUILD_DIR)/tech.hash: FORCE
	$(call hash_inputs,flow/techsetup.py $(RC_TABLE) flow/config/$(CONFIG).mk $(PLATFORM)/config.mk $(PLATFORM)/setRC.tcl)
$(TECH_DIR)/tech.tcl: $(BUILD_DIR)/tech.hash
	python3 flow/techsetup.py --platform $(PLATFORM) --out $(TECH_DIR) --rc-table $(RC_TABLE) $(addprefix --margin ,$(MARGINS))
tech: $(TECH_DIR)/tech.tcl

# synthesis
$(BUILD_DIR)/defines.txt: FORCE
	@mkdir -p $(dir $@)
	@echo $(DEFINES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(BUILD_DIR)/synth.hash: FORCE $(BUILD_DIR)/defines.txt $(if $(ECO_BASE)$(PATCHED),$(FILE_LIST)) | $(TECH_DIR)/tech.tcl
	@test -f $(FILE_LIST) || { echo "no $(FILE_LIST)"; exit 1; }
	$(call hash_inputs,$(FILE_LIST) $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk $(BUILD_DIR)/tech.hash $(BUILD_DIR)/defines.txt $(SYNTH_LIKE))
$(NETLIST): $(BUILD_DIR)/synth.hash
	@mkdir -p $(dir $@) $(LOG_DIR)
	SYNTH_LIKE=$(SYNTH_LIKE) $(if $(SYNTH_PERIOD),CORE_PERIOD=$(SYNTH_PERIOD)) $(SYNTH_RUN) $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl $(FILE_LIST) $(SDC) $(dir $@) $(THREADS) $(DEFINES) 2>&1 | tee $(LOG_DIR)/synth.log
synth: $(NETLIST)

# the frozen sources, copied and patched; make eco-source runs ahead of any two ECO configurations side by side
ECO_FROZEN = rtl/files.f $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)
build/eco1/src.hash: FORCE
	$(call hash_inputs,$(ECO_PATCH) $(ECO_FROZEN))
$(ECO_SRC)/rtl/files.f: build/eco1/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -rp rtl tb model $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	sed -e 's@^rtl/@$(ECO_SRC)/rtl/@' rtl/files.f > $@
eco-source: $(ECO_SRC)/rtl/files.f

# the ECO 2 copy, from the ECO 1 copy
build/eco2/src.hash: FORCE
	$(call hash_inputs,$(ECO2_PATCHES) build/eco1/src.hash)
$(ECO2_SRC)/rtl/files.f: build/eco2/src.hash $(ECO_SRC)/rtl/files.f
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -rp $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's@^rtl/@$(ECO2_SRC)/rtl/@' rtl/files.f > $@
.PHONY: eco2-source
eco2-source: $(ECO2_SRC)/rtl/files.f

# the low-power copy: the ECO 2 RTL with the power changes, in a patch of their own; its bench and
# model are ECO 2's
$(LP_SRC).hash: FORCE
	$(call hash_inputs,$(LP_PATCH) build/eco2/src.hash)
$(LP_SRC)/rtl/files.f: $(LP_SRC).hash $(ECO2_SRC)/rtl/files.f
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -rp $(ECO2_SRC)/rtl $(LP_SRC)/
	rm -f $(LP_SRC)/rtl/files.f
	patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $(LP_PATCH)
	sed -e 's@^rtl/@$(LP_SRC)/rtl/@' rtl/files.f > $@
.PHONY: lp-source
lp-source: $(LP_SRC)/rtl/files.f

# The request readys gated by their resets, in a copy of each source that the layouts were built
# from: the RTL by its patch and the bench by its own. The layouts take the gates in a stage of their
# own after fill, so synthesis and every stage before it read the sources as they were.
GATE_PATCH := eco/reset_gates.patch
GATE_BENCH_PATCH := eco/reset_gates_bench.patch
# variant, RTL from, bench and model from, the hash and the file list of the copy it starts from
define gated_source
build/reset_gates/$(1)/src.hash: FORCE
	$$(call hash_inputs,$(GATE_PATCH) $(GATE_BENCH_PATCH) $(4))
build/reset_gates/$(1)/src/rtl/files.f: build/reset_gates/$(1)/src.hash $(5)
	rm -rf build/reset_gates/$(1)/src
	mkdir -p build/reset_gates/$(1)/src
	cp -rp $(2)/rtl build/reset_gates/$(1)/src/
	cp -rp $(3)/tb $(3)/model build/reset_gates/$(1)/src/
	rm -f build/reset_gates/$(1)/src/rtl/files.f
	patch -d build/reset_gates/$(1)/src -p1 -s --no-backup-if-mismatch < $(GATE_PATCH)
	patch -d build/reset_gates/$(1)/src -p1 -s --no-backup-if-mismatch < $(GATE_BENCH_PATCH)
	sed -e 's@^rtl/@build/reset_gates/$(1)/src/rtl/@' rtl/files.f > $$@
endef
$(eval $(call gated_source,base,.,.,$(ECO_FROZEN),))
$(eval $(call gated_source,eco1,$(ECO_SRC),$(ECO_SRC),build/eco1/src.hash,$(ECO_SRC)/rtl/files.f))
$(eval $(call gated_source,eco2,$(ECO2_SRC),$(ECO2_SRC),build/eco2/src.hash,$(ECO2_SRC)/rtl/files.f))
$(eval $(call gated_source,lp,$(LP_SRC),$(ECO2_SRC),$(LP_SRC).hash,$(LP_SRC)/rtl/files.f))
GATED_SOURCES := $(foreach variant,base eco1 eco2 lp,build/reset_gates/$(variant)/src/rtl/files.f)
.PHONY: gated-source
gated-source: $(GATED_SOURCES)

# the copy that a configuration's finished layout, bench and sign-off read
GATED_VARIANT := $(if $(filter kernite_rqt kernite_rqt_8k,$(CONFIG)),base,$(if $(filter lp,$(PATCHED)),lp,$(if $(filter eco2,$(ECO_FLOW)),eco2,eco1)))
GATED_FILE_LIST := build/reset_gates/$(GATED_VARIANT)/src/rtl/files.f

# the ECO 1 cases, written again from the patched model, must match the committed ones
ECO_CASES_DIR := build/eco1/cases
.PHONY: check-eco-cases
check-eco-cases: $(ECO_SRC)/rtl/files.f
	rm -rf $(ECO_CASES_DIR)
	python3 tests/cases/generate_eco1.py --out $(ECO_CASES_DIR)
	@names=$$(cd $(ECO_CASES_DIR) && ls eco1_*; cd $(CURDIR)/tests/cases && ls eco1_*.in eco1_*.out); \
	for name in $$(echo $$names | tr ' ' '\n' | sort -u); do \
		diff -u tests/cases/$$name $(ECO_CASES_DIR)/$$name > $(ECO_CASES_DIR)/$$name.diff 2>&1 \
			|| { echo "FAIL eco cases: tests/cases/$$name differs from the generator's"; head -n 12 $(ECO_CASES_DIR)/$$name.diff; exit 1; }; \
	done; echo "PASS eco cases: $$(echo $$names | tr ' ' '\n' | sort -u | wc -l) files as generated"

# the ECO 2 cases, written again from its patched model, must match the committed ones
ECO2_CASES_DIR := build/eco2/cases
.PHONY: check-eco2-cases faults-eco2
check-eco2-cases: $(ECO2_SRC)/rtl/files.f
	rm -rf $(ECO2_CASES_DIR)
	python3 tests/cases/generate_eco2.py --out $(ECO2_CASES_DIR)
	@names=$$(cd $(ECO2_CASES_DIR) && ls eco2_*; cd $(CURDIR)/tests/cases && ls eco2_*.in eco2_*.out); \
	for name in $$(echo $$names | tr ' ' '\n' | sort -u); do \
		diff -u tests/cases/$$name $(ECO2_CASES_DIR)/$$name > $(ECO2_CASES_DIR)/$$name.diff 2>&1 \
			|| { echo "FAIL eco2 cases: tests/cases/$$name differs from the generator's"; head -n 12 $(ECO2_CASES_DIR)/$$name.diff; exit 1; }; \
	done; echo "PASS eco2 cases: $$(echo $$names | tr ' ' '\n' | sort -u | wc -l) files as generated"

# faults of ERROR bit 3, each of which must fail the bench
faults-eco2: build/reset_gates/eco2/src/rtl/files.f
	tests/faults/scale_error.sh designs/kernite_rqt_8k_eco2.json

# faults of the power intent, each of which must fail the bench
.PHONY: faults-lp power-report
faults-lp: build/reset_gates/lp/src/rtl/files.f
	tests/faults/low_power.sh build/reset_gates/lp/src

# workload power by unit, macro and kind from a sign-off run's power check, against another run's
# (POWER_BEFORE), and the report script's own fault cases
POWER_DIR ?= build/signoff/$(CONFIG)
POWER_BEFORE ?=
power-report:
	@mkdir -p $(CHECK_DIR)/power
	python3 scripts/power_by_unit.py $(POWER_DIR) $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) \
		--rst $(CHECK_DIR)/power/power.rst | tee $(CHECK_DIR)/power/power.txt
	python3 tests/cases/power_bad.py $(POWER_DIR) $(CHECK_DIR)/power/bad

# The CTU_COUNT wrap run has its own patch of the bench and model on top of the ECO 1 copy. It
# deposits the count into the RTL's counter, so it needs the RTL and never joins a design's runs.
WRAP_SRC := build/eco1/wrap
WRAP_PATCH := eco/ctu_wrap.patch
WRAP_CASES := ctu_wrap.in ctu_wrap.out
# the ECO 1 configurations, whose bench the wrap patch changes
WRAP_CONFIGS := kernite_rqt_eco1 kernite_rqt_8k_eco1
.PHONY: wrap-source bench-wrap
$(WRAP_SRC)/tb/kernite_rqt_tb.sv: $(ECO_SRC)/rtl/files.f $(WRAP_PATCH)
	rm -rf $(WRAP_SRC)
	mkdir -p $(WRAP_SRC)
	cp -rp $(ECO_SRC)/tb $(ECO_SRC)/model $(WRAP_SRC)/
	patch -d $(WRAP_SRC) -p1 -s --no-backup-if-mismatch < $(WRAP_PATCH)
wrap-source: $(WRAP_SRC)/tb/kernite_rqt_tb.sv

bench-wrap: wrap-source
	python3 $(WRAP_SRC)/model/test_model.py
	python3 tests/cases/generate_wrap.py --out $(WRAP_SRC)/cases
	@for name in $(WRAP_CASES); do cmp -s tests/cases/$$name $(WRAP_SRC)/cases/$$name \
		|| { echo "FAIL wrap cases: tests/cases/$$name differs from the generator's"; exit 1; }; done
	tb/run_wrap.sh $(foreach config,$(WRAP_CONFIGS),designs/$(config).json)

ifeq ($(ECO_BASE),)
# layout stages, each from the database of the one before
$(BUILD_DIR)/floorplan.hash: FORCE | $(NETLIST)
	$(call hash_inputs,flow/floorplan.tcl $(FLOW_COMMON) $(SDC) $(BUILD_DIR)/synth.hash $(PIN_TABLE))
$(BUILD_DIR)/powergrid.hash: FORCE | $(BUILD_DIR)/floorplan.odb
	$(call hash_inputs,flow/powergrid.tcl $(FLOW_COMMON) $(BUILD_DIR)/floorplan.hash)
$(BUILD_DIR)/scan_swap.hash: FORCE | $(BUILD_DIR)/powergrid.odb
	$(call hash_inputs,flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD_DIR)/powergrid.hash)
$(BUILD_DIR)/place.hash: FORCE | $(BUILD_DIR)/scan_swap.odb
	$(call hash_inputs,flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(SDC) $(BUILD_DIR)/scan_swap.hash)
$(BUILD_DIR)/placed.hash: FORCE | $(BUILD_DIR)/place.odb
	$(call hash_inputs,flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC) $(BUILD_DIR)/place.hash)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.hash
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log
$(BUILD_DIR)/powergrid.odb: $(BUILD_DIR)/powergrid.hash
	$(PNR_RUN) flow/powergrid.tcl 2>&1 | tee $(LOG_DIR)/powergrid.log
$(BUILD_DIR)/scan_swap.odb: $(BUILD_DIR)/scan_swap.hash
	$(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(LOG_DIR)/scan_swap.log
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.hash
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log
$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/placed.hash
	$(PNR_RUN) flow/scan_stitch.tcl 2>&1 | tee $(LOG_DIR)/scan_stitch.log

floorplan: $(BUILD_DIR)/floorplan.odb
powergrid: $(BUILD_DIR)/powergrid.odb
scan_swap: $(BUILD_DIR)/scan_swap.odb
place: $(BUILD_DIR)/place.odb
scan_stitch: $(BUILD_DIR)/placed.odb

# clock tree, routing and the finished layout, each from the database of the stage before
ECO_FIXES = $(sort $(wildcard flow/eco/*.tcl))

$(BUILD_DIR)/cts.hash: FORCE | $(BUILD_DIR)/placed.odb
	$(call hash_inputs,flow/cts.tcl $(FLOW_COMMON) $(SDC) $(BUILD_DIR)/placed.hash)
$(BUILD_DIR)/grt.hash: FORCE | $(BUILD_DIR)/cts.odb
	$(call hash_inputs,flow/grt.tcl $(FLOW_COMMON) $(SDC) $(BUILD_DIR)/cts.hash)
$(BUILD_DIR)/route.hash: FORCE | $(BUILD_DIR)/grt.odb
	$(call hash_inputs,flow/route.tcl $(FLOW_COMMON) $(SDC) $(BUILD_DIR)/grt.hash)
$(BUILD_DIR)/eco.hash: FORCE | $(BUILD_DIR)/route.odb
	$(call hash_inputs,flow/eco.tcl $(ECO_FIXES) $(FLOW_COMMON) $(SDC) $(BUILD_DIR)/route.hash)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.hash
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log
$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.hash
	$(PNR_RUN) flow/grt.tcl 2>&1 | tee $(LOG_DIR)/grt.log
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.hash
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(LOG_DIR)/route.log
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.hash
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/eco.log
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb

else
# ECO 1: a script on the base's signed-off database, which it reads and never writes. The edit
# stage takes the changed registers' cones from the patched netlist and places them; the route
# stage routes the touched nets and saves eco.odb, which the fill stage fills as in the flow. Both
# start from the base's filled layout, before its reset gates, and the ECO takes its own.
# ECO 2 is made on the metal masks alone: the patch stage finds the changed registers and maps the
# new functions onto the spares' masters, the edit stage binds them to spare cells and the route
# stage routes the changed nets.
BASE_FILLED := $(BASE_BUILD_DIR)/filled/kernite_rqt
ECO_SETTINGS := flow/$(ECO_FLOW)/settings.tcl

$(BASE_FILLED).odb: FORCE
	$(MAKE) --no-print-directory CONFIG=$(ECO_BASE) filled

# the patched text is synthesized after its base, whose choices it follows
$(BUILD_DIR)/synth.hash: $(BASE_FILLED).odb

ifeq ($(ECO_FLOW),eco2)
ECO_PATCH_DIR := $(BUILD_DIR)/eco_patch
SPARE_MASTERS = $(shell sed -n '/^set flow(spare_mix)/,/^}/p' flow/config/$(ECO_BASE).tcl | awk 'NF == 2 && $$1 !~ /^(TIE|SDF|DFF)/ {print $$1}')
$(BUILD_DIR)/eco_patch.hash: FORCE | $(NETLIST) $(BASE_FILLED).odb
	$(call hash_inputs,flow/eco2/patch.py flow/eco2/timing.tcl flow/eco2/settings.tcl tools/map_spares.tcl tools/tools.mk flow/config/$(ECO_BASE).tcl $(BUILD_DIR)/synth.hash $(BASE_BUILD_DIR)/filled.hash)
$(ECO_PATCH_DIR)/mapped.v: $(BUILD_DIR)/eco_patch.hash
	@mkdir -p $(ECO_PATCH_DIR) $(LOG_DIR)
	python3 flow/eco2/patch.py --base $(BASE_FILLED).v --reference $(NETLIST) --tech $(TECH_DIR)/tech.json \
		--out $(ECO_PATCH_DIR) --clock clk --clock cfg_clk --constant scan_en=0 2>&1 | tee $(LOG_DIR)/eco_patch.log
	BASE_DB=$(BASE_FILLED).odb ECO_PATCH_DIR=$(ECO_PATCH_DIR) $(PNR_RUN) flow/eco2/timing.tcl 2>&1 | tee -a $(LOG_DIR)/eco_patch.log
	$(MAP_RUN) $(TECH_DIR)/tech.tcl $(ECO_PATCH_DIR)/patch.v $(ECO_PATCH_DIR)/patch.sdc "$(SPARE_MASTERS)" $@.new \
		2>&1 | tee -a $(LOG_DIR)/eco_patch.log
	python3 flow/eco2/patch.py --mapped $@.new --out $(ECO_PATCH_DIR) 2>&1 | tee -a $(LOG_DIR)/eco_patch.log
	mv $@.new $@
eco_patch: $(ECO_PATCH_DIR)/mapped.v

$(BUILD_DIR)/eco_edit.hash: FORCE | $(ECO_PATCH_DIR)/mapped.v
	$(call hash_inputs,flow/eco2/edit.tcl $(ECO_SETTINGS) $(FLOW_COMMON) $(SDC) $(BUILD_DIR)/eco_patch.hash)
$(BUILD_DIR)/eco.hash: FORCE | $(BUILD_DIR)/eco_edit.odb
	$(call hash_inputs,flow/eco2/route.tcl $(ECO_SETTINGS) $(FLOW_COMMON) $(SDC) $(BUILD_DIR)/eco_edit.hash)

$(BUILD_DIR)/eco_edit.odb: $(BUILD_DIR)/eco_edit.hash
	BASE_DB=$(BASE_FILLED).odb BASE_BUILD_DIR=$(BASE_BUILD_DIR) ECO_PATCH_DIR=$(ECO_PATCH_DIR) $(PNR_RUN) flow/eco2/edit.tcl 2>&1 | tee $(LOG_DIR)/eco_edit.log
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.hash
	$(PNR_RUN) flow/eco2/route.tcl 2>&1 | tee $(LOG_DIR)/eco_route.log
else
$(BUILD_DIR)/eco_edit.hash: FORCE | $(NETLIST) $(BASE_FILLED).odb
	$(call hash_inputs,flow/eco1/edit.tcl flow/eco1/cones.tcl $(ECO_SETTINGS) $(FLOW_COMMON) $(SDC) $(BUILD_DIR)/synth.hash $(BASE_BUILD_DIR)/filled.hash)
$(BUILD_DIR)/eco.hash: FORCE | $(BUILD_DIR)/eco_edit.odb
	$(call hash_inputs,flow/eco1/route.tcl $(ECO_SETTINGS) $(FLOW_COMMON) $(SDC) $(BUILD_DIR)/eco_edit.hash)

$(BUILD_DIR)/eco_edit.odb: $(BUILD_DIR)/eco_edit.hash
	@mkdir -p $(LOG_DIR)
	BASE_DB=$(BASE_FILLED).odb BASE_BUILD_DIR=$(BASE_BUILD_DIR) $(PNR_RUN) flow/eco1/edit.tcl 2>&1 | tee $(LOG_DIR)/eco_edit.log
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.hash
	BASE_BUILD_DIR=$(BASE_BUILD_DIR) $(PNR_RUN) flow/eco1/route.tcl 2>&1 | tee $(LOG_DIR)/eco_route.log
endif

# the GDS layers that differ between the base and the ECO, for the chip's mask order
.PHONY: mask-layers
mask-layers: $(FINAL_DIR)/kernite_rqt.gds
	klayout -zz -r scripts/gds_layers.py -rd tech_json=$(TECH_DIR)/tech.json -rd base=$(BASE_BUILD_DIR)/final/kernite_rqt.gds \
		-rd eco=$< 2>&1 | tee $(BUILD_DIR)/reports/mask_layers.txt

eco_edit: $(BUILD_DIR)/eco_edit.odb
eco: $(BUILD_DIR)/eco.odb
endif

# the filled layout of a base or of an ECO
$(BUILD_DIR)/filled.hash: FORCE | $(BUILD_DIR)/eco.odb
	$(call hash_inputs,flow/fill.tcl $(FLOW_COMMON) $(SDC) $(BUILD_DIR)/eco.hash)
$(FILLED_DIR)/kernite_rqt.def: $(BUILD_DIR)/filled.hash
	$(PNR_RUN) flow/fill.tcl 2>&1 | tee $(LOG_DIR)/fill.log
filled: $(FILLED_DIR)/kernite_rqt.def

# the finished layout: the filled one with the reset gates of the request readys, timed with the
# functional constraints of the finished layouts, and the synthesis netlist with the same gates
RESET_GATES := flow/reset_gates/gate.tcl flow/reset_gates/layout.tcl
$(BUILD_DIR)/final.hash: FORCE | $(FILLED_DIR)/kernite_rqt.def
	$(call hash_inputs,$(RESET_GATES) $(FLOW_COMMON) $(FUNC_SDC) $(BUILD_DIR)/filled.hash)
$(FINAL_DIR)/kernite_rqt.def: $(BUILD_DIR)/final.hash
	SDC=$(FUNC_SDC) $(PNR_RUN) flow/reset_gates/layout.tcl 2>&1 | tee $(LOG_DIR)/reset_gates.log
$(BUILD_DIR)/gated_netlist.hash: FORCE | $(NETLIST)
	$(call hash_inputs,flow/reset_gates/gate.tcl flow/reset_gates/netlist.tcl $(FLOW_COMMON) $(BUILD_DIR)/synth.hash)
$(GATED_NETLIST): $(BUILD_DIR)/gated_netlist.hash
	GATED_NETLIST=$@ $(PNR_RUN) flow/reset_gates/netlist.tcl 2>&1 | tee $(LOG_DIR)/reset_gates_netlist.log
$(BUILD_DIR)/gds.hash: FORCE | $(FINAL_DIR)/kernite_rqt.def
	$(call hash_inputs,flow/gds.py $(BUILD_DIR)/tech.hash $(BUILD_DIR)/final.hash)

# the macros have no layout of their own, so their cells stay empty
$(FINAL_DIR)/kernite_rqt.gds: $(BUILD_DIR)/gds.hash
	klayout -zz -r flow/gds.py -rd tech_json=$(TECH_DIR)/tech.json -rd def_file=$(FINAL_DIR)/kernite_rqt.def \
		-rd out_file=$@ -rd allow_empty='fake(ram|regfile)_.*' 2>&1 | tee $(LOG_DIR)/gds.log

gds: $(FINAL_DIR)/kernite_rqt.gds
final: $(FINAL_DIR)/kernite_rqt.gds $(GATED_NETLIST)

# hand-off views of the finished layout
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_WORK := $(BUILD_DIR)/views_work
CORNERS := slow typical fast
MODES := func shift
# every view names the cell $(VIEW_CELL), so both configurations' views can sit in one library
VIEWS = $(addprefix $(VIEWS_DIR)/$(VIEW_CELL),.gds .lef .v .def) \
	$(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(VIEW_CELL)_$(corner).lib $(VIEWS_DIR)/$(VIEW_CELL)_$(corner).spef) \
	$(foreach mode,$(MODES),$(VIEWS_DIR)/$(VIEW_CELL)_$(mode).sdc) \
	$(addprefix $(VIEWS_DIR)/tech/,tech.json tech.tcl rc.tcl)
export VIEWS_WORK

$(VIEWS_WORK)/undriven.sdc: $(FUNC_SDC) $(FINAL_DIR)/kernite_rqt.def
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@
$(VIEWS_DIR)/$(VIEW_CELL).lef $(VIEWS_DIR)/$(VIEW_CELL).v $(VIEWS_DIR)/$(VIEW_CELL).def &: $(FINAL_DIR)/kernite_rqt.def flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(LOG_DIR)
	SDC=$(FUNC_SDC) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views.log
$(VIEWS_DIR)/$(VIEW_CELL)_%.lib $(VIEWS_DIR)/$(VIEW_CELL)_%.spef: $(VIEWS_WORK)/undriven.sdc $(TECH_DIR)/tech.tcl flow/views_corner.tcl $(FLOW_COMMON)
	CORNER=$* SDC=$(FUNC_SDC) $(PNR_RUN) flow/views_corner.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log
$(VIEWS_DIR)/$(VIEW_CELL)_%.sdc: constraints/%.sdc $(FINAL_DIR)/kernite_rqt.def $(TECH_DIR)/tech.tcl flow/views_mode.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_WORK)
	MODE=$* SDC=$(FUNC_SDC) $(PNR_RUN) flow/views_mode.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log
$(VIEWS_DIR)/$(VIEW_CELL).gds: $(FINAL_DIR)/kernite_rqt.gds flow/rename_gds.py
	@mkdir -p $(dir $@)
	klayout -zz -r flow/rename_gds.py -rd in_file=$< -rd out_file=$@ -rd top_name=$(VIEW_CELL) 2>&1 | tee $(LOG_DIR)/views_gds.log
$(VIEWS_DIR)/tech/%: $(TECH_DIR)/tech.tcl
	@mkdir -p $(dir $@)
	cp $(TECH_DIR)/$* $@

views: $(VIEWS)

# the views against the layout and its own timing; it builds nothing, so a missing view fails
.PHONY: check-views
VIEWS_CHECK_DIR = $(CHECK_DIR)/views
VIEWS_TABLES ?= $(VIEWS_CHECK_DIR)

check-views:
	@test -f $(FINAL_DIR)/kernite_rqt.odb || { echo "FAIL inputs: $(FINAL_DIR)/kernite_rqt.odb is missing"; exit 1; }
	@mkdir -p $(VIEWS_CHECK_DIR) $(VIEWS_TABLES)
	@grep -v '^set_driving_cell\|^set_input_delay\|^set_output_delay\|^source\|at_mean_arrival' $(FUNC_SDC) > $(VIEWS_CHECK_DIR)/unbudgeted.sdc
	@for corner in $(CORNERS); do \
		CORNER=$$corner SDC=$(FUNC_SDC) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) $(PNR_RUN) flow/views_block.tcl > $(VIEWS_CHECK_DIR)/$$corner.log 2>&1 \
			|| { echo "FAIL $$corner block timing: see $(VIEWS_CHECK_DIR)/$$corner.log"; exit 1; }; \
	done
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DIR)/kernite_rqt.def --sdc $(FUNC_SDC) \
		--block $(VIEWS_CHECK_DIR) $(foreach corner,$(CORNERS),--corner $(corner)) $(foreach mode,$(MODES),--mode $(mode)) \
		--tables $(VIEWS_TABLES) --cell $(VIEW_CELL) --settings flow/config/$(CONFIG).tcl \
		$(if $(SAME_ABSTRACT),--same-abstract $(SAME_ABSTRACT))

# clock arrival at each macro clock pin against the registers' mean, a table for the integration
# notes, from the parasitics of make check-views
MACRO_CLOCKS ?= $(VIEWS_TABLES)/macro_clocks.inc
.PHONY: macro-clocks
macro-clocks:
	@test -f $(FINAL_DIR)/kernite_rqt.def || { echo "FAIL inputs: $(FINAL_DIR)/kernite_rqt.def is missing"; exit 1; }
	@mkdir -p $(dir $(MACRO_CLOCKS))
	@printf '%s\n' ".. generated by flow/macro_clocks.tcl (make macro-clocks) from the layout whose DEF has sha256 $$(sha256sum $(FINAL_DIR)/kernite_rqt.def | cut -c1-12); do not edit" "" \
		".. list-table::" "   :header-rows: 1" "   :widths: 40 12 16 16 16" "" "   * - Macro clock pin" "     - Corner" \
		"     - Arrival (ps)" "     - Registers' mean (ps)" "     - Difference (ps)" > $(MACRO_CLOCKS)
	@for corner in $(CORNERS); do \
		CORNER=$$corner SDC=$(FUNC_SDC) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) MACRO_CLOCKS=$(MACRO_CLOCKS) $(PNR_RUN) flow/macro_clocks.tcl \
			> $(VIEWS_CHECK_DIR)/macro_clocks_$$corner.log 2>&1 || { echo "FAIL $$corner: see $(VIEWS_CHECK_DIR)/macro_clocks_$$corner.log"; exit 1; }; \
	done
	@echo "macro clocks: $(MACRO_CLOCKS)"

# pictures of the finished layout
$(FINAL_DIR)/kernite_rqt.png: $(FINAL_DIR)/kernite_rqt.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(FINAL_DIR)/kernite_rqt_full.png $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/final_picture.log
	convert $(FINAL_DIR)/kernite_rqt_full.png -colors 16 -strip PNG8:$@
final-picture: $(FINAL_DIR)/kernite_rqt.png

# sign-off of the finished layouts, whole or their timing alone; RECORD=1 adds the runs to the record.
# make signoff signs off every configuration; signoff-config the one named by CONFIG.
# the own checks run on the same layout whatever the verdict, and the target fails if either does;
# RELEASE=1 adds the release bars and faults. The sign-off command leaves its own folders out of a
# fault's copy, so a release first times the layout and keeps the timing where a fault can read it.
RELEASE_TIMING := $(CHECK_DIR)/slack/timing
RELEASE_FIRST = signoff run $(SIGNOFF_CONFIG) -j 4 --only slack,electrical,clocks --out $(CHECK_DIR)/slack/signoff \
	&& rm -rf $(RELEASE_TIMING) && cp -rp $(CHECK_DIR)/slack/signoff/timing/func $(RELEASE_TIMING) || status=1;
# An ECO layout has no stage databases of its own before routing, so the stage-slack comparison
# does not apply to it; its netlist is proved against the patched RTL instead.
ifeq ($(ECO_BASE),)
OWN_CHECKS := check-floorplan check-reset check-scan check-slvt check-rc check-slack check-views \
	$(if $(PIN_TABLE),check-pins) check-equivalence
else
OWN_CHECKS := check-floorplan check-reset check-scan check-slvt check-rc check-equivalence check-views \
	$(if $(PIN_TABLE),check-pins)
endif
# make signoff runs every configuration, bases first (scripts/signoff_all.sh)
signoff:
	BASE_CONFIGS="$(BASE_CONFIGS)" ECO_CONFIGS="$(ECO_CONFIGS)" PATCHED_CONFIGS="$(PATCHED_CONFIGS)" scripts/signoff_all.sh
signoff-config: final views
	status=0; $(if $(RELEASE),$(RELEASE_FIRST)) \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(if $(RECORD),--record) $(if $(RELEASE),--release) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; exit $$status
signoff-timing: final
	signoff run $(SIGNOFF_CONFIG) -j 4 --only slack,electrical,clocks --out build/signoff_timing/$(CONFIG)

# continuous integration: each configuration in two parts, the bench's and the layout's, and all four side by side
check-tools:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "FAIL tools: $$tool is not installed"; exit 1; }; done

bench-four-state:
	tools/bench_four_state.sh

# every part writes its own log, printed whole once the part ends, so no two parts interleave; an ECO
# configuration has a bench part only, since its layout starts from a base's finished one, and the
# speed grade and the spare base a layout part only, since they share their RTL and bench with
# kernite_rqt_8k_eco1; the low-power derivative has both, since its RTL is its own
CI_LOG_DIR := build/ci
CI_JOBS := $(foreach config,$(BASE_CONFIGS),$(config):bench $(config):flow) $(foreach config,$(ECO_CONFIGS),$(config):bench) \
	$(foreach config,$(PATCHED_CONFIGS),$(config):flow) kernite_rqt_8k_lp:bench

ci: check-tools
	python3 model/test_model.py
	$(MAKE) --no-print-directory CONFIG=kernite_rqt_eco1 eco-source check-eco-cases
	python3 $(ECO_SRC)/model/test_model.py
	$(MAKE) --no-print-directory CONFIG=kernite_rqt_8k_eco2 eco2-source check-eco2-cases
	python3 $(ECO2_SRC)/model/test_model.py
	$(MAKE) --no-print-directory CONFIG=kernite_rqt_8k_lp lp-source
	$(MAKE) --no-print-directory gated-source
	$(MAKE) --no-print-directory bench-wrap
	@mkdir -p $(CI_LOG_DIR)
	@declare -A runs; \
	for job in $(CI_JOBS); do \
		config=$${job%%:*}; part=$${job#*:}; log=$(CI_LOG_DIR)/$$config.$$part.log; \
		$(MAKE) --no-print-directory CONFIG=$$config ci-$$part > $$log 2>&1 & runs[$$job]=$$!; \
		echo "started $$config $$part, log in $$log"; \
	done; \
	declare -A failed; \
	for job in $(CI_JOBS); do \
		config=$${job%%:*}; part=$${job#*:}; log=$(CI_LOG_DIR)/$$config.$$part.log; \
		wait $${runs[$$job]} && verdict=PASS || { verdict=FAIL; failed[$$config]+=" $$part"; }; \
		echo; echo "==== $$config $$part: $$log"; \
		cat $$log; \
		echo "==== $$config $$part: $$verdict"; \
	done; \
	echo; echo "==== pins of the speed grade, the spare base and the low-power derivative against the derivative's"; \
	$(MAKE) --no-print-directory ci-pins || failed[pins]=" check-pins"; \
	echo; for config in $(CONFIGS) pins; do \
		if [ -n "$${failed[$$config]}" ]; then echo "FAIL ci $$config:$${failed[$$config]}"; else echo "PASS ci $$config"; fi; \
	done; \
	test $${#failed[@]} -eq 0

# one configuration alone, its parts one after the other
comma := ,
ci-config: ci-bench $(if $(ECO_BASE),,ci-flow)

ci-bench: $(GATED_FILE_LIST)
	$(MAKE) bench-four-state
	$(if $(filter lp,$(PATCHED)),$(MAKE) faults-lp)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_ci/$(CONFIG)

ci-flow: $(if $(PATCHED),$(FILE_LIST)) $(GATED_FILE_LIST)
	$(if $(PATCHED),signoff run $(SIGNOFF_CONFIG) --only lock$(comma)design -j $(THREADS) --out build/signoff_ci/$(CONFIG))
	$(MAKE) scan_stitch
	$(MAKE) check-reset
	$(MAKE) check-place
	$(MAKE) equivalence
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.def -j $(THREADS) --out build/signoff_early/$(CONFIG)
	$(MAKE) check-floorplan
	python3 scripts/check_slvt.py $(BUILD_DIR)/placed.def
	$(if $(filter lp,$(PATCHED)),$(MAKE) check-scan)

# figures, picture and checks of the placed design
$(BUILD_DIR)/report.hash: FORCE | $(BUILD_DIR)/placed.odb
	$(call hash_inputs,flow/report.tcl $(FLOW_COMMON) $(BUILD_DIR)/placed.hash)
$(BUILD_DIR)/picture.hash: FORCE | $(BUILD_DIR)/placed.odb
	$(call hash_inputs,flow/picture.tcl tools/tools.mk $(BUILD_DIR)/placed.hash)

$(BUILD_DIR)/placed_report.txt: $(BUILD_DIR)/report.hash
	$(PNR_RUN) flow/report.tcl 2>&1 | tee $(LOG_DIR)/report.log
$(BUILD_DIR)/placed.png: $(BUILD_DIR)/picture.hash
	$(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log
	convert $(BUILD_DIR)/placed_full.png -colors 16 -strip PNG8:$@

report: $(BUILD_DIR)/placed_report.txt
picture: $(BUILD_DIR)/placed.png

# constraints, placement and supplies of the placed design, one line a check
check-place: $(BUILD_DIR)/placed.odb
	$(PNR_RUN) flow/check_place.tcl 2>&1 | tee $(LOG_DIR)/check_place.log

# equivalence of the placed, scan-stitched netlist with the RTL
$(BUILD_DIR)/placed.v: $(BUILD_DIR)/placed.odb flow/netlist.tcl
	$(PNR_RUN) flow/netlist.tcl 2>&1 | tee $(LOG_DIR)/netlist.log
$(BUILD_DIR)/equivalence.hash: FORCE | $(BUILD_DIR)/placed.v
	$(call hash_inputs,$(FILE_LIST) $(RTL_FILES) tools/equivalence.sh scripts/merge_gate_copies.py tools/equivalence.yaml flow/netlist.tcl $(BUILD_DIR)/placed.hash)
$(BUILD_DIR)/equivalence/passed: $(BUILD_DIR)/equivalence.hash
	tools/equivalence.sh $(BUILD_DIR) $(FILE_LIST) 2>&1 | tee $(LOG_DIR)/equivalence.log
equivalence: $(BUILD_DIR)/equivalence/passed

ifeq ($(ECO_BASE),)
check-floorplan: $(BUILD_DIR)/placed.odb
	python3 flow/check_floorplan.py $(BUILD_DIR)/placed.def
	python3 tests/cases/floorplan_bad.py $(BUILD_DIR)/placed.def $(BUILD_DIR)/floorplan_bad.def
else
# an ECO layout is judged finished, against its base's floorplan
check-floorplan:
	@test -f $(FINAL_DIR)/kernite_rqt.def || { echo "FAIL inputs: $(FINAL_DIR)/kernite_rqt.def is missing"; exit 1; }
	python3 flow/check_floorplan.py $(FINAL_DIR)/kernite_rqt.def --floorplan $(BASE_BUILD_DIR)/scan_swap.def --tech $(TECH_DIR)/tech.json
	python3 tests/cases/floorplan_bad.py $(FINAL_DIR)/kernite_rqt.def $(BUILD_DIR)/floorplan_bad.def \
		$(BASE_BUILD_DIR)/scan_swap.def $(TECH_DIR)/tech.json
endif

# pin table and its checks
.PHONY: pin-table check-pins ci-pins

pin-table: $(TECH_DIR)/tech.tcl
	@test -n "$(PIN_TABLE)" || { echo "FAIL inputs: $(CONFIG) sets no pin table"; exit 1; }
	@test -f "$(PINS_REFERENCE)" || { echo "FAIL inputs: $(PINS_REFERENCE) is missing"; exit 1; }
	@mkdir -p $(LOG_DIR)
	PINS_SOURCE=$(PINS_REFERENCE) PIN_TABLE=$(PIN_TABLE) $(PNR_RUN) scripts/pin_table.tcl 2>&1 | tee $(LOG_DIR)/pin_table.log
	python3 scripts/check_pins.py --table $(PIN_TABLE) --reference $(PINS_REFERENCE)

# an ECO layout has no placed stage, so its finished layout is held to the reference
PINS_DEF = $(if $(ECO_BASE),$(FINAL_DIR)/kernite_rqt.def,$(BUILD_DIR)/placed.def)
check-pins:
	@test -n "$(PIN_TABLE)" || { echo "FAIL inputs: $(CONFIG) sets no pin table"; exit 1; }
	python3 scripts/check_pins.py $(PINS_DEF) --reference $(PINS_REFERENCE) --fixed
	python3 scripts/check_pins.py --table $(PIN_TABLE) --reference $(PINS_REFERENCE)
	python3 tests/cases/pins_bad.py $(PINS_DEF) $(PIN_TABLE) $(PINS_REFERENCE) $(BUILD_DIR)/pins_bad
	PNR_RUN="$(PNR_RUN)" python3 tests/cases/pin_table_bad.py $(PIN_TABLE) $(BUILD_DIR)/pin_table_bad

# the pins of the configurations laid out from the patched sources against the derivative's placed
# layout, once CI has built them; no stage after the derivative's floorplan moves a pin, so its placed
# DEF holds the pins of its signed-off one
ci-pins:
	@for config in $(PATCHED_CONFIGS); do \
		$(MAKE) --no-print-directory CONFIG=$$config check-pins PINS_REFERENCE=build/flow_8k/placed.def || exit 1; \
	done

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/*.hash $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/*.guide \
		$(BUILD_DIR)/placed.v $(BUILD_DIR)/equivalence $(BUILD_DIR)/reports $(FINAL_DIR) $(VIEWS_DIR) $(VIEWS_WORK)

# own checks of what sign-off does not measure
.PHONY: check-reset check-scan check-equivalence check-slvt check-rc check-slack rc-extract rc-table rc-clock-table rc-study

check-reset:
	tools/reset_check.sh

# an ECO layout has no placed stage, so its chains are shifted through its final netlist alone
check-scan:
	$(if $(ECO_BASE),SCAN_PLACED=no) tools/scan_check.sh

# the finished netlist against the RTL of its configuration, the copy with the reset gates
check-equivalence:
	@test -f $(FINAL_DIR)/kernite_rqt.v || { echo "FAIL inputs: $(FINAL_DIR)/kernite_rqt.v is missing"; exit 1; }
	EQUIVALENCE_NETLIST=$(FINAL_DIR)/kernite_rqt.v $(if $(filter eco2,$(ECO_FLOW)),ECO_REGISTERS=$(BUILD_DIR)/eco_registers.txt) \
		tools/equivalence.sh $(BUILD_DIR) $(GATED_FILE_LIST) 2>&1 | tee $(LOG_DIR)/check_equivalence.log
	$(if $(GATE_COPIES),python3 tests/cases/merge_gates_bad.py $(FINAL_DIR)/kernite_rqt.v $(BUILD_DIR)/merge_gates_bad $(TECH_DIR)/tech.json)

check-slvt:
	python3 scripts/check_slvt.py $(if $(ECO_BASE),$(FINAL_DIR)/kernite_rqt.def,$(BUILD_DIR)/placed.def --later $(FINAL_DIR)/kernite_rqt.def)

# unit R and C of the layers, fitted to the extraction of the routed design
RC_DESIGN ?= $(BUILD_DIR)/$(if $(ECO_BASE),eco,route).odb
RC_DIR := $(CHECK_DIR)/rc
RC_FIT = python3 scripts/check_rc.py --def $(RC_DIR)/routed.def --spef $(RC_DIR)/routed.spef --table $(TECH_DIR)/rc.tcl \
	--platform-rc $(PLATFORM)/setRC.tcl --source $(RC_DESIGN)

rc-extract:
	@test -f $(RC_DESIGN) || { echo "FAIL inputs: $(RC_DESIGN) is missing"; exit 1; }
	@mkdir -p $(RC_DIR)
	@RC_DB=$(RC_DESIGN) RC_OUT=$(RC_DIR) RC_RULES=$(PLATFORM)/rcx_patterns.rules $(PNR_RUN) flow/rc_extract.tcl \
		> $(RC_DIR)/extract.log 2>&1 || { echo "FAIL extraction: see $(RC_DIR)/extract.log"; exit 1; }

check-rc: rc-extract
	$(RC_FIT) --write $(RC_DIR)/layer_rc_fitted.tcl

rc-table: rc-extract
	$(RC_FIT) --write $(RC_TABLE) --fit-only

# the table in use with only the clock wires' resistance taken from this layout's extraction
rc-clock-table: rc-extract
	@test -n "$(RC_CLOCK_TABLE)" || { echo "FAIL inputs: RC_CLOCK_TABLE names no table to write"; exit 1; }
	$(RC_FIT) --write $(RC_CLOCK_TABLE) --clock-resistance-only --table-name $(RC_TABLE)

# one fit over the nets of several routed layouts, against their separate fits and the table in use
RC_LAYOUTS ?=
RC_EARLIER ?=
RC_STUDY_DIR := $(RC_DIR)/study

rc-study:
	@test -n "$(strip $(RC_LAYOUTS))" || { echo "FAIL inputs: RC_LAYOUTS names no routed layout"; exit 1; }
	@names="$(foreach layout,$(RC_LAYOUTS),$(basename $(notdir $(layout))))"; \
		test $$(echo $$names | tr ' ' '\n' | sort -u | wc -l) -eq $(words $(RC_LAYOUTS)) \
		|| { echo "FAIL inputs: two layouts in RC_LAYOUTS share a name ($$names)"; exit 1; }
	@for db in $(RC_LAYOUTS); do \
		out=$(RC_DIR)/$$(basename $${db%.*}); \
		test -f $$db || { echo "FAIL inputs: $$db is missing"; exit 1; }; \
		if [ $$out/routed.def -nt $$db ] && [ $$out/routed.def -nt flow/rc_extract.tcl ]; then continue; fi; \
		mkdir -p $$out; rm -f $$out/routed.def $$out/routed.spef; \
		RC_DB=$$db RC_OUT=$$out RC_RULES=$(PLATFORM)/rcx_patterns.rules $(PNR_RUN) flow/rc_extract.tcl > $$out/extract.log 2>&1 \
			|| { rm -f $$out/routed.def $$out/routed.spef; echo "FAIL extraction: see $$out/extract.log"; exit 1; }; \
	done
	@mkdir -p $(RC_STUDY_DIR)
	python3 scripts/rc_study.py --committed $(RC_TABLE) --platform-rc $(PLATFORM)/setRC.tcl --write $(RC_STUDY_DIR) \
		$(foreach name,$(basename $(notdir $(RC_LAYOUTS))),--layout $(name) $(RC_DIR)/$(name)/routed.def $(RC_DIR)/$(name)/routed.spef) \
		$(foreach table,$(RC_EARLIER),--earlier $(table)) | tee $(RC_STUDY_DIR)/report.txt

# endpoint slack of each stage against sign-off
SIGNOFF_TIMING ?= build/signoff/$(CONFIG)/timing/func
SLACK_DIR := $(CHECK_DIR)/slack/stages
SLACK_STAGES := place:placed cts:cts grt:grt

check-slack:
	@mkdir -p $(SLACK_DIR)
	@for entry in $(SLACK_STAGES); do \
		stage=$${entry%%:*}; db=$(BUILD_DIR)/$${entry#*:}.odb; \
		test -f $$db || { echo "FAIL inputs: $$db is missing"; exit 1; }; \
		SLACK_STAGE=$$stage SLACK_DB=$$db SLACK_GUIDES=$(BUILD_DIR)/grt.guide SLACK_OUT=$(SLACK_DIR)/$$stage.tsv THREADS=2 SDC=$(FUNC_SDC) \
			$(PNR_RUN) flow/stage_slack.tcl > $(SLACK_DIR)/$$stage.log 2>&1 \
			|| { echo "FAIL $$stage slack: see $(SLACK_DIR)/$$stage.log"; exit 1; }; \
	done
	python3 scripts/check_slack.py --signoff $(SIGNOFF_TIMING) --tech $(TECH_DIR)/tech.json --config $(CONFIG) \
		$(foreach entry,$(SLACK_STAGES),--stage $(firstword $(subst :, ,$(entry)))=$(SLACK_DIR)/$(firstword $(subst :, ,$(entry))).tsv \
		--after $(BUILD_DIR)/$(lastword $(subst :, ,$(entry))).odb)

# clock arrivals of a stage: each tree and gated branch, and launch against capture on the worst paths
.PHONY: clock-skew
SKEW_STAGE ?= cts
clock-skew:
	SKEW_STAGE=$(SKEW_STAGE) $(PNR_RUN) flow/clock_skew.tcl 2>&1 | tee $(LOG_DIR)/clock_skew_$(SKEW_STAGE).log
