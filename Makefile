DESIGN := gonzales_fsc
# The block's own files (constraints, grade files) are named after it, whatever the top.
BLOCK := gonzales_fsc

# SPEED GRADES
# One RTL and one flow serve two speed grades of the same block. GRADE chooses one:
# 1125 is the 1.125 GHz grade (889 ps), the block's first, and 1250 the 1.25 GHz grade
# (800 ps). A grade has its own build folder, functional constraints and sign-off
# configuration; the shift constraints, the outline, the pins and the latency are shared.
# What else differs by grade stands in the GRADE section of flow/settings.tcl.
GRADES := 1125 1250
GRADE := 1125
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES))
endif
GRADE_SUFFIX := $(if $(filter 1125,$(GRADE)),,_$(GRADE))

# OUTLINES
# OUTLINE chooses the block's outline: release is the L of the two grades, and
# compact the 15% smaller L of release 1.4, laid out for the 1.125 GHz grade. The core
# box of each stands in the OUTLINE section of flow/settings.tcl. The compact outline has
# its own build folder and sign-off configuration.
OUTLINES := release compact
OUTLINE := release
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE must be one of $(OUTLINES))
endif
OUTLINE_SUFFIX := $(if $(filter release,$(OUTLINE)),,_$(OUTLINE))

# DERIVATIVES
# DERIVATIVE chooses the block: release is gonzales_fsc, and deep the long-baseline
# derivative gonzales_fsc_deep, the 1.125 GHz block with a delay buffer of 1,024 samples
# per antenna (specification, Long-baseline derivative). The derivative has its own top,
# design description, build folder and sign-off configuration, and is always laid out in
# full. Its clock, ports, port budgets, modes and outline are those of the 1.125 GHz grade
# in the release L, so it takes that grade's constraints as they are (they name ports and
# library cells only) and no other grade or outline. What else differs stands in the
# DERIVATIVE section of flow/settings.tcl.
DERIVATIVES := release deep
DERIVATIVE := release
ifeq ($(filter $(DERIVATIVE),$(DERIVATIVES)),)
$(error DERIVATIVE must be one of $(DERIVATIVES))
endif
# The project's checks read, besides: the generators of their sustained, latency and
# saturation cases, and the delays of the latency runs; the design's bench and its top;
# and the block's instance in the derivative's top, which the copies of the other benches
# put in front of their references into the block (scripts/derivative_bench.py). The
# derivative's cases come from tests/gen_deep.py, which runs the release's generators with
# the model at a delay buffer of 1,024 samples.
DESIGN_JSON := design.json
DERIVATIVE_SUFFIX :=
GEN_SUSTAINED := tests/gen_sustained.py
GEN_LATENCY := tests/gen_latency.py
GEN_SATURATION := tests/gen_saturation.py
LATENCY_DELAYS := 0 1 17 500
WINDOW_RUN_CASES := tests/cases_window
BENCH_TB := tb/gonzales_fsc_tb.sv
BENCH_TOP := gonzales_fsc_tb
CORE_INSTANCE :=
ifeq ($(DERIVATIVE),deep)
ifneq ($(GRADE),1125)
$(error DERIVATIVE=deep is the 1.125 GHz grade alone, not GRADE=$(GRADE))
endif
ifneq ($(OUTLINE),release)
$(error DERIVATIVE=deep is laid out in the release L alone, not OUTLINE=$(OUTLINE))
endif
DESIGN := gonzales_fsc_deep
DESIGN_JSON := designs/gonzales_fsc_deep.json
DERIVATIVE_SUFFIX := _deep
GEN_SUSTAINED := tests/gen_deep.py sustained
GEN_LATENCY := tests/gen_deep.py latency
GEN_SATURATION := tests/gen_deep.py saturation
LATENCY_DELAYS := $(shell python3 tests/gen_deep.py latency --list)
WINDOW_RUN_CASES := tests/cases_deep
BENCH_TB := tb/gonzales_fsc_deep_tb.sv
BENCH_TOP := gonzales_fsc_deep_tb
CORE_INSTANCE := u_core
endif

BUILD_DIR := build/$(DESIGN)$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
NETLIST := $(BUILD_DIR)/synth.v
SDC_FUNC := constraints/$(BLOCK)$(GRADE_SUFFIX)_func.sdc
SDC_SHIFT := constraints/$(BLOCK)_shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN)$(GRADE_SUFFIX)$(OUTLINE_SUFFIX).toml
LAGS :=

# The stage scripts find their files through NETLIST, SDC_FUNC, SDC_SHIFT and BUILD_DIR,
# and each reads the checkpoint IN_DB and writes OUT_DB (see tools/tools.mk).
export NETLIST SDC_FUNC SDC_SHIFT BUILD_DIR GRADE OUTLINE DERIVATIVE

include tools/tools.mk

STAGES := 1_floorplan 2_pdn 3_global_place 4_scan_stitch 4_spare_cells 5_detail_place
STAGE_SCRIPTS := $(addprefix flow/,$(addsuffix .tcl,$(STAGES)))
FLOW_SHARED := $(filter-out $(wildcard flow/[0-9]*_*.tcl) flow/picture.tcl,$(wildcard flow/*.tcl))
PLACED := $(BUILD_DIR)/5_detail_place

# The last netlist of the flow: the placed one once a placement exists, else synthesis.
EQUIV_NETLIST ?= $(if $(wildcard $(PLACED).odb),$(PLACED).v,$(NETLIST))

.PHONY: all synth floorplan pdn global_place scan_stitch spare_cells place equiv early early_synth bench check_floorplan ci signoff handoff clean FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stage is redone only when the content of one of its inputs changes, not its date.
stamp = $(addprefix $(BUILD_DIR)/stamps/,$(addsuffix .sum,$(1)))

$(BUILD_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sha1sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth: $(NETLIST)

$(BUILD_DIR)/synth.v: $(call stamp,$(RTL_FILES) $(DESIGN_JSON) $(SDC_FUNC) tools/synth.tcl)
	$(run_synthesis)
	$(call check_slvt_share,$@)

# LAYOUT
floorplan: $(BUILD_DIR)/1_floorplan.odb
pdn: $(BUILD_DIR)/2_pdn.odb
global_place: $(BUILD_DIR)/3_global_place.odb
scan_stitch: $(BUILD_DIR)/4_scan_stitch.odb
spare_cells: $(BUILD_DIR)/4_spare_cells.odb
place: $(PLACED).odb $(PLACED).v

LAYOUT_INPUTS := $(call stamp,$(FLOW_SHARED) $(SDC_FUNC) $(SDC_SHIFT))

$(BUILD_DIR)/1_floorplan.odb: $(NETLIST) $(call stamp,flow/1_floorplan.tcl) $(LAYOUT_INPUTS)
	$(call run_stage,1_floorplan,,$@)

$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/1_floorplan.odb $(call stamp,flow/2_pdn.tcl) $(LAYOUT_INPUTS)
	$(call run_stage,2_pdn,$<,$@)

$(BUILD_DIR)/3_global_place.odb: $(BUILD_DIR)/2_pdn.odb $(call stamp,flow/3_global_place.tcl) $(LAYOUT_INPUTS)
	$(call run_stage,3_global_place,$<,$@)

$(BUILD_DIR)/4_scan_stitch.odb: $(BUILD_DIR)/3_global_place.odb $(call stamp,flow/4_scan_stitch.tcl) $(LAYOUT_INPUTS)
	$(call run_stage,4_scan_stitch,$<,$@)

# Spare cells are placed and fixed after stitching, so they stay out of the chains.
$(BUILD_DIR)/4_spare_cells.odb: $(BUILD_DIR)/4_scan_stitch.odb $(call stamp,flow/4_spare_cells.tcl) $(LAYOUT_INPUTS)
	$(call run_stage,4_spare_cells,$<,$@)

$(PLACED).odb: $(BUILD_DIR)/4_spare_cells.odb $(call stamp,flow/5_detail_place.tcl) $(LAYOUT_INPUTS)
	$(call run_stage,5_detail_place,$<,$@)

$(PLACED).v: $(PLACED).odb
	$(call export_netlist,$<,$@)
	$(call check_slvt_share,$@)

# CHECKS
equiv: $(EQUIV_NETLIST) $(NETLIST)
	$(call check_equivalence,$(EQUIV_NETLIST))

early: $(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED).def

early_synth: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(NETLIST) --out build/signoff_early_synth

# The bench with its coverage and mutant checks, for the release and the derivative alike.
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff_bench$(DERIVATIVE_SUFFIX)

# Holds the placed layout and the flow's settings to the floorplan and scan plan.
check_floorplan: $(PLACED).def
	python3 scripts/check_floorplan.py --outline $(OUTLINE) --derivative $(DERIVATIVE) --def $(PLACED).def --netlist $(NETLIST) \
	  --chains $(BUILD_DIR)/scan_chains.txt

# SPARE CELLS
# Counts the spares of a placed or routed layout by kind and by unit, and holds them
# to the plan: fixed, inputs tied, outputs free, out of the chains, every unit in reach.
SPARE_DEF ?= $(if $(wildcard $(BUILD_DIR)/final.def),$(BUILD_DIR)/final.def,$(PLACED).def)
SPARE_CHAINS := $(BUILD_DIR)/scan_chains.txt
SPARE_USED :=
SPARE_MAP := runs/spare_cells$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)$(DERIVATIVE_SUFFIX).png

.PHONY: check_spares spare_map

check_spares:
	python3 scripts/check_spares.py --def $(SPARE_DEF) --chains $(SPARE_CHAINS) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  --report $(BUILD_DIR)/reports/spare_cells.rpt

spare_map:
	$(or $(PYTHON_EXE),python3) scripts/spare_map.py --def $(SPARE_DEF) --out $(SPARE_MAP) --width 1000

# SPEED GRADE CHECKS
# The 1.25 GHz constraints are generated from the 1.125 GHz ones and must not drift.
GRADE_SDC := constraints/$(BLOCK)_1250_func.sdc
GRADE_PERIOD_1250 := 800

.PHONY: grade_sdc check_grade_sdc check_grade_pins signoff_grade rtl_checks rtl_release_check handoff_grade

grade_sdc:
	python3 scripts/grade_sdc.py --period $(GRADE_PERIOD_1250) --out $(GRADE_SDC)

check_grade_sdc:
	python3 scripts/grade_sdc.py --period $(GRADE_PERIOD_1250) --out $(GRADE_SDC) --check

# Both grades take the same place in the chip: their abstracts' pins and the pin
# order of their routed layouts must be identical. The compact outline keeps the
# edges and the order of the pins, at other places.
check_grade_pins:
	python3 scripts/check_grade_pins.py $(foreach grade,$(GRADES),build/$(BLOCK)$(if $(filter 1125,$(grade)),,_$(grade)))

.PHONY: check_outline_pins check_derivative_pins
check_outline_pins:
	python3 scripts/check_grade_pins.py --order-only build/$(BLOCK) build/$(BLOCK)_compact

# The derivative takes the place of the 1.125 GHz grade in the chip: its abstract's
# pins and its pin order must equal that grade's.
check_derivative_pins:
	python3 scripts/check_grade_pins.py build/$(BLOCK) build/$(BLOCK)_deep

# CI runs three groups side by side, each on its own build folders, with the output of
# each group printed when it ends. Within a group the goals run in order (-j1), since
# some read files that an earlier goal writes as a side effect. The first runs the
# simulations of the RTL: the release's bench and the derivative's, each with coverage and
# mutants, the release's stale_window case, the unit bench, the sustained run and the
# saturation cases. The second checks the generated constraints and, for each grade in the
# release L, runs synthesis, placement, the floorplan and spare checks, the early sign-off
# and the proof of the placed netlist, then the stuck-at ATPG of the 1.125 GHz grade's placed
# netlist with 64 of its patterns and the pattern check's two bad inputs in the simulator. The third does the same for the compact outline and the long-baseline
# derivative. Routing, and the sign-off of the routed layouts, are left to make signoff.
CI_GROUPS := ci_rtl ci_grades ci_layouts

.PHONY: $(CI_GROUPS)

ci:
	$(MAKE) -j 3 --output-sync=recurse $(CI_GROUPS)

ci_rtl:
	$(MAKE) -j1 bench
	$(MAKE) -j1 check_cases_window window_rtl
	$(MAKE) -j1 unit
	$(MAKE) -j1 sustained_rtl
	$(MAKE) -j1 saturation_rtl
	$(MAKE) -j1 DERIVATIVE=deep bench

ci_grades:
	$(MAKE) -j1 check_grade_sdc
	for grade in $(GRADES); do \
	  $(MAKE) -j1 GRADE=$$grade synth place check_floorplan check_spares early equiv || exit 1; \
	done
	$(MAKE) -j1 GRADE=1125 ATPG_SIM_COUNT=64 atpg atpg_sim atpg_sim_faulty

ci_layouts:
	$(MAKE) -j1 OUTLINE=compact synth place check_floorplan check_spares early equiv
	$(MAKE) -j1 DERIVATIVE=deep synth place check_floorplan check_spares early equiv

# The whole sign-off: every result of each configuration rebuilt from the sources, the
# sign-off command, then the project's own checks of what the command does not measure.
# The configurations are the two grades in the release outline, the
# compact outline of release 1.4 and the long-baseline derivative. The checks of the
# release's RTL alone run once, since the first three share it. With make -j 4 they run
# side by side, each at its own THREADS.
GRADE_SIGNOFFS := $(addprefix signoff_,$(GRADES))

.PHONY: $(GRADE_SIGNOFFS) signoff_compact signoff_deep

signoff: $(GRADE_SIGNOFFS) signoff_compact signoff_deep
	$(MAKE) check_grade_sdc check_grade_pins check_outline_pins check_derivative_pins
	$(MAKE) rtl_checks

$(GRADE_SIGNOFFS): signoff_%:
	$(MAKE) GRADE=$* signoff_grade

signoff_compact:
	$(MAKE) GRADE=1125 OUTLINE=compact signoff_grade

# The derivative has RTL of its own, so its cases, and its sustained, latency and
# saturation runs on the RTL, run with it.
signoff_deep:
	$(MAKE) GRADE=1125 DERIVATIVE=deep signoff_grade
	$(MAKE) check_cases_deep
	$(MAKE) GRADE=1125 DERIVATIVE=deep sustained_rtl latency_rtl saturation_rtl

signoff_grade: route
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) check_floorplan check_spares scan_sim xcheck broadcast_report check_abstract check_views check_handoff_sdc
	$(MAKE) sustained_netlist latency_netlist saturation_netlist window_netlist
	$(MAKE) -j1 atpg atpg_sim atpg_sim_faulty
	$(call check_slvt_share,$(BUILD_DIR)/final.v)

# Release 1.3.1 changes the RTL of release 1.1 for the saturation flag alone. The
# long-baseline derivative adds DELAY_DEPTH to the top and the delay generator, and the
# delay buffer empties a slot whose word the SRAM has overwritten. equiv_release_rtl proves
# the release's netlist of the working RTL equal to that commit's RTL with the working
# delay buffer in place of its own, so the parameters change nothing else; the bench's
# stale_window case tests the delay buffer. Any other change to a file of the design's
# list, or to the list, fails here until it is tied to a run and proved.
RTL_RELEASE := 1fb057c
RTL_PARAMETERIZED := rtl/gonzales_fsc.v rtl/delay_generator.v
RTL_MENDED := rtl/delay_buffer.v

rtl_release_check:
	git rev-parse --verify --quiet "$(RTL_RELEASE)^{commit}" > /dev/null \
	  || { echo "rtl_release_check: commit $(RTL_RELEASE) is not in the git history"; exit 1; }
	git diff --exit-code --stat $(RTL_RELEASE) -- $(filter-out $(RTL_PARAMETERIZED) $(RTL_MENDED),$(RTL_FILES)) \
	  || { echo "rtl_release_check: the RTL differs from $(RTL_RELEASE)"; exit 1; }
	python3 -c 'import json,subprocess,sys; old=json.loads(subprocess.check_output(["git","show","$(RTL_RELEASE):design.json"]))["files"]; sys.exit(0 if old == json.load(open("design.json"))["files"] else "rtl_release_check: the design list differs from $(RTL_RELEASE)")'
	echo "rtl_release_check: $(words $(filter-out $(RTL_PARAMETERIZED) $(RTL_MENDED),$(RTL_FILES))) RTL files and the design list equal those of $(RTL_RELEASE)"
	$(MAKE) GRADE=1125 OUTLINE=compact equiv_release_rtl EQUIV_RELEASE_OVERLAY="$(RTL_MENDED)"

# equiv_units and equiv_top prove the units and top of release 1.1 equal to release 1.0.
# The saturation flag changes the function of the lag accumulator, the status generator
# and the top, so they no longer apply to the working tree and stay out of this list.
rtl_checks:
	$(MAKE) rtl_release_check
	$(MAKE) check_cases_window window_rtl
	$(MAKE) sustained_rtl latency_rtl saturation_rtl freeze_check unit mutants gating_check

# HAND-OFF
# The views for chip integration, gathered in one folder a configuration with the pin
# order and the scan chains. The chains are stitched by placement, so each has its own.
# The two grades and the derivative share an outline and pins.
HANDOFF_DIR := $(BUILD_DIR)/handoff
handoff:
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade handoff_grade || exit 1; done
	$(MAKE) check_grade_pins
	$(MAKE) GRADE=1125 OUTLINE=compact handoff_grade
	$(MAKE) check_outline_pins
	$(MAKE) GRADE=1125 DERIVATIVE=deep handoff_grade
	$(MAKE) check_derivative_pins

handoff_grade: route
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/final.spef $(HANDOFF_DIR)/$(DESIGN).spef
	cp $(BUILD_DIR)/final.def $(HANDOFF_DIR)/$(DESIGN).def
	cp $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_FILES) $(SHIFT_VIEW_FILES) $(HANDOFF_DIR)/
	cp $(HANDOFF_SDC_FILES) $(HANDOFF_DIR)/
	python3 scripts/pin_order.py $(BUILD_DIR)/final.def $(HANDOFF_DIR)/$(DESIGN)_pins.csv
	cp $(SCAN_CHAINS) $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt
	ls $(HANDOFF_DIR)

clean:
	rm -rf $(BUILD_DIR)

# STUCK-AT PATTERNS
# ATPG of the capture cycle under full scan on the routed netlist (the placed one before
# routing) with its scan chains: the report, the fault list and the patterns go into
# ATPG_DIR. The fault simulator is built into the same folder. make atpg_sim applies the
# patterns to the netlist in the simulator, and make atpg_redundant_check proves a sample
# of the redundant faults in the equivalence checker (tools/atpg.mk).
ATPG_DIR = $(BUILD_DIR)/atpg
ATPG_SEED := 1
ATPG_LIBRARY = $(ATPG_DIR)/faultsim.so
ATPG_SOURCES := $(wildcard scripts/atpg/*.py) scripts/scan_chains_to_hex.py

.PHONY: atpg

$(ATPG_LIBRARY): scripts/atpg/faultsim.cpp
	mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -Wall -shared -fPIC -pthread -o $@ $<

atpg: $(ATPG_LIBRARY) $(ATPG_SOURCES)
	test -s $(CHECK_NETLIST)
	test -s $(SCAN_CHAINS)
	mkdir -p $(BUILD_DIR)/logs
	python3 scripts/atpg/atpg.py --netlist $(CHECK_NETLIST) --top $(DESIGN) --chains $(SCAN_CHAINS) \
	  --liberty $(LIBERTY_EQUIV) --library $(ATPG_LIBRARY) --out $(ATPG_DIR) --threads $(THREADS) --seed $(ATPG_SEED) \
	  > $(BUILD_DIR)/logs/atpg.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/atpg.log; exit 1; }
	cat $(ATPG_DIR)/report.txt

# LONG-BASELINE DERIVATIVE CASES
# The derivative's bench cases are made by tests/gen_deep.py with the reference model at
# depth 1024 (a delay buffer of 1,024 samples) into tests/cases_deep: the twelve scenarios
# of tests/cases and the small, reach, reach2, early_step, rate_clamp and stale_window cases.
# check_cases_deep makes them again in the build folder and fails on any difference from
# the folder. The derivative's sustained, latency and saturation cases are made by the
# same script in the check folder.
DEEP_CASES := tests/cases_deep
DEEP_CASES_CHECK := build/cases_deep_check

.PHONY: cases_deep check_cases_deep

cases_deep:
	rm -rf $(DEEP_CASES).part
	python3 tests/gen_deep.py cases --out $(DEEP_CASES).part
	rm -rf $(DEEP_CASES)
	mv $(DEEP_CASES).part $(DEEP_CASES)

check_cases_deep:
	test -d $(DEEP_CASES) || { echo "check_cases_deep: $(DEEP_CASES) is missing"; exit 1; }
	rm -rf $(DEEP_CASES_CHECK)
	python3 tests/gen_deep.py cases --out $(DEEP_CASES_CHECK)
	diff -r $(DEEP_CASES) $(DEEP_CASES_CHECK) > $(DEEP_CASES_CHECK).diff \
	  || { echo "check_cases_deep: $(DEEP_CASES) differs from the model's cases:"; diff -rq $(DEEP_CASES) $(DEEP_CASES_CHECK); exit 1; }
	echo "check_cases_deep: the $$(ls $(DEEP_CASES) | wc -l) files of $(DEEP_CASES) equal the model's"

# STALE WINDOW CASE
# The release's case of a window slot whose tag comes round again is made by
# tests/gen_window.py into tests/cases_window, for the bench's stale_window run.
# check_cases_window makes it again in the build folder and fails on any difference.
WINDOW_CASES := tests/cases_window
WINDOW_CASES_CHECK := build/cases_window_check

.PHONY: cases_window check_cases_window

cases_window:
	rm -rf $(WINDOW_CASES).part
	python3 tests/gen_window.py --out $(WINDOW_CASES).part
	rm -rf $(WINDOW_CASES)
	mv $(WINDOW_CASES).part $(WINDOW_CASES)

check_cases_window:
	test -d $(WINDOW_CASES) || { echo "check_cases_window: $(WINDOW_CASES) is missing"; exit 1; }
	rm -rf $(WINDOW_CASES_CHECK)
	python3 tests/gen_window.py --out $(WINDOW_CASES_CHECK)
	diff -r $(WINDOW_CASES) $(WINDOW_CASES_CHECK) > $(WINDOW_CASES_CHECK).diff \
	  || { echo "check_cases_window: $(WINDOW_CASES) differs from the model's cases:"; diff -rq $(WINDOW_CASES) $(WINDOW_CASES_CHECK); exit 1; }
	echo "check_cases_window: the $$(ls $(WINDOW_CASES) | wc -l) files of $(WINDOW_CASES) equal the model's"

include tools/checks.mk
include tools/atpg.mk
include tools/sustained.mk
include tools/gating.mk
include tools/units.mk
include tools/mutants.mk
include tools/equiv_units.mk
include tools/equiv_top.mk
include tools/equiv_release.mk
include tools/saturation.mk

include flow/backend.mk
