# Set by the Makefile and tools.mk: DESIGN, BUILD_DIR, PLACED, RTL_FILES, LAGS, THREADS, SIM, PNR.
# The checks take the netlist and database as they stand and never rebuild them.

.PHONY: scan_sim xcheck broadcast_report check_views

CHECK_DIR := $(BUILD_DIR)/checks
CHECK_SEED := 1

# The routed netlist and database once they exist, the placed ones before.
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/final.v) $(PLACED).v)
CHECK_DB ?= $(firstword $(wildcard $(BUILD_DIR)/final.odb) $(PLACED).odb)
CHECK_SPEF ?= $(wildcard $(BUILD_DIR)/final.spef)
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
XCHECK_RTL ?= $(RTL_FILES)

# BENCHES OF A DERIVATIVE
# The scan-shift, four-state reset and saturation benches instantiate gonzales_fsc. For a
# derivative whose top wraps the block (CORE_INSTANCE set), they run as copies written
# into the check folder by scripts/derivative_bench.py with the derivative's top.
CHECK_TB_DIR := $(if $(CORE_INSTANCE),$(CHECK_DIR)/tb,tb)

$(CHECK_DIR)/tb/%.sv: tb/%.sv scripts/derivative_bench.py
	mkdir -p $(dir $@)
	python3 scripts/derivative_bench.py --top $(DESIGN) --core $(CORE_INSTANCE) $< $@

# CELL MODELS
# The kit models its RVT cells only. The LVT and SLVT cells have the same functions, so
# their models are the RVT ones under the other names, written into the build folder
# beside a copy for the RVT flops of the ECO stage.
# The primitives in them are guarded and so defined once.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v
SRAM_MODELS := tb/fakeram7_256x32.v tb/fakeram_256x64.v
NETLIST_MODELS := $(CHECK_DIR)/cells_L.v $(CHECK_DIR)/cells_SL.v $(CHECK_DIR)/cells_R.v

$(CHECK_DIR)/cells_%.v: $(CELL_MODELS)
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# $(1) run name, $(2) file list, $(3) top, $(4) pass line, $(5) options
define simulate
	$(SIM) sim -f $(2) --top $(3) --seed $(CHECK_SEED) --threads $(THREADS) $(5) > $(CHECK_DIR)/$(1).log 2>&1; \
	  status=$$?; grep -v "warning" $(CHECK_DIR)/$(1).log | tail -20; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $(CHECK_DIR)/$(1).log)" != "$(4)" ]; then \
	    echo "$(1): failed, exit $$status, log $(CHECK_DIR)/$(1).log"; exit 1; fi
endef

# SCAN SHIFT
scan_sim: $(NETLIST_MODELS) $(CHECK_TB_DIR)/scan_shift_tb.sv
	test -s $(CHECK_NETLIST)
	test -s $(SCAN_CHAINS)
	python3 scripts/scan_chains_to_hex.py $(SCAN_CHAINS) $(CHECK_DIR)/scan_chains.hex --netlist $(CHECK_NETLIST)
	printf '%s\n' $(NETLIST_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) $(CHECK_TB_DIR)/scan_shift_tb.sv > $(CHECK_DIR)/scan_sim.f
	$(call simulate,scan_sim,$(CHECK_DIR)/scan_sim.f,scan_shift_tb,SCAN PASS,-nospecify +chains=$(CHECK_DIR)/scan_chains.hex)
	echo "scan_sim: every chain of $(CHECK_NETLIST) shifts as listed"

# FOUR-STATE RESET
# The RTL runs with the model of the clock gate cell, the netlist with every cell model.
xcheck: $(NETLIST_MODELS) $(CHECK_TB_DIR)/xcheck_tb.sv
	test -s $(CHECK_NETLIST)
	printf '%s\n' $(XCHECK_RTL) $(SRAM_MODELS) $(CHECK_TB_DIR)/xcheck_tb.sv > $(CHECK_DIR)/xcheck_rtl.f
	$(call simulate,xcheck_rtl,$(CHECK_DIR)/xcheck_rtl.f,xcheck_tb,XCHECK PASS,-v $(CHECK_DIR)/cells_L.v $(if $(LAGS),-G LAGS=$(LAGS)))
	printf '%s\n' $(NETLIST_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) $(CHECK_TB_DIR)/xcheck_tb.sv > $(CHECK_DIR)/xcheck_netlist.f
	$(call simulate,xcheck_netlist,$(CHECK_DIR)/xcheck_netlist.f,xcheck_tb,XCHECK PASS,-nospecify)
	echo "xcheck: the RTL and $(CHECK_NETLIST) leave no control output unknown after reset"

# BROADCAST TREES
BROADCAST_REPORT := $(BUILD_DIR)/reports/broadcast.txt

# Setup is read in a session at SS and hold in one at FF, which writes the report.
broadcast_report:
	mkdir -p $(CHECK_DIR)
	test -s $(CHECK_DB)
	rm -f $(BROADCAST_REPORT) $(basename $(BROADCAST_REPORT))_setup.txt
	for corner in ss ff; do \
	  CORNER=$$corner IN_DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) REPORT=$(BROADCAST_REPORT) \
	    $(PNR) -log $(CHECK_DIR)/broadcast_report_$$corner.log scripts/broadcast_report.tcl > /dev/null 2>&1 \
	    || { tail -20 $(CHECK_DIR)/broadcast_report_$$corner.log; exit 1; }; \
	done
	cat $(BROADCAST_REPORT)

# TIMING VIEWS AGAINST FLAT TIMING
# Per mode and corner, one session reads the routed layout and writes its port figures,
# and a second times the view in a wrapper and compares. The views and the flat side
# must agree within the script's tolerance. CHECK_VIEW_DIR can point at other views.
CHECK_VIEW_DIR ?= $(VIEWS_DIR)
check_views:
	mkdir -p $(CHECK_DIR)
	test -s $(BUILD_DIR)/final.odb
	test -s $(BUILD_DIR)/final.spef
	for mode in func shift; do \
	  for corner in $(VIEW_CORNERS); do \
	    if [ $$mode = func ]; then name=$$corner; else name=shift_$$corner; fi; \
	    rm -f $(CHECK_DIR)/views_$$name.txt $(BUILD_DIR)/reports/views_$$name.txt; \
	    for side in flat view; do \
	      SIDE=$$side MODE=$$mode CORNER=$$corner IN_DB=$(BUILD_DIR)/final.odb SPEF=$(BUILD_DIR)/final.spef \
	        VIEW=$(CHECK_VIEW_DIR)/$(DESIGN)_$$name.lib NETLIST=$(BUILD_DIR)/final.v \
	        FIGURES=$(CHECK_DIR)/views_$$name.txt REPORT=$(BUILD_DIR)/reports/views_$$name.txt \
	        $(PNR) -log $(CHECK_DIR)/check_views_$${side}_$$name.log scripts/check_views.tcl > /dev/null 2>&1 \
	        || { tail -20 $(CHECK_DIR)/check_views_$${side}_$$name.log; exit 1; }; \
	    done; \
	    cat $(BUILD_DIR)/reports/views_$$name.txt; \
	  done; \
	done

# PATH GROUPS
# Setup at SS and hold at FF grouped by unit and by pipeline stage, in a session per
# corner as for the broadcast trees. PATH_DB can name an earlier checkpoint, which is
# then timed on placement estimates unless PATH_SPEF names its parasitics.
.PHONY: path_report

PATH_DB ?= $(CHECK_DB)
PATH_SPEF ?= $(if $(filter $(CHECK_DB),$(PATH_DB)),$(CHECK_SPEF))
PATH_REPORT := $(BUILD_DIR)/reports/path_groups.txt

path_report:
	mkdir -p $(CHECK_DIR)
	test -s $(PATH_DB)
	rm -f $(PATH_REPORT) $(basename $(PATH_REPORT))_setup.txt
	for corner in ss ff; do \
	  CORNER=$$corner IN_DB=$(PATH_DB) SPEF=$(PATH_SPEF) REPORT=$(PATH_REPORT) \
	    $(PNR) -log $(CHECK_DIR)/path_report_$$corner.log scripts/path_groups.tcl > /dev/null 2>&1 \
	    || { tail -20 $(CHECK_DIR)/path_report_$$corner.log; exit 1; }; \
	done
	awk '/^SETUP AT SS BY UNIT/ { exit } { print }' $(PATH_REPORT)
	echo "path_report: groups and paths in $(PATH_REPORT)"
