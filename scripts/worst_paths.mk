# Worst paths of the sign-off layouts

WORST_PATHS_SIGNOFF ?= $(BUILD)/signoff
WORST_PATHS_SLICE_DEF ?= $(SLICE_DEF)
WORST_PATHS_TOP_DEF ?= $(TOP_DEF)
WORST_PATHS_OUTPUT = runs/worst_paths.inc
WORST_PATHS_BAD = $(BUILD)/worst_paths/bad

# $(1): folder with both levels' sign-off folders, $(2): output, $(3): top layout in place of the usual
worst_paths = python3 scripts/worst_paths.py \
    --level sba_slice $(1)/sba_slice $(WORST_PATHS_SLICE_DEF) \
    --level sba_top $(1)/sba_top $(or $(3),$(WORST_PATHS_TOP_DEF)) --output $(2)

# Copy the reports that the table reads, change one of them and pass only on
# a FAIL line that holds the fault's text
# $(1): report under the copy, $(2): command that changes it, $(3): text of the failure,
# $(4): top layout in place of the usual
worst_paths_expect_fail = rm -rf $(WORST_PATHS_BAD)/signoff && cp -r $(WORST_PATHS_BAD)/clean $(WORST_PATHS_BAD)/signoff || exit 1; \
    $(2) $(WORST_PATHS_BAD)/signoff/$(1) || exit 1; \
    $(call worst_paths,$(WORST_PATHS_BAD)/signoff,$(WORST_PATHS_BAD)/worst_paths.inc,$(4)) > $(WORST_PATHS_BAD)/last.log 2>&1; status=$$?; \
    tail -n 1 $(WORST_PATHS_BAD)/last.log; \
    if [ $$status -eq 1 ] && tail -n 1 $(WORST_PATHS_BAD)/last.log | grep -q '^FAIL: .*$(3)'; then echo "bad input: failed as it must"; \
    else echo "FAIL: the table was written from a bad $(1)"; exit 1; fi

.PHONY: worst-paths worst-paths-bad
worst-paths:
	@echo "worst-paths: sign-off reports in $(WORST_PATHS_SIGNOFF)"
	@$(call worst_paths,$(WORST_PATHS_SIGNOFF),$(WORST_PATHS_OUTPUT))

worst-paths-bad:
	@rm -rf $(WORST_PATHS_BAD) && mkdir -p $(WORST_PATHS_BAD)/clean
	@cd $(WORST_PATHS_SIGNOFF) && cp --parents sba_slice/report.json sba_top/report.json \
	    sba_slice/timing/*/*/setup.rpt sba_slice/timing/*/*/hold.rpt \
	    sba_top/timing/*/*/setup.rpt sba_top/timing/*/*/hold.rpt $(abspath $(WORST_PATHS_BAD))/clean
	@echo "bad input: the top's func setup report cut inside a path"
	@$(call worst_paths_expect_fail,sba_top/timing/func/slow_1p08V_125C/setup.rpt,sed -i -f tests/cases/own/worst_paths_cut.sed,the report ends before)
	@echo "bad input: the slice's shift hold report at the fast corner missing"
	@$(call worst_paths_expect_fail,sba_slice/timing/shift/fast_1p32V_m40C/hold.rpt,rm,missing report)
	@echo "bad input: the slice's shift setup report with two paths"
	@$(call worst_paths_expect_fail,sba_slice/timing/shift/slow_1p08V_125C/setup.rpt,sed -i -f tests/cases/own/worst_paths_two.sed,holds 2 paths. 3 needed)
	@echo "bad input: a line of the top's capture hold report that the table cannot read"
	@$(call worst_paths_expect_fail,sba_top/timing/capture/fast_1p32V_m40C/hold.rpt,sed -i -f tests/cases/own/worst_paths_garbled.sed,cannot read line)
	@echo "bad input: the top's capture hold figure in report.json changed"
	@$(call worst_paths_expect_fail,sba_top/report.json,sed -i -E -f tests/cases/own/worst_paths_figure.sed,differs from hold_slack_capture_fast_1p32V_m40C_ns = 9.9)
	@echo "bad input: a top layout one line longer than the one sign-off read"
	@cp $(WORST_PATHS_TOP_DEF) $(WORST_PATHS_BAD)/sba_top.def && echo "# changed" >> $(WORST_PATHS_BAD)/sba_top.def
	@$(call worst_paths_expect_fail,sba_top/report.json,true,is not the layout that sign-off read,$(WORST_PATHS_BAD)/sba_top.def)
	@echo "PASS: the table failed on all six bad inputs"
