# Place and route: the ORFS stages run on laypnr, from the netlist of
# synthesis, with the settings and hooks in flow/.

LAYPNR ?= $(shell command -v laypnr)

# The flow's stage targets list their steps as goals of one make and rely on
# them running in order, so its makes run serially even under a parallel
# parent: two free job slots let the netlist copy and the first stage race.
PNR_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  OPENROAD_EXE=$(LAYPNR) \
  REVISION=$(REVISION) \
  FLOW_NETLIST=$(abspath $(NETLIST)) \
  FUNC_SDC=$(abspath $(FUNC_SDC))

$(eval $(call stamp_rule,netlist,$(NETLIST) $(FUNC_SDC) flow/flow.sdc))
$(FLOW_RESULTS)/1_synth.odb: $(call content_stamp,netlist)
	$(PNR_FLOW) do-yosys do-1_synth

$(eval $(call stamp_rule,flow-settings,$(FLOW_SETTINGS)))
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(call content_stamp,flow-settings)
	$(PNR_FLOW) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(PNR_FLOW) do-place

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb flow/place_report.tcl
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb
	$(PNR_FLOW) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	$(PNR_FLOW) do-route

$(FLOW_RESULTS)/5_route.def: $(FLOW_RESULTS)/5_route.odb flow/write_def.tcl
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=5_4_route_def DEF_STAGE=5_route

ifneq ($(filter $(SPARE_REVISIONS),$(REVISION)),)
# spare cells on release 1.1's final routed layout
SPARE_SOURCE_WORK = build/flow/$(SPARE_SOURCE)
SPARE_SOURCE_RESULTS = $(SPARE_SOURCE_WORK)/results/ihp-sg13g2/jfr_slice/$(SPARE_SOURCE)
$(FLOW_RESULTS)/6_0_release.odb: $(SPARE_SOURCE_RESULTS)/6_final.odb $(SPARE_SOURCE_RESULTS)/6_final.sdc $(SPARE_SOURCE_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $(SPARE_SOURCE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_0_release.sdc
	cp $(SPARE_SOURCE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(SPARE_SOURCE_RESULTS)/6_final.def $(FLOW_RESULTS)/6_0_release.def
	cp $< $@

$(FLOW_WORK)/jfr_slice.chains: $(SPARE_SOURCE_WORK)/jfr_slice.chains
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/6_0_4_spare_global_route.odb: $(FLOW_RESULTS)/6_0_release.odb flow/spare_place.tcl flow/spare_wires.py
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_place.tcl RUN_LOG_NAME_STEM=6_0_spare_place
	@grep -q '^\[INFO FLW-0940\] saved 6_0_4_spare_global_route.odb' $(FLOW_LOGS)/6_0_spare_place.log

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_0_4_spare_global_route.odb flow/spare_route.tcl $(FLOW_WORK)/jfr_slice.chains
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_route.tcl RUN_LOG_NAME_STEM=6_0_spare_route
	@grep -q '^\[INFO FLW-0957\]' $(FLOW_LOGS)/6_0_spare_route.log
else ifneq ($(filter $(METAL_REVISIONS),$(REVISION)),)
# metal-only change on release 1.2's final routed layout
SPARE_WORK = build/flow/$(SPARE_REVISION)
SPARE_RESULTS = $(SPARE_WORK)/results/ihp-sg13g2/jfr_slice/$(SPARE_REVISION)
METAL_PLAN = eco/metal/$(RELEASED_REVISION)/plan.txt
METAL_USED = eco/metal/$(RELEASED_REVISION)/spares_used.txt
METAL_LEFS = $(LAYOUT_LEFS)
$(FLOW_RESULTS)/6_0_release.odb: $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $(SPARE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_0_release.sdc
	cp $(SPARE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(SPARE_RESULTS)/6_final.def $(FLOW_RESULTS)/6_0_release.def
	cp $< $@

$(FLOW_WORK)/jfr_slice.chains: $(SPARE_WORK)/jfr_slice.chains
	mkdir -p $(@D)
	cp $< $@

# The committed plan must be what the planner makes of the released layout.
$(FLOW_RESULTS)/6_0_metal.plan: $(FLOW_RESULTS)/6_0_release.odb scripts/metal_plan.py $(METAL_PLAN) $(METAL_USED)
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	python3 scripts/metal_plan.py $(RELEASED_REVISION) $(FLOW_RESULTS)/6_0_release.def $@.new $(FLOW_RESULTS)/6_0_metal.used \
	  $(METAL_LEFS) > $(FLOW_REPORTS)/6_0_metal_plan.rpt
	cmp $@.new $(METAL_PLAN) && cmp $(FLOW_RESULTS)/6_0_metal.used $(METAL_USED) \
	  || { echo "metal plan: $(METAL_PLAN) or $(METAL_USED) differs from the planner's output"; exit 1; }
	mv $@.new $@

$(FLOW_RESULTS)/6_0_1_metal_netlist.odb: $(FLOW_RESULTS)/6_0_metal.plan flow/metal_change.tcl $(FLOW_WORK)/jfr_slice.chains
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_change.tcl RUN_LOG_NAME_STEM=6_0_metal_change \
	  METAL_PLAN=$(abspath $(METAL_PLAN))
	@grep -q '^\[INFO FLW-0960\] saved 6_0_1_metal_netlist.odb' $(FLOW_LOGS)/6_0_metal_change.log

$(FLOW_RESULTS)/6_0_2_metal_scratch.def: $(FLOW_RESULTS)/6_0_1_metal_netlist.odb flow/metal_scratch.py
	python3 flow/metal_scratch.py $(FLOW_RESULTS)/6_0_1_metal_netlist.def $(FLOW_RESULTS)/6_0_metal.nets \
	  $(firstword $(LAYOUT_LEFS)) $@ > $(FLOW_LOGS)/6_0_metal_scratch.log \
	  || { tail -3 $(FLOW_LOGS)/6_0_metal_scratch.log; exit 1; }

$(FLOW_RESULTS)/6_0_3_metal_routed.def: $(FLOW_RESULTS)/6_0_2_metal_scratch.def flow/metal_route.tcl
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_route.tcl RUN_LOG_NAME_STEM=6_0_metal_route \
	  METAL_LEFS="$(abspath $(METAL_LEFS))"
	@grep -q '^\[INFO FLW-0976\]' $(FLOW_LOGS)/6_0_metal_route.log

$(FLOW_RESULTS)/6_0_4_metal.def: $(FLOW_RESULTS)/6_0_3_metal_routed.def flow/metal_splice.py
	python3 flow/metal_splice.py $(FLOW_RESULTS)/6_0_1_metal_netlist.def $(FLOW_RESULTS)/6_0_metal.nets \
	  $(FLOW_RESULTS)/6_0_3_metal_routed.def $@ \
	  > $(FLOW_LOGS)/6_0_metal_splice.log || { tail -3 $(FLOW_LOGS)/6_0_metal_splice.log; exit 1; }

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_0_4_metal.def flow/metal_final.tcl
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_final.tcl RUN_LOG_NAME_STEM=6_0_metal_final \
	  METAL_LEFS="$(abspath $(METAL_LEFS))"
	@grep -q '^\[INFO FLW-0979\]' $(FLOW_LOGS)/6_0_metal_final.log
else ifeq ($(filter $(ECO_REVISIONS),$(REVISION)),)
# timing repair on the routed layout, with incremental routing
$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_PARASITICS)/5_route_slow.spef flow/eco.tcl tools/eco_options.tcl
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
	  ECO_SPEF_DIR=$(abspath $(FLOW_PARASITICS)) ECO_TOOL_TCL=$(CURDIR)/tools/eco_options.tcl
	@grep -q '^\[INFO FLW-097[12]\]' $(FLOW_LOGS)/5_5_eco.log
else
# counter clear on the released routed layout
RELEASED_WORK = build/flow/$(RELEASED_REVISION)
RELEASED_RESULTS = $(RELEASED_WORK)/results/ihp-sg13g2/jfr_slice/$(RELEASED_REVISION)
$(FLOW_RESULTS)/6_0_release.odb: $(RELEASED_RESULTS)/6_final.odb $(RELEASED_RESULTS)/6_final.sdc
	mkdir -p $(@D)
	cp $(RELEASED_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_0_release.sdc
	cp $(RELEASED_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $< $@

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_0_release.odb $(RELEASED_WORK)/parasitics/6_final_slow.spef \
  $(RELEASED_WORK)/jfr_slice.chains flow/counter_clear.tcl
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/counter_clear.tcl RUN_LOG_NAME_STEM=6_0_counter_clear \
	  ECO_SPEF_DIR=$(abspath $(RELEASED_WORK)/parasitics) \
	  ECO_CHAINS_IN=$(abspath $(RELEASED_WORK)/jfr_slice.chains) ECO_CHAINS_OUT=$(abspath $(FLOW_WORK)/jfr_slice.chains)
	@grep -q '^\[INFO FLW-0992\]' $(FLOW_LOGS)/6_0_counter_clear.log
endif

# The merge stamps the time of writing into the GDS, so the dates are cleared
# to make a rebuild byte for byte equal.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_1_fill.odb
	$(PNR_FLOW) do-6_final.sdc do-6_report elapsed do-gds
	python3 scripts/gds_dates.py clear $@

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.gds

$(FLOW_REPORTS)/6_slack.rpt $(FLOW_REPORTS)/6_clocks.rpt: $(FLOW_RESULTS)/6_final.gds $(FLOW_PARASITICS)/6_final_slow.spef flow/final_report.tcl
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_report \
	  FINAL_SPEF_DIR=$(abspath $(FLOW_PARASITICS))
