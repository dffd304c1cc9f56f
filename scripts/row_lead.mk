# Early clock of the row registers and macros on the grade's routed top, held to a range at each corner

ifndef ASAP7_DIR
include flow/lib/asap7.mk
endif
ifndef TOOL_THREADS
include tools/tools.mk
endif
ifndef TOP_BUILD
include flow/predecoder/flow.mk
endif
ifndef TILE_1250_BUILD
include flow/predecoder_tile_1250/flow.mk
endif
ifndef TOP_1250_BUILD
include flow/predecoder_1250/flow.mk
endif

.PHONY: check-row-lead-1250 test-check-row-lead-bad

ROW_LEAD_OUT ?= build/checks/row_lead

# Bounds on the lead (ps) below the mean arrival at the top's registers
# At SS a lead under 5 ps gives the row inputs back the hold that took hold cells in release 1.2
ROW_LEAD_MIN_SS := 5
# At SS a lead over 45 ps brings the skew across both levels close to its 100 ps
ROW_LEAD_MAX_SS := 45
# At FF a lead under 3 ps no longer covers the derates on the row inputs' hold
ROW_LEAD_MIN_FF := 3
# At FF a lead over 32 ps eats the hold of the row register to tile paths, which take no cells
ROW_LEAD_MAX_FF := 32

# The macros' clock pins hang on the same early taps. At SS their slew stays
# well inside the macro's tables, which end at 227 ps, and they lead the mean
# by enough for the read into the tiles' state inputs and for BIST at speed.
ROW_LEAD_RAM_SLEW := 100
ROW_LEAD_RAM_MIN_SS := 15
ROW_LEAD_RAM_MIN_FF := 10

# The routed top under check, which no rule here builds
ROW_LEAD_LAYOUT ?= $(GRADE_TOP_FINAL)
ROW_LEAD_INPUTS = ROW_LEAD_DEF=$(ROW_LEAD_LAYOUT)/$(TOP).def ROW_LEAD_SPEF=$(ROW_LEAD_LAYOUT)/$(TOP).spef \
	ROW_LEAD_SDC=constraints/$(TOP_1250)/func.sdc ROW_LEAD_TILE_LEF=$(GRADE_TILE_VIEWS)/$(TILE).lef \
	ROW_LEAD_RAM_LEF=$(RAM_LEF) ROW_LEAD_RAM_LIB=$(RAM_LIB) ROW_LEAD_ROWS='g_band*.u_band.row_syndrome*'

# One session: $(1) name of its log and table, $(2) corner, $(3) and $(4)
# the bounds, $(5) inputs that replace those above, $(6) the macros' least lead. A session that fails
# or ends without its verdict adds one to the shell's count in failed.
define row_lead_session
	log=$(ROW_LEAD_OUT)/$(1).log; echo "$(1): log in $$log, leads in $(ROW_LEAD_OUT)/$(1).tsv"; \
	env $(ROW_LEAD_INPUTS) ROW_LEAD_RAM_SLEW_PS=$(ROW_LEAD_RAM_SLEW) ROW_LEAD_RAM_MIN_PS=$(6) $(5) \
	    ROW_LEAD_CORNER=$(2) ROW_LEAD_MIN_PS=$(3) ROW_LEAD_MAX_PS=$(4) \
	    ROW_LEAD_TILE_LIB=$(GRADE_TILE_VIEWS)/$(TILE)_$(2).lib ROW_LEAD_TABLE=$(ROW_LEAD_OUT)/$(1).tsv \
	    $(LAYOUT) scripts/check_row_lead.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(registers on|mean arrival|row lead|macro|port registers|PASS|FAIL)' $$log; \
	if [ $$status -eq 0 ] && grep -q '^PASS row lead $(2):' $$log; then :; \
	elif grep -q '^FAIL' $$log; then failed=$$((failed + 1)); \
	else grep -E '^(Error|\[ERROR)' $$log | tail -3; echo "FAIL $(1): the session ended early (exit $$status)"; failed=$$((failed + 1)); fi;
endef

check-row-lead-1250:
	@mkdir -p $(ROW_LEAD_OUT)
	@failed=0; \
	$(call row_lead_session,SS,SS,$(ROW_LEAD_MIN_SS),$(ROW_LEAD_MAX_SS),,$(ROW_LEAD_RAM_MIN_SS)) \
	$(call row_lead_session,FF,FF,$(ROW_LEAD_MIN_FF),$(ROW_LEAD_MAX_FF),,$(ROW_LEAD_RAM_MIN_FF)) \
	echo "$$((2 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# The routed top at SS against a lead of at least 100 ps, which would put
# the row registers ahead of the tiles' clock pins, and a session whose
# parasitics are missing
test-check-row-lead-bad:
	@mkdir -p $(ROW_LEAD_OUT)/bad
	@failed=0; $(call row_lead_session,bad/high_minimum,SS,100,200,,$(ROW_LEAD_RAM_MIN_SS)) \
	if [ $$failed -eq 0 ]; then echo "check_row_lead passed a minimum lead of 100 ps"; exit 1; fi
	@grep -q '^FAIL row lead SS: .* below the minimum of 100 ps ([0-9]* of [0-9]* outside 100 to 200 ps)$$' \
	    $(ROW_LEAD_OUT)/bad/high_minimum.log || { echo "check_row_lead did not fail on the minimum lead"; exit 1; }
	@failed=0; $(call row_lead_session,bad/missing,SS,$(ROW_LEAD_MIN_SS),$(ROW_LEAD_MAX_SS),ROW_LEAD_SPEF=$(ROW_LEAD_OUT)/bad/absent.spef,$(ROW_LEAD_RAM_MIN_SS)) \
	if [ $$failed -eq 0 ]; then echo "check_row_lead passed without parasitics"; exit 1; fi
	@grep -q '^FAIL input: $(ROW_LEAD_OUT)/bad/absent.spef is missing$$' $(ROW_LEAD_OUT)/bad/missing.log || \
	    { echo "check_row_lead did not stop at the missing parasitics"; exit 1; }
	@failed=0; $(call row_lead_session,bad/macro_slew,SS,$(ROW_LEAD_MIN_SS),$(ROW_LEAD_MAX_SS),ROW_LEAD_RAM_SLEW_PS=20,$(ROW_LEAD_RAM_MIN_SS)) \
	if [ $$failed -eq 0 ]; then echo "check_row_lead passed a macro clock slew limit of 20 ps"; exit 1; fi
	@grep -q '^FAIL macro clock slew SS: .* ps at .*, over 20 ps$$' $(ROW_LEAD_OUT)/bad/macro_slew.log || \
	    { echo "check_row_lead did not fail on the macro clock slew"; exit 1; }
	@echo "check_row_lead failed on a minimum lead of 100 ps, on missing parasitics and on a macro clock slew limit of 20 ps, as it must"
