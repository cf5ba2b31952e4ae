# RTL AGAINST A RELEASE, UNIT BY UNIT
# Each unit that release 1.1 changed is synthesized from the working tree, and the netlist is
# proved equal from reset to the unit of the golden commit and to the working tree's own, with
# scan_en at 0 and clock gates read as enables. Registers are free, so a register that holds
# other contents where no output can see them, as in the word line, still passes. The lag-sum
# SRAM is read as a model with its array on both sides, since its clock pin is gated in one.
# A golden unit without the scan_en port of release 1.1 gets it, unread, so that the ports
# pair. Only exit 0 passes. The top's wiring of the units is read, not proved.
.PHONY: equiv_units

EQUIV_UNITS_GOLDEN ?= cd533c3
EQUIV_UNITS_DIR := $(BUILD_DIR)/equiv_units
EQUIV_UNITS_LAGS := $(or $(LAGS),12)
EQUIV_UNITS_LIBERTY := $(filter-out %/fakeram_256x64.lib,$(LIBERTY_SS))
EQUIV_UNITS := delay_buffer delay_generator lag_accumulator config_parser

# Only the lag accumulator takes LAGS.
UNIT_LAGS_lag_accumulator := $(EQUIV_UNITS_LAGS)

UNIT_FILES_delay_buffer := rtl/delay_buffer.v rtl/sram_256x32.v rtl/clock_gate.v
UNIT_FILES_delay_generator := rtl/delay_generator.v rtl/clock_gate.v
UNIT_FILES_lag_accumulator := rtl/lag_accumulator.v rtl/sram_256x64.v rtl/clock_gate.v tools/fakeram_256x64_model.v
UNIT_FILES_config_parser := rtl/config_parser.v rtl/config_framer.v rtl/clock_gate.v

# $(1) unit, $(2) reference name, $(3) source folder
define equiv_unit_proof
	cd $(3) && $(SYNTH) ref --top $(1) $(if $(UNIT_LAGS_$(1)),-G LAGS=$(UNIT_LAGS_$(1))) $(addprefix --lib ,$(EQUIV_UNITS_LIBERTY)) \
	  -o $(abspath $(EQUIV_UNITS_DIR))/$(1)/in/$(2).v $(UNIT_FILES_$(1)) > $(abspath $(EQUIV_UNITS_DIR))/$(1)/$(2).ref.log 2>&1 \
	  || { tail -20 $(abspath $(EQUIV_UNITS_DIR))/$(1)/$(2).ref.log; exit 1; }
	sed -e "s|@GOLDEN@|$(2)|g; s|@TOP@|$(1)|g; s|@THREADS@|$(THREADS)|" \
	  -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_UNITS_LIBERTY),'$(lib)',)|; s|,\]|]|" tools/equiv_units.yaml > $(EQUIV_UNITS_DIR)/$(1)/$(2).yaml
	cd $$(realpath $(EQUIV_UNITS_DIR)/$(1)) && $(EQUIV) --config $(2).yaml > $(2).run.log 2>&1; \
	  status=$$?; echo "$(1) against $(2): $$(grep -h Verdict $(2).run.log | tail -1 | sed 's/^\(\[[^]]*\] \)*//' | cut -c1-60)"; \
	  if [ $$status -ne 0 ]; then tail -8 $(2).run.log; echo "equiv_units: $(1) not proved against $(2), exit $$status"; exit 1; fi
endef

equiv_units: $(addprefix equiv_unit_,$(EQUIV_UNITS))
	@echo "equiv_units: $(EQUIV_UNITS) of the working tree equal those of $(EQUIV_UNITS_GOLDEN) from reset"

equiv_unit_%:
	git rev-parse --verify --quiet "$(EQUIV_UNITS_GOLDEN)^{commit}" > /dev/null \
	  || { echo "equiv_units: commit $(EQUIV_UNITS_GOLDEN) is not in the git history"; exit 1; }
	rm -rf $(EQUIV_UNITS_DIR)/$* $(EQUIV_UNITS_DIR)/golden_$*
	mkdir -p $(EQUIV_UNITS_DIR)/$*/in $(EQUIV_UNITS_DIR)/golden_$*/tools
	git archive $(EQUIV_UNITS_GOLDEN) rtl | tar -x -C $(EQUIV_UNITS_DIR)/golden_$*
	cp tools/fakeram_256x64_model.v $(EQUIV_UNITS_DIR)/golden_$*/tools/
	grep -q "input  wire        scan_en," $(EQUIV_UNITS_DIR)/golden_$*/rtl/$*.v \
	  || sed -i '0,/^  input  wire        rst,$$/s//&\n  input  wire        scan_en,/' $(EQUIV_UNITS_DIR)/golden_$*/rtl/$*.v
	grep -q "input  wire        scan_en," $(EQUIV_UNITS_DIR)/golden_$*/rtl/$*.v
	TOP=$* FILES="$(UNIT_FILES_$*)" BLACKBOXES="" MODELLED_MACROS=fakeram_256x64 LAGS=$(UNIT_LAGS_$*) THREADS=$(THREADS) \
	  NETLIST=$(abspath $(EQUIV_UNITS_DIR))/$*/in/net.v STAGES_DIR=$(abspath $(EQUIV_UNITS_DIR))/$*/in/stages \
	  $(SYNTH) tools/mutant_synth.tcl > $(EQUIV_UNITS_DIR)/$*/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_UNITS_DIR)/$*/synth.log; exit 1; }
	$(call equiv_unit_proof,$*,golden,$(abspath $(EQUIV_UNITS_DIR))/golden_$*)
	$(call equiv_unit_proof,$*,working,$(CURDIR))
