# Top level

TOP_BUILD = $(BUILD)/sba_top
TOP_FLOW = flow/sba_top
TOP_WORK = $(BUILD)/flow_top
TOP_LOGS = $(TOP_BUILD)/logs
TOP_INCLUDE ?= rtl
TOP_SDC ?= constraints/sba_top_flow.sdc

# The slice enters as a hardened macro. Its top module stays out of the top's
# synthesis, so the instances take the slice's Liberty cell.
TOP_DESIGN = design.json
TOP_RTL ?= $(filter-out rtl/sba_slice.v,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))

# The slice's abstract comes from the slice flow, so the top's layout waits
# for the slice's placement. Its timing views are taken where they exist, and
# stand-ins of the same ports, made from the slice's RTL, serve until then.
# TOP_SLICE_LEF=$(STANDIN_LEF) lays out the top before the slice is placed.
SLICE_FINAL = $(SLICE_BUILD)/final
STANDIN_LEF = $(TOP_WORK)/sba_slice_standin.lef
STANDIN_LIB_SLOW = $(TOP_WORK)/sba_slice_standin_slow.lib
STANDIN_LIB_FAST = $(TOP_WORK)/sba_slice_standin_fast.lib
pick_view = $(if $(wildcard $(1)),$(1),$(2))
TOP_SLICE_LEF ?= $(SLICE_ABSTRACT)
TOP_SLICE_LIB_SLOW ?= $(call pick_view,$(SLICE_FINAL)/sba_slice_slow.lib,$(STANDIN_LIB_SLOW))
TOP_SLICE_LIB_FAST ?= $(call pick_view,$(SLICE_FINAL)/sba_slice_fast.lib,$(STANDIN_LIB_FAST))

TOP_NETLIST = $(TOP_BUILD)/synth/sba_top.v
TOP_FLOORPLAN = $(TOP_BUILD)/1_floorplan.odb
TOP_PDN = $(TOP_BUILD)/1_pdn.odb
TOP_PLACE = $(TOP_BUILD)/2_place.odb
TOP_PLACE_DEF = $(TOP_BUILD)/2_place.def
TOP_PICTURE = $(TOP_BUILD)/pictures/sba_top_place.png
export TOP_BUILD TOP_NETLIST TOP_SDC TOP_SLICE_LEF TOP_SLICE_LIB_SLOW TOP_SLICE_LIB_FAST

TOP_LAYOUT_COMMON = $(TOP_FLOW)/setup.tcl $(sort $(wildcard $(FLOW_LIB)/*.tcl)) \
    $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.sdc)

TOP_SYNTH_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/synth, \
    $(TOP_RTL) $(wildcard $(TOP_INCLUDE)/*.vh) $(wildcard $(dir $(TOP_SDC))*.sdc) tools/synth.tcl $(FLOW_LIB)/cells.tcl \
    $(wildcard $(TOP_SLICE_LIB_SLOW)))
TOP_VIEWS_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/views, \
    $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST))
TOP_FLOORPLAN_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/floorplan, \
    $(TOP_LAYOUT_COMMON) $(TOP_FLOW)/floorplan.tcl flow/scan/swap.tcl)
TOP_PDN_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/pdn, \
    $(TOP_LAYOUT_COMMON) $(TOP_FLOW)/pdn.tcl)
TOP_PLACE_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/place, \
    $(TOP_LAYOUT_COMMON) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl)

.PHONY: synth-top floorplan-top place-top picture-top views-top
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_PDN)
place-top: $(TOP_PLACE)
picture-top: $(TOP_PICTURE)

# Name the slice views in use, since figures on stand-ins are estimates
views-top:
	@echo "views: slice abstract $(TOP_SLICE_LEF)"
	@echo "views: slice timing $(TOP_SLICE_LIB_SLOW) and $(TOP_SLICE_LIB_FAST)"

# Stand-in slice views, pins and size as the slice's RTL and plan give them,
# clock insertion as the slice's clock tree report gives it
SLICE_CLOCK_REPORT = $(SLICE_BUILD)/reports/4_cts_clock.txt
$(STANDIN_LEF) $(STANDIN_LIB_SLOW) $(STANDIN_LIB_FAST) &: rtl/sba_slice.v rtl/sba_defs.vh $(TOP_FLOW)/slice_standin.py $(SLICE_CTS)
	@mkdir -p $(TOP_WORK)
	python3 $(TOP_FLOW)/slice_standin.py --rtl rtl/sba_slice.v --defines rtl/sba_defs.vh \
	    --lef $(STANDIN_LEF) --slow-lib $(STANDIN_LIB_SLOW) --fast-lib $(STANDIN_LIB_FAST) \
	    --clock-report $(SLICE_CLOCK_REPORT)

# Synthesis of the top's own logic, then its cell count without buffers and ties
# $(1): output folder, $(2): slice timing view, $(3): log
synth_top = SYNTH_TOP=sba_top SYNTH_OUT_DIR=$(1) FLOW_LIB=$(FLOW_LIB) \
    SYNTH_LIBS="$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(2)" \
    TECH_LEF=$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef CELL_LEF=$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    SYNTH_INCLUDE=$(TOP_INCLUDE) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
    $(call run_synth,$(3)) || { tail -20 $(3); exit 1; }; \
    awk '$$1 ~ /^sg13g2_/ { cells++ } $$1 ~ /^sg13g2_(buf|tie)/ { aside++ } $$1 == "sba_slice" { slices++ } \
        END { printf "synthesis: %d standard cells, %d logic cells without buffers and ties, %d slices\n", cells, cells - aside, slices }' $(1)/sba_top.v

$(TOP_NETLIST): $(TOP_SYNTH_STAMP) $(TOP_SLICE_LIB_SLOW)
	@test -f rtl/sba_top.v || { echo "synthesis: rtl/sba_top.v is missing"; exit 1; }
	@test -f $(TOP_SDC) || { echo "synthesis: $(TOP_SDC) is missing"; exit 1; }
	@mkdir -p $(TOP_LOGS)
	@echo "synthesis: sba_top from $(words $(TOP_RTL)) RTL files, slice timing from $(TOP_SLICE_LIB_SLOW)"
	@$(call synth_top,$(TOP_BUILD)/synth,$(TOP_SLICE_LIB_SLOW),$(TOP_LOGS)/synth.log)

# Both outlines from a new synthesis, without laying out the slice. The
# slice's floorplan derives its outline from the slice's netlist; the top's
# floorplan then derives the top's from a stand-in slice of that size, in a
# folder of its own.
OUTLINE_WORK = $(BUILD)/outline
OUTLINE_SLICE_LEF = $(OUTLINE_WORK)/sba_slice_standin.lef
OUTLINE_SLICE_SLOW = $(OUTLINE_WORK)/sba_slice_standin_slow.lib
OUTLINE_SLICE_FAST = $(OUTLINE_WORK)/sba_slice_standin_fast.lib
.PHONY: outline
outline: $(SLICE_FLOORPLAN)
	@rm -rf $(OUTLINE_WORK) && mkdir -p $(OUTLINE_WORK)/logs
	@size=$$(sed -n 's/^outline: core .*, die \([0-9.]*\) x \([0-9.]*\) um$$/\1 \2/p' $(SLICE_BUILD)/reports/outline.txt); \
	    test -n "$$size" || { echo "outline: no die size in $(SLICE_BUILD)/reports/outline.txt"; exit 1; }; \
	    set -- $$size; \
	    python3 $(TOP_FLOW)/slice_standin.py --rtl rtl/sba_slice.v --defines rtl/sba_defs.vh --width $$1 --height $$2 \
	        --lef $(OUTLINE_SLICE_LEF) --slow-lib $(OUTLINE_SLICE_SLOW) --fast-lib $(OUTLINE_SLICE_FAST)
	@echo "synthesis: sba_top against the stand-in slice"
	@$(call synth_top,$(OUTLINE_WORK)/synth,$(OUTLINE_SLICE_SLOW),$(OUTLINE_WORK)/logs/synth.log)
	@TOP_BUILD=$(OUTLINE_WORK) TOP_NETLIST=$(OUTLINE_WORK)/synth/sba_top.v TOP_SLICE_LEF=$(OUTLINE_SLICE_LEF) \
	    TOP_SLICE_LIB_SLOW=$(OUTLINE_SLICE_SLOW) TOP_SLICE_LIB_FAST=$(OUTLINE_SLICE_FAST) \
	    $(call run_pnr,$(TOP_FLOW)/floorplan.tcl,$(OUTLINE_WORK)/logs/floorplan.log) || { tail -20 $(OUTLINE_WORK)/logs/floorplan.log; exit 1; }
	@echo "sba_slice:" && cat $(SLICE_BUILD)/reports/outline.txt
	@echo "sba_top:" && cat $(OUTLINE_WORK)/reports/outline.txt

# Floorplan with the scan swap, then the power grid
$(TOP_FLOORPLAN): $(TOP_NETLIST) $(TOP_FLOORPLAN_STAMP) $(TOP_VIEWS_STAMP) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_FAST)
	@mkdir -p $(TOP_LOGS)
	@echo "layout: floorplan of sba_top, slice abstract $(TOP_SLICE_LEF)"
	$(call run_pnr,$(TOP_FLOW)/floorplan.tcl,$(TOP_LOGS)/1_floorplan.log) || { tail -20 $(TOP_LOGS)/1_floorplan.log; exit 1; }
	@grep -E '^(outline|rows|macro|region|clock mux|pins|scan|stage):' $(TOP_LOGS)/1_floorplan.log

$(TOP_PDN): $(TOP_FLOORPLAN) $(TOP_PDN_STAMP)
	@echo "layout: power grid of sba_top"
	$(call run_pnr,$(TOP_FLOW)/pdn.tcl,$(TOP_LOGS)/1_pdn.log) || { tail -20 $(TOP_LOGS)/1_pdn.log; exit 1; }
	@grep -E '^(grid|tap|supplies|stage):' $(TOP_LOGS)/1_pdn.log

# Placement with the top group's scan chains; it also writes the DEF
$(TOP_PLACE) $(TOP_PLACE_DEF) &: $(TOP_PDN) $(TOP_PLACE_STAMP)
	@echo "layout: placement of sba_top"
	$(call run_pnr,$(TOP_FLOW)/place.tcl,$(TOP_LOGS)/2_place.log) || { tail -20 $(TOP_LOGS)/2_place.log; exit 1; }
	@grep -E '^(scan|core reset|cells|utilization|timing|unit|constraints|macros|supplies|stage)' $(TOP_LOGS)/2_place.log

# Picture of the placed top, drawn from its DEF
$(TOP_PICTURE): $(TOP_PLACE_DEF) $(TOP_FLOW)/picture.tcl $(FLOW_LIB)/kit.tcl
	@mkdir -p $(dir $@)
	@echo "picture: $@"
	PICTURE_DEF=$(TOP_PLACE_DEF) PICTURE_PNG=$@ PICTURE_KIT=$(FLOW_LIB)/kit.tcl PICTURE_SLICE_LEF=$(TOP_SLICE_LEF) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }

# Clock tree, routing and finish
TOP_CTS = $(TOP_BUILD)/3_cts.odb
TOP_GRT = $(TOP_BUILD)/4_1_grt.odb
TOP_ROUTE = $(TOP_BUILD)/4_2_route.odb
TOP_ROUTE_DEF = $(TOP_BUILD)/4_2_route.def
TOP_BALANCE = $(TOP_BUILD)/4_3_balance.odb
TOP_ROUTE_SPEF = $(TOP_BUILD)/parasitics/4_2_route.spef
TOP_FINAL_SPEF = $(TOP_BUILD)/parasitics/5_final.spef
TOP_FINAL_ODB = $(TOP_BUILD)/5_final.odb
TOP_FINAL = $(TOP_BUILD)/final
TOP_DEF = $(TOP_FINAL)/sba_top.def
TOP_FINAL_NETLIST = $(TOP_FINAL)/sba_top.v
TOP_GDS = $(TOP_FINAL)/sba_top.gds
TOP_ROUTE_PICTURE = $(TOP_BUILD)/pictures/sba_top_route.png
TOP_DOC_PICTURE = doc/images/sba_top.png

TOP_CTS_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/cts, \
    $(TOP_LAYOUT_COMMON) $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/groups.tcl)
TOP_GRT_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/grt, \
    $(TOP_LAYOUT_COMMON) $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/groups.tcl)
TOP_ROUTE_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/route, \
    $(TOP_LAYOUT_COMMON) $(TOP_FLOW)/route.tcl $(TOP_FLOW)/groups.tcl)
TOP_EXTRACT_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/extract, $(TOP_FLOW)/extract.tcl $(FLOW_LIB)/kit.tcl)
TOP_BALANCE_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/balance, \
    $(TOP_LAYOUT_COMMON) $(TOP_FLOW)/balance.tcl $(TOP_FLOW)/groups.tcl)
TOP_FINISH_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/finish, \
    $(TOP_LAYOUT_COMMON) $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/groups.tcl)
TOP_GDS_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/gds, scripts/merge_gds.py)

.PHONY: clock-top grt-top route-top finish-top signoff-top stagger-top help-top
clock-top: $(TOP_CTS)
grt-top: $(TOP_GRT)
route-top: $(TOP_BALANCE)
finish-top: $(TOP_GDS)
picture-top: $(TOP_DOC_PICTURE)

help-top:
	@echo "Top flow:"
	@echo "  synth-top        synthesis of sba_top against the slice's timing view"
	@echo "  floorplan-top    floorplan, scan swap and power grid"
	@echo "  place-top        placement with the top group's scan chains"
	@echo "  clock-top        group trees and slice trunks, balanced, then setup and hold repair"
	@echo "  grt-top          slice antenna diodes, global route, timing repair on the routes"
	@echo "  route-top        detailed route, repair on extracted wires, branch balance on sign-off's extraction"
	@echo "  finish-top       fill, final DEF and netlist, GDS merged with the slice's"
	@echo "  signoff-top      the sign-off command on the finished top"
	@echo "  stagger-top      clock groups and shift gaps on the final layout, extracted as sign-off does"
	@echo "  picture-top      pictures of the placed and the routed top, the latter for doc/images"
	@echo "  views-top        the slice views in use"
	@echo "  outline          the slice's and the top's outlines from a new synthesis, without the slice's layout"

# Trees behind the group muxes, the slices' trunks, balancing and repair
$(TOP_CTS): $(TOP_PLACE) $(TOP_CTS_STAMP)
	@echo "layout: clock tree of sba_top"
	$(call run_pnr,$(TOP_FLOW)/clock.tcl,$(TOP_LOGS)/3_cts.log) || { tail -20 $(TOP_LOGS)/3_cts.log; exit 1; }
	@grep -E '^(clock|stage)' $(TOP_LOGS)/3_cts.log

# Antenna diodes at the slices, global route with the west margin's count, and
# timing repair; detailed routing follows only from a route that nearly meets
# timing
$(TOP_GRT): $(TOP_CTS) $(TOP_GRT_STAMP)
	@echo "layout: global route of sba_top"
	$(call run_pnr,$(TOP_FLOW)/global_route.tcl,$(TOP_LOGS)/4_1_grt.log) || { tail -20 $(TOP_LOGS)/4_1_grt.log; exit 1; }
	@grep -E '^(antenna|west margin|clock|utilization|stage)|GRT-9010|GRT-9011' $(TOP_LOGS)/4_1_grt.log

$(TOP_ROUTE) $(TOP_ROUTE_DEF) &: $(TOP_GRT) $(TOP_ROUTE_STAMP)
	@echo "layout: detailed route of sba_top"
	$(call run_pnr,$(TOP_FLOW)/route.tcl,$(TOP_LOGS)/4_2_route.log) || { tail -20 $(TOP_LOGS)/4_2_route.log; exit 1; }
	@grep -E '^(route|clock|utilization|stage)' $(TOP_LOGS)/4_2_route.log

# Extraction as sign-off makes it, from a routed DEF
extract_as_signoff = EXTRACT_KIT=$(FLOW_LIB)/kit.tcl EXTRACT_SLICE_LEF=$(TOP_SLICE_LEF) EXTRACT_DEF=$(1) \
    EXTRACT_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules EXTRACT_SPEF=$(2) \
    openroad -no_init -no_splash -threads 4 -exit $(TOP_FLOW)/extract.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(TOP_ROUTE_SPEF): $(TOP_ROUTE_DEF) $(TOP_EXTRACT_STAMP)
	@mkdir -p $(dir $@)
	@echo "extract: $@"
	@$(call extract_as_signoff,$(TOP_ROUTE_DEF),$@,$(TOP_LOGS)/4_2_extract.log)

# Branch balance on that extraction, with the new nets routed
$(TOP_BALANCE): $(TOP_ROUTE) $(TOP_ROUTE_SPEF) $(TOP_BALANCE_STAMP)
	@echo "layout: branch balance of sba_top"
	TOP_BALANCE_SPEF=$(TOP_ROUTE_SPEF) $(call run_pnr,$(TOP_FLOW)/balance.tcl,$(TOP_LOGS)/4_3_balance.log) \
	    || { tail -20 $(TOP_LOGS)/4_3_balance.log; exit 1; }
	@grep -E '^(balance|clock|utilization|stage)' $(TOP_LOGS)/4_3_balance.log

# Fill, final DEF and netlist
$(TOP_FINAL_ODB) $(TOP_DEF) $(TOP_FINAL_NETLIST) &: $(TOP_BALANCE) $(TOP_FINISH_STAMP)
	@echo "layout: finish of sba_top"
	$(call run_pnr,$(TOP_FLOW)/finish.tcl,$(TOP_LOGS)/5_final.log) || { tail -20 $(TOP_LOGS)/5_final.log; exit 1; }
	@grep -E '^(finish|clock|utilization|stage)' $(TOP_LOGS)/5_final.log

# GDS merged with the layouts of the cells and of the slice
TOP_CELL_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SLICE_GDS)
TOP_MERGE_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(TOP_SLICE_LEF)
$(TOP_GDS): $(TOP_DEF) $(TOP_GDS_STAMP) $(SLICE_GDS)
	@echo "layout: GDS of sba_top"
	@klayout -zz -r scripts/merge_gds.py -rd def_file=$(TOP_DEF) -rd out=$@ \
	    -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -rd lefs="$(TOP_MERGE_LEFS)" -rd cells="$(TOP_CELL_GDS)" > $(TOP_LOGS)/5_gds.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/5_gds.log; rm -f $@; exit 1; }
	@grep -E '^gds:' $(TOP_LOGS)/5_gds.log

# Sign-off of the finished top, every check; the slice's own whole run must
# have passed first, since the top's check of levels reads it
signoff-top: $(TOP_NETLIST) $(TOP_DEF) $(TOP_GDS)
	@python3 scripts/check_taps.py signoff/sba_top.toml $(TOP_BUILD)/reports/power_taps.txt
	@echo "sign-off: signoff/sba_top.toml"
	@signoff run signoff/sba_top.toml

# Clock groups and shift gaps on the final layout, extracted as sign-off does
$(TOP_FINAL_SPEF): $(TOP_DEF) $(TOP_EXTRACT_STAMP)
	@mkdir -p $(dir $@)
	@echo "extract: $@"
	@$(call extract_as_signoff,$(TOP_DEF),$@,$(TOP_LOGS)/5_extract.log)

# Each corner's parasitics of the final layout, for the project's own checks
TOP_CORNER_SPEFS = $(foreach corner,slow typ fast,$(TOP_FINAL)/sba_top_$(corner).spef)
TOP_CORNER_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/corner_spef, $(CORNER_SPEF_INPUTS))
$(TOP_FINAL)/sba_top_%.spef: $(TOP_DEF) $(TOP_CORNER_STAMP)
	@echo "extract: $@"
	@$(call extract_corner,$(TOP_DEF),$(TOP_SLICE_LEF),$*,$@,$(TOP_LOGS)/5_extract_$*.log)

.PHONY: spef-top
spef-top: $(TOP_CORNER_SPEFS)

TOP_STAGGER_SPEF ?= $(TOP_FINAL_SPEF)
TOP_STAGGER_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/stagger, \
    $(TOP_FLOW)/stagger.tcl $(TOP_FLOW)/groups.tcl)
stagger-top: $(TOP_FINAL_ODB) $(TOP_STAGGER_SPEF) $(TOP_STAGGER_STAMP)
	@echo "check: clock groups of sba_top on $(TOP_STAGGER_SPEF)"
	@TOP_STAGGER_SPEF=$(TOP_STAGGER_SPEF) $(call run_pnr,$(TOP_FLOW)/stagger.tcl,$(TOP_LOGS)/stagger.log) \
	    || { grep -E '^(stagger|clock group)|FLW' $(TOP_LOGS)/stagger.log; exit 1; }
	@grep -E '^(stagger|clock group)' $(TOP_LOGS)/stagger.log

# Picture of the routed top, clock wiring shown, for the documents
$(TOP_ROUTE_PICTURE): $(TOP_DEF) $(TOP_FLOW)/picture.tcl $(FLOW_LIB)/kit.tcl
	@mkdir -p $(dir $@)
	@echo "picture: $@"
	PICTURE_DEF=$(TOP_DEF) PICTURE_PNG=$@ PICTURE_KIT=$(FLOW_LIB)/kit.tcl PICTURE_SLICE_LEF=$(TOP_SLICE_LEF) \
	PICTURE_WIDTH=1200 PICTURE_WIRES=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture_route.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/picture_route.log; exit 1; }

# Committed copy of the routed picture, reduced to 64 colours
$(TOP_DOC_PICTURE): $(TOP_ROUTE_PICTURE)
	@command -v pngquant > /dev/null || { echo "picture: pngquant is missing (Debian package pngquant)"; exit 1; }
	@mkdir -p $(dir $@)
	@pngquant --force --output $@ 64 $<
	@echo "picture: $@"
