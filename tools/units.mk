# UNIT BENCHES
# The lag-sum saturation needs over 1e8 samples at the top, so the accumulator is run
# alone with its SRAM preloaded near both limits.
.PHONY: unit

UNIT_RTL ?= rtl/lag_accumulator.v rtl/sram_256x64.v rtl/clock_gate.v

# The bench leaves the accumulator's scan_en open, and a bound pull-down ties it low.
UNIT_BENCH := tb/fakeram_256x64.v tb/lag_accumulator_tb.sv tb/lag_accumulator_scan_tie.sv

unit: $(CHECK_DIR)/cells_L.v
	mkdir -p $(CHECK_DIR)
	printf '%s\n' $(UNIT_RTL) $(UNIT_BENCH) > $(CHECK_DIR)/lag_accumulator.f
	$(call simulate,lag_accumulator,$(CHECK_DIR)/lag_accumulator.f,lag_accumulator_tb,LAG SUMS PASS,-v $(CHECK_DIR)/cells_L.v $(if $(LAGS),-G LAGS=$(LAGS)))
