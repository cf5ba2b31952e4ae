# Included by the Makefile after tools/tools.mk, whose run_stage runs each stage.

.PHONY: cts global_route detail_route eco finish gds views spef route

BACKEND_SCRIPTS := flow/6_cts.tcl flow/7_global_route.tcl flow/8_detail_route.tcl flow/9_eco.tcl flow/10_finish.tcl flow/11_views.tcl \
  flow/12_metal_eco.tcl
BACKEND_INPUTS := $(call stamp,$(filter-out $(BACKEND_SCRIPTS),$(FLOW_SHARED)) $(SDC_FUNC) $(SDC_SHIFT))

VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := ss ff
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
SHIFT_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)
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

# LAYOUT SOURCE
# LAYOUT, set in the Makefile, chooses where final.odb comes from.

ECO_PATCH := eco/saturation_$(GRADE).v
ECO_MAP_DIR := $(BUILD_DIR)/patch
ECO_MAP := $(ECO_MAP_DIR)/patch_map.tcl
PATCH_MAP_DEF := $(BASE_BUILD_DIR)/5_detail_place.def
PATCH_MAP_DIR := $(BUILD_DIR)/patch_placed

.PHONY: patch_map

# BASE FILES
# A clean checkout builds the base here. The placed base is made first, so a run
# that needs both continues from it in one base build. The base is checked in the
# recipes below, after it is built. Its build folder is named on each call, because
# a BUILD_DIR given to this make would otherwise reach the base's make as well.
BASE_MAKE := BUILD_DIR=$(BASE_BUILD_DIR:$(BASE_SOURCE)/%=%)

$(PATCH_MAP_DEF):
	$(MAKE) base_source
	$(MAKE) -C $(BASE_SOURCE) GRADE=$(GRADE) $(BASE_MAKE) place
	test -s $@

$(BASE_BUILD_DIR)/final.odb $(BASE_BUILD_DIR)/final.def &: | $(PATCH_MAP_DEF)
	$(MAKE) base GRADE=$(GRADE) $(BASE_MAKE)
	test -s $(BASE_BUILD_DIR)/final.odb

# MAPPING
# The spares are fixed from placement on, so the patch is mapped at the cells' placed
# places, which CI can build, and joined to the nets and clock leaves of the routed
# base. The mapping of each grade is kept as a run record, and a new mapping must pick
# the same spares.
PATCH_RECORD := runs/patch_map$(GRADE_SUFFIX).csv

patch_map: $(PATCH_MAP_DEF) $(call stamp,$(ECO_PATCH))
	python3 scripts/map_patch.py --patch $(ECO_PATCH) --def $(PATCH_MAP_DEF) --out $(PATCH_MAP_DIR) \
	  --compare $(PATCH_RECORD)

PATCH_PICTURE := runs/patch_cells$(GRADE_SUFFIX).png

.PHONY: patch_picture
patch_picture:
	$(or $(PYTHON_EXE),python3) scripts/spare_map.py --def $(BUILD_DIR)/final.def --used $(PATCH_RECORD) \
	  --connections $(ECO_MAP_DIR)/patch_connections.csv --out $(PATCH_PICTURE) --width 1000

.PHONY: patch_record
patch_record: $(ECO_MAP)
	cp $(ECO_MAP_DIR)/patch_map.csv $(PATCH_RECORD)

ifeq ($(LAYOUT),metal_eco)
$(ECO_MAP): $(BASE_DEF) $(PATCH_MAP_DEF) $(call stamp,$(ECO_PATCH) scripts/map_patch.py scripts/check_spares.py flow/settings.tcl)
	$(MAKE) check_base
	mkdir -p $(BUILD_DIR)/logs
	python3 scripts/map_patch.py --patch $(ECO_PATCH) --def $(BASE_DEF) --place-def $(PATCH_MAP_DEF) --out $(ECO_MAP_DIR) \
	  > $(BUILD_DIR)/logs/map_patch.log 2>&1 || { cat $(BUILD_DIR)/logs/map_patch.log; exit 1; }
	cat $(BUILD_DIR)/logs/map_patch.log

$(BUILD_DIR)/final.odb: export ECO_MAP := $(ECO_MAP)
$(BUILD_DIR)/final.odb: $(BASE_BUILD_DIR)/final.odb $(ECO_MAP) $(call stamp,flow/12_metal_eco.tcl) $(BACKEND_INPUTS)
	$(MAKE) check_base
	$(call run_stage,12_metal_eco,$<,$@)
	test -s $(BUILD_DIR)/final.def
	test -s $(BUILD_DIR)/final.v
	cat $(BUILD_DIR)/reports/12_metal_eco.rpt

# NETLIST OF THE CHANGE
# The sign-off compares the routed netlist with the base's synthesized netlist and the
# patch spliced in under the spares' names.
ECO_SYNTH := $(BUILD_DIR)/synth_eco.v

$(ECO_SYNTH): $(BASE_BUILD_DIR)/final.odb $(ECO_MAP) $(call stamp,scripts/splice_patch.py)
	python3 scripts/splice_patch.py --base $(BASE_BUILD_DIR)/synth.v --patch $(ECO_PATCH) \
	  --map $(ECO_MAP_DIR)/patch_map.csv --out $@

route: $(ECO_SYNTH)

# PATCH TIMING
# Worst setup at SS and hold at FF through every patch cell, a session a corner.
.PHONY: patch_timing
patch_timing:
	test -s $(BUILD_DIR)/final.spef
	for corner in ss ff; do \
	  CORNER=$$corner IN_DB=$(BUILD_DIR)/final.odb SPEF=$(BUILD_DIR)/final.spef MAP=$(ECO_MAP_DIR)/patch_map.csv \
	    REPORT=$(BUILD_DIR)/reports/patch_timing_$$corner.txt \
	    $(PNR) -log $(BUILD_DIR)/logs/patch_timing_$$corner.log scripts/patch_timing.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/patch_timing_$$corner.log; exit 1; }; \
	  tail -n +1 $(BUILD_DIR)/reports/patch_timing_$$corner.txt | grep "^worst"; \
	done

# The used spares leave their ties, and the scan chains are those of the base.
SPARE_USED = $(if $(filter $(BUILD_DIR)/final.def,$(SPARE_DEF)),$(ECO_MAP_DIR)/patch_map.csv)
SPARE_CHAINS = $(BASE_BUILD_DIR)/scan_chains.txt
SCAN_CHAINS = $(BASE_BUILD_DIR)/scan_chains.txt

# MASKS
# M1 holds the cell pins and rails, and V0 the cell contacts: both must equal the base.
# A new VIA12 lands inside an M1 pin, so it adds no M1 shape to the mask.
MASK_LAYERS := 19/0,18/0

.PHONY: check_mask equiv_eco
check_mask: $(BUILD_DIR)/final.gds
	test -s $(BASE_BUILD_DIR)/final.gds
	$(KLAYOUT_PYTHON) scripts/check_mask.py --base $(BASE_BUILD_DIR)/final.gds --gds $< \
	  --layers $(MASK_LAYERS) --report $(BUILD_DIR)/reports/mask.rpt

# OWN PROOF
# The used spare flops take the names of the RTL registers they hold, from the mapping,
# and the routed netlist is then proved against the RTL.
ECO_PROOF_NETLIST := $(BUILD_DIR)/equiv_eco.v

equiv_eco: $(BUILD_DIR)/final.v $(NETLIST)
	python3 scripts/rename_registers.py --map $(ECO_MAP_DIR)/patch_map.csv --synth $(NETLIST) \
	  --netlist $(BUILD_DIR)/final.v --out $(ECO_PROOF_NETLIST)
	$(call check_equivalence,$(ECO_PROOF_NETLIST))

# FROZEN M1 EXCEPTION
# Each grade's sign-off configuration includes the list of the nets that its patch
# changes, which the frozen M1 item excepts. The list is generated from the patch, its
# committed mapping and the base's routed and placed layouts, and check_frozen_except
# fails when the committed file differs from it.
FROZEN_EXCEPT := signoff/$(DESIGN)$(GRADE_SUFFIX)_frozen_except.toml
FROZEN_KEPT := runs/frozen_m1_kept.csv
FROZEN_EXCEPT_ARGS = --patch $(ECO_PATCH) --map $(PATCH_RECORD) --def $(BASE_DEF) --place-def $(PATCH_MAP_DEF) \
  --kept $(FROZEN_KEPT) --grade $(GRADE) \
  --out $(FROZEN_EXCEPT)

.PHONY: frozen_except frozen_except_grade check_frozen_except check_frozen_except_grade
frozen_except:
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade frozen_except_grade || exit 1; done

check_frozen_except:
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade check_frozen_except_grade || exit 1; done

frozen_except_grade: $(BASE_DEF) $(PATCH_MAP_DEF)
	$(MAKE) check_base
	python3 scripts/frozen_except.py $(FROZEN_EXCEPT_ARGS)

check_frozen_except_grade: $(BASE_DEF) $(PATCH_MAP_DEF)
	$(MAKE) check_base
	python3 scripts/frozen_except.py $(FROZEN_EXCEPT_ARGS) --check
else
# FILL AND FINAL FILES
# The finish stage writes the DEF and the netlist beside its checkpoint.
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/9_eco.odb $(call stamp,flow/10_finish.tcl) $(BACKEND_INPUTS)
	$(call run_stage,10_finish,$<,$@)
	test -s $(BUILD_DIR)/final.def
	test -s $(BUILD_DIR)/final.v
endif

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
# Each corner and mode is written in a session of its own. The functional slow
# session also extracts the parasitics and writes the abstract and the constraints.
# The abstract is clipped to the die outline of final.def.
$(VIEW_FILES): export VIEW_MODE := func
$(VIEWS_DIR)/$(DESIGN)_ss.lib: export CORNER := ss
$(VIEWS_DIR)/$(DESIGN)_ff.lib: export CORNER := ff
$(VIEWS_DIR)/$(DESIGN)_ff.lib: $(VIEWS_DIR)/$(DESIGN)_ss.lib

$(VIEW_FILES): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(call stamp,flow/11_views.tcl scripts/clock_report.tcl scripts/sram_neighbours.tcl scripts/clip_abstract.py) $(BACKEND_INPUTS)
	$(call run_stage,11_views,$<,$@)
	cp $(BUILD_DIR)/logs/11_views.log $(BUILD_DIR)/logs/11_views_$*.log

# The shift views read the parasitics that the functional slow session writes.
$(SHIFT_VIEW_FILES): export VIEW_MODE := shift
$(VIEWS_DIR)/$(DESIGN)_shift_ss.lib: export CORNER := ss
$(VIEWS_DIR)/$(DESIGN)_shift_ff.lib: export CORNER := ff
$(VIEWS_DIR)/$(DESIGN)_shift_ff.lib: $(VIEWS_DIR)/$(DESIGN)_shift_ss.lib

$(SHIFT_VIEW_FILES): $(VIEWS_DIR)/$(DESIGN)_shift_%.lib: $(VIEWS_DIR)/$(DESIGN)_ss.lib $(BUILD_DIR)/final.odb $(call stamp,flow/11_views.tcl) $(BACKEND_INPUTS)
	$(call run_stage,11_views,$(BUILD_DIR)/final.odb,$@)
	cp $(BUILD_DIR)/logs/11_views.log $(BUILD_DIR)/logs/11_views_shift_$*.log

include flow/views.mk
