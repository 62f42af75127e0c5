# Paths between scan groups in shift

GROUP_TOP_NETLIST ?= build/sba_top/final/sba_top.v
GROUP_SLICE_NETLIST ?= build/sba_slice/final/sba_slice.v
GROUP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GROUP_LIBERTY = $(GROUP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(GROUP_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $(GROUP_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
GROUP_BAD = build/group_paths/bad

# $(1): top netlist, $(2): slice netlist
group_paths = python3 scripts/own/group_paths.py --top-netlist $(1) --slice-netlist $(2) --liberty $(GROUP_LIBERTY)

# Run the check on a slice netlist changed by a sed script and pass only on
# a FAIL verdict that holds the fault's text
# $(1): sed script, $(2): text that the verdict must hold
group_expect_fail = sed -f $(1) $(GROUP_SLICE_NETLIST) > $(GROUP_BAD)/slice.v || exit 1; \
    if cmp -s $(GROUP_SLICE_NETLIST) $(GROUP_BAD)/slice.v; then echo "FAIL: $(1) changed nothing in $(GROUP_SLICE_NETLIST)"; exit 1; fi; \
    $(call group_paths,$(GROUP_TOP_NETLIST),$(GROUP_BAD)/slice.v) > $(GROUP_BAD)/last.log 2>&1; status=$$?; \
    grep -aE '^(group: (from|miss)|PASS|FAIL)' $(GROUP_BAD)/last.log; \
    if [ $$status -ne 0 ] && tail -n 1 $(GROUP_BAD)/last.log | grep -q '^FAIL: .*$(2)'; then echo "bad input: $(notdir $(1)) failed as it must"; \
    else echo "FAIL: the check on $(notdir $(1)) did not fail for that fault"; exit 1; fi

.PHONY: group-paths group-paths-bad
group-paths:
	@echo "group: $(GROUP_TOP_NETLIST) with slices from $(GROUP_SLICE_NETLIST)"
	@$(call group_paths,$(GROUP_TOP_NETLIST),$(GROUP_SLICE_NETLIST))

group-paths-bad:
	@mkdir -p $(GROUP_BAD)
	@echo "bad input: a slice flop that samples the top's command with its scan enable tied low"
	@$(call group_expect_fail,tests/cases/own/group_scan_enable_tied.sed,used in shift. such as [^ ]*/D .* from top .*: SCE is not held active by scan_en)
	@echo "bad input: a slice flop whose scan input the top's command drives"
	@$(call group_expect_fail,tests/cases/own/group_scan_input_crossing.sed,a chain crosses a group. such as [^ ]*/SCD .* from top .*: scan input)
	@echo "bad input: a slice flop whose data input scan_in[0] drives"
	@$(call group_expect_fail,tests/cases/own/group_scan_input_logic.sed,are not scan flop SCD pins under scan_en. such as u_slice0/[^ ]*/D .* from scan_in_slice.0.: not a scan input)
	@echo "PASS: the check failed on all three bad netlists"
