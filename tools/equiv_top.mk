# TOP AGAINST A RELEASE, UNITS AS BLACK BOXES
# Every unit that the top instantiates is a black box on both sides, so the proof covers the
# ports, the wiring between the units and the top's own logic, and holds no register. Only
# exit 0 passes.
.PHONY: equiv_top

EQUIV_TOP_GOLDEN ?= cd533c3
EQUIV_TOP_SOURCE ?= $(CURDIR)
EQUIV_TOP_DIR := $(BUILD_DIR)/equiv_top
EQUIV_TOP_LAGS := $(or $(LAGS),12)
EQUIV_TOP_BOXES := reset_tree config_parser input_port delay_generator delay_buffer farrow_filter \
                   phase_rotator combiner requantizer lag_correlator lag_accumulator tracker \
                   status_generator output_stage

# Units that gained scan_en in release 1.1. The golden top leaves the new pin open, so the
# golden unit gets the port with a default of 0, which the working top matches with scan_en
# held at 0. An open pin would read as x and leave the proof undecided.
EQUIV_TOP_NEW_PORTS := delay_generator delay_buffer lag_accumulator

# $(1) reference name, $(2) folder that holds rtl/
define equiv_top_reference
	cd $(2) && $(SYNTH) ref --top $(DESIGN) -G LAGS=$(EQUIV_TOP_LAGS) $(addprefix --blackbox ,$(EQUIV_TOP_BOXES)) \
	  --findings $(abspath $(EQUIV_TOP_DIR))/in/$(1).findings -o $(abspath $(EQUIV_TOP_DIR))/in/$(1).v $(RTL_FILES) \
	  > $(abspath $(EQUIV_TOP_DIR))/$(1).ref.log 2>&1 || { tail -20 $(abspath $(EQUIV_TOP_DIR))/$(1).ref.log; exit 1; }
endef

equiv_top:
	git rev-parse --verify --quiet "$(EQUIV_TOP_GOLDEN)^{commit}" > /dev/null \
	  || { echo "equiv_top: commit $(EQUIV_TOP_GOLDEN) is not in the git history"; exit 1; }
	rm -rf $(EQUIV_TOP_DIR)/golden $(EQUIV_TOP_DIR)/in $(EQUIV_TOP_DIR)/top.* $(EQUIV_TOP_DIR)/run.log
	mkdir -p $(EQUIV_TOP_DIR)/golden $(EQUIV_TOP_DIR)/in
	git archive $(EQUIV_TOP_GOLDEN) rtl | tar -x -C $(EQUIV_TOP_DIR)/golden

	for unit in $(EQUIV_TOP_NEW_PORTS); do \
	  file=$(EQUIV_TOP_DIR)/golden/rtl/$$unit.v; \
	  grep -q "input  wire        scan_en" $$file \
	    || sed -i "0,/^  input  wire        rst,\$$/s//&\n  input  wire        scan_en = 1'b0,/" $$file; \
	  grep -q "input  wire        scan_en" $$file || { echo "equiv_top: no scan_en port added to $$unit"; exit 1; }; \
	done

	$(call equiv_top_reference,golden,$(abspath $(EQUIV_TOP_DIR))/golden)
	$(call equiv_top_reference,candidate,$(EQUIV_TOP_SOURCE))
	sed -e "s|@TOP@|$(DESIGN)|g; s|@THREADS@|$(THREADS)|" tools/equiv_top.yaml > $(EQUIV_TOP_DIR)/top.yaml

	cd $$(realpath $(EQUIV_TOP_DIR)) && $(EQUIV) --config top.yaml > run.log 2>&1; \
	  status=$$?; grep -h Verdict run.log | tail -1 | sed 's/^\(\[[^]]*\] \)*//'; \
	  if [ $$status -ne 0 ]; then tail -8 run.log; echo "equiv_top: top not proved against $(EQUIV_TOP_GOLDEN), exit $$status"; exit 1; fi
	@echo "equiv_top: the top of $(EQUIV_TOP_SOURCE) equals that of $(EQUIV_TOP_GOLDEN) with its units as black boxes"
