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

TOP_SYNTH_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SLICE_LIB_SLOW)
TOP_LAYOUT_COMMON = $(TOP_FLOW)/setup.tcl $(sort $(wildcard $(FLOW_LIB)/*.tcl)) \
    $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.sdc)

TOP_SYNTH_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/synth, \
    $(TOP_DESIGN) $(TOP_RTL) $(wildcard $(TOP_INCLUDE)/*.vh) $(wildcard $(dir $(TOP_SDC))*.sdc) tools/synth.tcl $(FLOW_LIB)/cells.tcl \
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

# Stand-in slice views, pins and size as the slice's RTL and plan give them
$(STANDIN_LEF) $(STANDIN_LIB_SLOW) $(STANDIN_LIB_FAST) &: rtl/sba_slice.v rtl/sba_defs.vh $(TOP_FLOW)/slice_standin.py
	@mkdir -p $(TOP_WORK)
	python3 $(TOP_FLOW)/slice_standin.py --rtl rtl/sba_slice.v --defines rtl/sba_defs.vh \
	    --lef $(STANDIN_LEF) --slow-lib $(STANDIN_LIB_SLOW) --fast-lib $(STANDIN_LIB_FAST)

# Synthesis of the top's own logic, then its cell count without buffers and ties
$(TOP_NETLIST): $(TOP_SYNTH_STAMP) $(TOP_SLICE_LIB_SLOW)
	@test -f rtl/sba_top.v || { echo "synthesis: rtl/sba_top.v is missing"; exit 1; }
	@test -f $(TOP_SDC) || { echo "synthesis: $(TOP_SDC) is missing"; exit 1; }
	@mkdir -p $(TOP_LOGS)
	@echo "synthesis: sba_top from $(words $(TOP_RTL)) RTL files, slice timing from $(TOP_SLICE_LIB_SLOW)"
	SYNTH_TOP=sba_top SYNTH_OUT_DIR=$(TOP_BUILD)/synth FLOW_LIB=$(FLOW_LIB) \
	SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	TECH_LEF=$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef CELL_LEF=$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	SYNTH_INCLUDE=$(TOP_INCLUDE) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(call run_synth,$(TOP_LOGS)/synth.log) || { tail -20 $(TOP_LOGS)/synth.log; exit 1; }
	@awk '$$1 ~ /^sg13g2_/ { cells++ } $$1 ~ /^sg13g2_(buf|tie)/ { aside++ } $$1 == "sba_slice" { slices++ } \
	    END { printf "synthesis: %d standard cells, %d logic cells without buffers and ties, %d slices\n", cells, cells - aside, slices }' $@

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
	@grep -E '^(scan|cells|utilization|timing|unit|constraints|macros|supplies|stage)' $(TOP_LOGS)/2_place.log

# Picture of the placed top, drawn from its DEF
$(TOP_PICTURE): $(TOP_PLACE_DEF) $(TOP_FLOW)/picture.tcl $(FLOW_LIB)/kit.tcl
	@mkdir -p $(dir $@)
	@echo "picture: $@"
	PICTURE_DEF=$(TOP_PLACE_DEF) PICTURE_PNG=$@ PICTURE_KIT=$(FLOW_LIB)/kit.tcl PICTURE_SLICE_LEF=$(TOP_SLICE_LEF) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
