# synthesis
SYNTH_KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_SRAM ?= RM_IHPSG13_1P_256x64_c2_bm_bist
SYNTH_TOP ?= jfr_slice
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_THREADS ?= 8
SYNTH_CPUS ?= 0-7

SYNTH_RTL ?= rtl/jfr_pkg.sv $(filter-out rtl/jfr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC ?= constraints/jfr_slice_func.sdc

# the first library sets the time unit, so the cells come before the sram
SYNTH_LIBS ?= $(SYNTH_KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(SYNTH_KIT_DIR)/lib/$(SYNTH_SRAM)_slow_1p08V_125C.lib
SYNTH_LEFS ?= $(SYNTH_KIT_DIR)/lef/sg13g2_tech.lef \
              $(SYNTH_KIT_DIR)/lef/sg13g2_stdcell.lef

# the platform's list less sg13g2_slgcp_1, which the clock gate wrapper instantiates
SYNTH_DONT_USE ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(eval $(call stamp_rule,synth-inputs,$(SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl))
$(SYNTH_NETLIST): $(call content_stamp,synth-inputs)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) DESIGN_TOP=$(SYNTH_TOP) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) \
	taskset -c $(SYNTH_CPUS) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/counts.txt

# equivalence of a netlist with the rtl
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= build/equiv
EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= 8
EQUIV_LIBS ?= $(SYNTH_LIBS)

comma := ,
space := $(subst ,, )
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))

# scan chains exist only in the netlist
EQUIV_REMOVED_PORTS ?= scan_out

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	set -e; \
	work=$$(realpath $(EQUIV_DIR)); \
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --ignore-assertions \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $$work/in/findings.txt \
	  -o $$work/in/ref.v $(SYNTH_RTL) > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
	tclsh tools/drop_ports.tcl $(EQUIV_NETLIST) $$work/in/net.v $(SYNTH_TOP) $(EQUIV_REMOVED_PORTS); \
	if [ -d $(EQUIV_HINTS) ]; then cp -r $(EQUIV_HINTS) $$work/in/hints; else mkdir $$work/in/hints; fi; \
	sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@LIBS@|$(EQUIV_LIB_LIST)|g' \
	    -e 's|@WALL_S@|$(EQUIV_WALL_S)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' \
	    tools/eqcheck/job.yaml.in > $$work/job.yaml; \
	cd $$work; status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	tail -20 eqcheck.log; exit $$status
