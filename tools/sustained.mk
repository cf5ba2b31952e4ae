# Set by the Makefile, tools.mk and checks.mk: BUILD_DIR, RTL_FILES, GEN_SUSTAINED, GEN_LATENCY,
# LATENCY_DELAYS, WINDOW_RUN_CASES, BENCH_TB, BENCH_TOP, DESIGN_JSON, THREADS, SIM, CHECK_DIR, CHECK_SEED, NETLIST_MODELS, SRAM_MODELS.

.PHONY: sustained sustained_rtl sustained_netlist latency latency_rtl latency_netlist freeze_check window window_rtl window_netlist

ROUTED_NETLIST ?= $(BUILD_DIR)/final.v
SUSTAINED_CASES ?= $(CHECK_DIR)/sustained
LATENCY_CASES ?= $(CHECK_DIR)/latency
OUTPUT_LATENCY := 20
MODEL_FILES := tests/gen_cases.py $(wildcard model/*.py) $(filter tests/gen_deep.py,$(GEN_SUSTAINED))

BENCH_RTL = $(RTL_FILES) $(SRAM_MODELS) $(BENCH_TB) tb/freeze_check.sv
BENCH_NETLIST = $(NETLIST_MODELS) $(SRAM_MODELS) $(ROUTED_NETLIST) $(BENCH_TB)
RTL_OPTIONS = -v $(CHECK_DIR)/cells_L.v
FREEZE_PASS := ^freeze check: .*, 0 errors$$

# $(1) run name, $(2) file list, $(3) options, $(4) a line the log must also hold, if any.
# A run passes on exit 0 with exactly one BENCH PASS line and no BENCH FAIL.
define run_bench
	mkdir -p $(CHECK_DIR)
	printf '%s\n' $(2) > $(CHECK_DIR)/$(1).f
	start=$$(date +%s); \
	  $(SIM) sim -f $(CHECK_DIR)/$(1).f --top $(BENCH_TOP) --seed $(CHECK_SEED) --threads $(THREADS) \
	    --build-threads $(THREADS) $(3) > $(CHECK_DIR)/$(1).log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep "^test \|^freeze check\|^FIGURE latency\|^MISMATCH\|^BENCH\|^ERROR" $(CHECK_DIR)/$(1).log | head -24; \
	  echo "$(1): exit $$status, $$seconds s wall"; \
	  if [ $$status -ne 0 ] || [ "$$(grep -c '^BENCH PASS$$' $(CHECK_DIR)/$(1).log)" != 1 ] \
	     || grep -q "^BENCH FAIL" $(CHECK_DIR)/$(1).log \
	     || { [ -n "$(4)" ] && ! grep -q "$(4)" $(CHECK_DIR)/$(1).log; }; then \
	    echo "$(1): failed, log $(CHECK_DIR)/$(1).log"; exit 1; fi
endef

# SUSTAINED RUN
# The vectors are too large to commit, so they are generated here with the fixed seed.
sustained: sustained_rtl sustained_netlist

$(SUSTAINED_CASES)/sustained.hdr: tests/gen_sustained.py $(MODEL_FILES)
	python3 $(GEN_SUSTAINED) --out $(SUSTAINED_CASES)

sustained_rtl: $(SUSTAINED_CASES)/sustained.hdr $(CHECK_DIR)/cells_L.v
	$(call run_bench,sustained_rtl,$(BENCH_RTL),$(RTL_OPTIONS) +test=sustained +cases=$(SUSTAINED_CASES),$(FREEZE_PASS))

sustained_netlist: $(SUSTAINED_CASES)/sustained.hdr $(NETLIST_MODELS)
	test -s $(ROUTED_NETLIST)
	$(call run_bench,sustained_netlist,$(BENCH_NETLIST),-nospecify +test=sustained +cases=$(SUSTAINED_CASES))

# LATENCY
# One impulse per programmed delay, on the RTL and the netlist. Each must leave exactly
# OUTPUT_LATENCY cycles plus its delay after it entered.
latency: latency_rtl latency_netlist
latency_rtl: $(foreach delay,$(LATENCY_DELAYS),latency_rtl_$(delay))
latency_netlist: $(foreach delay,$(LATENCY_DELAYS),latency_netlist_$(delay))

$(LATENCY_CASES)/latency_0.hdr: tests/gen_latency.py $(MODEL_FILES)
	python3 $(GEN_LATENCY) --out $(LATENCY_CASES)

# $(1) run name, $(2) programmed delay
define check_latency
	measured=$$(sed -n 's/^FIGURE latency_cycles //p' $(CHECK_DIR)/$(1).log); \
	  echo "$(1): delay $(2), latency $$measured cycles, expected $$(( $(OUTPUT_LATENCY) + $(2) ))"; \
	  [ "$$measured" = "$$(( $(OUTPUT_LATENCY) + $(2) ))" ] || { echo "$(1): wrong latency"; exit 1; }
endef

latency_rtl_%: $(LATENCY_CASES)/latency_0.hdr $(CHECK_DIR)/cells_L.v FORCE
	$(call run_bench,$@,$(BENCH_RTL),$(RTL_OPTIONS) +test=latency_$* +cases=$(LATENCY_CASES),$(FREEZE_PASS))
	$(call check_latency,$@,$*)

latency_netlist_%: $(LATENCY_CASES)/latency_0.hdr $(NETLIST_MODELS) FORCE
	test -s $(ROUTED_NETLIST)
	$(call run_bench,$@,$(BENCH_NETLIST),-nospecify +test=latency_$* +cases=$(LATENCY_CASES))
	$(call check_latency,$@,$*)

# STALE WINDOW CASE
# The committed stale_window case on the RTL and the routed netlist. The release's bench
# runs at most twelve cases in the sign-off, so the release's case runs here.
window: window_rtl window_netlist

window_rtl: $(CHECK_DIR)/cells_L.v
	test -s $(WINDOW_RUN_CASES)/stale_window.stim
	$(call run_bench,window_rtl,$(BENCH_RTL),$(RTL_OPTIONS) +test=stale_window +cases=$(WINDOW_RUN_CASES),$(FREEZE_PASS))

window_netlist: $(NETLIST_MODELS)
	test -s $(ROUTED_NETLIST)
	test -s $(WINDOW_RUN_CASES)/stale_window.stim
	$(call run_bench,window_netlist,$(BENCH_NETLIST),-nospecify +test=stale_window +cases=$(WINDOW_RUN_CASES))

# FREEZE CHECK
# The committed scenarios on the RTL with the freeze check bound into the correlator.
BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(arg.split()[0].split("=", 1)[1] for arg in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

freeze_check: $(addprefix freeze_check_,$(BENCH_TESTS))

freeze_check_%: $(CHECK_DIR)/cells_L.v FORCE
	$(call run_bench,$@,$(BENCH_RTL),$(RTL_OPTIONS) +test=$*,$(FREEZE_PASS))
