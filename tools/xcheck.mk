# Four-state reset check of the whole top in the simulator

ifndef TOOL_THREADS
include tools/tools.mk
endif
ifndef ASAP7_DIR
include flow/lib/asap7.mk
endif

XCHECK_BUILD := build/xcheck
XCHECK_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/predecoder.json)
XCHECK_BENCH := tb/tb_fault_pkg.sv tb/fakeram7_64x256.sv tests/xcheck/tb_reset_x.sv

# The clock gates are library cells, so the kit's sequential models are read
# as a library. Their timing checks drive delayed copies of the pins, which
# stay unknown unless the specify blocks are left out.
XCHECK_CELLS := $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_OPTIONS := --top tb_reset_x --seed 1 --threads $(TOOL_THREADS) --timescale 1ns/1ps -nospecify -v $(XCHECK_CELLS)

.PHONY: xcheck test-xcheck-bad

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@echo "four-state reset check of the top, log in $(XCHECK_BUILD)/reset_x.log"
	@$(SIMULATE) $(XCHECK_OPTIONS) $(XCHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_BUILD)/reset_x.log 2>&1; \
	status=$$?; grep -E '^(ERROR|tb_reset_x:)' $(XCHECK_BUILD)/reset_x.log | head -20; \
	grep -q '^tb_reset_x: .* 0 errors$$' $(XCHECK_BUILD)/reset_x.log && [ $$status -eq 0 ]

# Without core reset the outputs stay unknown, and the bench must say so
test-xcheck-bad:
	@mkdir -p $(XCHECK_BUILD)
	@if $(SIMULATE) $(XCHECK_OPTIONS) +skip_reset $(XCHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_BUILD)/reset_x_bad.log 2>&1; then \
	    echo "the reset check passed without a core reset"; exit 1; \
	elif grep -q '^tb_reset_x: .* [1-9][0-9]* errors$$' $(XCHECK_BUILD)/reset_x_bad.log && \
	     grep -q 'tb_reset_x.sv.*: unknown ' $(XCHECK_BUILD)/reset_x_bad.log; then \
	    grep 'tb_reset_x.sv.*: unknown ' $(XCHECK_BUILD)/reset_x_bad.log | head -3; \
	    echo "the reset check failed without a core reset, as it must"; \
	else echo "the reset check did not finish without a core reset"; exit 1; fi
