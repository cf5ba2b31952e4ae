# Included by the Makefile after tools/tools.mk, whose run_stage runs each stage.

.PHONY: cts global_route detail_route eco finish gds views spef route

BACKEND_SCRIPTS := flow/6_cts.tcl flow/7_global_route.tcl flow/8_detail_route.tcl flow/9_eco.tcl flow/10_finish.tcl flow/11_views.tcl
BACKEND_INPUTS := $(call stamp,$(filter-out $(BACKEND_SCRIPTS),$(FLOW_SHARED)) $(SDC_FUNC) $(SDC_SHIFT))

VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := ss ff
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
SHIFT_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)
HANDOFF_SDC_FILES := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

cts: $(BUILD_DIR)/6_cts.odb
global_route: $(BUILD_DIR)/7_global_route.odb
detail_route: $(BUILD_DIR)/8_detail_route.odb
eco: $(BUILD_DIR)/9_eco.odb
finish: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v
gds: $(BUILD_DIR)/final.gds
views: $(VIEW_FILES) $(SHIFT_VIEW_FILES)
spef: $(VIEWS_DIR)/$(DESIGN)_ss.lib
route: finish gds views

# CLOCK TREE AND ROUTING
$(BUILD_DIR)/6_cts.odb: $(PLACED).odb $(call stamp,flow/6_cts.tcl scripts/sram_neighbours.tcl) $(BACKEND_INPUTS)
	$(call run_stage,6_cts,$<,$@)

$(BUILD_DIR)/7_global_route.odb: $(BUILD_DIR)/6_cts.odb $(call stamp,flow/7_global_route.tcl) $(BACKEND_INPUTS)
	$(call run_stage,7_global_route,$<,$@)

$(BUILD_DIR)/8_detail_route.odb: $(BUILD_DIR)/7_global_route.odb $(call stamp,flow/8_detail_route.tcl) $(BACKEND_INPUTS)
	$(call run_stage,8_detail_route,$<,$@)

# ECO
# Runs on every routed database, and says so when it has nothing to repair.
$(BUILD_DIR)/9_eco.odb: $(BUILD_DIR)/8_detail_route.odb $(call stamp,flow/9_eco.tcl) $(BACKEND_INPUTS)
	$(call run_stage,9_eco,$<,$@)

# FILL AND FINAL FILES
# The finish stage writes the DEF and the netlist beside its checkpoint.
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/9_eco.odb $(call stamp,flow/10_finish.tcl) $(BACKEND_INPUTS)
	$(call run_stage,10_finish,$<,$@)
	test -s $(BUILD_DIR)/final.def
	test -s $(BUILD_DIR)/final.v

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb
	test -s $@

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(call stamp,scripts/merge_gds.py)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $< $@ > $(BUILD_DIR)/logs/merge_gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/merge_gds.log; rm -f $@; exit 1; }
	grep "^merge_gds:" $(BUILD_DIR)/logs/merge_gds.log

# PICTURE
# The README's picture of each outline, drawn from the routed DEF with the macros and
# pin edges over dimmed routing.
PICTURE := doc/layout$(OUTLINE_SUFFIX)$(DERIVATIVE_SUFFIX).png
.PHONY: picture
picture: $(PICTURE)

$(PICTURE): $(BUILD_DIR)/final.def $(call stamp,scripts/layout_picture.py)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $< --out $@ --width 1000

# CONGESTION MAP
# Route-guide usage over the tracks of each gcell after global routing, once with every
# guide and once with the wires alone (guides over more than one gcell).
CONGESTION_MAP := runs/congestion$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)$(DERIVATIVE_SUFFIX)
.PHONY: congestion_map
congestion_map: $(BUILD_DIR)/7_global_route.odb
	test -s $(BUILD_DIR)/reports/7_route.guide
	$(KLAYOUT_PYTHON) scripts/congestion_map.py --def $(PLACED).def --guides $(BUILD_DIR)/reports/7_route.guide \
	  --out $(CONGESTION_MAP).png --report $(BUILD_DIR)/reports/congestion.txt --width 1000 --title "$(BUILD_DIR) at global route"
	$(KLAYOUT_PYTHON) scripts/congestion_map.py --def $(PLACED).def --guides $(BUILD_DIR)/reports/7_route.guide \
	  --out $(CONGESTION_MAP)_wires.png --report $(BUILD_DIR)/reports/congestion_wires.txt --width 1000 --wires-only --title "$(BUILD_DIR) at global route"

# VIEWS
# Each corner and mode is written in a session of its own, which also writes that
# mode's hand-off constraints at its corner. The functional slow session extracts the
# parasitics and writes the abstract, which is clipped to the die outline of final.def.
$(VIEW_FILES): export VIEW_MODE := func
$(VIEWS_DIR)/$(DESIGN)_ss.lib: export CORNER := ss
$(VIEWS_DIR)/$(DESIGN)_ff.lib: export CORNER := ff
$(VIEWS_DIR)/$(DESIGN)_ff.lib: $(VIEWS_DIR)/$(DESIGN)_ss.lib

$(VIEW_FILES): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(call stamp,flow/11_views.tcl tools/plain_timing.tcl scripts/clock_report.tcl scripts/sram_neighbours.tcl scripts/clip_abstract.py) $(BACKEND_INPUTS)
	$(call run_stage,11_views,$<,$@)
	cp $(BUILD_DIR)/logs/11_views.log $(BUILD_DIR)/logs/11_views_$*.log

# The shift views read the parasitics that the functional slow session writes.
$(SHIFT_VIEW_FILES): export VIEW_MODE := shift
$(VIEWS_DIR)/$(DESIGN)_shift_ss.lib: export CORNER := ss
$(VIEWS_DIR)/$(DESIGN)_shift_ff.lib: export CORNER := ff
$(VIEWS_DIR)/$(DESIGN)_shift_ff.lib: $(VIEWS_DIR)/$(DESIGN)_shift_ss.lib

$(SHIFT_VIEW_FILES): $(VIEWS_DIR)/$(DESIGN)_shift_%.lib: $(VIEWS_DIR)/$(DESIGN)_ss.lib $(BUILD_DIR)/final.odb $(call stamp,flow/11_views.tcl tools/plain_timing.tcl) $(BACKEND_INPUTS)
	$(call run_stage,11_views,$(BUILD_DIR)/final.odb,$@)
	cp $(BUILD_DIR)/logs/11_views.log $(BUILD_DIR)/logs/11_views_shift_$*.log

include flow/views.mk
