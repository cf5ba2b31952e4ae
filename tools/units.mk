# UNIT BENCHES
# The lag-sum saturation needs over 1e8 samples at the top, so the accumulator is run
# alone with its SRAM preloaded near both limits.
.PHONY: unit

UNIT_RTL ?= rtl/lag_accumulator.v rtl/sram_256x64.v

unit:
	mkdir -p $(CHECK_DIR)
	printf '%s\n' $(UNIT_RTL) tb/fakeram_256x64.v tb/lag_accumulator_tb.sv > $(CHECK_DIR)/lag_accumulator.f
	$(call simulate,lag_accumulator,$(CHECK_DIR)/lag_accumulator.f,lag_accumulator_tb,LAG SUMS PASS,$(if $(LAGS),-G LAGS=$(LAGS)))
