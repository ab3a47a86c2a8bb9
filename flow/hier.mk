PARTITIONS := l1d_slice l1d_release
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast

# the views come from the placed databases until the partitions are routed
VIEW_STAGE := 3_place

# views of a stage before the tree get a zero tree path, since a placed partition has none
ideal_stages := 2_floorplan 3_place

view_files = $(VIEWS)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)_$(corner).lib)
TOP_VIEWS := $(foreach level,$(PARTITIONS),$(call view_files,$(level)))

.PRECIOUS: $(VIEWS)/%.sha $(VIEWS)/%.lef $(VIEWS)/%.lib

# partition views: an abstract, and a timing model for each corner in a session of its own,
# because with several corners loaded every model gets the slow corner's clock-to-output
$(VIEWS)/%.sha: $(BUILD)/%/$(VIEW_STAGE).odb FORCE
	$(call stamp,$< flow/lib/common.tcl flow/lib/views.tcl flow/$*/setup.tcl constraints/$*.func.sdc,tree path $(if $(filter $(ideal_stages),$(VIEW_STAGE)),zero,kept))

define run_view
	@echo "view $(1) $*"
	@LEVEL=$* BUILD_DIR=$(VIEWS) DB=$(BUILD)/$*/$(VIEW_STAGE).odb VIEW=$(1) OUT=$(2) \
	  TREE_PATH=$(if $(filter $(ideal_stages),$(VIEW_STAGE)),zero,kept) $(OPENROAD) flow/lib/views.tcl \
	  > $(VIEWS)/logs/$*_$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/$*_$(1).log; exit 1; }
endef

# the stamp has one consumer, the abstract, and each timing model follows the file before it: with
# every file on the stamp, make ran each timing model again once the abstract had run the stamp's
# recipe, although the stamp was unchanged and older than them
$(VIEWS)/%.lef: $(VIEWS)/%.sha
	$(call run_view,lef,$@)

$(VIEWS)/%_slow.lib: $(VIEWS)/%.lef
	$(call run_view,slow,$@)

$(VIEWS)/%_typical.lib: $(VIEWS)/%_slow.lib
	$(call run_view,typical,$@)

$(VIEWS)/%_fast.lib: $(VIEWS)/%_typical.lib
	$(call run_view,fast,$@)

views-l1d_slice: $(call view_files,l1d_slice) ;
views-l1d_release: $(call view_files,l1d_release) ;

# every stage of the top reads the partition views, so they join its stamps
level_files += $(if $(filter l1d_top,$*),$(TOP_VIEWS))
stage_env += VIEWS_DIR=$(VIEWS)
$(BUILD)/l1d_top/2_floorplan.sha: $(TOP_VIEWS)

# the top's GDS draws each partition from the partition's own final GDS
final_files.l1d_top := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final.gds)

# a picture of a placed level, drawn offscreen without the power grid
picture-%: $(BUILD)/%/3_place.odb
	DB=$< PNG=$(BUILD)/$*/reports/3_place.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/lib/place_picture.tcl \
	  > $(BUILD)/$*/logs/3_place_picture.log 2>&1

# the top's placement stitches its chains through the partitions' own, with a script of its own
$(BUILD)/l1d_top/3_place.sha: $(BUILD)/%/3_place.sha: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$< $(level_files) flow/$*/place.tcl flow/$*/scan.tcl)

$(BUILD)/l1d_top/3_place.odb: $(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.sha
	$(call run_stage,3_place,$(stage_env) $(OPENROAD) flow/$*/place.tcl)
	$(call run_stage,3_place_shift,$(stage_env) MODE=shift DB=$@ $(OPENROAD) flow/lib/check_mode.tcl,rm -f $@;)
	@cat $(BUILD)/$*/reports/3_place.metrics

# the top's delay outside every partition interface, for the port budgets
budgets-l1d_top: $(BUILD)/l1d_top/3_place.odb
	LEVEL=l1d_top BUILD_DIR=$(BUILD)/l1d_top VIEWS_DIR=$(VIEWS) DB=$< openroad -exit -no_init -threads $(FLOW_THREADS.l1d_top) \
	  flow/l1d_top/budgets.tcl \
	  > $(BUILD)/l1d_top/logs/budgets.log 2>&1 || { tail -20 $(BUILD)/l1d_top/logs/budgets.log; exit 1; }
	@cat $(BUILD)/l1d_top/reports/budgets.rpt

# the top's chains run through the partitions' chains, so their netlists and records join its scan
# shift
scan-shift-l1d_top: $(BUILD)/l1d_top/6_final.odb
	tclsh scripts/scan_shift.tcl $(BUILD)/l1d_top/6_final.v $(BUILD)/l1d_top/reports/scan_chains.txt $(BUILD)/l1d_top/scan_shift \
	  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/reports/scan_chains.txt)

# the parasitics that the repair after global routing gives a changed net: the probe passes with
# the placement estimate under the SPEF and must fail without it. Like the probes below it names
# no database as a prerequisite and reads the level's 5_1_grt.odb as it stands.
probe-grt-estimate-%:
	@mkdir -p $(BUILD)/probes/$*
	$(stage_env) OUT=$(BUILD)/probes/$* STEP=write $(OPENROAD) flow/probes/grt_estimate.tcl > $(BUILD)/probes/$*/write.log 2>&1
	$(stage_env) OUT=$(BUILD)/probes/$* STEP=read ESTIMATE=none $(OPENROAD) flow/probes/grt_estimate.tcl > $(BUILD)/probes/$*/none.log 2>&1
	! grep -q "GRT ESTIMATE PASS" $(BUILD)/probes/$*/none.log
	grep "GRT ESTIMATE FAIL" $(BUILD)/probes/$*/none.log
	$(stage_env) OUT=$(BUILD)/probes/$* STEP=read ESTIMATE=placement $(OPENROAD) flow/probes/grt_estimate.tcl > $(BUILD)/probes/$*/placement.log 2>&1
	grep -B1 "GRT ESTIMATE PASS" $(BUILD)/probes/$*/placement.log

# the worst setup paths of a level's global route, timed on its routes and on the placement
# estimate, and the routed and Steiner wire of each net on them
probe-net-detours-%:
	@mkdir -p $(BUILD)/probes/$*
	$(stage_env) OUT=$(BUILD)/probes/$* $(OPENROAD) flow/probes/net_detours.tcl > $(BUILD)/probes/$*/net_detours.log 2>&1
	@grep -E '^(END|NET) ' $(BUILD)/probes/$*/net_detours.log

# the top's setup misses after the tree, by kind and by partition input bus. The probes name no
# database as a prerequisite, so that one started beside a top run never builds its stages.
probe-top-paths:
	@mkdir -p $(BUILD)/probes/l1d_top
	LEVEL=l1d_top BUILD_DIR=$(BUILD)/probes/l1d_top VIEWS_DIR=$(VIEWS) DB=$(or $(DB),$(BUILD)/l1d_top/4_cts.odb) FLOW_THREADS=2 \
	  openroad -exit -no_init -threads 2 flow/probes/top_paths.tcl > $(BUILD)/probes/l1d_top/top_paths.log 2>&1
	@grep -v '^\[\|^$$' $(BUILD)/probes/l1d_top/top_paths.log

# the top's registers' clock arrivals at SS by clock gate or register tree, against their mean
# (SPEF_SLOW= reads a slow-corner SPEF in place of the placement estimate)
probe-port-skew:
	@mkdir -p $(BUILD)/probes/l1d_top
	LEVEL=l1d_top BUILD_DIR=$(BUILD)/probes/l1d_top VIEWS_DIR=$(VIEWS) DB=$(or $(DB),$(BUILD)/l1d_top/6_final.odb) SPEF_SLOW=$(SPEF_SLOW) FLOW_THREADS=2 \
	  openroad -exit -no_init -threads 2 flow/probes/port_skew.tcl > $(BUILD)/probes/l1d_top/port_skew.log 2>&1
	@grep -v '^\[\|^$$' $(BUILD)/probes/l1d_top/port_skew.log

# the partitions' strip blockages (flow/l1d_top/strip_blockages.tcl) on a small abstract: a good
# one gets its strips, and one with a pin in an open strip must stop with the pin error
check-strip-blockages:
	@mkdir -p $(BUILD)
	MASTER=strip_good openroad -exit -no_init tests/cases/strip_pin_in_open_edge.tcl 2>&1 | grep "STRIP CASE PASS"
	! MASTER=strip_case openroad -exit -no_init tests/cases/strip_pin_in_open_edge.tcl > $(BUILD)/strip_case.log 2>&1
	grep "would cover a pin" $(BUILD)/strip_case.log
