# Set by the Makefile, tools.mk and checks.mk: BUILD_DIR, RTL_FILES, GEN_SATURATION, THREADS, SIM, CHECK_DIR,
# CHECK_SEED, CHECK_TB_DIR, NETLIST_MODELS, SRAM_MODELS.

.PHONY: saturation saturation_rtl saturation_netlist

# LAG-SUM SATURATION
# Each case writes sums near a limit into the lag-sum SRAM model at edges of its own, so
# every case is a run of its own. The cases are generated here, as for the sustained run.
SATURATION_CASES ?= $(CHECK_DIR)/saturation
SATURATION_NETLIST ?= $(BUILD_DIR)/final.v
SATURATION_TESTS := $(shell python3 $(GEN_SATURATION) --list)
SATURATION_SOURCES := tests/gen_saturation.py tests/gen_cases.py $(wildcard model/*.py) $(filter tests/gen_deep.py,$(GEN_SATURATION))

saturation: saturation_rtl saturation_netlist

$(SATURATION_CASES)/cases.done: $(SATURATION_SOURCES)
	rm -rf $(SATURATION_CASES)
	python3 $(GEN_SATURATION) --out $(SATURATION_CASES)
	touch $@

# $(1) run name, $(2) file list, $(3) options
# Every case runs even after a failure. A case passes on exit 0 with exactly one
# SATURATION PASS line and no SATURATION FAIL, and the run passes when every case does.
define run_saturation
	mkdir -p $(CHECK_DIR)
	test -n "$(SATURATION_TESTS)" || { echo "$(1): tests/gen_saturation.py lists no cases"; exit 1; }
	printf '%s\n' $(2) > $(CHECK_DIR)/$(1).f
	failed=""; \
	for test in $(SATURATION_TESTS); do \
	  log=$(CHECK_DIR)/$(1)_$$test.log; \
	  start=$$(date +%s); \
	  $(SIM) sim -f $(CHECK_DIR)/$(1).f --top saturation_tb --seed $(CHECK_SEED) --threads $(THREADS) \
	    --build-threads $(THREADS) $(3) +test=$$test +cases=$(SATURATION_CASES) > $$log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep "^MISMATCH\|^SATURATION\|^ERROR" $$log | head -12; \
	  if [ $$status -ne 0 ] || [ "$$(grep -c '^SATURATION PASS$$' $$log)" != 1 ] || grep -q "^SATURATION FAIL" $$log; then \
	    echo "$(1) $$test: failed, exit $$status, $$seconds s, log $$log"; failed="$$failed $$test"; \
	  else \
	    echo "$(1) $$test: passed, $$seconds s"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
	echo "$(1): all $(words $(SATURATION_TESTS)) cases passed"
endef

saturation_rtl: $(SATURATION_CASES)/cases.done $(CHECK_DIR)/cells_L.v $(CHECK_TB_DIR)/saturation_tb.sv
	$(call run_saturation,saturation_rtl,$(RTL_FILES) $(SRAM_MODELS) $(CHECK_TB_DIR)/saturation_tb.sv,-v $(CHECK_DIR)/cells_L.v)

# The macro is a single escaped instance name in the flat netlist, which NETLIST selects.
saturation_netlist: $(SATURATION_CASES)/cases.done $(NETLIST_MODELS) $(CHECK_TB_DIR)/saturation_tb.sv
	test -s $(SATURATION_NETLIST) || { echo "saturation_netlist: no netlist at $(SATURATION_NETLIST)"; exit 1; }
	$(call run_saturation,saturation_netlist,$(NETLIST_MODELS) $(SRAM_MODELS) $(SATURATION_NETLIST) $(CHECK_TB_DIR)/saturation_tb.sv,-nospecify +define+NETLIST)
