# the flow and the kit
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set; it must name the folder of the flow's makefile and platforms)
endif
ifeq ($(strip $(PDK_ROOT)),)
$(error PDK_ROOT is not set; it must name the folder that holds the ihp-sg13g2 kit)
endif

REVISION ?= base
FLOW_WORK = build/flow/$(REVISION)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/jfr_slice/$(REVISION)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/jfr_slice/$(REVISION)

# view sets
# The released layouts keep the flow platform's copies of the kit's views from
# synthesis to the GDS merge, since they must rebuild byte for byte. A layout
# that a later release lays out anew reads the kit's own views from synthesis
# on.
RELEASED_REVISIONS = base pileup base-eco pileup-eco base-spare pileup-spare base-metal pileup-metal
VIEW_SET ?= $(if $(filter $(RELEASED_REVISIONS),$(REVISION)),platform,kit)
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
ifeq ($(VIEW_SET),platform)
LAYOUT_LEFS = $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_VIEWS)/lef/$(SRAM_NAME).lef
FLOW_CONFIG = flow/config.mk
else ifeq ($(VIEW_SET),kit)
LAYOUT_LEFS = $(KIT_VIEWS)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_VIEWS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_VIEWS)/sg13g2_sram/lef/$(SRAM_NAME).lef
SYNTH_LIBS = $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_VIEWS)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
SYNTH_LEFS = $(wordlist 1,2,$(LAYOUT_LEFS))
FLOW_CONFIG = flow/config_kit.mk
else
$(error VIEW_SET must be platform or kit, not $(VIEW_SET))
endif
FLOW_PARASITICS = $(FLOW_WORK)/parasitics
FLOW_STAGE_SCRIPTS = flow/eco.tcl flow/extract.tcl flow/write_def.tcl flow/final_report.tcl \
  flow/place_report.tcl flow/layout_image.tcl flow/handoff%
FLOW_SETTINGS = flow/config.mk $(if $(filter kit,$(VIEW_SET)),flow/config_kit.mk) flow/flow.sdc \
  $(filter-out $(FLOW_STAGE_SCRIPTS),$(wildcard flow/*.tcl))

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so the stage
# behind it is redone on a change of content, not of date.
STAMP_REVISION ?= $(REVISION)
STAMPS = build/stamps/$(STAMP_REVISION)
content_stamp = $(STAMPS)/$(1).sha256
define stamp_rule
$(call content_stamp,$(1)): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: all synth floorplan floorplan-image place cts route final final-gds gds gds-xor layouts signoff signoff-all signoff-revision drc-extra patched-copies ci ci-layout ci-function check-route ci-equiv check-layout early clean-flow
all: final

# pile-up revision
# The patch is applied to a copy of the rtl and testbench, which is
# synthesized into a netlist of its own.
PILEUP_DIR = build/pileup
PILEUP_RTL = $(patsubst rtl/%,$(PILEUP_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ifeq ($(REVISION),pileup)
SYNTH_RTL ?= $(PILEUP_DIR)/rtl/jfr_pkg.sv $(filter-out $(PILEUP_DIR)/rtl/jfr_pkg.sv,$(PILEUP_RTL))
SYNTH_DIR ?= build/synth_pileup
endif

$(PILEUP_RTL) &: eco/pileup/apply.sh eco/pileup/rtl.patch eco/pileup/tb.patch $(wildcard rtl/*.sv)
	eco/pileup/apply.sh $(PILEUP_DIR)

# counter clear (release 1.1)
# The clear is added to each revision of release 1.0 as a patch to a copy of
# its rtl, testbench and model, synthesized into a netlist of its own. Its
# layout is the released routed layout of that revision, changed by
# flow/counter_clear.tcl.
ECO_REVISIONS = base-eco pileup-eco
CLEAR_base_SOURCE = .
CLEAR_pileup_SOURCE = $(PILEUP_DIR)
CLEAR_base_INPUTS = $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.json tb/*.rst tb/*.sh tb/models/*)
CLEAR_pileup_INPUTS = $(PILEUP_RTL)
CLEAR_RTL = $(patsubst rtl/%,build/clear/$(1)/rtl/%,$(sort $(wildcard rtl/*.sv)))

$(call CLEAR_RTL,base) &: eco/clear/apply.sh $(wildcard eco/clear/base/*.patch) $(CLEAR_base_INPUTS) $(wildcard model/*.py)
	eco/clear/apply.sh base $(CLEAR_base_SOURCE) build/clear/base

$(call CLEAR_RTL,pileup) &: eco/clear/apply.sh $(wildcard eco/clear/pileup/*.patch) $(CLEAR_pileup_INPUTS) $(wildcard model/*.py)
	eco/clear/apply.sh pileup $(CLEAR_pileup_SOURCE) build/clear/pileup

# saturating dropped BC count (release 1.3)
# The change is a patch to a copy of the counter clear's rtl, testbench and
# model of each revision. Its layout is the release 1.2 final routed layout,
# changed in the metal layers alone by flow/metal_change.tcl.
METAL_REVISIONS = base-metal pileup-metal
METAL_RTL = $(patsubst rtl/%,build/metal/$(1)/rtl/%,$(sort $(wildcard rtl/*.sv)))

$(call METAL_RTL,base) &: eco/metal/apply.sh $(wildcard eco/metal/base/*.patch) $(call CLEAR_RTL,base)
	eco/metal/apply.sh base build/clear/base build/metal/base

$(call METAL_RTL,pileup) &: eco/metal/apply.sh $(wildcard eco/metal/pileup/*.patch) $(call CLEAR_RTL,pileup)
	eco/metal/apply.sh pileup build/clear/pileup build/metal/pileup

# spare cells (release 1.2)
# The spares are added to each release 1.1 layout by flow/spare_place.tcl and
# flow/spare_route.tcl. The rtl, bench and netlist are release 1.1's, so a
# release 1.2 revision shares the synthesis and its stamps with the release
# 1.1 revision that it starts from.
SPARE_REVISIONS = base-spare pileup-spare
ifneq ($(filter $(SPARE_REVISIONS),$(REVISION)),)
SPARE_SOURCE = $(REVISION:-spare=-eco)
RELEASED_REVISION = $(REVISION:-spare=)
CLEAR_DIR = build/clear/$(RELEASED_REVISION)
SYNTH_RTL ?= $(CLEAR_DIR)/rtl/jfr_pkg.sv $(filter-out $(CLEAR_DIR)/rtl/jfr_pkg.sv,$(call CLEAR_RTL,$(RELEASED_REVISION)))
SYNTH_DIR ?= build/synth_$(SPARE_SOURCE)
STAMP_REVISION = $(SPARE_SOURCE)
endif

ifneq ($(filter $(METAL_REVISIONS),$(REVISION)),)
SPARE_REVISION = $(REVISION:-metal=-spare)
RELEASED_REVISION = $(REVISION:-metal=)
METAL_DIR = build/metal/$(RELEASED_REVISION)
SYNTH_RTL ?= $(METAL_DIR)/rtl/jfr_pkg.sv $(filter-out $(METAL_DIR)/rtl/jfr_pkg.sv,$(call METAL_RTL,$(RELEASED_REVISION)))
SYNTH_DIR ?= build/synth_$(REVISION)
endif

ifneq ($(filter $(ECO_REVISIONS),$(REVISION)),)
RELEASED_REVISION = $(REVISION:-eco=)
CLEAR_DIR = build/clear/$(RELEASED_REVISION)
SYNTH_RTL ?= $(CLEAR_DIR)/rtl/jfr_pkg.sv $(filter-out $(CLEAR_DIR)/rtl/jfr_pkg.sv,$(call CLEAR_RTL,$(RELEASED_REVISION)))
SYNTH_DIR ?= build/synth_$(REVISION)
endif

-include tools/tools.mk

NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/jfr_slice.v)
FUNC_SDC ?= constraints/jfr_slice_func.sdc

include tools/pnr.mk
-include scripts/checks.mk

synth: $(NETLIST)

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.def $(FLOW_REPORTS)/3_place.png

cts: $(FLOW_RESULTS)/4_cts.odb

route: $(FLOW_RESULTS)/5_route.odb

final gds: $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_slack.rpt $(FLOW_REPORTS)/6_final.png

final-gds: $(FLOW_RESULTS)/6_final.gds

FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/jfr_slice/$(REVISION)
SIGNOFF_JOBS ?= 8
SIGNOFF_VARS = -D revision=$(REVISION) -D rtl=$(REVISION)

REVISIONS = base pileup
FUNCTION_REVISIONS = $(REVISIONS) $(ECO_REVISIONS) $(METAL_REVISIONS)
ALL_REVISIONS = $(REVISIONS) $(ECO_REVISIONS) $(SPARE_REVISIONS) $(METAL_REVISIONS)

# landing check
# The function checks of release 1.0 and release 1.3, whose patch holds the
# counter clear of release 1.1, start beside the layouts of release 1.0,
# three threads apiece, since the function checks take the most processor
# time and depend on no layout. Release 1.1's function checks run in make
# signoff only, to keep the landing check within 30 minutes. Each routed
# layout is then proved equal to the rtl, the counter clear is made on it and
# checked, the spare cells are added to that, and the metal change is made
# on the spare layout, each checked.
# The patched copies are made first, since parallel makes would write them
# at the same time.
patched-copies: $(PILEUP_RTL) $(call CLEAR_RTL,base) $(call CLEAR_RTL,pileup) $(call METAL_RTL,base) $(call METAL_RTL,pileup)

CI_FUNCTION_REVISIONS = $(REVISIONS) $(METAL_REVISIONS)
ci: patched-copies
	$(MAKE) --no-print-directory --output-sync=recurse -j 10 $(addprefix ci-function-,$(CI_FUNCTION_REVISIONS)) \
	  $(addprefix ci-,$(ALL_REVISIONS))

$(addprefix ci-function-,$(FUNCTION_REVISIONS)): ci-function-%:
	$(MAKE) --no-print-directory REVISION=$* SIGNOFF_JOBS=3 ci-function

$(addprefix ci-layout-,$(REVISIONS)): ci-layout-%:
	$(MAKE) --no-print-directory REVISION=$* ci-layout

$(addprefix ci-,$(REVISIONS)): ci-%: ci-layout-%
	$(MAKE) --no-print-directory REVISION=$* ci-equiv

# Each later layout starts as soon as the layout that it changes has its
# GDS, beside that layout's own checks.
ci-final-base-eco: ci-layout-base
ci-final-pileup-eco: ci-layout-pileup
$(addprefix ci-final-,$(ECO_REVISIONS)): ci-final-%:
	$(MAKE) --no-print-directory REVISION=$* final

$(addprefix ci-,$(ECO_REVISIONS)): ci-%: ci-final-%
	$(MAKE) --no-print-directory REVISION=$* ci-equiv check-layout reset-runs

ci-final-base-spare: ci-final-base-eco
ci-final-pileup-spare: ci-final-pileup-eco
$(addprefix ci-final-,$(SPARE_REVISIONS)): ci-final-%:
	$(MAKE) --no-print-directory REVISION=$* final-gds

$(addprefix ci-,$(SPARE_REVISIONS)): ci-%: ci-final-%
	$(MAKE) --no-print-directory REVISION=$* final
	$(MAKE) --no-print-directory --output-sync=recurse -j 2 REVISION=$* ci-equiv check-layout

ci-base-metal: ci-final-base-spare
ci-pileup-metal: ci-final-pileup-spare
$(addprefix ci-,$(METAL_REVISIONS)): ci-%:
	$(MAKE) --no-print-directory --output-sync=recurse -j 2 REVISION=$* final-gds synth
	$(MAKE) --no-print-directory --output-sync=recurse -j 2 REVISION=$* ci-equiv check-layout

ci-layout: final check-layout early check-route

ci-function: $(if $(filter pileup,$(REVISION)),$(PILEUP_RTL)) \
  $(if $(RELEASED_REVISION),$(call CLEAR_RTL,$(RELEASED_REVISION))) \
  $(if $(METAL_DIR),$(call METAL_RTL,$(RELEASED_REVISION)))
	signoff run signoff/jfr_slice.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) \
	  --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-$(REVISION)

# router violations and slack after routing, against signoff/pending
check-route: $(FLOW_REPORTS)/6_slack.rpt
	python3 scripts/check_route.py $(FLOW_LOGS) $(FLOW_REPORTS) signoff/pending

# the last netlist of the flow against the rtl
ci-equiv: $(FLOW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_RESULTS)/6_final.v EQUIV_DIR=build/equiv/$(REVISION)

# floorplan, pin, scan and layer targets
# The planned utilisation is the outline's basis for each revision, and the
# bounds around it are derived in the plan's Outline section. Release 1.0 is
# checked on its placed design.
CHECK_PLANNED_UTILISATION_base = 60.6
CHECK_PLANNED_UTILISATION_pileup = 63.0
CHECK_STAGE = place
CHECK_LAYOUT_DEF = $(FLOW_RESULTS)/3_place.def

# A release 1.1 revision has no placement of its own, so its final layout is
# checked as the counter clear left it, with the bounds of its release, and
# the check never reaches back into placement. The clear adds at most 220
# cells (its sign-off goal) of at most 63.5 um2 (its scan flip-flop), 0.25
# points of the core, to release 1.0's final 67.37% and 71.53%.
CHECK_PLANNED_UTILISATION_base-eco = $(CHECK_PLANNED_UTILISATION_base)
CHECK_PLANNED_UTILISATION_pileup-eco = $(CHECK_PLANNED_UTILISATION_pileup)
CHECK_MAX_UTILISATION_base-eco = 67.7
CHECK_MAX_UTILISATION_pileup-eco = 71.8

# A release 1.2 revision is checked on its final layout too, with the spares
# as a group of their own, and with release 1.1's final 67.41% and 71.56%
# plus the planned 0.652 points of spares, rounded up, as its bound.
CHECK_PLANNED_UTILISATION_base-spare = $(CHECK_PLANNED_UTILISATION_base)
CHECK_PLANNED_UTILISATION_pileup-spare = $(CHECK_PLANNED_UTILISATION_pileup)
CHECK_MAX_UTILISATION_base-spare = 68.1
CHECK_MAX_UTILISATION_pileup-spare = 72.3
CHECK_SPARE_CLUSTERS_base-spare = 123
CHECK_SPARE_CLUSTERS_pileup-spare = 123
CHECK_SPARE_REACH = $(if $(SPARE_SOURCE)$(SPARE_REVISION),220)

# A release 1.3 revision has the cells and bounds of release 1.2, and its
# spares are checked against the plan's list of those it uses. Where the
# change takes a cluster's only spare of a kind, the nearest free one is in
# a neighbouring cluster, so the reach over the free spares of such a kind
# is bounded by two cluster pitches (373 um) and the spread of a cluster's
# cells, 400 um. Every other kind and the spare clocks keep 220 um.
CHECK_PLANNED_UTILISATION_base-metal = $(CHECK_PLANNED_UTILISATION_base)
CHECK_PLANNED_UTILISATION_pileup-metal = $(CHECK_PLANNED_UTILISATION_pileup)
CHECK_MAX_UTILISATION_base-metal = $(CHECK_MAX_UTILISATION_base-spare)
CHECK_MAX_UTILISATION_pileup-metal = $(CHECK_MAX_UTILISATION_pileup-spare)
CHECK_SPARE_CLUSTERS_base-metal = 123
CHECK_SPARE_CLUSTERS_pileup-metal = 123
CHECK_SPARE_USED = $(if $(SPARE_REVISION),eco/metal/$(RELEASED_REVISION)/spares_used.txt)
CHECK_SPARE_REACH_USED = $(if $(SPARE_REVISION),400)
ifneq ($(RELEASED_REVISION),)
CHECK_STAGE = final
CHECK_LAYOUT_DEF = $(FLOW_RESULTS)/6_final.def
endif

check-layout: $(CHECK_LAYOUT_DEF)
	CHECK_LEFS="$(LAYOUT_LEFS)" \
	CHECK_DEF=$< CHECK_CHAINS=$(FLOW_WORK)/jfr_slice.chains CHECK_STAGE=$(CHECK_STAGE) \
	CHECK_PLANNED_UTILISATION=$(CHECK_PLANNED_UTILISATION_$(REVISION)) CHECK_UTILISATION_TOLERANCE=1.2 \
	CHECK_MAX_ADDED_UTILISATION=5.0 CHECK_MAX_UTILISATION=$(CHECK_MAX_UTILISATION_$(REVISION)) \
	CHECK_ASPECT=1.4 CHECK_ASPECT_TOLERANCE=0.01 CHECK_HALO=10 CHECK_TOP_LAYER=Metal5 \
	CHECK_SPARE_CLUSTERS=$(CHECK_SPARE_CLUSTERS_$(REVISION)) CHECK_SPARE_REACH=$(CHECK_SPARE_REACH) \
	CHECK_SPARE_USED=$(CHECK_SPARE_USED) CHECK_SPARE_REACH_USED=$(CHECK_SPARE_REACH_USED) \
	  openroad -no_init -exit scripts/check_layout.tcl

# constraints on the placed design
early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/jfr_slice.toml $(SIGNOFF_VARS) --early $< --out build/signoff/early-$(REVISION)

# parasitics as sign-off extracts them
# The router's own extraction has a fraction of the via resistance that
# sign-off finds, so each routed stage is extracted again for its timing.
EXTRACT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
$(FLOW_PARASITICS)/%_slow.spef $(FLOW_PARASITICS)/%_typ.spef $(FLOW_PARASITICS)/%_fast.spef &: $(FLOW_RESULTS)/%.def flow/extract.tcl
	mkdir -p $(@D)
	EXTRACT_LEFS="$(LAYOUT_LEFS)" \
	EXTRACT_DEF=$< EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_PREFIX=$(FLOW_PARASITICS)/$* \
	  openroad -no_init -exit flow/extract.tcl > $(FLOW_PARASITICS)/$*.log 2>&1 \
	  || { tail -20 $(FLOW_PARASITICS)/$*.log; exit 1; }

# layout pictures
$(FLOW_REPORTS)/%.png: $(FLOW_RESULTS)/%.def flow/layout_image.tcl
	IMAGE_LEFS="$(LAYOUT_LEFS)" \
	IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/layout_image.tcl > $(FLOW_REPORTS)/$*_image.log 2>&1

# floorplan picture of the base-spare layout for the README, reduced to a
# colour map to keep it small
FLOORPLAN_IMAGE_DEF = build/flow/base-spare/results/ihp-sg13g2/jfr_slice/base-spare/6_final.def
floorplan-image: $(FLOORPLAN_IMAGE_DEF) flow/floorplan_image.tcl
	mkdir -p build/floorplan_image
	IMAGE_LEFS="$(LAYOUT_LEFS)" \
	IMAGE_DEF=$< IMAGE_FILE=build/floorplan_image/full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/floorplan_image.tcl > build/floorplan_image/image.log 2>&1 \
	  || { tail -5 build/floorplan_image/image.log; exit 1; }
	magick build/floorplan_image/full.png -strip PNG8:runs/release-1.2-floorplan.png

clean-flow:
	rm -rf $(FLOW_WORK)

# whole sign-off of the routed layouts, then the project's own checks
# Release 1.0's layouts are built side by side with the synthesis of the
# release 1.1 rtl, the counter clear is then made on each layout, the spare
# cells are added to that and the metal change is made on the spare layout.
# A whole sign-off run takes up to 25 GB, so the layouts are signed off one
# after the other, with the own checks of one layout at a time beside them.
# Every step runs, and the target fails at the end if any of them failed.
SYNTH_CPUS_base-eco = 8-10
SYNTH_CPUS_pileup-eco = 11-13
SYNTH_CPUS_base-metal = 8-10
SYNTH_CPUS_pileup-metal = 11-13
layouts: patched-copies
	$(MAKE) --no-print-directory --output-sync=recurse -j 4 $(addprefix layout-,$(REVISIONS)) \
	  $(addprefix synth-,$(ECO_REVISIONS))
	$(MAKE) --no-print-directory --output-sync=recurse -j 2 $(addprefix layout-,$(ECO_REVISIONS))
	$(MAKE) --no-print-directory --output-sync=recurse -j 2 $(addprefix layout-,$(SPARE_REVISIONS))
	$(MAKE) --no-print-directory --output-sync=recurse -j 2 $(addprefix layout-,$(METAL_REVISIONS)) \
	  $(addprefix synth-,$(METAL_REVISIONS))

$(addprefix layout-,$(ALL_REVISIONS)): layout-%:
	$(MAKE) --no-print-directory REVISION=$* final

$(addprefix synth-,$(ECO_REVISIONS) $(METAL_REVISIONS)): synth-%:
	$(MAKE) --no-print-directory REVISION=$* SYNTH_THREADS=3 SYNTH_CPUS=$(SYNTH_CPUS_$*) synth

# manifest of signed-off layouts
# Each finished sign-off that ends SIGNOFF PASS writes its layout's entry in
# the manifest, and no other run can. A layout of an earlier release is on
# masks, so a rebuild whose DEF, GDS or netlists differ from its entry is an
# error that no sign-off clears. Where only its sign-off inputs differ, it is
# signed off again; otherwise its recorded verdict stands. The current
# release's layouts are signed off whole in every run.
MANIFEST = signoff/manifest.json
CURRENT_REVISIONS = $(METAL_REVISIONS)
EARLIER_REVISIONS = $(filter-out $(CURRENT_REVISIONS),$(ALL_REVISIONS))
OWN_CHECKS = for revision in $(ALL_REVISIONS); do \
	  $(MAKE) --no-print-directory -k REVISION=$$revision own-checks > build/own-checks-$$revision.log 2>&1; \
	  echo $$? > build/own-checks-$$revision.status; \
	done
OWN_CHECKS_RESULT = for revision in $(ALL_REVISIONS); do \
	  cat build/own-checks-$$revision.log; \
	  [ "$$(cat build/own-checks-$$revision.status)" = 0 ] || { echo "own checks of $$revision: FAIL"; status=1; }; \
	done

# every layout signed off whole, as at a release
signoff-all: layouts
	rm -f build/own-checks-*.status
	status=0; \
	{ $(OWN_CHECKS); } & \
	for revision in $(ALL_REVISIONS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision SIGNOFF_JOBS=12 signoff-revision || status=1; \
	done; \
	wait; \
	$(OWN_CHECKS_RESULT); \
	$(MAKE) --no-print-directory check-pins-revisions || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff-all: FAIL, see the lines above"; fi; \
	exit $$status

# the current release signed off whole, the earlier layouts against the manifest
signoff: layouts
	rm -f build/own-checks-*.status
	status=0; \
	{ $(OWN_CHECKS); } & \
	for revision in $(EARLIER_REVISIONS); do \
	  $(MAKE) --no-print-directory signoff-earlier-$$revision || status=1; \
	done; \
	for revision in $(CURRENT_REVISIONS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision SIGNOFF_JOBS=12 signoff-revision || status=1; \
	done; \
	wait; \
	$(OWN_CHECKS_RESULT); \
	$(MAKE) --no-print-directory check-pins-revisions || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL, see the lines above"; fi; \
	exit $$status

$(addprefix signoff-earlier-,$(ALL_REVISIONS)): signoff-earlier-%:
	@case " $(EARLIER_REVISIONS) " in *" $* "*) ;; *) echo "$* is a layout of the current release"; exit 2 ;; esac
	python3 scripts/manifest.py outputs $(MANIFEST) $*
	status=0; python3 scripts/manifest.py inputs $(MANIFEST) $* || status=$$?; \
	if [ $$status = 0 ]; then \
	  python3 scripts/manifest.py verdict $(MANIFEST) $*; \
	elif [ $$status = 3 ]; then \
	  $(MAKE) --no-print-directory REVISION=$* SIGNOFF_JOBS=12 signoff-revision; \
	else \
	  exit 1; \
	fi

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. The
# run's printout is kept beside its folder, which the run empties, for the
# verdict line of the manifest.
SIGNOFF_FLAGS ?=
SIGNOFF_LOG = $(SIGNOFF_DIR).log
signoff-revision: $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_slack.rpt \
  $(if $(RELEASED_REVISION),$(NETLIST) $(call CLEAR_RTL,$(RELEASED_REVISION))) \
  $(if $(METAL_DIR),$(call METAL_RTL,$(RELEASED_REVISION)))
	mkdir -p $(dir $(SIGNOFF_DIR))
	{ signoff run signoff/jfr_slice.toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR); \
	  echo $$? > $(SIGNOFF_LOG).status; } | tee $(SIGNOFF_LOG)
	[ "$$(cat $(SIGNOFF_LOG).status)" = 0 ]
	python3 scripts/manifest.py write $(MANIFEST) $(REVISION) $(SIGNOFF_DIR) $(SIGNOFF_LOG) \
	  signoff/jfr_slice.toml $(SIGNOFF_VARS) --def $(FLOW_RESULTS)/6_final.def --gds $(FLOW_RESULTS)/6_final.gds \
	  --netlist $(FLOW_RESULTS)/6_final.v --synth $(NETLIST)

# a layout's GDS against the GDS that its release commit writes, by XOR on
# every layer, with the dates of the new one checked as cleared
gds-xor: $(FLOW_RESULTS)/6_final.gds
	@[ -n "$(RELEASED_GDS)" ] || { echo "gds-xor: name the release commit's GDS with RELEASED_GDS" >&2; exit 2; }
	python3 scripts/gds_dates.py check $<
	python3 scripts/gds_xor.py --top jfr_slice --threads 4 $< $(RELEASED_GDS)

# The kit's extra DRC rules, which sign-off leaves out of a run of a block of
# this size, on one layout: the drc check alone, from a copy of the
# configuration that differs only in the run's name and in
# [decks] extra_rules. It took 99 minutes and 23 GB for one layout, so it is
# in neither make ci nor make signoff.
DRC_EXTRA_CONFIG = build/signoff/jfr_slice.extra-$(REVISION).toml
$(DRC_EXTRA_CONFIG): signoff/jfr_slice.toml
	mkdir -p $(@D)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's/^name = "jfr_slice-\$$revision"$$/name = "jfr_slice-$$revision-extra"/' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 2 || { echo "drc-extra: the copy of $< did not change in two lines"; exit 1; }
	mv $@.new $@

drc-extra: $(FLOW_RESULTS)/6_final.gds $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --only drc --out build/signoff/drc-extra-$(REVISION)

include scripts/handoff.mk

.PHONY: FORCE
FORCE:
