# hand-off views of the routed block

HANDOFF_ROOT ?= build/handoff
HANDOFF = $(HANDOFF_ROOT)/$(REVISION)
HANDOFF_WORK = $(HANDOFF)-work
SIGNOFF_DIR = build/signoff/$(REVISION)
HANDOFF_CPUS ?=
HANDOFF_TASKSET = $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))
HANDOFF_OPENROAD = $(HANDOFF_TASKSET) openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA = $(HANDOFF_TASKSET) sta -no_init -no_splash -exit

HANDOFF_LEFS = $(LAYOUT_LEFS)
HANDOFF_LAYERS = Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
SUPPLY_LAYER = TopMetal1

# corners, named as sign-off names its parasitics
CORNERS = slow typ fast
CORNER_slow = slow_1p08V_125C
CORNER_typ = typ_1p20V_25C
CORNER_fast = fast_1p32V_m40C
signoff_spef = $(SIGNOFF_DIR)/parasitics/$(CORNER_$(1)).spef

# Liberty of each corner
# Every view and its flat timing read the list that sign-off timed this
# layout with, from its run folder, and each session's list is held to it
# before a view is delivered. LIBS_<corner> on the command line replaces the
# list, and the check then fails.
liberty_list = $(HANDOFF_WORK)/liberty_$(1).list
handoff_libs = $(or $(LIBS_$(1)),$$(cat $(call liberty_list,$(1))))
check_libs = python3 scripts/signoff_libs.py check $(SIGNOFF_DIR) $(CORNER_$(1))

$(HANDOFF_WORK)/liberty_%.list: $(SIGNOFF_DIR)/report.json scripts/signoff_libs.py
	mkdir -p $(@D)
	python3 scripts/signoff_libs.py list $(SIGNOFF_DIR) $(CORNER_$*) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

MODES = func shift
PIN_ORDER = doc/jfr_slice.pins

HANDOFF_FILES = jfr_slice.gds jfr_slice.lef jfr_slice.v jfr_slice.pins jfr_slice.chains \
  $(foreach corner,$(CORNERS),jfr_slice_$(corner).lib jfr_slice_$(corner).spef) \
  $(foreach mode,$(MODES),jfr_slice_$(mode).sdc)

# release 1.2
# A spare revision also delivers its spare list, and its abstract must equal
# that of the release 1.1 revision that it replaces, found beside its own
# hand-off folder.
HANDOFF_SPARE_REVISIONS = base-spare pileup-spare
ifneq ($(filter $(HANDOFF_SPARE_REVISIONS),$(REVISION)),)
HANDOFF_FILES += jfr_slice.spares
HANDOFF_RELEASED_LEF = $(dir $(HANDOFF))$(REVISION:-spare=-eco)/jfr_slice.lef
endif

# release 1.3
# A metal revision delivers its spare list too, with the spares that the
# change uses marked, and its abstract must equal release 1.2's.
HANDOFF_METAL_REVISIONS = base-metal pileup-metal
ifneq ($(filter $(HANDOFF_METAL_REVISIONS),$(REVISION)),)
HANDOFF_FILES += jfr_slice.spares
HANDOFF_RELEASED_LEF = $(dir $(HANDOFF))$(REVISION:-metal=-spare)/jfr_slice.lef
HANDOFF_SPARES_USED = eco/metal/$(REVISION:-metal=)/spares_used.txt
endif

.PHONY: handoff handoff-all handoff-revision pin-order check-pins check-pins-revisions check-liberty
# make handoff writes the current release's views, and make handoff-all those
# of every layout after make signoff-all, four at a time, one thread each. A
# spare or metal revision's abstract is held to the one that it replaces, so
# those abstracts are written first, in order.
HANDOFF_REVISIONS = base pileup base-eco pileup-eco $(HANDOFF_SPARE_REVISIONS) $(HANDOFF_METAL_REVISIONS)
handoff:
	$(MAKE) --no-print-directory --output-sync=recurse -j 4 $(addprefix handoff-,$(CURRENT_REVISIONS))

handoff-all:
	$(MAKE) --no-print-directory --output-sync=recurse -j 4 $(addprefix handoff-,$(HANDOFF_REVISIONS))

$(foreach revision,$(HANDOFF_SPARE_REVISIONS),$(eval handoff-lef-$(revision): handoff-lef-$(revision:-spare=-eco)))
$(foreach revision,$(HANDOFF_METAL_REVISIONS),$(eval handoff-lef-$(revision): handoff-lef-$(revision:-metal=-spare)))

$(addprefix handoff-lef-,$(HANDOFF_REVISIONS)): handoff-lef-%:
	$(MAKE) --no-print-directory REVISION=$* $(HANDOFF_ROOT)/$*/jfr_slice.lef

$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%: handoff-lef-%
	$(MAKE) --no-print-directory REVISION=$* handoff-revision

# Every view is checked before it is delivered, and the Liberty views are
# checked against flat timing as well.
handoff-revision: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	$(MAKE) --no-print-directory --output-sync=target -j 3 check-liberty
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > SHA256SUMS

$(HANDOFF)/jfr_slice.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/jfr_slice.v: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.v $@

# A view is written into the work folder and copied into the hand-off
# folder only once its check has passed.
$(HANDOFF)/jfr_slice.lef: $(FLOW_RESULTS)/6_final.def flow/handoff.tcl scripts/check_abstract.py $(HANDOFF_RELEASED_LEF)
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="" HANDOFF_DEF=$< HANDOFF_VIEW=lef \
	HANDOFF_OUT=$(HANDOFF_WORK)/jfr_slice.lef \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/jfr_slice.lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/jfr_slice.lef.log; exit 1; }
	python3 scripts/check_abstract.py $(HANDOFF_WORK)/jfr_slice.lef $< $(HANDOFF_LAYERS) $(SUPPLY_LAYER)
	$(if $(HANDOFF_RELEASED_LEF),python3 scripts/check_abstract.py --released $(HANDOFF_RELEASED_LEF) $(HANDOFF_WORK)/jfr_slice.lef)
	cp $(HANDOFF_WORK)/jfr_slice.lef $@

# every spare cell and tie net, by cluster
$(HANDOFF)/jfr_slice.spares: $(FLOW_RESULTS)/6_final.def scripts/spare_list.py $(HANDOFF_SPARES_USED)
	mkdir -p $(@D)
	python3 scripts/spare_list.py $< $@ $(HANDOFF_SPARES_USED)

# Sign-off's parasitics and Liberty lists are the only source: a missing
# file stops the hand-off rather than letting the flow's own stand in.
SIGNOFF_MISSING = echo "hand-off: $@ is missing. Run make signoff-all, or name a sign-off folder of this layout with SIGNOFF_DIR."; exit 1
$(SIGNOFF_DIR)/parasitics/%.spef:
	@$(SIGNOFF_MISSING)

$(SIGNOFF_DIR)/report.json:
	@$(SIGNOFF_MISSING)

# constraints of each mode, resolved at the slow corner and read back alone
# on the hand-off netlist
$(HANDOFF)/jfr_slice_%.sdc: constraints/jfr_slice_%.sdc constraints/jfr_slice_common.sdc $(FLOW_RESULTS)/6_final.def \
    $(call signoff_spef,slow) $(call liberty_list,slow) $(HANDOFF)/jfr_slice.v flow/handoff.tcl scripts/check_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(call handoff_libs,slow)" HANDOFF_DEF=$(FLOW_RESULTS)/6_final.def \
	HANDOFF_VIEW=sdc HANDOFF_SDC=$< HANDOFF_SPEF=$(call signoff_spef,slow) \
	HANDOFF_OUT=$(HANDOFF_WORK)/jfr_slice_$*.sdc \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/jfr_slice_$*.sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/jfr_slice_$*.sdc.log; exit 1; }
	CHECK_LIBS="$(call handoff_libs,slow)" CHECK_NETLIST=$(HANDOFF)/jfr_slice.v CHECK_TOP=jfr_slice \
	CHECK_SDC=$(HANDOFF_WORK)/jfr_slice_$*.sdc CHECK_CLOCKS="core_clk axi_clk" \
	  $(HANDOFF_STA) scripts/check_sdc.tcl > $(HANDOFF_WORK)/jfr_slice_$*.sdc.check.log 2>&1 \
	  || { grep -v '^\[INFO' $(HANDOFF_WORK)/jfr_slice_$*.sdc.check.log | tail -20; exit 1; }
	grep '^sdc check' $(HANDOFF_WORK)/jfr_slice_$*.sdc.check.log
	$(call check_libs,slow) $(HANDOFF_WORK)/jfr_slice_$*.sdc.log $(HANDOFF_WORK)/jfr_slice_$*.sdc.check.log
	cp $(HANDOFF_WORK)/jfr_slice_$*.sdc $@

# The timing views take the chip's drivers from the chip, so their
# constraints leave out set_driving_cell, whose cell would be timed into
# every arc. Each input keeps the slew that the budgets' driver gives it at
# that corner, because the view's checks do not vary with the input slew.
$(HANDOFF_WORK)/jfr_slice_func_model.sdc: $(HANDOFF)/jfr_slice_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# one corner a session, so that no view takes another corner's delays
define handoff_corner
$(HANDOFF)/jfr_slice_$(1).spef: $(call signoff_spef,$(1))
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_WORK)/slews_$(1).tcl: $(FLOW_RESULTS)/6_final.def $(call signoff_spef,$(1)) $(call liberty_list,$(1)) \
    $(HANDOFF)/jfr_slice_func.sdc flow/handoff.tcl
	mkdir -p $$(@D)
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$$(call handoff_libs,$(1))" HANDOFF_DEF=$$< \
	HANDOFF_VIEW=slews HANDOFF_SDC=$(HANDOFF)/jfr_slice_func.sdc HANDOFF_SPEF=$(call signoff_spef,$(1)) \
	HANDOFF_OUT=$$@ \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $$@.log 2>&1 || { rm -f $$@; tail -20 $$@.log; exit 1; }

$(HANDOFF)/jfr_slice_$(1).lib: $(FLOW_RESULTS)/6_final.def $(call signoff_spef,$(1)) $(call liberty_list,$(1)) \
    $(HANDOFF_WORK)/jfr_slice_func_model.sdc $(HANDOFF_WORK)/slews_$(1).tcl flow/handoff.tcl scripts/signoff_libs.py
	mkdir -p $$(@D)
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$$(call handoff_libs,$(1))" HANDOFF_DEF=$$< \
	HANDOFF_VIEW=lib HANDOFF_SDC=$(HANDOFF_WORK)/jfr_slice_func_model.sdc HANDOFF_SPEF=$(call signoff_spef,$(1)) \
	HANDOFF_SLEWS=$(HANDOFF_WORK)/slews_$(1).tcl HANDOFF_CORNER=$(1) HANDOFF_OUT=$(HANDOFF_WORK)/jfr_slice_$(1).lib \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/jfr_slice_$(1).lib.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/jfr_slice_$(1).lib.log; exit 1; }
	$(call check_libs,$(1)) $(HANDOFF_WORK)/slews_$(1).tcl.log $(HANDOFF_WORK)/jfr_slice_$(1).lib.log
	cp $(HANDOFF_WORK)/jfr_slice_$(1).lib $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call handoff_corner,$(corner))))

# pin order
# The floorplan writes the pin order of both revisions. The committed copy is
# rewritten from it, and a change fails until it is reviewed and committed.
# scan chains in shift order, as stitched after global placement
$(HANDOFF)/jfr_slice.chains: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $(FLOW_WORK)/jfr_slice.chains $@

$(HANDOFF)/jfr_slice.pins: $(PIN_ORDER) $(FLOW_RESULTS)/6_final.def scripts/check_pin_order.py
	mkdir -p $(@D)
	python3 scripts/check_pin_order.py $(PIN_ORDER) $(FLOW_RESULTS)/6_final.def
	cp $< $@

pin-order: $(FLOW_RESULTS)/2_floorplan.odb
	{ echo "# generated by flow/floorplan.tcl in the floorplan step, copied by make pin-order"; \
	  cat $(FLOW_WORK)/jfr_slice.pins; } > $(PIN_ORDER).new
	@if cmp -s $(PIN_ORDER).new $(PIN_ORDER); then \
	  rm $(PIN_ORDER).new; echo "pin order: $(PIN_ORDER) is what the floorplan writes"; \
	else \
	  mv $(PIN_ORDER).new $(PIN_ORDER); echo "pin order: $(PIN_ORDER) changed, review and commit it"; exit 1; \
	fi

check-pins: $(FLOW_RESULTS)/6_final.def
	python3 scripts/check_pin_order.py $(PIN_ORDER) $<

final_def = build/flow/$(1)/results/ihp-sg13g2/jfr_slice/$(1)/6_final.def

# Every layout is held to the committed pin order and to the base layout's
# pins and die, and every comparison runs before the target fails.
check-pins-revisions: $(foreach revision,$(HANDOFF_REVISIONS),$(call final_def,$(revision)))
	status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  echo "pins of $$revision:"; \
	  python3 scripts/check_pin_order.py $(PIN_ORDER) $(call final_def,$$revision) || status=1; \
	  if [ $$revision != base ]; then \
	    python3 scripts/compare_pins.py $(call final_def,base) $(call final_def,$$revision) || status=1; \
	  fi; \
	done; \
	exit $$status

# Liberty views against flat timing
# The view is written from the routed block with no derate, so it is judged
# against nominal flat timing under the constraints that it was written
# with (no driver, each input at the budgets' driver slew): every port's
# setup and hold slack must agree within the tolerance. Two figures are
# reported and not judged: the same under the hand-off constraints, where
# the chip's driver sees the pin as one lumped load, and with the
# constraints' derates, which the view leaves to the chip. The clocks' own
# slacks are those of inner paths, and the reset ports are bounded by
# set_max_delay from an unclocked port, which the view turns into a check
# against the clock, so they are printed and not judged. The view is also
# timed under each mode's hand-off constraints with the derates, and held to
# the port slacks of sign-off's own report at each corner and mode, within a
# bound that scripts/compare_signoff_ports.py derives for each port from the
# derates on its flat worst path, the budgets' driver and the tolerance.
LIBERTY_TOLERANCE_NS = 0.010
LIBERTY_EXCLUDED = core_clk axi_clk core_reset_n axi_reset_n
liberty_work = $(HANDOFF_WORK)/liberty_$(1)

check-liberty: $(foreach corner,$(CORNERS),check-liberty-$(corner))

check-liberty-%: $(HANDOFF)/jfr_slice_%.lib $(HANDOFF)/jfr_slice_func.sdc $(HANDOFF)/jfr_slice_shift.sdc \
    $(HANDOFF_WORK)/jfr_slice_func_model.sdc $(HANDOFF_WORK)/slews_%.tcl $(call liberty_list,%) \
    scripts/check_liberty_flat.tcl scripts/check_liberty_model.tcl scripts/compare_port_slacks.py \
    scripts/compare_signoff_ports.py
	mkdir -p $(call liberty_work,$*)
	set -e; \
	libs="$(call handoff_libs,$*)"; \
	for name in view budget shift; do \
	  if [ $$name = view ]; then sdc=$(HANDOFF_WORK)/jfr_slice_func_model.sdc; slews=$(HANDOFF_WORK)/slews_$*.tcl; paths=0; \
	  elif [ $$name = budget ]; then sdc=$(HANDOFF)/jfr_slice_func.sdc; slews=; paths=1; \
	  else sdc=$(HANDOFF)/jfr_slice_shift.sdc; slews=; paths=1; fi; \
	  for lib in $$libs; do echo "liberty: $$lib"; done > $(call liberty_work,$*)/$$name.log; \
	  CHECK_LEFS="$(HANDOFF_LEFS)" CHECK_LIBS="$$libs" CHECK_DEF=$(FLOW_RESULTS)/6_final.def \
	  CHECK_SPEF=$(call signoff_spef,$*) CHECK_SDC=$$sdc CHECK_SLEWS=$$slews CHECK_NAME=$$name CHECK_PATHS=$$paths \
	  CHECK_WORK=$(call liberty_work,$*) \
	    $(HANDOFF_OPENROAD) scripts/check_liberty_flat.tcl >> $(call liberty_work,$*)/$$name.log 2>&1 \
	    || { tail -20 $(call liberty_work,$*)/$$name.log; exit 1; }; \
	done; \
	for timing in view_nominal budget_nominal budget_ocv shift_nominal shift_ocv; do \
	  CHECK_LIBS="$${libs%% *} $<" CHECK_TOP=jfr_slice CHECK_WORK=$(call liberty_work,$*) CHECK_TIMING=$$timing \
	    $(HANDOFF_STA) scripts/check_liberty_model.tcl > $(call liberty_work,$*)/$${timing}_view.log 2>&1 \
	    || { tail -20 $(call liberty_work,$*)/$${timing}_view.log; exit 1; }; \
	done
	@echo "liberty check, $* corner, Liberty list of the flat timing:"
	@$(call check_libs,$*) $(call liberty_work,$*)/view.log $(call liberty_work,$*)/budget.log $(call liberty_work,$*)/shift.log
	@echo "liberty check, $* corner, driver and derates left out as the view is written:"
	@python3 scripts/compare_port_slacks.py $(call liberty_work,$*)/view_nominal_flat.tsv \
	  $(call liberty_work,$*)/view_nominal_view.tsv $(LIBERTY_TOLERANCE_NS) $(LIBERTY_EXCLUDED)
	@echo "liberty check, $* corner, the budgets' driver at the top (not judged):"
	@python3 scripts/compare_port_slacks.py --report $(call liberty_work,$*)/budget_nominal_flat.tsv \
	  $(call liberty_work,$*)/budget_nominal_view.tsv $(LIBERTY_TOLERANCE_NS) $(LIBERTY_EXCLUDED)
	@echo "liberty check, $* corner, the budgets' driver and the derates at the top (not judged):"
	@python3 scripts/compare_port_slacks.py --report $(call liberty_work,$*)/budget_ocv_flat.tsv \
	  $(call liberty_work,$*)/budget_ocv_view.tsv $(LIBERTY_TOLERANCE_NS) $(LIBERTY_EXCLUDED)
	@status=0; \
	for mode in $(MODES); do \
	  echo "liberty check, $* corner, $$mode mode, against sign-off's own port timing:"; \
	  python3 scripts/compare_signoff_ports.py $(SIGNOFF_DIR) $(CORNER_$*) $(call liberty_work,$*) $$mode \
	    $(LIBERTY_EXCLUDED) || status=1; \
	done; \
	exit $$status
