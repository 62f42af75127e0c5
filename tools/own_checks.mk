# Checks beyond sign-off

include tools/sim.mk

OWN = build/own_checks
OWN_PDK = $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_SRAM_MODELS = $(OWN_PDK)/sg13g2_sram/verilog
OWN_MEMORY_MODELS = $(OWN_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(OWN_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(OWN_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(OWN_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
OWN_CELL_MODELS = $(OWN)/models/cells.v scripts/own/clock_gate_cell.v
OWN_SLICE_LEF ?= build/sba_slice/final/sba_slice.lef

# Stage of the layouts under check: place, cts or final. Each level may be
# taken at its own stage (OWN_SLICE_STAGE, OWN_TOP_STAGE).
OWN_STAGE ?= final
OWN_SLICE_STAGE ?= $(OWN_STAGE)
OWN_TOP_STAGE ?= $(OWN_STAGE)
own_stage = $(OWN_$(call own_upper,$(1))_STAGE)
own_upper = $(if $(filter slice,$(1)),SLICE,TOP)
own_def.slice.place = build/sba_slice/3_place.def
own_def.slice.cts = build/sba_slice/4_cts.def
own_def.top.place = build/sba_top/2_place.def
own_def.top.cts = build/sba_top/3_cts.def
own_def = $(or $(own_def.$(1).$(call own_stage,$(1))),build/sba_$(1)/final/sba_$(1).def)
OWN_SLICE_DEF ?= $(call own_def,slice)
OWN_TOP_DEF ?= $(call own_def,top)
OWN_STAGES = $(if $(filter $(OWN_SLICE_STAGE),$(OWN_TOP_STAGE)),$(OWN_STAGE),slice-$(OWN_SLICE_STAGE)-top-$(OWN_TOP_STAGE))
OWN_CLOCK_TREE = $(if $(filter place,$(OWN_SLICE_STAGE) $(OWN_TOP_STAGE)),0,1)

# Netlists and parasitics: before the final stage both are written from the
# layouts, with wires estimated from the placement; at the final stage they
# are the flow's hand-off netlists and extracted parasitics
own_views = $(OWN)/views/$(call own_stage,$(1))/$(1)
own_final = $(filter final,$(call own_stage,$(1)))
own_netlist = $(if $(call own_final,$(1)),build/sba_$(1)/final/sba_$(1).v,$(call own_views,$(1))/netlist.v)
own_spef = $(if $(call own_final,$(1)),build/sba_$(1)/final/sba_$(1)_$(2).spef,$(call own_views,$(1))/estimate_$(2).spef)

# Run a check's layout script, show its progress, and end on its verdict
# $(1): script, $(2): log
own_pnr = $(call run_pnr,$(1),$(2)); status=$$?; \
    grep -aE '^(load|views|flat|clock|area|ir|PASS|FAIL)' $(2); \
    if [ $$status -ne 0 ] && ! tail -n 3 $(2) | grep -q '^FAIL'; then echo "FAIL: $(notdir $(1)) stopped with code $$status (see $(2))"; fi; \
    test $$status -eq 0

# The same under OpenROAD, for the static IR drop. laypnr's power grid
# analysis read about twice the drop that sign-off's reads on the same grid
# (top, func: 25.0 and 37.5 mV at 290 mW against OpenROAD's 12.6 and 20.1 mV
# at 308 mW; sign-off 6.6 and 8.2 mV at 155 mW).
own_open = openroad -no_init -no_splash -threads 4 -exit -log $(2) $(1) > /dev/null; status=$$?; \
    grep -aE '^(load|ir|PASS|FAIL)' $(2); \
    if [ $$status -ne 0 ] && ! tail -n 3 $(2) | grep -q '^FAIL'; then echo "FAIL: $(notdir $(1)) stopped with code $$status (see $(2))"; fi; \
    test $$status -eq 0

# Write a level's netlist and estimated parasitics from its layout
# $(1): level
own_write_views = $(if $(call own_final,$(1)),true,\
    mkdir -p $(call own_views,$(1)) && OWN_DEF=$(call own_def,$(1)) OWN_SLICE_LEF=$(if $(filter top,$(1)),$(OWN_SLICE_LEF)) \
    OWN_VIEWS=$(call own_views,$(1)) $(call own_pnr,scripts/own/write_views.tcl,$(call own_views,$(1))/views.log))

own_timing_env = OWN_STAGE=$(OWN_STAGES) OWN_CLOCK_TREE=$(OWN_CLOCK_TREE) \
    OWN_SLICE_NETLIST=$(call own_netlist,slice) OWN_TOP_NETLIST=$(call own_netlist,top) \
    OWN_SLICE_SPEF_SLOW=$(call own_spef,slice,slow) OWN_SLICE_SPEF_FAST=$(call own_spef,slice,fast) \
    OWN_TOP_SPEF_SLOW=$(call own_spef,top,slow) OWN_TOP_SPEF_FAST=$(call own_spef,top,fast)

# Cell models from the kit's Liberty, for race-free gate simulation
$(OWN)/models/cells.v: $(OWN_PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	@mkdir -p $(dir $@)
	@echo "models: cell models from $(notdir $<)"
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

.PHONY: own-checks scan-sim-slice scan-sim-top xcheck mbist-gates flat-timing clock-check area-check ir-check own-bad-inputs
own-checks: scan-sim-slice scan-sim-top latch-test stuck-at xcheck mbist-gates flat-timing clock-check area-check ir-check

# Scan shift through every chain, slice alone and then the whole block, held
# to the chain description and timed by the test protocol
scan-sim-slice: $(OWN_CELL_MODELS) scan-views-slice
	@echo "scan: sba_slice at the $(OWN_STAGES) stage"
	@$(call own_write_views,slice)
	@$(call scan_views_write,slice)
	@python3 scripts/own/scan_sim.py --level slice --slice-netlist $(call own_netlist,slice) $(call scan_views_options,slice) \
	    --cell-models $(OWN_CELL_MODELS) --memory-models $(OWN_MEMORY_MODELS) \
	    --simulator $(SIM_HOOK) --work $(OWN)/scan_slice_$(OWN_STAGES)

scan-sim-top: $(OWN_CELL_MODELS) scan-views-top
	@echo "scan: sba_top with four slices at the $(OWN_STAGES) stage"
	@$(call own_write_views,slice)
	@$(call own_write_views,top)
	@$(call scan_views_write,top)
	@python3 scripts/own/scan_sim.py --level top --slice-netlist $(call own_netlist,slice) --top-netlist $(call own_netlist,top) \
	    $(call scan_views_options,top) --cell-models $(OWN_CELL_MODELS) --memory-models $(OWN_MEMORY_MODELS) \
	    --simulator $(SIM_HOOK) --work $(OWN)/scan_top_$(OWN_STAGES)

# Fault simulation of the scan patterns at the pins: the write queue latch
# test on the slice, the same patterns through the top, and a stuck-at
# sample of each level under random patterns and the latch test
FAULT_JOBS ?= 8
FAULT_RANDOM ?= 64
FAULT_SAMPLE ?= 2000
FAULT_LATCH_LIMIT ?=
FAULT_LIBERTY = $(OWN_PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
own_fault = python3 scripts/own/fault_sim.py --slice-netlist $(call own_netlist,slice) \
    --cell-models $(OWN_CELL_MODELS) --memory-models $(OWN_MEMORY_MODELS) --batch $(SIM_BATCH_HOOK) --jobs $(FAULT_JOBS)
own_fault_causes = --causes "python3 scripts/own/fault_causes.py --level $(1) --slice-netlist $(call own_netlist,slice) \
    $(if $(filter top,$(1)),--top-netlist $(call own_netlist,top)) --liberty $(FAULT_LIBERTY) \
    --memory-models $(filter %_bist.v,$(OWN_MEMORY_MODELS)) --jobs $(FAULT_JOBS)"

.PHONY: latch-test latch-test-slice latch-test-top stuck-at stuck-at-slice stuck-at-top fault-causes-cases
latch-test: latch-test-slice latch-test-top
stuck-at: fault-causes-cases stuck-at-slice stuck-at-top

# The classifier on faults whose causes are known, each named after its cause
own_fault_case = python3 scripts/own/fault_causes.py $(2) --liberty $(FAULT_LIBERTY) --faults $(1) --out $(3) --jobs 4 && \
    awk '!/^\#/ { split($$1, name, "."); if (name[1] != $$2) { print "FAIL: " $$1 " came out as " $$2; wrong++ } } \
    END { if (wrong) exit 1; print "PASS: every fault of $(notdir $(1)) got its cause" }' $(3)
fault-causes-cases:
	@mkdir -p $(OWN)/fault_causes
	@$(call own_fault_case,tests/cases/own/fault_causes_slice.txt,--level slice --slice-netlist $(call own_netlist,slice),$(OWN)/fault_causes/slice.txt)
	@$(call own_fault_case,tests/cases/own/fault_causes_top.txt,--level top --slice-netlist $(call own_netlist,slice) \
	    --top-netlist $(call own_netlist,top),$(OWN)/fault_causes/top.txt)

latch-test-slice: $(OWN_CELL_MODELS) scan-views-slice
	@echo "faults: write queue latch test on sba_slice at the $(OWN_STAGES) stage"
	@$(call own_write_views,slice)
	@$(call scan_views_write,slice)
	@$(own_fault) --level slice $(call scan_views_options,slice) --patterns latch --faults latch \
	    $(if $(FAULT_LATCH_LIMIT),--fault-limit $(FAULT_LATCH_LIMIT)) \
	    --work $(OWN)/latch_slice_$(OWN_STAGES) --summary $(OWN)/latch_slice_$(OWN_STAGES).json \
	    --write-patterns $(OWN)/latch_slice_$(OWN_STAGES)_patterns.txt

latch-test-top: $(OWN_CELL_MODELS) scan-views-top
	@echo "faults: write queue latch test through sba_top at the $(OWN_STAGES) stage, fault-free"
	@$(call own_write_views,slice)
	@$(call own_write_views,top)
	@$(call scan_views_write,top)
	@$(own_fault) --level top --top-netlist $(call own_netlist,top) $(call scan_views_options,top) --patterns latch --faults none \
	    --work $(OWN)/latch_top_$(OWN_STAGES) --summary $(OWN)/latch_top_$(OWN_STAGES).json \
	    --write-patterns $(OWN)/latch_top_$(OWN_STAGES)_patterns.txt

stuck-at-slice: $(OWN_CELL_MODELS) scan-views-slice
	@echo "faults: stuck-at sample of sba_slice at the $(OWN_STAGES) stage"
	@$(call own_write_views,slice)
	@$(call scan_views_write,slice)
	@$(own_fault) --level slice $(call scan_views_options,slice) --patterns both --random-patterns $(FAULT_RANDOM) \
	    --faults sample --sample $(FAULT_SAMPLE) $(call own_fault_causes,slice) \
	    --work $(OWN)/stuck_slice_$(OWN_STAGES) --summary $(OWN)/stuck_slice_$(OWN_STAGES).json

stuck-at-top: $(OWN_CELL_MODELS) scan-views-top
	@echo "faults: stuck-at sample of sba_top with four slices at the $(OWN_STAGES) stage"
	@$(call own_write_views,slice)
	@$(call own_write_views,top)
	@$(call scan_views_write,top)
	@$(own_fault) --level top --top-netlist $(call own_netlist,top) $(call scan_views_options,top) --patterns both \
	    --random-patterns $(FAULT_RANDOM) --faults sample --sample $(FAULT_SAMPLE) $(call own_fault_causes,top) \
	    --work $(OWN)/stuck_top_$(OWN_STAGES) --summary $(OWN)/stuck_top_$(OWN_STAGES).json

# Control outputs known after reset, on the RTL
OWN_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
xcheck: $(OWN_CELL_MODELS)
	@python3 scripts/own/run_bench.py --name xcheck --top xcheck_tb \
	    --sources scripts/own/xcheck_tb.sv $(OWN_RTL) $(OWN_CELL_MODELS) $(OWN_MEMORY_MODELS) \
	    --include rtl --define FUNCTIONAL --simulator $(SIM_HOOK) --work $(OWN)/xcheck

# Memory test on each level's final netlist, or its synthesized one until the
# final one exists
own_mbist_netlist = $(or $(wildcard build/sba_$(1)/final/sba_$(1).v),build/sba_$(1)/synth/sba_$(1).v)
OWN_MBIST_NETLISTS ?= $(call own_mbist_netlist,top) $(call own_mbist_netlist,slice)
mbist-gates: $(OWN_CELL_MODELS)
	@echo "mbist: netlists $(OWN_MBIST_NETLISTS)"
	@python3 scripts/own/run_bench.py --name mbist --top mbist_tb \
	    --sources scripts/own/mbist_tb.sv $(OWN_MBIST_NETLISTS) $(OWN_CELL_MODELS) $(OWN_MEMORY_MODELS) \
	    --define FUNCTIONAL --simulator $(SIM_HOOK) --work $(OWN)/mbist

# Flat timing of the block in every mode at both corners
OWN_MODES ?= func shift capture mbist
flat-timing:
	@echo "flat: sba_top with four slices at the $(OWN_STAGES) stage"
	@$(call own_write_views,slice)
	@$(call own_write_views,top)
	@mkdir -p $(OWN)/flat_$(OWN_STAGES)
	@$(own_timing_env) OWN_MODES="$(OWN_MODES)" OWN_REPORTS=$(OWN)/flat_$(OWN_STAGES) \
	    $(call own_pnr,scripts/own/flat_timing.tcl,$(OWN)/flat_$(OWN_STAGES)/flat_timing.log)

# Insertion, group skew, group means and the shift stagger, once a tree exists
clock-check:
	@echo "clock: sba_top with four slices at the $(OWN_STAGES) stage"
	@$(call own_write_views,slice)
	@$(call own_write_views,top)
	@mkdir -p $(OWN)/clock_$(OWN_STAGES)
	@$(own_timing_env) OWN_REPORTS=$(OWN)/clock_$(OWN_STAGES) \
	    $(call own_pnr,scripts/own/clock_check.tcl,$(OWN)/clock_$(OWN_STAGES)/clock_check.log)

# Hold cells, slice utilization, channels and chain lengths
area-check:
	@mkdir -p $(OWN)/area_$(OWN_STAGES)
	@rm -f $(OWN)/area_$(OWN_STAGES)/slice.result
	@echo "area: sba_slice and sba_top at the $(OWN_STAGES) stage"
	@OWN_LEVEL=slice OWN_DEF=$(OWN_SLICE_DEF) OWN_SLICE_LEF= OWN_RESULTS=$(OWN)/area_$(OWN_STAGES)/slice.result \
	    $(call own_pnr,scripts/own/area_check.tcl,$(OWN)/area_$(OWN_STAGES)/slice.log)
	@OWN_LEVEL=top OWN_DEF=$(OWN_TOP_DEF) OWN_SLICE_LEF=$(OWN_SLICE_LEF) OWN_RESULTS=$(OWN)/area_$(OWN_STAGES)/slice.result \
	    $(call own_pnr,scripts/own/area_check.tcl,$(OWN)/area_$(OWN_STAGES)/top.log)

# Static IR drop of both levels, in func and shift, at 1.25 times the basis.
# The functional activity stands in until sign-off has measured the workload.
OWN_FUNC_ACTIVITY ?= 0.1
OWN_SHIFT_ACTIVITY = 0.5
OWN_WORKLOAD_REPORT ?= build/signoff/sba_top/report.json
OWN_IR = $(OWN)/ir_$(OWN_STAGES)
ir-check:
	@mkdir -p $(OWN_IR)
	@rm -f $(OWN_IR)/*.result
	@echo "ir: sba_slice and sba_top at the $(OWN_STAGES) stage"
	@for run in slice:func:$(OWN_FUNC_ACTIVITY) slice:shift:$(OWN_SHIFT_ACTIVITY) top:func:$(OWN_FUNC_ACTIVITY) top:shift:$(OWN_SHIFT_ACTIVITY); do \
	    level=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; activity=$${rest#*:}; \
	    if [ $$level = slice ]; then def=$(OWN_SLICE_DEF); else def=$(OWN_TOP_DEF); fi; \
	    if [ $$level = slice ]; then spef=$(call own_spef,slice,typ); else spef=$(call own_spef,top,typ); fi; \
	    case $$spef in *estimate_typ.spef) spef= ;; esac; \
	    OWN_LEVEL=$$level OWN_MODE=$$mode OWN_ACTIVITY=$$activity OWN_DEF=$$def OWN_SPEF=$$spef OWN_SLICE_LEF=$(OWN_SLICE_LEF) \
	    OWN_REPORTS=$(OWN_IR) OWN_RESULTS=$(OWN_IR)/$${level}_$$mode.result OWN_SLICE_RESULTS=$(OWN_IR)/slice_$$mode.result \
	    $(call own_open,scripts/own/ir_level.tcl,$(OWN_IR)/$${level}_$$mode.log) || exit 1; \
	done
	@python3 scripts/own/ir_summary.py --results $(OWN_IR) --signoff-report $(OWN_WORKLOAD_REPORT) \
	    --activity $(OWN_FUNC_ACTIVITY) --table $(OWN_IR)/ir_summary.txt

# Each check on an input made to fail it; passes only when every one fails
# for the fault that its input holds
# $(1): command, $(2): what the input holds, $(3): text that the verdict must hold
OWN_BAD = $(OWN)/bad
own_expect_fail = ( $(1) ) > $(OWN_BAD)/last.log 2>&1; status=$$?; cat $(OWN_BAD)/last.log; \
    if [ $$status -ne 0 ] && tail -n 1 $(OWN_BAD)/last.log | grep -q '^FAIL: .*$(3)'; then echo "bad input: $(2) failed as it must"; \
    else echo "FAIL: the check on $(2) did not fail for that fault"; exit 1; fi
own-bad-inputs: $(OWN_CELL_MODELS) scan-views-slice
	@mkdir -p $(OWN_BAD)
	@echo "bad input: scan shift with one scan enable tied low"
	@$(call own_write_views,slice)
	@$(call scan_views_write,slice)
	@sed -f tests/cases/own/scan_enable_cut.sed $(call own_netlist,slice) > $(OWN_BAD)/slice_netlist.v
	@$(call own_expect_fail,python3 scripts/own/scan_sim.py --level slice --slice-netlist $(OWN_BAD)/slice_netlist.v \
	    $(call scan_views_options,slice) --cell-models $(OWN_CELL_MODELS) --memory-models $(OWN_MEMORY_MODELS) \
	    --simulator $(SIM_HOOK) --work $(OWN_BAD)/scan,a scan enable tied low,strobes differ)
	@echo "bad input: scan shift against a chain description with two flops of chain 2 swapped"
	@awk -f tests/cases/own/chains_swapped.awk $(call scan_views_folder,slice)/sba_slice_chains.txt > $(OWN_BAD)/sba_slice_chains.txt
	@$(call own_expect_fail,python3 scripts/own/scan_sim.py --level slice --slice-netlist $(call own_netlist,slice) \
	    --chains $(OWN_BAD)/sba_slice_chains.txt --protocol $(call scan_views_folder,slice)/sba_slice_protocol.txt \
	    --cell-models $(OWN_CELL_MODELS) --memory-models $(OWN_MEMORY_MODELS) \
	    --simulator $(SIM_HOOK) --work $(OWN_BAD)/scan_swapped,two flops swapped in the description,differ from the description)
	@echo "bad input: reset check with host_ready left out of the reset"
	@rm -rf $(OWN_BAD)/rtl && cp -r rtl $(OWN_BAD)/rtl && sed -i -f tests/cases/own/xcheck_ready_unreset.sed $(OWN_BAD)/rtl/host_ingress.v
	@$(call own_expect_fail,python3 scripts/own/run_bench.py --name xcheck --top xcheck_tb \
	    --sources scripts/own/xcheck_tb.sv $(addprefix $(OWN_BAD)/,$(OWN_RTL)) $(OWN_CELL_MODELS) $(OWN_MEMORY_MODELS) \
	    --include $(OWN_BAD)/rtl --define FUNCTIONAL --simulator $(SIM_HOOK) --work $(OWN_BAD)/xcheck,host_ready out of reset,unknown values)
	@echo "bad input: memory test with bit 5 of every data bank word stuck at 0"
	@sed -f tests/cases/own/mbist_stuck_bit.sed $(OWN_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $(OWN_BAD)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	@$(call own_expect_fail,python3 scripts/own/run_bench.py --name mbist --top mbist_tb \
	    --sources scripts/own/mbist_tb.sv $(OWN_MBIST_NETLISTS) $(OWN_CELL_MODELS) \
	    $(filter-out %/RM_IHPSG13_1P_core_behavioral_bm_bist.v,$(OWN_MEMORY_MODELS)) $(OWN_BAD)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    --define FUNCTIONAL --simulator $(SIM_HOOK) --work $(OWN_BAD)/mbist,a stuck SRAM bit,errors in the memory test)
	@echo "bad input: flat timing with 5 ns of setup uncertainty on core_clk"
	@$(call own_write_views,top)
	@$(call own_expect_fail,$(own_timing_env) OWN_MODES=func OWN_SDC_DIR=tests/cases/own/flat_tight OWN_REPORTS=$(OWN_BAD)/flat \
	    $(call run_pnr,scripts/own/flat_timing.tcl,$(OWN_BAD)/flat.log); status=$$?; grep -aE '^(flat|FAIL)' $(OWN_BAD)/flat.log; exit $$status,5 ns of uncertainty,func slow setup)
	@echo "bad input: top layout with slice 1 moved 10 um east"
	@awk -f tests/cases/own/area_wide_channel.awk $(OWN_TOP_DEF) > $(OWN_BAD)/top_wide_channel.def
	@$(call own_expect_fail,OWN_LEVEL=slice OWN_DEF=$(OWN_SLICE_DEF) OWN_SLICE_LEF= OWN_RESULTS=$(OWN_BAD)/area_slice.result \
	    $(call run_pnr,scripts/own/area_check.tcl,$(OWN_BAD)/area_slice.log) && \
	    OWN_LEVEL=top OWN_DEF=$(OWN_BAD)/top_wide_channel.def OWN_SLICE_LEF=$(OWN_SLICE_LEF) OWN_RESULTS=$(OWN_BAD)/area_slice.result \
	    $(call run_pnr,scripts/own/area_check.tcl,$(OWN_BAD)/area_top.log); status=$$?; grep -aE '^(area|FAIL)' $(OWN_BAD)/area_top.log; exit $$status,a 30 um channel,channel u_slice0 to u_slice1 30.00 um)
	@echo "bad input: clock check on layouts without a clock tree"
	@$(call own_expect_fail,OWN_STAGE=place OWN_CLOCK_TREE=0 OWN_REPORTS=$(OWN_BAD)/clock \
	    $(call run_pnr,scripts/own/clock_check.tcl,$(OWN_BAD)/clock.log); status=$$?; grep -aE '^(clock|FAIL)' $(OWN_BAD)/clock.log; exit $$status,no clock tree,no clock tree)
	@echo "bad input: IR drop at a workload of 2 W"
	@$(call own_expect_fail,python3 scripts/own/ir_summary.py --results $(OWN_IR) --signoff-report tests/cases/own/ir_heavy_workload.json \
	    --activity $(OWN_FUNC_ACTIVITY) --table $(OWN_BAD)/ir_summary.txt,a 2 W workload,at 2500.0 mW)
	@echo "bad input: write queue latch test without its read-back, on 128 of the latch faults"
	@$(call own_expect_fail,$(own_fault) --level slice $(call scan_views_options,slice) --patterns latch --faults latch \
	    --no-read-back --fault-limit 128 --work $(OWN_BAD)/latch_no_read_back,no read-back,latch faults were not detected)
	@echo "bad input: stuck-at reference recorded with one fault left in"
	@$(call own_expect_fail,$(own_fault) --level slice $(call scan_views_options,slice) --patterns random --random-patterns 4 \
	    --faults sample --sample 16 --reference-fault --work $(OWN_BAD)/stuck_reference,a faulty reference,differs from its reference)
	@echo "bad input: fault classifier on a fault at an unknown instance"
	@$(call own_expect_fail,python3 scripts/own/fault_causes.py --level slice --slice-netlist $(call own_netlist,slice) \
	    --liberty $(FAULT_LIBERTY) --faults tests/cases/own/fault_causes_unknown.txt --out $(OWN_BAD)/causes_unknown.txt,an unknown instance,no instance)
	@echo "PASS: every check failed on its bad input"

# Sustained rate over the host orders of tests/cases/rate_runs.txt
RATE_RUNS ?= tests/cases/rate_runs.txt
.PHONY: rate-check
rate-check: $(OWN_CELL_MODELS)
	@python3 scripts/own/rate_check.py --memory-models $(OWN_MEMORY_MODELS) --cell-models $(OWN_CELL_MODELS) \
	    --simulator $(SIM_HOOK) --work $(OWN)/rate --runs $(RATE_RUNS)
