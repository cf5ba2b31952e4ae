# MUTANT PROOFS
# Mutant 102 of the sign-off's draw changes no output, so no bench can catch it. It is
# patched into a copy of the RTL, and the units it touches are proved equal to the
# unchanged ones from reset, with their other inputs free. Mutant 96, proved the same way
# in release 1.0, is caught by the bench since the swap gate of release 1.1. Mutant 4 of
# the long-baseline derivative's draw needs two proofs (mutant_004). The second, of the
# lanes' readers, has had no answer within 20 minutes, so mutants does not run it.
# Mutant 32 of that draw needs three proofs (mutant_032), and the tracker's has had no answer
# within 20 minutes either.
.PHONY: mutants mutant_102 mutant_004 mutant_004_rotator mutant_004_readers \
        mutant_032 mutant_032_accumulator mutant_032_status mutant_032_tracker

MUTANT_DIR := $(BUILD_DIR)/mutants
MUTANT_PATCHES ?= tests/mutants
MUTANT_LAGS := $(or $(LAGS),12)
MUTANT_BUDGET ?= 1200

ROTATOR_FILES := rtl/phase_rotator.v tests/mutants/rotator_masked.v
READER_FILES := rtl/combiner.v rtl/requantizer.v rtl/lag_correlator.v rtl/lag_cell.v rtl/clock_gate.v \
                tests/mutants/lane_readers.v
PARSER_FILES := rtl/config_parser.v rtl/config_framer.v rtl/lag_accumulator.v rtl/clock_gate.v \
                rtl/sram_256x64.v tests/mutants/parser_accumulator.v
RELEASED_FILES := rtl/lag_accumulator.v rtl/clock_gate.v rtl/sram_256x64.v tests/mutants/release_cycle.v \
                  tests/mutants/accumulator_released.v
STATUS_FILES := rtl/status_generator.v rtl/clock_gate.v tests/mutants/release_cycle.v tests/mutants/status_reader.v
TRACKER_FILES := rtl/tracker.v rtl/tracker_cordic.v rtl/tracker_divider.v rtl/tracker_multiplier.v rtl/clock_gate.v \
                 tests/mutants/release_cycle.v tests/mutants/tracker_reader.v

# The tracker's divider, CORDIC and multiplier are black boxes, compared at their pins, to
# keep their arithmetic out of the proof. They are the same modules in both designs.
TRACKER_BOXES := tracker_multiplier tracker_divider tracker_cordic

# $(1) mutant number
define mutant_copy
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/tests
	cp -r rtl $(MUTANT_DIR)/$(1)/
	cp -r tests/mutants $(MUTANT_DIR)/$(1)/tests/
	patch -p1 -s -d $(MUTANT_DIR)/$(1) < $(MUTANT_PATCHES)/$(1).patch
endef

# $(1) proof folder, $(2) source folder, $(3) top, $(4) files, $(5) black boxes
define mutant_synthesis
	rm -rf $(1)
	mkdir -p $(1)/in
	cd $(2) && TOP=$(3) FILES="$(4)" BLACKBOXES="$(5)" LAGS=$(MUTANT_LAGS) THREADS=$(THREADS) \
	  NETLIST=$(abspath $(1))/in/net.v STAGES_DIR=$(abspath $(1))/in/stages \
	  $(SYNTH) $(CURDIR)/tools/mutant_synth.tcl > $(abspath $(1))/synth.log 2>&1 \
	  || { tail -20 $(abspath $(1))/synth.log; exit 1; }
endef

# Each netlist is proved against the unchanged RTL and against its own, which together
# prove the two RTL versions equal.
# $(1) proof folder, $(2) reference name, $(3) source folder, $(4) top, $(5) files, $(6) black boxes,
# $(7) top of the netlist
define mutant_proof
	cd $(3) && $(SYNTH) ref --top $(4) -G LAGS=$(MUTANT_LAGS) $(addprefix --blackbox ,$(6)) \
	  $(addprefix --lib ,$(LIBERTY_SS)) -o $(abspath $(1))/in/$(2).v $(5) > $(abspath $(1))/$(2).ref.log 2>&1 \
	  || { tail -20 $(abspath $(1))/$(2).ref.log; exit 1; }
	sed -e "s|@GOLDEN@|$(2)|g; s|@GOLDEN_TOP@|$(4)|; s|@TOP@|$(7)|; s|@THREADS@|$(THREADS)|; s|@BUDGET@|$(MUTANT_BUDGET)|" \
	  -e "s|@LIBERTY@|$(foreach lib,$(LIBERTY_SS),'$(lib)',)|; s|,\]|]|" tools/mutant_equiv.yaml > $(1)/$(2).yaml
	$(if $(MUTANT_CONSTANTS),echo "constants: {$(MUTANT_CONSTANTS)}" >> $(1)/$(2).yaml)
	cd $$(realpath $(1)) && $(EQUIV) --config $(2).yaml > $(2).run.log 2>&1; \
	  status=$$?; grep "Verdict" $(2).run.log | tail -1; \
	  if [ $$status -ne 0 ]; then tail -8 $(2).run.log; echo "$(1): not proved against $(2), exit $$status"; exit 1; fi
endef

mutants: mutant_102

# The settings pulse reaches the lag accumulator alone, so the parser and accumulator are
# proved together with the pulse inside.
mutant_102:
	$(call mutant_copy,102)
	$(call mutant_synthesis,$(MUTANT_DIR)/102/parser,$(MUTANT_DIR)/102,parser_accumulator,$(PARSER_FILES),)
	$(call mutant_proof,$(MUTANT_DIR)/102/parser,unchanged,$(CURDIR),parser_accumulator,$(PARSER_FILES),,parser_accumulator)
	$(call mutant_proof,$(MUTANT_DIR)/102/parser,mutated,$(MUTANT_DIR)/102,parser_accumulator,$(PARSER_FILES),,parser_accumulator)
	@echo "mutant_102: the configuration parser and lag accumulator equal the unchanged ones from reset"

# The mutated rotator differs only in z_q while its blank output is high, and the readers
# of the lanes give the same outputs whatever z_q is while the lane is blanked.
mutant_004: mutant_004_rotator mutant_004_readers
	@echo "mutant_004: the phase rotator and the readers of its z_q equal the unchanged ones from reset"

mutant_004_rotator:
	$(call mutant_copy,004)
	$(call mutant_synthesis,$(MUTANT_DIR)/004/rotator,$(MUTANT_DIR)/004,rotator_masked,$(ROTATOR_FILES),)
	$(call mutant_proof,$(MUTANT_DIR)/004/rotator,unchanged,$(CURDIR),rotator_masked,$(ROTATOR_FILES),,rotator_masked)
	$(call mutant_proof,$(MUTANT_DIR)/004/rotator,mutated,$(MUTANT_DIR)/004,rotator_masked,$(ROTATOR_FILES),,rotator_masked)

mutant_004_readers:
	$(call mutant_synthesis,$(MUTANT_DIR)/004_readers,$(CURDIR),lane_readers_masked,$(READER_FILES),)
	$(call mutant_proof,$(MUTANT_DIR)/004_readers,unmasked,$(CURDIR),lane_readers,$(READER_FILES),,lane_readers_masked)
	$(call mutant_proof,$(MUTANT_DIR)/004_readers,masked,$(CURDIR),lane_readers_masked,$(READER_FILES),,lane_readers_masked)

# The mutant's reset sets tracker_stage, so tracker_data_valid rises in the first cycle after
# every reset. The accumulator is proved with that output hidden in that cycle, and each of its
# two readers is proved to ignore it there.
mutant_032: mutant_032_accumulator mutant_032_status mutant_032_tracker
	@echo "mutant_032: the lag accumulator and the readers of its tracker_data_valid equal the unchanged ones from reset"

mutant_032_accumulator:
	$(call mutant_copy,032)
	$(call mutant_synthesis,$(MUTANT_DIR)/032/accumulator,$(MUTANT_DIR)/032,accumulator_released,$(RELEASED_FILES),)
	$(call mutant_proof,$(MUTANT_DIR)/032/accumulator,unchanged,$(CURDIR),accumulator_released,$(RELEASED_FILES),,accumulator_released)
	$(call mutant_proof,$(MUTANT_DIR)/032/accumulator,mutated,$(MUTANT_DIR)/032,accumulator_released,$(RELEASED_FILES),,accumulator_released)

mutant_032_status:
	$(call mutant_synthesis,$(MUTANT_DIR)/032_status,$(CURDIR),status_reader_masked,$(STATUS_FILES),)
	$(call mutant_proof,$(MUTANT_DIR)/032_status,unmasked,$(CURDIR),status_reader,$(STATUS_FILES),,status_reader_masked)
	$(call mutant_proof,$(MUTANT_DIR)/032_status,masked,$(CURDIR),status_reader_masked,$(STATUS_FILES),,status_reader_masked)

# The scan enable opens the tracker's run gate, which then takes the mutant's pulse, so this
# proof holds scan_en at 0 as make equiv does.
mutant_032_tracker: MUTANT_CONSTANTS := scan_en: 0
mutant_032_tracker:
	$(call mutant_synthesis,$(MUTANT_DIR)/032_tracker,$(CURDIR),tracker_reader_masked,$(TRACKER_FILES),$(TRACKER_BOXES))
	$(call mutant_proof,$(MUTANT_DIR)/032_tracker,unmasked,$(CURDIR),tracker_reader,$(TRACKER_FILES),$(TRACKER_BOXES),tracker_reader_masked)
	$(call mutant_proof,$(MUTANT_DIR)/032_tracker,masked,$(CURDIR),tracker_reader_masked,$(TRACKER_FILES),$(TRACKER_BOXES),tracker_reader_masked)
