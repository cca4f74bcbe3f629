# the project's own checks beside sign-off

.PHONY: own-checks scan-shift clock-report xcheck metal-timing

# The release 1.1 revisions add the reset runs from random start states,
# which release 1.0's bench fails (runs/resets-01-random-start.rst). The
# release 1.2 revisions have the rtl and bench of release 1.1, so they repeat
# neither simulation of the rtl. The release 1.3 revisions have an rtl of
# their own and run both.
own-checks: scan-shift clock-report check-layout \
  $(if $(SPARE_SOURCE),,xcheck $(if $(RELEASED_REVISION),reset-runs))

# scan shift through every chain of the final netlist
SCAN_SHIFT_DIR = build/scan_shift/$(REVISION)

scan-shift: $(FLOW_RESULTS)/6_final.v
	SCAN_SHIFT_WORK=$(SCAN_SHIFT_DIR) scripts/scan_shift.sh $< $(FLOW_WORK)/jfr_slice.chains

# insertion delay, port register skew and SRAM clocks, one corner a session
CLOCK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CLOCK_LIBS_slow = $(CLOCK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(CLOCK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
CLOCK_LIBS_fast = $(CLOCK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(CLOCK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
CLOCK_DIR = build/clock_report/$(REVISION)
CLOCK_PORT_SKEW_NS ?=

clock-report: clock-report-slow clock-report-fast

clock-report-%: $(FLOW_RESULTS)/6_final.def $(FLOW_PARASITICS)/6_final_slow.spef
	mkdir -p $(CLOCK_DIR)
	status=0; \
	CLOCK_CORNER=$* CLOCK_WORK=$(CLOCK_DIR) CLOCK_LIBS="$(CLOCK_LIBS_$*)" \
	CLOCK_LEFS="$(LAYOUT_LEFS)" \
	CLOCK_DEF=$< CLOCK_SPEF=$(FLOW_PARASITICS)/6_final_$*.spef CLOCK_SDC=$(FLOW_RESULTS)/6_final.sdc \
	CLOCK_PORT_SKEW_NS=$(CLOCK_PORT_SKEW_NS) \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(CLOCK_DIR)/$*.log 2>&1 || status=$$?; \
	grep -v '^\[INFO' $(CLOCK_DIR)/$*.log; \
	[ $$status -eq 0 ] && grep -q '^clock report: passed' $(CLOCK_DIR)/$*.log \
	  || { echo "clock report: FAIL at the $* corner, see $(CLOCK_DIR)/$*.log"; exit 1; }

# no control output unknown after reset
# The pile-up revision runs on its patched copy of the rtl and testbench.
XCHECK_RTL_base = rtl
XCHECK_RTL_pileup = $(PILEUP_DIR)/rtl
XCHECK_BENCH_base = tb/jfr_slice_xcheck_tb.sv
XCHECK_BENCH_pileup = $(PILEUP_DIR)/tb/jfr_slice_xcheck_tb.sv
XCHECK_INPUTS_pileup = $(PILEUP_RTL)
XCHECK_RTL_base-eco = build/clear/base/rtl
XCHECK_RTL_pileup-eco = build/clear/pileup/rtl
XCHECK_BENCH_base-eco = build/clear/base/tb/jfr_slice_xcheck_tb.sv
XCHECK_BENCH_pileup-eco = build/clear/pileup/tb/jfr_slice_xcheck_tb.sv
XCHECK_INPUTS_base-eco = $(call CLEAR_RTL,base)
XCHECK_INPUTS_pileup-eco = $(call CLEAR_RTL,pileup)
XCHECK_RTL_base-metal = build/metal/base/rtl
XCHECK_RTL_pileup-metal = build/metal/pileup/rtl
XCHECK_BENCH_base-metal = build/metal/base/tb/jfr_slice_xcheck_tb.sv
XCHECK_BENCH_pileup-metal = build/metal/pileup/tb/jfr_slice_xcheck_tb.sv
XCHECK_INPUTS_base-metal = $(call METAL_RTL,base)
XCHECK_INPUTS_pileup-metal = $(call METAL_RTL,pileup)
XCHECK_WORK_DIR = build/xcheck/$(REVISION)

xcheck: $(XCHECK_INPUTS_$(REVISION))
	XCHECK_BENCH=$(XCHECK_BENCH_$(REVISION)) XCHECK_WORK=$(XCHECK_WORK_DIR) \
	  scripts/xcheck.sh $(XCHECK_RTL_$(REVISION))

# bench reset runs from random start states, on the patched copy of a release 1.1 revision
.PHONY: reset-runs

RESET_RUNS_SOURCE_base-eco = build/clear/base
RESET_RUNS_SOURCE_pileup-eco = build/clear/pileup
RESET_RUNS_INPUTS_base-eco = $(call CLEAR_RTL,base)
RESET_RUNS_INPUTS_pileup-eco = $(call CLEAR_RTL,pileup)
RESET_RUNS_SOURCE_base-metal = build/metal/base
RESET_RUNS_SOURCE_pileup-metal = build/metal/pileup
RESET_RUNS_INPUTS_base-metal = $(call METAL_RTL,base)
RESET_RUNS_INPUTS_pileup-metal = $(call METAL_RTL,pileup)
RESET_RUNS_WORK_DIR = build/reset_runs/$(REVISION)

reset-runs: $(RESET_RUNS_INPUTS_$(REVISION))
	@[ -n "$(RESET_RUNS_SOURCE_$(REVISION))" ] || { echo "reset-runs: REVISION must be a release 1.1 or 1.3 revision" >&2; exit 2; }
	scripts/reset_runs.sh $(RESET_RUNS_SOURCE_$(REVISION)) $(RESET_RUNS_WORK_DIR)

# slack through the pins of the metal change, on the kit's Liberty
METAL_TIMING_DIR = build/metal_timing/$(REVISION)

metal-timing: metal-timing-slow metal-timing-fast

metal-timing-%: $(FLOW_RESULTS)/6_final.def $(FLOW_PARASITICS)/6_final_slow.spef
	@[ -n "$(METAL_DIR)" ] || { echo "metal-timing: REVISION must be a release 1.3 revision" >&2; exit 2; }
	mkdir -p $(METAL_TIMING_DIR)
	TIMING_CORNER=$* TIMING_LIBS="$(CLOCK_LIBS_$*)" TIMING_LEFS="$(LAYOUT_LEFS)" TIMING_DEF=$< \
	TIMING_SPEF=$(FLOW_PARASITICS)/6_final_$*.spef TIMING_SDC=$(FLOW_RESULTS)/6_final.sdc \
	TIMING_PLAN=eco/metal/$(RELEASED_REVISION)/plan.txt TIMING_WORK=$(METAL_TIMING_DIR) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/metal_timing.tcl > $(METAL_TIMING_DIR)/$*.log 2>&1 \
	  || { tail -20 $(METAL_TIMING_DIR)/$*.log; exit 1; }
	grep '^timing' $(METAL_TIMING_DIR)/$*.log
