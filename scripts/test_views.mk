# Scan chain description and test protocol

TEST_VIEWS = $(BUILD)/test_views
TEST_VIEW_SCRIPTS = scripts/test_views.py scripts/own/netlist.py scripts/own/scan_views.py
test_view_files = $(TEST_VIEWS)/sba_$(1)_chains.txt $(TEST_VIEWS)/sba_$(1)_protocol.txt

# The views follow the final netlists' content, so that a new date alone
# rewrites nothing and no layout stage is asked for
TEST_VIEWS_SLICE_STAMP := $(call content_stamp,$(TEST_VIEWS)/stamps/slice,$(SLICE_FINAL_NETLIST))
TEST_VIEWS_TOP_STAMP := $(call content_stamp,$(TEST_VIEWS)/stamps/top,$(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST))

# Write one level's views and keep the writer's log beside them
# $(1): level, $(2): netlist options, $(3): folder
test_views_write = mkdir -p $(3)/logs && python3 scripts/test_views.py --level $(1) $(2) \
    --cell-models $(OWN_CELL_MODELS) --memory-models $(OWN_MEMORY_MODELS) --out $(3) > $(3)/logs/sba_$(1).log 2>&1; \
    status=$$?; cat $(3)/logs/sba_$(1).log; test $$status -eq 0

$(call test_view_files,slice) &: $(TEST_VIEW_SCRIPTS) $(OWN_CELL_MODELS) $(TEST_VIEWS_SLICE_STAMP)
	@$(call test_views_write,slice,--slice-netlist $(SLICE_FINAL_NETLIST),$(TEST_VIEWS))

$(call test_view_files,top) &: $(TEST_VIEW_SCRIPTS) $(OWN_CELL_MODELS) $(TEST_VIEWS_TOP_STAMP)
	@$(call test_views_write,top,--slice-netlist $(SLICE_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST),$(TEST_VIEWS))

.PHONY: test-views test-views-slice test-views-top
test-views: test-views-slice test-views-top
test-views-slice: $(call test_view_files,slice)
test-views-top: $(call test_view_files,top)

# Views for the scan simulation. Below the final stage they are written from
# that stage's netlists into the check's own folder.
# $(1): level
scan_views_final = $(and $(call own_final,slice),$(if $(filter top,$(1)),$(call own_final,top),final))
scan_views_folder = $(if $(call scan_views_final,$(1)),$(TEST_VIEWS),$(OWN)/test_views_$(OWN_STAGES))
scan_views_write = $(if $(call scan_views_final,$(1)),true,$(call test_views_write,$(1),--slice-netlist $(call own_netlist,slice) \
    $(if $(filter top,$(1)),--top-netlist $(call own_netlist,top)),$(call scan_views_folder,$(1))))
scan_views_options = --chains $(call scan_views_folder,$(1))/sba_$(1)_chains.txt \
    --protocol $(call scan_views_folder,$(1))/sba_$(1)_protocol.txt

.PHONY: scan-views-slice scan-views-top
scan-views-slice: $(if $(call scan_views_final,slice),test-views-slice)
scan-views-top: $(if $(call scan_views_final,top),test-views-top)
