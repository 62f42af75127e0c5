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

# Clock arrivals and stagger gaps that the integration notes quote
HANDOFF_CLOCK_REPORT = $(OWN)/clock_$(OWN_STAGES)
HANDOFF_REPORTS = \
    $(call handoff_view,reports/clock_check.txt,$(HANDOFF_CLOCK_REPORT)/clock_check.txt,clock-check,$(HANDOFF_CLOCK_REPORT)/clock_check.log)

# Copy the finished views, the SDC files that sign-off reads and the IR
# reports, then write the manifest. A missing view stops the copy; the views
# are not rebuilt here, since a stale stamp would start a whole layout.
.PHONY: handoff
handoff:
	@echo "handoff: sba_slice and sba_top into $(HANDOFF)"
	@python3 scripts/handoff.py --out $(HANDOFF) --make "$(MAKE)" \
	    $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_REPORTS) \
	    --signoff-config signoff/sba_slice.toml --signoff-config signoff/sba_top.toml \
	    --signoff-report sba_slice $(BUILD)/signoff/sba_slice/report.json \
	    --signoff-report sba_top $(BUILD)/signoff/sba_top/report.json \
	    --pins-def $(TOP_DEF) --ir-results $(OWN_IR) --ir-workload-report $(OWN_WORKLOAD_REPORT) --ir-activity $(OWN_FUNC_ACTIVITY)
