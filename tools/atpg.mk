# Set by the Makefile, tools.mk and checks.mk: DESIGN, BUILD_DIR, ATPG_DIR, CHECK_DIR, CHECK_NETLIST,
# NETLIST_MODELS, SRAM_MODELS, LIBERTY_EQUIV, SIM, EQUIV, THREADS and the simulate call.

.PHONY: atpg_sim atpg_sim_faulty atpg_redundant_check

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

# REDUNDANT FAULTS BY EQUIVALENCE
# Each drawn fault of the redundant class is written into a copy of the netlist with its
# pin tied to the stuck value, and the copy must equal the netlist from the first cycle,
# with scan_en at 0 and the SRAMs compared at their pins. ATPG_REDUNDANT_DETECTED adds
# that many detected faults to the sample, which must then fail.
# The clock gates are taken as enables of their flops, as in the capture model. With
# registers paired the checker compares the D pin of a gated flop while its gate is off,
# and fails hold paths that no capture can observe.
ATPG_REDUNDANT_COUNT ?= 8
ATPG_REDUNDANT_SEED ?= 1
ATPG_REDUNDANT_DETECTED ?= 0
ATPG_REDUNDANT_BUDGET ?= 600
ATPG_REDUNDANT_DIR = $(realpath $(BUILD_DIR))/atpg_redundant
ATPG_REDUNDANT_JOB = sed -e "s|@LIBERTY@|$(foreach lib,$(LIBERTY_EQUIV),'$(lib)',)|; s|,\]|]|; s|@THREADS@|$(THREADS)|; \
  s|@TOP@|$(DESIGN)|; s|@BUDGET@|$(ATPG_REDUNDANT_BUDGET)|; s|@FAULT@|$$fault|g" $(CURDIR)/tools/atpg_redundant.yaml

# The checker is stopped from outside two minutes after its own budget, in case it
# overruns it. Every exit but 0 fails the fault, undecided (2) included.
atpg_redundant_check:
	test -d $(BUILD_DIR)
	test -s $(CHECK_NETLIST)
	test -s $(ATPG_DIR)/faults.txt.gz
	rm -rf $(ATPG_REDUNDANT_DIR)
	mkdir -p $(ATPG_REDUNDANT_DIR)/in
	tclsh tools/remove_port.tcl $(CHECK_NETLIST) $(ATPG_REDUNDANT_DIR)/in/net.v scan_out
	python3 tests/atpg/corrupt.py sample --netlist $(ATPG_REDUNDANT_DIR)/in/net.v --faults $(ATPG_DIR)/faults.txt.gz \
	  --liberty $(LIBERTY_EQUIV) --count $(ATPG_REDUNDANT_COUNT) --detected $(ATPG_REDUNDANT_DETECTED) \
	  --seed $(ATPG_REDUNDANT_SEED) --out $(ATPG_REDUNDANT_DIR)/in > $(ATPG_REDUNDANT_DIR)/sample.txt
	test $$(wc -l < $(ATPG_REDUNDANT_DIR)/sample.txt) -eq $$(($(ATPG_REDUNDANT_COUNT) + $(ATPG_REDUNDANT_DETECTED)))
	cd $(ATPG_REDUNDANT_DIR) || exit 1; failed=0; \
	  while read -r fault class instance pin value cell direction net; do \
	    $(ATPG_REDUNDANT_JOB) > $$fault.yaml; \
	    start=$$(date +%s.%N); \
	    timeout $$(($(ATPG_REDUNDANT_BUDGET) + 120)) $(EQUIV) --config $$fault.yaml > $$fault.run.log 2>&1 < /dev/null; \
	    status=$$?; \
	    seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	    case $$status in 0) verdict=equivalent ;; 1) verdict="not equivalent" ;; 2) verdict=undecided ;; *) verdict="exit $$status" ;; esac; \
	    [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	    printf '%s %s %s.%s stuck-at-%s (%s, %s) %s in %s s\n' "$$fault" "$$class" "$$instance" "$$pin" "$$value" "$$cell" "$$direction" "$$verdict" "$$seconds" \
	      | tee -a results.txt; \
	  done < sample.txt; \
	  if [ $$failed -ne 0 ]; then echo "atpg_redundant_check: $$failed of $$(wc -l < sample.txt) faults not proved equivalent, logs in $(ATPG_REDUNDANT_DIR)"; exit 1; fi
	echo "atpg_redundant_check: $$(wc -l < $(ATPG_REDUNDANT_DIR)/sample.txt) redundant faults of $(ATPG_DIR) proved equivalent"
