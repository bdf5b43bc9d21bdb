# PATCHED SOURCES
# The frozen base's sources are copied and the framing patches applied in order. A missing patch or a rejected
# hunk stops the build. The case generator eco/framing/gen_cases.sh, where there is one, then runs inside the copy.
# The copy is made again when a source's or a patch's content changes; the stages read the copied files' stamps,
# so a copy made again for a change to the documents or tests alone sends the framing revision through no stage.
FRAMING_PATCHES = eco/framing/rtl.patch eco/framing/bench.patch
FRAMING_CASES = $(wildcard eco/framing/gen_cases.sh)
BASE_SOURCES = $(shell find rtl tb model tests constraints -type f -not -path '*/__pycache__/*') doc/plan.rst

.PHONY: sources

sources: $(PATCHED)

$(PATCHED): $(call stamps,$(BASE_SOURCES) $(FRAMING_PATCHES) $(FRAMING_CASES))
	@mkdir -p $(LOGS)
	rm -rf $(SOURCE) $@
	mkdir -p $(SOURCE)/doc
	cp -rp rtl tb model tests constraints $(SOURCE)/
	cp -p doc/plan.rst $(SOURCE)/doc/
	for patch in $(FRAMING_PATCHES); do \
		patch -d $(SOURCE) -p1 --forward --no-backup-if-mismatch --batch -i $(abspath $$patch) || exit 1; \
	done
	$(if $(FRAMING_CASES),cd $(SOURCE) && $(abspath $(FRAMING_CASES)))
	@touch $@

eco/framing/%.patch:
	@echo "$@ is missing"; exit 1

# The copied files are kept: make would otherwise delete them after the build as intermediate files.
$(SOURCE)/%: $(PATCHED) ;
.PRECIOUS: $(SOURCE)/%

# FLOORPLAN FROM THE BASE
# Outline, rows, macros, grid and pins are the base's after its pin placement. The stages from pin placement on
# are the base's own scripts, and the pins stay fixed through them.
floorplan pdn: $(BUILD)/2_2_pdn.odb

$(BUILD)/2_2_pdn.odb: $(BASE_BUILD)/3_1_io.odb $(BUILD)/1_synth.v $(call stamps,flow/framing_floorplan.tcl) $(FLOW)
	$(call stage,2_framing,BASE=$< NETLIST=$(BUILD)/1_synth.v OUT=$@ openroad -no_init -exit flow/framing_floorplan.tcl)

# The base's own make decides whether its database is up to date.
$(BASE_BUILD)/3_1_io.odb: FORCE
	@$(MAKE) --no-print-directory VARIANT=base io_place

