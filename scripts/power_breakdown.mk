# Power of the 1.25 GHz grade by group of cells, at both bench runs, beside releases 1.2 and 1.3

.PHONY: power-breakdown-1250 power-breakdown-r12 test-power-breakdown-bad

POWER_OUT ?= build/checks/power
POWER_SCRIPT := python3 scripts/power_breakdown.py

# Runs and layouts of the release under work, as the grade's sign-off and
# peak runs leave them
POWER_LABEL ?= Release 1.4
POWER_TILE_WORKLOAD ?= $(GRADE_TILE_RUN)
POWER_TILE_PEAK ?= $(GRADE_PEAK_TILE)
POWER_TOP_WORKLOAD ?= $(GRADE_TOP_RUN)
POWER_TOP_PEAK ?= $(GRADE_PEAK_TOP)
POWER_TILE_LAYOUT ?= $(GRADE_TILE_BUILD)/final/$(TILE).def
POWER_TOP_LAYOUT ?= $(GRADE_TOP_FINAL)/$(TOP).def
POWER_CONFIG ?= signoff/$(GRADE_TOP_LEVEL).toml

# Release 1.2 as preserved. The tile's layout comes from its hand-off set,
# because the preserved folders hold only the top's. The script stops if
# that DEF is not the one that 1.2's tile runs judged.
R12_LABEL ?= Release 1.2
R12 ?= build/r12
R12_TILE_WORKLOAD ?= $(R12)/signoff_predecoder_tile_1250
R12_TILE_PEAK ?= $(R12)/predecoder_tile_1250_peak
R12_TOP_WORKLOAD ?= $(R12)/signoff_predecoder_1250
R12_TOP_PEAK ?= $(R12)/predecoder_1250_peak
R12_TILE_LAYOUT ?= build/handoff_1250/$(TILE)/$(TILE).def
R12_TOP_LAYOUT ?= $(R12)/predecoder_1250/final/$(TOP).def
R12_CONFIG ?= signoff/$(TOP_1250).toml

# Both levels of one release, from the variables of its prefix
define power_release
	$(POWER_SCRIPT) level --release "$($(1)_LABEL)" --level tile --layout $($(1)_TILE_LAYOUT) \
	    --run workload=$($(1)_TILE_WORKLOAD) --run peak=$($(1)_TILE_PEAK) --out $(POWER_OUT)/$(2)_tile.tsv
	$(POWER_SCRIPT) level --release "$($(1)_LABEL)" --level top --layout $($(1)_TOP_LAYOUT) \
	    --run workload=$($(1)_TOP_WORKLOAD) --run peak=$($(1)_TOP_PEAK) \
	    --tile-run workload=$($(1)_TILE_WORKLOAD) --tile-run peak=$($(1)_TILE_PEAK) \
	    --config $($(1)_CONFIG) --out $(POWER_OUT)/$(2)_top.tsv
endef

power-breakdown-r12:
	@mkdir -p $(POWER_OUT)
	$(call power_release,R12,r12)
	$(POWER_SCRIPT) table $(POWER_OUT)/r12_tile.tsv $(POWER_OUT)/r12_top.tsv --out $(POWER_OUT)/breakdown_r12.rst

# Release 1.2's tables, as power-breakdown-r12 wrote them from its preserved runs,
# and release 1.3's, as its own power-breakdown-1250 wrote them
R12_TABLES := runs/power/release-1.2_tile.tsv runs/power/release-1.2_top.tsv
R13_TABLES := runs/power/release-1.3_tile.tsv runs/power/release-1.3_top.tsv

power-breakdown-1250:
	@mkdir -p $(POWER_OUT)
	$(call power_release,POWER,work)
	$(POWER_SCRIPT) table $(R12_TABLES) $(R13_TABLES) $(POWER_OUT)/work_tile.tsv $(POWER_OUT)/work_top.tsv --out $(POWER_OUT)/breakdown.rst

# A small tile with one cell of each group but the spares. The good run must give the
# expected groups, and every other run must stop with its own message.
POWER_BAD := tests/cases/power_breakdown_bad
POWER_BAD_CASES := malformed_line line_sum total_off missing_table
power_bad_run = $(POWER_SCRIPT) level --release test --level tile --layout $(POWER_BAD)/layout.def \
	--run workload=$(POWER_BAD)/$(1) --out $(POWER_OUT)/bad/$(1).tsv > $(POWER_OUT)/bad/$(1).log 2>&1

test-power-breakdown-bad:
	@mkdir -p $(POWER_OUT)/bad
	@rm -f $(POWER_OUT)/bad/*
	@$(call power_bad_run,good) || { cat $(POWER_OUT)/bad/good.log; echo "power_breakdown failed on the good case"; exit 1; }
	@diff $(POWER_BAD)/good/expected.tsv $(POWER_OUT)/bad/good.tsv || \
	    { echo "power_breakdown grouped the good case differently"; exit 1; }
	@for case in $(POWER_BAD_CASES); do \
	    if $(call power_bad_run,$$case); then echo "power_breakdown passed the bad case $$case"; exit 1; fi; \
	done
	@for case in $(POWER_BAD_CASES); do grep -h '^FAIL' $(POWER_OUT)/bad/$$case.log; done | diff - $(POWER_BAD)/expected.txt
	@echo "power_breakdown failed as expected on: $(POWER_BAD_CASES)"
