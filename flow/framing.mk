# FLOORPLAN FROM THE BASE
# Outline, rows, macros, grid and pins are the base's after its pin placement. The stages from pin placement on
# are the base's own scripts, and the pins stay fixed through them.
floorplan pdn: $(BUILD)/2_2_pdn.odb

$(BUILD)/2_2_pdn.odb: $(BASE_BUILD)/3_1_io.odb $(BUILD)/1_synth.v $(call stamps,flow/framing_floorplan.tcl) $(FLOW)
	$(call stage,2_framing,BASE=$< NETLIST=$(BUILD)/1_synth.v OUT=$@ openroad -no_init -exit flow/framing_floorplan.tcl)

# The base's own make decides whether its database is up to date.
$(BASE_BUILD)/3_1_io.odb: FORCE
	@$(MAKE) --no-print-directory VARIANT=base io_place

