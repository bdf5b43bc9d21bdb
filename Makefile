SHELL := /bin/bash
include flow/config.mk

TOP ?= yamdrok_bicm
VARIANT ?= base
BUILD ?= build/$(TOP)-$(VARIANT)
BASE_BUILD = build/$(TOP)-base
FRAMING_BUILD = build/$(TOP)-framing
KIT_COPY ?= build/kit

# REVISION
# Exported paths that follow VARIANT are set here and never taken from the environment, where a make for the
# other revision leaves its own.
DESIGN_JSON = designs/$(TOP)_$(VARIANT).json
SOURCE = $(BUILD)/src
PATCHED = $(BUILD)/src.done
SDC = $(SOURCE)/constraints/func.sdc
RESET_SIM = $(SOURCE)/tests/reset_sim.sh
ifeq ($(VARIANT),framing)
CONFIG = signoff/$(TOP)-framing.toml
PATCHES = eco/framing/rtl.patch eco/framing/bench.patch eco/eco1/framing/rtl.patch eco/eco1/framing/bench.patch
CASES = $(wildcard eco/framing/gen_cases.sh eco/eco1/framing/gen_cases.sh)
RESERVE = open
else
CONFIG = signoff/$(TOP).toml
PATCHES = eco/eco1/base/rtl.patch eco/eco1/base/bench.patch
CASES = $(wildcard eco/eco1/base/gen_cases.sh)
RESERVE = kept
endif
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW = $(call stamps,flow/settings.tcl flow/kit.tcl $(SDC))
PLACED = $(BUILD)/3_4_placed.odb
FRONT_CHECKS = lock,design,bench,mutants,coverage

export PLATFORM_DIR CELL_LIBS SRAM_VIEWS TECH_LEF CELL_LEF SLOW_CORNER TYPICAL_CORNER FAST_CORNER SRAMS SRAM_CORNER DONT_USE THREADS
export TOP DESIGN_JSON KIT_COPY SDC REPORTS RESERVE
export TMPDIR = /tmp

# Runs one stage with its log, and adds its time to the build's record.
define stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -25 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

# CONTENT STAMPS
# A stage depends on stamps of the committed and copied files that its rule names, not on the files themselves. A stamp
# holds one file's SHA-256 and is written again only when that changes, so that a checkout, a copy or a touch that
# renews a file's date without changing its content sends no stage round again. Build results (databases,
# netlists, views) stay prerequisites by date: each is written only when its stage runs. A stamp that is new is
# written by whichever make gets there first, so that two makes side by side (make signoff) leave it alone.
STAMPS ?= build/stamps
stamps = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $< > $$new || { rm -f $$new; exit 1; }; \
	if [ ! -f $@ ]; then mv -n $$new $@; rm -f $$new; \
	elif cmp -s $$new $@; then rm -f $$new; \
	else mv -f $$new $@; fi

# Stamps that a pattern rule names are kept, not deleted as intermediate files.
.PRECIOUS: $(STAMPS)/%.sha

FORCE:

.PHONY: all views synth floorplan pdn io_place global_place resize detail_place place image feed-points \
	check-floorplan early design-checks reset-tree ci framing-ci clean

all: place check-floorplan

# KIT VIEWS
views: $(KIT_COPY)/views.done

$(KIT_COPY)/views.done: $(call stamps,flow/macro_views.tcl)
	@mkdir -p $(KIT_COPY)
	SRAM_VIEWS=$(SRAM_VIEWS) tclsh flow/macro_views.tcl
	@touch $@

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(call stamps,$(RTL) $(DESIGN_JSON) flow/synth.tcl) $(KIT_COPY)/views.done
	$(call stage,1_synth,NETLIST=$@ yosys -c flow/synth.tcl)
	@cat $(REPORTS)/synth_cells.txt

# PATCHED SOURCES
# Both revisions are built from a copy of the frozen sources (rtl, tb, model, tests, constraints and the plan) with
# the revision's patches applied in order: the framing revision's own, then those of late change 1 (eco/eco1). A
# missing patch or a rejected hunk stops the build. Each case generator then runs inside the copy. The copy is made
# again when a source's or a patch's content changes; the stages read the copied files' stamps, so a copy made again
# for a change to the documents or tests alone sends no stage round again.
FROZEN_SOURCES = $(shell find rtl tb model tests constraints -type f -not -path '*/__pycache__/*') doc/plan.rst

.PHONY: sources

sources: $(PATCHED)

$(PATCHED): $(call stamps,$(FROZEN_SOURCES) $(PATCHES) $(CASES))
	@mkdir -p $(LOGS)
	rm -rf $(SOURCE) $@
	mkdir -p $(SOURCE)/doc
	cp -rp rtl tb model tests constraints $(SOURCE)/
	cp -p doc/plan.rst $(SOURCE)/doc/
	for patch in $(PATCHES); do \
		patch -d $(SOURCE) -p1 --forward --no-backup-if-mismatch --batch -i $(abspath $$patch) || exit 1; \
	done
	for cases in $(CASES); do \
		(cd $(SOURCE) && $(abspath .)/$$cases) || exit 1; \
	done
	@touch $@

eco/%.patch:
	@echo "$@ is missing"; exit 1

# The copied files are kept: make would otherwise delete them after the build as intermediate files.
$(SOURCE)/%: $(PATCHED) ;
.PRECIOUS: $(SOURCE)/%

# FLOORPLAN
# The framing revision takes the base's floorplan, grid and pins instead (flow/framing.mk).
ifeq ($(VARIANT),framing)
include flow/framing.mk
else
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(call stamps,flow/floorplan.tcl) $(FLOW)
	$(call stage,2_1_floorplan,NETLIST=$< OUT=$@ openroad -no_init -exit flow/floorplan.tcl)

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb $(call stamps,flow/pdn.tcl) $(FLOW)
	$(call stage,2_2_pdn,IN=$< OUT=$@ openroad -no_init -exit flow/pdn.tcl)
endif

# PLACEMENT
io_place: $(BUILD)/3_1_io.odb
global_place: $(BUILD)/3_2_global.odb
resize: $(BUILD)/3_3_resized.odb
detail_place: $(PLACED)
place: $(PLACED) $(REPORTS)/placed.png

$(BUILD)/3_1_io.odb: $(BUILD)/2_2_pdn.odb $(call stamps,flow/io_place.tcl) $(FLOW)
	$(call stage,3_1_io,IN=$< OUT=$@ openroad -no_init -exit flow/io_place.tcl)

$(BUILD)/3_2_global.odb: $(BUILD)/3_1_io.odb $(call stamps,flow/global_place.tcl) $(FLOW)
	$(call stage,3_2_global,IN=$< OUT=$@ openroad -no_init -exit flow/global_place.tcl)

$(BUILD)/3_3_resized.odb: $(BUILD)/3_2_global.odb $(call stamps,flow/resize.tcl) $(FLOW)
	$(call stage,3_3_resize,IN=$< OUT=$@ openroad -no_init -exit flow/resize.tcl)

$(PLACED): $(BUILD)/3_3_resized.odb $(call stamps,flow/detail_place.tcl) $(FLOW)
	$(call stage,3_4_detail,IN=$< OUT=$@ openroad -no_init -exit flow/detail_place.tcl)
	@cat $(REPORTS)/place_summary.txt

# Clock tree, routing and the GDS follow as 4_cts, 5_route and 6_final, each reading the stage before.

# PICTURES
image: $(REPORTS)/placed.png

$(REPORTS)/placed.png: $(PLACED) $(call stamps,flow/image.tcl)
	$(call stage,image,IN=$< BOXES=$(REPORTS)/placed_boxes.txt OUT=$@ openroad -no_init -exit flow/image.tcl)

# Sign-off's power.sources: the ends of the met5 straps on the west and east edges.
feed-points: $(BUILD)/2_2_pdn.odb
	@IN=$< openroad -no_init -exit flow/feed_points.tcl | grep -v '^\[INFO\|^OpenROAD\|^Features\|license'

# CHECKS
check-floorplan: $(PLACED)
	$(call stage,check_floorplan,IN=$< openroad -no_init -exit flow/check_floorplan.tcl)
	@cat $(REPORTS)/check_floorplan.txt

early: $(PLACED)
	$(call stage,signoff_early,signoff run $(CONFIG) --early $(PLACED))
	@tail -3 $(LOGS)/signoff_early.log

design-checks: $(PATCHED)
	$(call stage,signoff_front,signoff run $(CONFIG) --only $(FRONT_CHECKS))
	@tail -3 $(LOGS)/signoff_front.log

reset-tree: $(PATCHED)
	$(call stage,reset_tree,tests/reset_tree.sh)
	@cat $(LOGS)/reset_tree.log

# CI
# Sign-off's front checks (lock, design, bench, mutants, coverage) run beside the flow through placement; the reset
# structure check, the early constraint check and the floorplan check follow. The framing revision's front checks,
# reset structure and flow through global placement run beside the base's, once the base has placed its pins.
ci:
	@mkdir -p $(LOGS) $(FRAMING_BUILD)/logs
	@rm -f $(LOGS)/times.txt $(FRAMING_BUILD)/logs/times.txt
	$(MAKE) --no-print-directory io_place
	$(MAKE) --no-print-directory -j4 design-checks detail_place framing-ci
	$(MAKE) --no-print-directory reset-tree
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	@cat $(LOGS)/times.txt
	@echo "framing:"
	@cat $(FRAMING_BUILD)/logs/times.txt

framing-ci:
	$(MAKE) --no-print-directory VARIANT=framing design-checks reset-tree global_place

clean:
	rm -rf $(BUILD)

# Scan stitching, clock tree, routing and the GDS.
-include flow/backend.mk

# PROOFS
# Equivalence proofs of the surviving mutants in signoff/pending, with SymbiYosys (tests/proofs/run.sh). make proofs
# fails if a proof fails or stays undecided; make proofs-negative runs the same proofs on changes that do differ, and
# fails unless each of them fails. Both read the framing revision's copied sources and write under build/proofs.
.PHONY: proofs proofs-negative

proofs proofs-negative:
	@$(MAKE) --no-print-directory VARIANT=framing sources > /dev/null
	tests/proofs/run.sh $(if $(filter proofs-negative,$@),--negative)
