# Set by the Makefile: DESIGN (the top), BUILD_DIR, RTL_FILES, NETLIST, SDC_FUNC, SDC_SHIFT, LAGS.
# Exported to the layout stages: NETLIST, SDC_FUNC, SDC_SHIFT, BUILD_DIR, and IN_DB and OUT_DB for each stage.

THREADS := 4

# TOOLS
SYNTH := gatesyn
PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM := poppy
EQUIV := eqcheck

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBERTY_SS := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*)) \
              $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)) \
              $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LIBERTY_SS := $(filter-out %_FAKE.lib,$(LIBERTY_SS))

# The routed netlists also hold RVT flops from the ECO stage's Vt step.
LIBERTY_EQUIV := $(LIBERTY_SS) $(filter-out %_FAKE.lib,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*)))

# SYNTHESIS
# Synthesis writes its inner stages next to the netlist, for the equivalence hints.
define run_synthesis
	mkdir -p $(dir $@) $(BUILD_DIR)/logs
	rm -rf $(BUILD_DIR)/stages
	RTL_FILES="$(RTL_FILES)" SDC_FUNC=$(SDC_FUNC) NETLIST=$@ STAGES_DIR=$(BUILD_DIR)/stages \
	  REPORT_DIR=$(BUILD_DIR)/reports THREADS=$(THREADS) LAGS=$(LAGS) TOP=$(DESIGN) \
	  $(SYNTH) tools/synth.tcl > $(BUILD_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/synth.log; rm -f $@; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(BUILD_DIR)/logs/synth.log
endef

# SLVT SHARE
# Counts kit cells by flavour in a netlist and fails above SLVT_MAX_PERCENT.
SLVT_MAX_PERCENT := 25
define check_slvt_share
	awk -v limit=$(SLVT_MAX_PERCENT) -v name=$(1) \
	  '$$1 ~ /_ASAP7_75t_(R|L|SL|SRAM)$$/ { total++ } $$1 ~ /_ASAP7_75t_SL$$/ { slvt++ } \
	   END { if (total == 0) { print name ": no kit cells found"; exit 1 } \
	         share = 100 * slvt / total; printf "%s: %d cells, %d SLVT (%.1f%%)\n", name, total, slvt, share; \
	         if (share > limit) { print name ": SLVT share over " limit "%"; exit 1 } }' $(1)
endef

# LAYOUT
# $(1) stage name, $(2) input checkpoint or empty, $(3) output checkpoint.
define run_stage
	mkdir -p $(BUILD_DIR)/logs
	IN_DB=$(2) OUT_DB=$(3) $(PNR) -log $(BUILD_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/$(1).log; rm -f $(3); exit 1; }
	test -s $(3)
endef

# $(1) checkpoint, $(2) netlist
define export_netlist
	IN_DB=$(1) OUT_NETLIST=$(2) $(PNR) -log $(BUILD_DIR)/logs/export_netlist.log tools/export_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/export_netlist.log; rm -f $(2); exit 1; }
	test -s $(2)
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down. Scan is compared in functional mode: the
# scan outputs are removed from both sides and scan_en is held at 0 by the job.
EQUIV_DIR = $(realpath $(BUILD_DIR))
define check_equivalence
	rm -rf $(EQUIV_DIR)/equiv
	mkdir -p $(EQUIV_DIR)/equiv
	test -d $(EQUIV_DIR)/stages
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY_EQUIV)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/equiv/ref.findings -o $(EQUIV_DIR)/equiv/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/equiv/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/equiv/ref.log; exit 1; }
	tclsh tools/remove_port.tcl $(1) $(EQUIV_DIR)/equiv/net.v scan_out
	sed -e "s|@LIBERTY@|$(foreach lib,$(LIBERTY_EQUIV),'$(lib)',)|; s|,\]|]|; s|@THREADS@|$(THREADS)|; s|@TOP@|$(DESIGN)|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/equiv/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config equiv/job.yaml > equiv/run.log 2>&1; \
	  status=$$?; grep "Verdict\|PASS\|FAIL" equiv/run.log | tail -3; \
	  if [ $$status -ne 0 ]; then tail -12 equiv/run.log; echo "equivalence: exit $$status on $(1)"; exit 1; fi
	echo "equivalence: $(1) equals the RTL"
endef
