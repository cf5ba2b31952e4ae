# Set by the Makefile, tools.mk and checks.mk: DESIGN, ATPG_DIR, CHECK_DIR, CHECK_NETLIST,
# NETLIST_MODELS, SRAM_MODELS, SIM, THREADS and the simulate call.

.PHONY: atpg_sim atpg_sim_faulty

# PATTERNS ON THE NETLIST
# The bench shifts each pattern in through the eight chains, applies the inputs, gives
# one capture edge with scan_en low and shifts out, comparing every bit that the ATPG
# does not give as unknown. ATPG_SIM_COUNT limits the run to the first patterns.
ATPG_SIM_COUNT ?=
ATPG_PATTERNS ?= $(ATPG_DIR)/patterns.txt
ATPG_SIM_OPTIONS = -nospecify -D ATPG_TOP=$(DESIGN) $(if $(ATPG_SIM_COUNT),+count=$(ATPG_SIM_COUNT))

atpg_sim: $(NETLIST_MODELS)
	test -s $(CHECK_NETLIST)
	test -s $(ATPG_PATTERNS)
	printf '%s\n' $(NETLIST_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) tests/atpg/atpg_tb.sv > $(CHECK_DIR)/atpg_sim.f
	$(call simulate,atpg_sim,$(CHECK_DIR)/atpg_sim.f,atpg_tb,ATPG PASS,$(ATPG_SIM_OPTIONS) +patterns=$(ATPG_PATTERNS))
	echo "atpg_sim: the patterns of $(ATPG_PATTERNS) pass on $(CHECK_NETLIST)"

# BAD INPUTS
# The same bench must fail on a copy of the netlist with one detected pin tied to its
# stuck value, and on the patterns with one expected bit flipped.
ATPG_FAULTY_COUNT ?= 32
ATPG_FAULTY_NETLIST = $(CHECK_DIR)/atpg_faulty_netlist.v
ATPG_FLIPPED = $(CHECK_DIR)/atpg_flipped_patterns.txt

define expect_failure
	$(SIM) sim -f $(2) --top atpg_tb --seed $(CHECK_SEED) --threads $(THREADS) $(3) > $(CHECK_DIR)/$(1).log 2>&1; \
	  status=$$?; grep "mismatch\|ATPG" $(CHECK_DIR)/$(1).log | head -5; \
	  if [ $$status -eq 0 ] || ! grep -q "^ATPG FAIL: .*mismatches" $(CHECK_DIR)/$(1).log; then \
	    echo "$(1): the bench did not fail, exit $$status, log $(CHECK_DIR)/$(1).log"; exit 1; fi
	echo "$(1): the bench failed as it must"
endef

atpg_sim_faulty: $(NETLIST_MODELS)
	test -s $(CHECK_NETLIST)
	test -s $(ATPG_PATTERNS)
	test -s $(ATPG_DIR)/faults.txt.gz
	python3 tests/atpg/corrupt.py netlist --netlist $(CHECK_NETLIST) --faults $(ATPG_DIR)/faults.txt.gz \
	  --below $(ATPG_FAULTY_COUNT) --out $(ATPG_FAULTY_NETLIST)
	printf '%s\n' $(NETLIST_MODELS) $(SRAM_MODELS) $(ATPG_FAULTY_NETLIST) tests/atpg/atpg_tb.sv > $(CHECK_DIR)/atpg_faulty_netlist.f
	$(call expect_failure,atpg_faulty_netlist,$(CHECK_DIR)/atpg_faulty_netlist.f,-nospecify -D ATPG_TOP=$(DESIGN) +count=$(ATPG_FAULTY_COUNT) +patterns=$(ATPG_PATTERNS))
	python3 tests/atpg/corrupt.py patterns --patterns $(ATPG_PATTERNS) --out $(ATPG_FLIPPED)
	printf '%s\n' $(NETLIST_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) tests/atpg/atpg_tb.sv > $(CHECK_DIR)/atpg_flipped.f
	$(call expect_failure,atpg_flipped,$(CHECK_DIR)/atpg_flipped.f,-nospecify -D ATPG_TOP=$(DESIGN) +count=$(ATPG_FAULTY_COUNT) +patterns=$(ATPG_FLIPPED))
