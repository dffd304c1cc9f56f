# Four-state reset check and scan shift of the ECO'd top, through the targets of xcheck.mk and scan.mk

.PHONY: xcheck-eco test-xcheck-eco-bad scan-shift-eco test-scan-shift-eco-bad

# The patched RTL with the patched copies of the benches. Each run is the
# 1.0 target in a make of its own, with its inputs and folder replaced.
ECO_XCHECK_BENCH = $(ECO_SRC)/tb/tb_fault_pkg.sv $(ECO_SRC)/tb/fakeram7_64x256.sv $(ECO_SRC)/tests/xcheck/tb_reset_x.sv
ECO_XCHECK_BAD = $(ECO_CHECKS)/xcheck_bad

xcheck-eco: eco-src
	@$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(ECO_CHECKS)/xcheck \
	    XCHECK_RTL="$(ECO_RTL)" XCHECK_BENCH="$(ECO_XCHECK_BENCH)"

# A copy of the patched RTL in which core reset leaves the overflow counts
# alone. They stay unknown, and the bench must see it when it reads them.
test-xcheck-eco-bad: eco-src
	@mkdir -p $(ECO_XCHECK_BAD)
	@sed "s/^\( *\)overflow_count\[b\] <= '0;/\1overflow_count[b] <= overflow_count[b];/" \
	    $(ECO_SRC)/rtl/top/predecoder_regs.sv > $(ECO_XCHECK_BAD)/predecoder_regs.sv
	@if cmp -s $(ECO_SRC)/rtl/top/predecoder_regs.sv $(ECO_XCHECK_BAD)/predecoder_regs.sv; then \
	    echo "no reset of the overflow counts in $(ECO_SRC)/rtl/top/predecoder_regs.sv"; exit 1; fi
	@if $(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(ECO_XCHECK_BAD) \
	    XCHECK_RTL="$(patsubst %/predecoder_regs.sv,$(ECO_XCHECK_BAD)/predecoder_regs.sv,$(ECO_RTL))" \
	    XCHECK_BENCH="$(ECO_XCHECK_BENCH)" > $(ECO_XCHECK_BAD)/check.log 2>&1; then \
	    echo "the reset check passed with the overflow counts left out of core reset"; exit 1; \
	elif grep -q '^tb_reset_x: .* [1-9][0-9]* errors$$' $(ECO_XCHECK_BAD)/reset_x.log && \
	     grep -q 'tb_reset_x.sv.*: unknown reg_rdata' $(ECO_XCHECK_BAD)/reset_x.log; then \
	    grep 'tb_reset_x.sv.*: unknown ' $(ECO_XCHECK_BAD)/reset_x.log | head -3; \
	    echo "the reset check failed with the overflow counts left out of core reset, as it must"; \
	else cat $(ECO_XCHECK_BAD)/check.log; echo "the reset check did not fail as expected"; exit 1; fi

# Scan shift of the ECO'd netlist, with the 1.0 tile in every band
ECO_SCAN_SETTINGS = SCAN_BUILD=$(ECO_CHECKS)/scan SCAN_TOP_NETLIST=$(ECO_CHECK_BUILD)/final/$(TOP).v \
	SCAN_TESTS=$(ECO_SRC)/tests/scan SCAN_RAM_MODEL="$(ECO_SRC)/tb/tb_fault_pkg.sv $(ECO_SRC)/tb/fakeram7_64x256.sv"

scan-shift-eco: eco-src
	@$(MAKE) --no-print-directory scan-shift-top $(ECO_SCAN_SETTINGS)

test-scan-shift-eco-bad: eco-src
	@$(MAKE) --no-print-directory test-scan-shift-top-bad $(ECO_SCAN_SETTINGS)
