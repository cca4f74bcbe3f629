# Place and route: the ORFS stages run on laypnr, from the netlist of
# synthesis, with the settings and hooks in flow/.

LAYPNR ?= $(shell command -v laypnr)

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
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

# timing repair on the routed layout, with incremental routing
$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_PARASITICS)/5_route_slow.spef flow/eco.tcl tools/eco_options.tcl
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
	  ECO_SPEF_DIR=$(abspath $(FLOW_PARASITICS)) ECO_TOOL_TCL=$(CURDIR)/tools/eco_options.tcl
	@grep -q '^\[INFO FLW-097[12]\]' $(FLOW_LOGS)/5_5_eco.log

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_1_fill.odb
	$(PNR_FLOW) do-6_final.sdc do-6_report elapsed do-gds

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.gds

$(FLOW_REPORTS)/6_slack.rpt $(FLOW_REPORTS)/6_clocks.rpt: $(FLOW_RESULTS)/6_final.gds $(FLOW_PARASITICS)/6_final_slow.spef flow/final_report.tcl
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_report \
	  FINAL_SPEF_DIR=$(abspath $(FLOW_PARASITICS))
