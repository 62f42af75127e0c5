# Raintree-SBA build

include tools/tools.mk
-include model/model.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

BUILD = build
FLOW_LIB = flow/lib

comma = ,
space = $(subst ,, )

# Sign-off's SDC procedures, which the constraints source
SIGNOFF_SDC_DIR = /opt/signoff

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so that a
# stage runs again on a change of content and never on a date alone.
content_stamp = $(shell mkdir -p $(dir $(1)) && hash=$$( { echo '$(2)'; cat $(2); } 2>&1 | sha256sum ) && \
    { [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ] || echo "$$hash" > $(1); } && echo $(1))

.DEFAULT_GOAL := help
.PHONY: help
help:
	@echo "Project:"
	@echo "  ci               the checks that run on every landing"
	@echo "  signoff          every level to GDS, sign-off, then the project's own checks"
	@echo "  model            the life-cycle and parity-pipeline models (outside CI)"
	@echo "  top-cells        the top's cells and flops by unit, for the specification"
	@echo "  handoff          the hand-off views of both levels with their manifest, in build/handoff"
	@echo "  test-views       scan chain description and test protocol of both levels, in build/test_views"
	@echo "  outline          the slice's and the top's outlines from a new synthesis"
	@echo "Slice flow:"
	@echo "  synth-slice      synthesis of sba_slice"
	@echo "  floorplan-slice  floorplan, scan swap and power grid"
	@echo "  place-slice      placement with scan chains, DEF and abstract LEF"
	@echo "  def-slice        the placed DEF, for sign-off's early run"
	@echo "  abstract-slice   the finished slice's abstract LEF, for the top"
	@echo "  check-slice      floorplan and scan targets on the placed slice"
	@echo "  ci-slice         synthesis through placement, with every check"
	@echo "  early-slice      sign-off's early checks on the placed DEF"
	@echo "  equiv-slice      placed netlist against the RTL"
	@echo "  picture-slice    pictures of the placed and the routed slice"
	@echo "  clock-slice      clock tree on the placed slice, then setup and hold repair"
	@echo "  route-slice      global route, antenna and timing repair, then detailed route"
	@echo "  finish-slice     fill, final DEF and netlist, merged GDS"
	@echo "  views-slice      abstract LEF, Liberty and SPEF for each corner"
	@echo "  signoff-slice    the sign-off command on the finished slice"
	@echo "  eco-slice        a change on a saved stage (ECO_SCRIPT, ECO_FROM)"
	@echo "  tool-versions    versions of the tools, for tools/README.rst"
	@echo "  help-top         the top's targets"

.PHONY: tool-versions
tool-versions:
	@$(tool_versions)

# Slice
SLICE_BUILD = $(BUILD)/sba_slice
SLICE_FLOW = flow/sba_slice
SLICE_DESIGN = designs/sba_slice.json
SLICE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
SLICE_INCLUDE ?= rtl
SLICE_SDC ?= constraints/sba_slice_flow.sdc
SLICE_LOGS = $(SLICE_BUILD)/logs
export SLICE_BUILD SLICE_SDC

SLICE_NETLIST = $(SLICE_BUILD)/synth/sba_slice.v
SLICE_FLOORPLAN = $(SLICE_BUILD)/2_floorplan.odb
SLICE_PDN = $(SLICE_BUILD)/2_pdn.odb
SLICE_PLACE = $(SLICE_BUILD)/3_place.odb
SLICE_PLACE_DEF = $(SLICE_BUILD)/3_place.def
SLICE_EQUIV_NETLIST = $(SLICE_BUILD)/3_place_equiv.v
SLICE_PLACED_LEF = $(SLICE_BUILD)/3_place.lef
SLICE_CTS = $(SLICE_BUILD)/4_cts.odb
SLICE_GRT = $(SLICE_BUILD)/5_1_grt.odb
SLICE_ROUTE = $(SLICE_BUILD)/5_2_route.odb
SLICE_FINAL_ODB = $(SLICE_BUILD)/6_final.odb
SLICE_FINAL = $(SLICE_BUILD)/final
SLICE_DEF = $(SLICE_FINAL)/sba_slice.def
SLICE_FINAL_NETLIST = $(SLICE_FINAL)/sba_slice.v
SLICE_GDS = $(SLICE_FINAL)/sba_slice.gds
SLICE_ABSTRACT = $(SLICE_FINAL)/sba_slice.lef
SLICE_CORNERS = slow typ fast
SLICE_LIBS = $(foreach corner,$(SLICE_CORNERS),$(SLICE_FINAL)/sba_slice_$(corner).lib)
SLICE_SPEFS = $(foreach corner,$(SLICE_CORNERS),$(SLICE_FINAL)/sba_slice_$(corner).spef)
SLICE_PICTURE = $(SLICE_BUILD)/pictures/sba_slice_place.png
SLICE_ROUTE_PICTURE = $(SLICE_BUILD)/pictures/sba_slice_route.png

SLICE_SYNTH_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SLICE_SDC_FILES = $(SLICE_SDC) constraints/sba_slice_views.sdc constraints/sba_slice_interface.sdc \
    constraints/environment.sdc constraints/port_drive.sdc
SLICE_LAYOUT_COMMON = $(SLICE_FLOW)/setup.tcl $(sort $(wildcard $(FLOW_LIB)/*.tcl)) tools/layout_hooks.tcl $(SLICE_SDC_FILES)

SLICE_SYNTH_STAMP := $(call content_stamp,$(SLICE_BUILD)/stamps/synth, \
    $(SLICE_RTL) $(wildcard $(SLICE_INCLUDE)/*.vh) $(SLICE_SDC) tools/synth.tcl $(FLOW_LIB)/cells.tcl)
SLICE_FLOORPLAN_STAMP := $(call content_stamp,$(SLICE_BUILD)/stamps/floorplan, \
    $(SLICE_LAYOUT_COMMON) $(SLICE_FLOW)/floorplan.tcl flow/scan/swap.tcl)
SLICE_PDN_STAMP := $(call content_stamp,$(SLICE_BUILD)/stamps/pdn, \
    $(SLICE_LAYOUT_COMMON) $(SLICE_FLOW)/pdn.tcl)
SLICE_PLACE_STAMP := $(call content_stamp,$(SLICE_BUILD)/stamps/place, \
    $(SLICE_LAYOUT_COMMON) $(SLICE_FLOW)/place.tcl flow/scan/stitch.tcl)
SLICE_CTS_STAMP := $(call content_stamp,$(SLICE_BUILD)/stamps/cts, \
    $(SLICE_LAYOUT_COMMON) $(SLICE_FLOW)/clock.tcl)
SLICE_GRT_STAMP := $(call content_stamp,$(SLICE_BUILD)/stamps/grt, \
    $(SLICE_LAYOUT_COMMON) $(SLICE_FLOW)/global_route.tcl)
SLICE_ROUTE_STAMP := $(call content_stamp,$(SLICE_BUILD)/stamps/route, \
    $(SLICE_LAYOUT_COMMON) $(SLICE_FLOW)/route.tcl)
SLICE_FINISH_STAMP := $(call content_stamp,$(SLICE_BUILD)/stamps/finish, \
    $(SLICE_LAYOUT_COMMON) $(SLICE_FLOW)/finish.tcl)
SLICE_GDS_STAMP := $(call content_stamp,$(SLICE_BUILD)/stamps/gds, scripts/merge_gds.py)
SLICE_VIEWS_STAMP := $(call content_stamp,$(SLICE_BUILD)/stamps/views, \
    $(SLICE_LAYOUT_COMMON) $(SLICE_FLOW)/views.tcl)

.PHONY: synth-slice floorplan-slice place-slice def-slice abstract-slice check-slice ci-slice early-slice \
    equiv-slice picture-slice clock-slice eco-slice route-slice finish-slice views-slice signoff-slice
synth-slice: $(SLICE_NETLIST)
floorplan-slice: $(SLICE_PDN)
place-slice: $(SLICE_PLACE)
def-slice: $(SLICE_PLACE_DEF)
abstract-slice: $(SLICE_ABSTRACT)
clock-slice: $(SLICE_CTS)
route-slice: $(SLICE_ROUTE)
finish-slice: $(SLICE_GDS)
views-slice: $(SLICE_ABSTRACT) $(SLICE_LIBS) $(SLICE_SPEFS)
picture-slice: $(SLICE_PICTURE) $(SLICE_ROUTE_PICTURE) doc/images/sba_slice_route.png

# Synthesis, then the cell count without buffers and ties
$(SLICE_NETLIST): $(SLICE_SYNTH_STAMP)
	@test -n "$(SLICE_RTL)" || { echo "synthesis: no RTL files listed in $(SLICE_DESIGN)"; exit 1; }
	@test -f $(SLICE_SDC) || { echo "synthesis: $(SLICE_SDC) is missing"; exit 1; }
	@mkdir -p $(SLICE_LOGS)
	@echo "synthesis: sba_slice from $(words $(SLICE_RTL)) RTL files"
	@SYNTH_TOP=sba_slice SYNTH_OUT_DIR=$(SLICE_BUILD)/synth FLOW_LIB=$(FLOW_LIB) \
	SYNTH_LIBS="$(SLICE_SYNTH_LIBS)" \
	TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef CELL_LEF=$(PLATFORM_LEF)/sg13g2_stdcell.lef \
	SYNTH_INCLUDE=$(SLICE_INCLUDE) SYNTH_RTL="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(call run_synth,$(SLICE_LOGS)/synth.log) || { tail -20 $(SLICE_LOGS)/synth.log; exit 1; }
	@awk '$$1 ~ /^sg13g2_/ { cells++ } $$1 ~ /^sg13g2_(buf|tie)/ { aside++ } $$1 ~ /^RM_/ { macros++ } \
	    END { printf "synthesis: %d standard cells, %d logic cells without buffers and ties, %d macros\n", cells, cells - aside, macros }' $@

# Floorplan with the scan swap, then the power grid
$(SLICE_FLOORPLAN): $(SLICE_NETLIST) $(SLICE_FLOORPLAN_STAMP)
	@mkdir -p $(SLICE_LOGS)
	@echo "layout: floorplan of sba_slice"
	@$(call run_pnr,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_LOGS)/2_floorplan.log) || { tail -20 $(SLICE_LOGS)/2_floorplan.log; exit 1; }
	@grep -aE '^(outline|macro|capture|pins|scan|stage):' $(SLICE_LOGS)/2_floorplan.log

$(SLICE_PDN): $(SLICE_FLOORPLAN) $(SLICE_PDN_STAMP)
	@echo "layout: power grid of sba_slice"
	@$(call run_pnr,$(SLICE_FLOW)/pdn.tcl,$(SLICE_LOGS)/2_pdn.log) || { tail -20 $(SLICE_LOGS)/2_pdn.log; exit 1; }
	@grep -aE '^(supplies|stage):' $(SLICE_LOGS)/2_pdn.log

# Placement with scan stitching; it also writes the DEF, an abstract for the
# top's early floorplans and the netlist for the equivalence check
$(SLICE_PLACE) $(SLICE_PLACE_DEF) $(SLICE_PLACED_LEF) $(SLICE_EQUIV_NETLIST) &: $(SLICE_PDN) $(SLICE_PLACE_STAMP)
	@echo "layout: placement of sba_slice"
	@$(call run_pnr,$(SLICE_FLOW)/place.tcl,$(SLICE_LOGS)/3_place.log) || { tail -20 $(SLICE_LOGS)/3_place.log; exit 1; }
	@grep -aE '^(scan|chain|trunk|constraints|macros|supplies|utilization|stage)' $(SLICE_LOGS)/3_place.log

# Clock tree
$(SLICE_CTS): $(SLICE_PLACE) $(SLICE_CTS_STAMP)
	@echo "layout: clock tree of sba_slice"
	@$(call run_pnr,$(SLICE_FLOW)/clock.tcl,$(SLICE_LOGS)/4_cts.log) || { tail -20 $(SLICE_LOGS)/4_cts.log; exit 1; }
	@grep -aE '^(clock|tree|stage)' $(SLICE_LOGS)/4_cts.log

# Global route with antenna and timing repair; detailed routing follows only
# from a global route that is nearly free of overflow and meets timing
$(SLICE_GRT): $(SLICE_CTS) $(SLICE_GRT_STAMP)
	@echo "layout: global route of sba_slice"
	@$(call run_pnr,$(SLICE_FLOW)/global_route.tcl,$(SLICE_LOGS)/5_1_grt.log) || { tail -20 $(SLICE_LOGS)/5_1_grt.log; exit 1; }
	@grep -aE '^(antenna|clock|stage)|GRT-9010|GRT-9011' $(SLICE_LOGS)/5_1_grt.log

$(SLICE_ROUTE): $(SLICE_GRT) $(SLICE_ROUTE_STAMP)
	@echo "layout: detailed route of sba_slice"
	@$(call run_pnr,$(SLICE_FLOW)/route.tcl,$(SLICE_LOGS)/5_2_route.log) || { tail -20 $(SLICE_LOGS)/5_2_route.log; exit 1; }
	@grep -aE '^(route|clock|stage)' $(SLICE_LOGS)/5_2_route.log

# Fill, final DEF and netlist, then the GDS merged with the cells' layouts
$(SLICE_FINAL_ODB) $(SLICE_DEF) $(SLICE_FINAL_NETLIST) &: $(SLICE_ROUTE) $(SLICE_FINISH_STAMP)
	@echo "layout: finish of sba_slice"
	@$(call run_pnr,$(SLICE_FLOW)/finish.tcl,$(SLICE_LOGS)/6_final.log) || { tail -20 $(SLICE_LOGS)/6_final.log; exit 1; }
	@grep -aE '^(finish|clock|utilization|stage)' $(SLICE_LOGS)/6_final.log

SLICE_CELL_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
SLICE_MERGE_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
    $(foreach macro,$(SRAM_MACROS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) $(KIT_REF)/sg13g2_sram/lef/$(macro).lef))
$(SLICE_GDS): $(SLICE_DEF) $(SLICE_GDS_STAMP)
	@echo "layout: GDS of sba_slice"
	@klayout -zz -r scripts/merge_gds.py -rd def_file=$(SLICE_DEF) -rd out=$@ \
	    -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -rd lefs="$(SLICE_MERGE_LEFS)" -rd cells="$(SLICE_CELL_GDS)" > $(SLICE_LOGS)/6_gds.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/6_gds.log; rm -f $@; exit 1; }
	@grep -aE '^gds:' $(SLICE_LOGS)/6_gds.log

# Hand-off views, one session for the abstract and one for each corner
$(SLICE_ABSTRACT): $(SLICE_FINAL_ODB) $(SLICE_VIEWS_STAMP)
	@echo "views: abstract of sba_slice"
	@SLICE_VIEW=lef $(call run_pnr,$(SLICE_FLOW)/views.tcl,$(SLICE_LOGS)/views_lef.log) || { tail -20 $(SLICE_LOGS)/views_lef.log; exit 1; }
	@grep -aE '^views' $(SLICE_LOGS)/views_lef.log

# Each corner's parasitics of a finished level, from the extraction that
# sign-off uses, since the router's own reads vias and long nets at lower
# resistance. $(1): DEF, $(2): slice abstract or nothing, $(3): corner,
# $(4): SPEF, $(5): log
corner_cap_scale.slow = 1.12
corner_cap_scale.typ = 1.0
corner_cap_scale.fast = 0.88
extract_corner = EXTRACT_KIT=$(FLOW_LIB)/kit.tcl EXTRACT_DEF=$(1) EXTRACT_SLICE_LEF=$(2) \
    EXTRACT_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules EXTRACT_SPEF=$(4) EXTRACT_CAP_SCALE=$(corner_cap_scale.$(3)) \
    openroad -no_init -no_splash -threads 4 -exit flow/corner_spef.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }; \
    grep -E '^extract:' $(5)
CORNER_SPEF_INPUTS = flow/corner_spef.tcl $(FLOW_LIB)/kit.tcl

SLICE_SPEF_STAMP := $(call content_stamp,$(SLICE_BUILD)/stamps/spef, $(CORNER_SPEF_INPUTS))
$(SLICE_FINAL)/sba_slice_%.spef: $(SLICE_DEF) $(SLICE_SPEF_STAMP)
	@echo "extract: $@"
	@$(call extract_corner,$(SLICE_DEF),,$*,$@,$(SLICE_LOGS)/views_extract_$*.log)

# Each corner's timing view, timed on that corner's parasitics
$(SLICE_FINAL)/sba_slice_%.lib: $(SLICE_FINAL_ODB) $(SLICE_FINAL)/sba_slice_%.spef $(SLICE_VIEWS_STAMP)
	@echo "views: $* corner of sba_slice"
	@SLICE_VIEW=$* $(call run_pnr,$(SLICE_FLOW)/views.tcl,$(SLICE_LOGS)/views_$*.log) || { tail -20 $(SLICE_LOGS)/views_$*.log; exit 1; }
	@grep -aE '^(views|clock)' $(SLICE_LOGS)/views_$*.log

# Sign-off of the finished slice, every check
signoff-slice: $(SLICE_NETLIST) $(SLICE_DEF) $(SLICE_GDS)
	@echo "sign-off: signoff/sba_slice.toml"
	@signoff run signoff/sba_slice.toml

# ECO on a saved stage: make eco-slice ECO_SCRIPT=eco/NAME.tcl [ECO_FROM=4_cts]
ECO_FROM ?= 4_cts
eco-slice: $(SLICE_BUILD)/$(ECO_FROM).odb
	@test -n "$(ECO_SCRIPT)" || { echo "eco: name the change with ECO_SCRIPT=eco/NAME.tcl"; exit 1; }
	@echo "layout: ECO $(ECO_SCRIPT) on $(ECO_FROM) of sba_slice"
	@ECO_FROM=$(ECO_FROM) ECO_SCRIPT=$(ECO_SCRIPT) \
	$(call run_pnr,$(SLICE_FLOW)/eco.tcl,$(SLICE_LOGS)/5_eco.log) || { tail -20 $(SLICE_LOGS)/5_eco.log; exit 1; }
	@grep -aE '^(eco|stage)' $(SLICE_LOGS)/5_eco.log

# Floorplan and scan targets on the placed slice
check-slice: $(SLICE_PLACE) scripts/check_floorplan.tcl
	@echo "check: floorplan and scan targets of sba_slice"
	@CHECK_DB=$(SLICE_PLACE) CHECK_SETUP=$(SLICE_FLOW)/setup.tcl \
	$(call run_pnr,scripts/check_floorplan.tcl,$(SLICE_LOGS)/check_floorplan.log) || { grep -aE '^(check|FAIL)|Error' $(SLICE_LOGS)/check_floorplan.log; exit 1; }
	@grep -aE '^(check|FAIL|PASS)' $(SLICE_LOGS)/check_floorplan.log

ci-slice: check-slice equiv-slice early-slice ci-latch-test

# The write queue latch test on the placed slice, with 256 of its faults
ci-latch-test: early-slice
	@$(MAKE) --no-print-directory latch-test-slice OWN_STAGE=place FAULT_LATCH_LIMIT=256 FAULT_JOBS=4

# The placed DEF serves sign-off's early run
early-slice: $(SLICE_PLACE_DEF)
	@echo "sign-off: early checks on $(SLICE_PLACE_DEF)"
	@signoff run signoff/sba_slice.toml --early $(SLICE_PLACE_DEF) -j 4

# Equivalence of the placed netlist, scan outputs off both sides. The checker
# refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below.
SLICE_EQUIV_DIR = $$(realpath -e $(SLICE_BUILD))/equiv
equiv-slice: $(SLICE_EQUIV_NETLIST)
	@test -d "$$(realpath -e $(SLICE_BUILD))" || { echo "equivalence: no build folder $(SLICE_BUILD)"; exit 1; }
	@rm -rf $(SLICE_EQUIV_DIR) && mkdir -p $(SLICE_EQUIV_DIR)/in
	@echo "equivalence: placed sba_slice against the RTL"
	@cp $(SLICE_EQUIV_NETLIST) $(SLICE_EQUIV_DIR)/in/net.v
	@cp -r $(SLICE_BUILD)/synth/stages $(SLICE_EQUIV_DIR)/in/stages
	@$(call run_equiv_ref,sba_slice,$(SLICE_EQUIV_DIR)/in/ref.v,$(SLICE_RTL),$(SLICE_INCLUDE),$(SLICE_SYNTH_LIBS)) \
	    > $(SLICE_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(SLICE_EQUIV_DIR)/reference.log; exit 1; }
	@sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLICE_SYNTH_LIBS),'$(lib)'))|" tools/equiv_slice.yaml > $(SLICE_EQUIV_DIR)/job.yaml
	@cd $(SLICE_EQUIV_DIR) && $(call run_equiv,job.yaml,equiv.log) || { tail -20 equiv.log; exit 1; }
	@tail -1 $(SLICE_EQUIV_DIR)/equiv.log

# Pictures of the placed and the routed slice, drawn from their DEF
$(SLICE_PICTURE): $(SLICE_PLACE_DEF) scripts/layout_picture.tcl $(FLOW_LIB)/kit.tcl
	@mkdir -p $(dir $@)
	@echo "picture: $@"
	@PICTURE_DEF=$(SLICE_PLACE_DEF) PICTURE_PNG=$@ PICTURE_KIT=$(FLOW_LIB)/kit.tcl \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/layout_picture.tcl > $(SLICE_LOGS)/picture.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/picture.log; exit 1; }

$(SLICE_ROUTE_PICTURE): $(SLICE_DEF) scripts/layout_picture.tcl $(FLOW_LIB)/kit.tcl
	@mkdir -p $(dir $@)
	@echo "picture: $@"
	@PICTURE_DEF=$(SLICE_DEF) PICTURE_PNG=$@ PICTURE_KIT=$(FLOW_LIB)/kit.tcl PICTURE_WIDTH=800 PICTURE_WIRES=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/layout_picture.tcl > $(SLICE_LOGS)/picture_route.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/picture_route.log; exit 1; }

# Committed copy of the routed picture, reduced to 64 colours
doc/images/sba_slice_route.png: $(SLICE_ROUTE_PICTURE)
	@command -v pngquant > /dev/null || { echo "picture: pngquant is missing (Debian package pngquant)"; exit 1; }
	@mkdir -p $(dir $@)
	@pngquant --force --output $@ 64 $<
	@echo "picture: $@"

# Top
include flow/sba_top/top.mk
include tools/own_checks.mk
include scripts/test_views.mk
include scripts/own/group_paths.mk
include scripts/own/inflight_proof/proof.mk
include scripts/own/survivor_proof/proof.mk
include scripts/handoff.mk
include scripts/worst_paths.mk
include scripts/full_decks.mk

# Cells and flops of each top unit, from the top's synthesized netlist
.PHONY: top-cells
top-cells: $(TOP_NETLIST)
	@python3 scripts/top_cell_table.py --netlist $(TOP_NETLIST) \
	    --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --slice-rtl rtl/sba_slice.v --output doc/top_cells.inc

# The slice's unit testbench: lint at three table depths, traffic, and the
# table overflow at four entries
.PHONY: slice-unit
slice-unit:
	@OUT=$(BUILD)/slice_unit sh tests/cases/slice/run.sh

# Continuous integration: function at both levels, the slice through
# placement with its checks, and the top's constraints on its netlist.
# The checks run three at a time. Each uses at most four cores (sign-off's
# -j 4 and four threads for synthesis, layout, equivalence and simulation),
# so CI stays within 12 of the machine's 15 cores. Output is kept together
# for each check and printed when it ends.
CI_JOBS = 3
.PHONY: ci ci-checks ci-lock ci-function ci-function-slice ci-function-top early-top ci-latch-test
ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-checks

ci-checks: ci-function ci-slice early-top xcheck inflight-proof survivor-proof

ci-lock:
	@signoff lock

ci-function: ci-function-slice ci-function-top

ci-function-slice: ci-lock
	@signoff run signoff/sba_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_slice

ci-function-top: ci-lock
	@signoff run signoff/sba_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_top

early-top: $(TOP_NETLIST)
	@echo "sign-off: early checks on $(TOP_NETLIST)"
	@signoff run signoff/sba_top.toml --early $(TOP_NETLIST) -j 4

# Sign-off of every level from the sources, slice first, then the
# project's own checks. Every step runs whatever the ones before it gave, so
# that one miss does not hide the rest, and the target fails at the end if
# any step failed.
# The top is named the slice's final views on the command line, because this
# make chose and exported the stand-ins when it started without them.
SIGNOFF_STEPS = signoff-slice views-slice signoff-top spef-top own-checks group-paths rate-check survivor-proof
.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory -k $$step $(SIGNOFF_TOP_VIEWS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and every project check passed"

SIGNOFF_TOP_VIEWS = TOP_SLICE_LIB_SLOW=$(SLICE_FINAL)/sba_slice_slow.lib TOP_SLICE_LIB_FAST=$(SLICE_FINAL)/sba_slice_fast.lib
