# Hand-off views

HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow typ fast

# One view: place in the hand-off, source, the target that makes it, its log
handoff_view = --view $(1) $(2) $(3) $(4)

HANDOFF_SLICE_VIEWS = \
    $(call handoff_view,lef/sba_slice.lef,$(SLICE_ABSTRACT),abstract-slice,$(SLICE_LOGS)/views_lef.log) \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(call handoff_view,lib/sba_slice_$(corner).lib,$(SLICE_FINAL)/sba_slice_$(corner).lib,views-slice,$(SLICE_LOGS)/views_$(corner).log) \
        $(call handoff_view,spef/sba_slice_$(corner).spef,$(SLICE_FINAL)/sba_slice_$(corner).spef,views-slice,$(SLICE_LOGS)/views_extract_$(corner).log)) \
    $(call handoff_view,netlist/sba_slice.v,$(SLICE_FINAL_NETLIST),finish-slice,$(SLICE_LOGS)/6_final.log) \
    $(call handoff_view,gds/sba_slice.gds,$(SLICE_GDS),finish-slice,$(SLICE_LOGS)/6_gds.log)

HANDOFF_TOP_VIEWS = \
    $(call handoff_view,gds/sba_top.gds,$(TOP_GDS),finish-top,$(TOP_LOGS)/5_gds.log) \
    $(call handoff_view,netlist/sba_top.v,$(TOP_FINAL_NETLIST),finish-top,$(TOP_LOGS)/5_final.log) \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(call handoff_view,spef/sba_top_$(corner).spef,$(TOP_FINAL)/sba_top_$(corner).spef,spef-top,$(TOP_LOGS)/5_extract_$(corner).log))

# Scan chain description, test protocol and latch test patterns of each level
HANDOFF_TEST_VIEWS = $(foreach level,slice top,$(foreach kind,chains protocol, \
    $(call handoff_view,test/sba_$(level)_$(kind).txt,$(TEST_VIEWS)/sba_$(level)_$(kind).txt,test-views,$(TEST_VIEWS)/logs/sba_$(level).log)) \
    $(call handoff_view,test/sba_$(level)_latch_patterns.txt,$(OWN)/latch_$(level)_$(OWN_STAGES)_patterns.txt,latch-test-$(level),$(OWN)/latch_$(level)_$(OWN_STAGES).json))

# Clock arrivals and stagger gaps that the integration notes quote
HANDOFF_CLOCK_REPORT = $(OWN)/clock_$(OWN_STAGES)
HANDOFF_REPORTS = \
    $(call handoff_view,reports/clock_check.txt,$(HANDOFF_CLOCK_REPORT)/clock_check.txt,clock-check,$(HANDOFF_CLOCK_REPORT)/clock_check.log)

# SDC for each level, mode and corner, written from the constraints on the
# final layouts, so that a port's reference pin is named rather than chosen
# when the file is read
HANDOFF_SDC = $(BUILD)/handoff_sdc
HANDOFF_SDC_JOBS = 4

# Liberty as sign-off reads it: the standard cells of revision 0.1.3, as the
# open flow's platform carries them, and the kit's SRAM views. The kit's own
# standard-cell files are revision 0.1.4, with other delays, and do not
# reproduce sign-off's figures.
HANDOFF_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
handoff_sram_libs = $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(1).lib)
HANDOFF_SDC_CORNERS = \
    --corner slow slow_1p08V_125C $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(call handoff_sram_libs,slow_1p08V_125C) \
    --corner typ typ_1p20V_25C $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(call handoff_sram_libs,typ_1p20V_25C) \
    --corner fast fast_1p32V_m40C $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(call handoff_sram_libs,fast_1p32V_m55C)

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-bad
handoff-sdc:
	@python3 scripts/handoff_sdc.py write --out $(HANDOFF_SDC) --kit $(FLOW_LIB)/kit.tcl --jobs $(HANDOFF_SDC_JOBS) \
	    --level sba_slice signoff/sba_slice.toml $(SLICE_DEF) $(SLICE_FINAL)/sba_slice_{corner}.spef \
	    --level sba_top signoff/sba_top.toml $(TOP_DEF) $(TOP_FINAL)/sba_top_{corner}.spef \
	    --macro sba_top $(SLICE_ABSTRACT) $(SLICE_FINAL)/sba_slice_{corner}.lib $(HANDOFF_SDC_CORNERS)

# Time every mode and corner afresh from the hand-off's netlists, SPEF, slice
# Liberty and SDC with the kit's Liberty, against sign-off's figures
# $(1): hand-off folder, $(2): results folder, $(3): further options
handoff_sdc_check = python3 scripts/handoff_sdc.py check --handoff $(1) --out $(2) --jobs $(HANDOFF_SDC_JOBS) \
    --level sba_slice signoff/sba_slice.toml $(BUILD)/signoff/sba_slice/report.json \
    --level sba_top signoff/sba_top.toml $(BUILD)/signoff/sba_top/report.json \
    --macro sba_top lib/sba_slice_{corner}.lib $(HANDOFF_SDC_CORNERS) $(3)

handoff-sdc-check:
	@$(call handoff_sdc_check,$(HANDOFF),$(HANDOFF_SDC)/check)

# The check must fail on the top's shift SDC without the multicycle path from
# the top group to the slices
HANDOFF_SDC_BAD = $(HANDOFF_SDC)/bad
handoff-sdc-bad:
	@echo "bad input: the top's shift SDC without its multicycle path from shift_clk_top to the slices"
	@rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)/handoff/sdc
	@for folder in gds lib netlist spef; do ln -s $(abspath $(HANDOFF))/$$folder $(HANDOFF_SDC_BAD)/handoff/$$folder; done
	@for corner in slow typ fast; do \
	    file=sdc/sba_top_shift_$$corner.sdc; \
	    awk -f tests/cases/handoff/drop_group_multicycle.awk $(HANDOFF)/$$file > $(HANDOFF_SDC_BAD)/handoff/$$file; \
	    diff $(HANDOFF)/$$file $(HANDOFF_SDC_BAD)/handoff/$$file | grep -q '^< set_multicycle_path -setup 2' \
	        || { echo "FAIL: no multicycle path removed from $$file"; exit 1; }; \
	 done
	@( $(call handoff_sdc_check,$(HANDOFF_SDC_BAD)/handoff,$(HANDOFF_SDC_BAD)/check,--only sba_top:shift) ) \
	    > $(HANDOFF_SDC_BAD)/check.log 2>&1; status=$$?; cat $(HANDOFF_SDC_BAD)/check.log; \
	if [ $$status -ne 0 ] && tail -n 1 $(HANDOFF_SDC_BAD)/check.log | grep -q '^FAIL: ' \
	    && grep -q '^check: sba_top shift slow setup: .* against sign-off' $(HANDOFF_SDC_BAD)/check.log; then \
	    echo "bad input: the check failed as it must"; \
	else echo "FAIL: the check did not fail on the SDC without the multicycle path"; exit 1; fi

# Write the SDC and the test views, copy the finished views and the IR
# reports, write the manifest, then time the hand-off afresh. A missing view
# stops the copy. The layout views are not rebuilt here, since a stale stamp
# would start a whole layout; the test views read only the final netlists.
.PHONY: handoff
handoff: handoff-sdc test-views
	@echo "handoff: sba_slice and sba_top into $(HANDOFF)"
	@python3 scripts/handoff.py --out $(HANDOFF) --make "$(MAKE_COMMAND)" \
	    $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_REPORTS) $(HANDOFF_TEST_VIEWS) --sdc-folder $(HANDOFF_SDC) \
	    --signoff-report sba_slice $(BUILD)/signoff/sba_slice/report.json \
	    --signoff-report sba_top $(BUILD)/signoff/sba_top/report.json \
	    --pins-def $(TOP_DEF) --ir-results $(OWN_IR) --ir-workload-report $(OWN_WORKLOAD_REPORT) --ir-activity $(OWN_FUNC_ACTIVITY)
	@$(MAKE) --no-print-directory handoff-sdc-check
