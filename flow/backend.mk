SCANNED = $(BUILD)/4_1_scan.odb
CLOCKED = $(BUILD)/4_2_cts.odb
GROUTED = $(BUILD)/5_1_groute.odb
ROUTED = $(BUILD)/5_2_route.odb
REPAIRED = $(BUILD)/5_3_eco.odb
ANTENNAS = $(BUILD)/5_4_antenna.odb
FINAL = $(BUILD)/6_final.odb
SPEF = $(BUILD)/6_final.spef
GDS = $(BUILD)/6_final.gds
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_FLAGS ?=   # --record renews runs/signoff.csv

.PHONY: scan cts groute route eco final gds backend handoff handoff-all scan-shift reset-sim clock-report path-classes final-floorplan \
	signoff signoff-base signoff-framing revision-signoff own-checks

backend: $(GDS) $(REPORTS)/routed.png

# SCAN
scan: $(SCANNED)

$(SCANNED): $(PLACED) $(call stamps,flow/scan_stitch.tcl) $(FLOW)
	$(call stage,4_1_scan,IN=$< OUT=$@ openroad -no_init -exit flow/scan_stitch.tcl)
	@head -8 $(REPORTS)/scan_chains.txt
	@cat $(REPORTS)/scan_summary.txt

# CLOCK TREE
cts: $(CLOCKED)

$(CLOCKED): $(SCANNED) $(call stamps,flow/cts.tcl) $(FLOW)
	$(call stage,4_2_cts,IN=$< OUT=$@ openroad -no_init -exit flow/cts.tcl)
	@cat $(REPORTS)/cts_clocks.txt $(REPORTS)/cts_summary.txt

# ROUTING
groute: $(GROUTED)
route: $(ROUTED)

$(GROUTED): $(CLOCKED) $(call stamps,flow/route.tcl) $(FLOW)
	$(call stage,5_1_groute,ROUTE_STEP=global IN=$< OUT=$@ openroad -no_init -exit flow/route.tcl)
	@cat $(REPORTS)/groute_summary.txt

$(ROUTED): $(GROUTED) $(call stamps,flow/route.tcl) $(FLOW)
	$(call stage,5_2_route,ROUTE_STEP=detailed IN=$< OUT=$@ openroad -no_init -exit flow/route.tcl)
	@grep -c "^violation type" $(REPORTS)/route_drc.rpt || true

# ECO ON THE ROUTED DATABASE
eco: $(REPAIRED)

$(REPAIRED): $(ROUTED) $(call stamps,flow/eco.sh flow/eco.tcl flow/extract.tcl) $(FLOW)
	$(call stage,5_3_eco,IN=$< OUT=$@ flow/eco.sh)
	@cat $(REPORTS)/eco_summary.txt

# Nets that the ECO's antenna rounds leave over the rule, routed again on met4 and met5.
$(ANTENNAS): $(REPAIRED) $(call stamps,flow/antenna_layers.tcl) $(FLOW)
	$(call stage,5_4_antenna,IN=$< OUT=$@ openroad -no_init -exit flow/antenna_layers.tcl)
	@cat $(REPORTS)/antenna_layers.txt

# FINAL DATABASE, DEF AND NETLIST
final: $(FINAL)

$(FINAL) $(SPEF) &: $(ANTENNAS) $(call stamps,flow/final.tcl) $(FLOW)
	$(call stage,6_final,IN=$< OUT=$(FINAL) DEF=$(BUILD)/6_final.def NETLIST=$(BUILD)/6_final.v SPEF=$(SPEF) openroad -no_init -exit flow/final.tcl)
	@cat $(REPORTS)/final_summary.txt

# GDS AND PICTURE
gds: $(GDS)

$(GDS) $(REPORTS)/routed.png &: $(FINAL) $(call stamps,flow/gds.py)
	$(call stage,6_gds,DEF=$(BUILD)/6_final.def OUT=$(GDS) IMAGE=$(REPORTS)/routed.png klayout -zz -r flow/gds.py)

# HAND-OFF VIEWS
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
HANDOFF_FILES = $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_supplies.v $(TOP)_func.sdc $(TOP)_shift.sdc \
	$(HANDOFF_CORNERS:%=$(TOP)_%.spef) $(HANDOFF_CORNERS:%=$(TOP)_%.lib)
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
REVISIONS = base framing

handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@cd $(HANDOFF) && { printf '%-36s %12s\n' file bytes; stat -c '%-36n %12s' $(HANDOFF_FILES); } > $(@F)
	@cat $@

$(HANDOFF)/$(TOP).gds: $(GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

# One SPEF a corner, from the kit's extraction rules for that corner's process.
$(HANDOFF)/$(TOP)_$(SLOW_CORNER).spef: RULES = $(RCX_RULES).max.calibre
$(HANDOFF)/$(TOP)_$(TYPICAL_CORNER).spef: RULES = $(RCX_RULES).nom.calibre
$(HANDOFF)/$(TOP)_$(FAST_CORNER).spef: RULES = $(RCX_RULES).min.calibre

$(HANDOFF)/$(TOP)_%.spef: $(FINAL) $(call stamps,flow/extract.tcl)
	@mkdir -p $(HANDOFF)
	$(call stage,handoff_extract_$*,IN=$< SPEF=$@ RULES=$(RULES) openroad -threads $(THREADS) -no_init -exit flow/extract.tcl)

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_supplies.v &: $(FINAL) $(call stamps,flow/handoff_layout.tcl)
	@mkdir -p $(HANDOFF)
	$(call stage,handoff_layout,IN=$< LEF=$(HANDOFF)/$(TOP).lef NETLIST=$(HANDOFF)/$(TOP).v \
		SUPPLY_NETLIST=$(HANDOFF)/$(TOP)_supplies.v openroad -threads $(THREADS) -no_init -exit flow/handoff_layout.tcl)

# One SDC a mode, written out so that it reads without the sign-off command's helper.
$(HANDOFF)/$(TOP)_%.sdc: $(STAMPS)/constraints/%.sdc.sha $(FINAL) $(HANDOFF)/$(TOP)_$(SLOW_CORNER).spef $(call stamps,flow/handoff_sdc.tcl) $(FLOW) \
		$(KIT_COPY)/views.done
	$(call stage,handoff_sdc_$*,CORNERS=slow IN=$(FINAL) SPEF=$(HANDOFF)/$(TOP)_$(SLOW_CORNER).spef SDC=constraints/$*.sdc SDC_OUT=$@ \
		openroad -no_init -exit flow/handoff_sdc.tcl)

# Functional-mode models, one session a corner with only its Liberty loaded, because with several corners in one
# session the fast model takes the slow clock-to-output. The writer counts the clock port's driving cell into the
# clock insertion (40 ps at ff), which would hide hold at the top, so the models read a copy of the SDC without it.
$(BUILD)/timing_model.sdc: $(call stamps,$(SDC))
	grep -v '^set_driving_cell' $(SDC) > $@

$(HANDOFF)/$(TOP)_$(SLOW_CORNER).lib: CORNER = slow
$(HANDOFF)/$(TOP)_$(TYPICAL_CORNER).lib: CORNER = typical
$(HANDOFF)/$(TOP)_$(FAST_CORNER).lib: CORNER = fast

$(HANDOFF)/$(TOP)_%.lib: $(FINAL) $(HANDOFF)/$(TOP)_%.spef $(BUILD)/timing_model.sdc $(call stamps,flow/handoff_model.tcl) $(FLOW) \
		$(KIT_COPY)/views.done
	$(call stage,handoff_model_$*,CORNERS=$(CORNER) IN=$(FINAL) SPEF=$(HANDOFF)/$(TOP)_$*.spef SDC=$(BUILD)/timing_model.sdc \
		LIBRARY=$(TOP)_$* LIBERTY=$@ openroad -no_init -exit flow/handoff_model.tcl)

# Both revisions. The framing revision is built on the base's final database, into its own folder.
handoff-all:
	@for revision in $(REVISIONS); do \
		if [ ! -f build/$(TOP)-$$revision/6_final.odb ]; then \
			echo "$$revision: no final database in build/$(TOP)-$$revision"; exit 1; \
		fi; \
		$(MAKE) --no-print-directory handoff VARIANT=$$revision || exit 1; \
	done

# OWN CHECKS ON THE FINAL DATABASE
scan-shift: $(FINAL)
	tests/scan_shift.sh $(BUILD)/6_final.v $(REPORTS)/scan_chains.txt

reset-sim: $(PATCHED)
	$(RESET_SIM)

clock-report: $(FINAL) $(SPEF)
	CLOCK_REPORT_OUT=$(REPORTS)/clock_report tests/clock_report.sh $(FINAL) $(SPEF)

# Worst setup paths at ss, classed by their main cause.
path-classes: $(FINAL) $(SPEF) $(SDC) $(KIT_COPY)/views.done
	$(call stage,path_classes,CORNERS=slow DB=$(FINAL) SPEF=$(SPEF) OUT=$(REPORTS)/path_classes.txt \
		openroad -no_init -exit flow/path_classes.tcl)
	@cat $(REPORTS)/path_classes.txt

final-floorplan: $(FINAL)
	$(call stage,check_final,IN=$(FINAL) openroad -no_init -exit flow/check_floorplan.tcl)
	@cat $(REPORTS)/check_floorplan.txt

# SIGN-OFF
# Both revisions from a clean checkout, then the sign-off command in both modes and the project's own scripts on
# each. The framing revision starts from the base's pins, so the base goes first that far, and the two revisions
# then run side by side at THREADS each (LAYOUT_JOBS=1 runs them one after the other where memory is short),
# each through its hand-off views and then its sign-off, so that the base's sign-off does not wait for the
# framing revision's layout. The framing revision's frozen check reads the base's final database, so its
# sign-off waits for the base's to end, pass or fail. Each step runs whatever the one before gave, and the
# target fails if any of them failed.
LAYOUT_JOBS ?= 2
BASE_DONE = $(BASE_BUILD)/signoff.done
# The longest the framing revision's sign-off waits for the base's to end, so that a base make that was stopped
# or never started fails the target instead of hanging it.
BASE_WAIT_MINUTES ?= 360

signoff:
	$(MAKE) --no-print-directory VARIANT=base io_place
	@rm -f $(BASE_DONE)
	$(MAKE) --no-print-directory -k -j$(LAYOUT_JOBS) signoff-base signoff-framing

signoff-base:
	@status=0; \
	$(MAKE) --no-print-directory VARIANT=base handoff || status=1; \
	echo "== sign-off of base"; \
	$(MAKE) --no-print-directory VARIANT=base revision-signoff || status=1; \
	touch $(BASE_DONE); \
	exit $$status

signoff-framing:
	@status=0; \
	$(MAKE) --no-print-directory VARIANT=framing handoff || status=1; \
	waited=0; \
	while [ $(LAYOUT_JOBS) -gt 1 ] && [ ! -f $(BASE_DONE) ]; do \
		if [ $$waited -ge $(BASE_WAIT_MINUTES) ]; then \
			echo "framing sign-off not run: the base's sign-off had not ended after $(BASE_WAIT_MINUTES) minutes"; exit 1; \
		fi; \
		sleep 60; waited=$$((waited + 1)); \
	done; \
	echo "== sign-off of framing"; \
	$(MAKE) --no-print-directory VARIANT=framing revision-signoff || status=1; \
	exit $$status

handoff-%:
	$(MAKE) --no-print-directory VARIANT=$* handoff

# One revision, on what its build holds: the sign-off command, then the own scripts.
revision-signoff:
	@mkdir -p $(LOGS)
	@status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log | tail -40 || true; \
	grep -q '^SIGNOFF PASS' $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Each own script has a key. A miss that stands in signoff/pending under that key and the revision
# (clock_skew_base) is reported OPEN with the row's reason and does not fail the target; a miss without a row does.
OWN_CHECKS = scan-shift/scan_shift reset-sim/reset_sim reset-tree/reset_tree clock-report/clock_skew \
	final-floorplan/final_floorplan
PENDING = signoff/pending

own-checks:
	@mkdir -p $(LOGS)
	@status=0; \
	for check in $(OWN_CHECKS); do \
		step=$${check%/*}; key=$${check#*/}_$(VARIANT); \
		reason=$$(awk -v key=$$key '$$1 == key { sub(/^[^ \t]+[ \t]+/, ""); print }' $(PENDING)); \
		if $(MAKE) --no-print-directory $$step > $(LOGS)/$$step.log 2>&1; then \
			echo "$$step PASS"; \
			if [ -n "$$reason" ]; then echo "$$step: the row $$key in $(PENDING) is no longer needed"; fi; \
		elif [ -n "$$reason" ]; then \
			echo "$$step OPEN ($$key): $$reason"; \
		else \
			status=1; echo "$$step FAIL"; \
		fi; \
		tail -12 $(LOGS)/$$step.log; \
	done; \
	exit $$status
