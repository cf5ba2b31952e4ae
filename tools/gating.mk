# Set by the Makefile, tools.mk, checks.mk and sustained.mk: CHECK_DIR, BENCH_RTL, BENCH_TESTS, RTL_OPTIONS,
# run_bench.

.PHONY: gating_check

# SRAM CLOCK CHECK
# The committed scenarios on the RTL with the lag-sum macro's gated clock and read data
# checked against a macro on the free-running clock.
GATING_TESTS := $(sort $(BENCH_TESTS) commit_freeze reset_gating)
GATING_PASS := ^sram clock check: .*, 0 mismatches$$

gating_check: $(addprefix gating_check_,$(GATING_TESTS))

gating_check_%: $(CHECK_DIR)/cells_L.v FORCE
	$(call run_bench,$@,$(BENCH_RTL) tb/sram_clock_check.sv,$(RTL_OPTIONS) +test=$*,$(GATING_PASS))
	grep "^sram clock check" $(CHECK_DIR)/$@.log
