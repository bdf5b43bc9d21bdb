# OUTLINE
# Fixed at RTL freeze: 42% utilization of the placed base netlist at 1.6:1 (plan, Floorplan).
set core_width 3225.0
set core_height 2016.0
set core_margin 10.0
set utilisation_band {38.0 46.0}   ;# around the 42% that fixes the outline

# MACROS
# Wrappers from west to east, with the orientation of each macro.
set south_row {
    u_core.u_buf0   R0
    u_core.u_buf1   R0
    u_core.u_points R0
    u_enh.u_points  R0
}
set north_row {
    u_enh.u_buf0    MX
    u_enh.u_buf1    MX
    u_cti.u_fifo_wr R0
    u_cti.u_fifo_rd MX
}
set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_cell u_macro
set macro_gap 60.0
set buffer_gap 120.0           ;# between a chain's two buffers
set gap_blockage_density 25    ;# percent, in the gaps between macros
set gap_blockage_reach 20.0    ;# past the row into the bands
set macro_keepout 60.0
set south_band 340.0           ;# core encoder and csr below the south row
set north_band 340.0           ;# enhanced encoder and DDR master above the north row

# Macro tops sit 0.8 um above a multiple of 6.9 um, which routed in the kit.
set macro_grid 6.9
set macro_grid_offset 0.8
set macro_halo 4.0

# CHANNEL AND RESERVE
# The capture bus crosses on met3 through a channel without rows, so rail vias leave its tracks free.
set channel_height 150.0
set island_count 3              ;# between the end islands
set island_width 40.0
set end_island_width 60.0
set reserve_width 320.0
set reserve_height 312.5
set reserve_inset 20.0

# PINS
set pin_layer_horizontal met3
set pin_layer_vertical met2
set channel_pin_margin 40.0   ;# capture bus pins reach this far past the channel
set pin_groups {
    west  {pkt_*}                          pkt
    west  {cap_in_*}                       channel
    east  {cap_out_*}                      channel
    east  {cell_*}                         cell
    north {ddr_*}                          fifo
    south {csr_*}                          points
    south {clk ctrl_clk rst_n ctrl_rst_n test_mode scan_en} clock
    south {scan_in* scan_out*}             core
}

# SCAN
set scan_twins {
    sky130_fd_sc_hd__dfxtp_1  sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfrtp_1  sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfstp_1  sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
}

# TAPS
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set row_min_width 14.0

# POWER GRID
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6

# PLACEMENT
set place_density 0.25
set tie_master sky130_fd_sc_hd__conb_1
set port_buffer sky130_fd_sc_hd__buf_4
set held_inputs {scan_en test_mode}
set reweight_overflow 64          ;# one timing-driven pass, to keep the run short

# Units whose registers are held in their band for a second global placement, and the band: the west band
# beside the south row, the north band over the enhanced buffers' write ports, or the reserve. With the enhanced LDPC
# encoder held in the north band as well, trial 5's global route overflowed there (674).
set placement_anchors {
    u_enh.u_outer  west
}
# The framing revision's framers go into the reserve kept free for them at the south-west corner. Holding its
# table lookups in the band between the south row and the channel as well (trial 7) congested that band: the
# setup repair on the global routes ended at -2.399 ns, against -0.415 ns without.
if {[info exists ::env(RESERVE)] && $::env(RESERVE) eq "open"} {
    lappend placement_anchors u_*.u_framer reserve
}

# ELECTRICAL REPAIR
# Release-3 left 1,650 pins on 199 nets over the 1.5 ns slew limit at ss after extraction. 33 of the nets
# spanned over 1 mm, up to 2.4 mm, and most of the rest had small drivers that the estimate had passed.
# Nets are bounded in length from placement on, and every repair keeps a margin under the limits for the
# extraction that follows its estimate, and for sign-off's, which reads about 11% above the kit's rules.
set max_wire_length 800.0   ;# um
# Release-4 still left 257 pins over the slew limit at ss, up to 1.98 ns, on nets whose diodes went in after
# routing, and 16 over capacitance, up to 32% over: the margins leave room for both.
set repair_slew_margin 50   ;# percent
set repair_cap_margin 40    ;# percent

# CONSTRAINTS
set asynchronous_inputs {rst_n ctrl_rst_n}
set unstitched_pins {*/SCD */SCE}   ;# until the chains are stitched

# ROUTING
set min_routing_layer met1
set max_routing_layer met5
set min_clock_layer met3
set detailed_route_passes 10   ;# bound on the router's passes, so a layout that does not converge still ends

# REPAIR ON THE GLOBAL ROUTES AND IN THE ECO
# Trial 6's setup repair stopped at a bound of 5 passes with -0.043 ns left on superpos's select fanout, and
# its hold repair's +0.051 ns on the input ports fell to -0.087 ns after legalisation and the incremental route.
set repair_setup_passes 10
set repair_setup_margin 0.3    ;# ns, release-4 lost 0.32 ns from the global routes to extraction
set repair_hold_margin 0.15
set repair_route_iterations 10   ;# congestion iterations of each incremental route

# ECO ON THE ROUTED DATABASE
# The routes are extracted with the kit's rules for each corner's process: release-4's routes read -1.290 ns
# of setup at ss with the flow's single set of rules and -1.663 ns at sign-off, which uses the kit's maximum
# rules at ss.
set extraction_rules [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set eco_electrical_repair 0 ;# repair_design on the extracted routes, see flow/eco.tcl; the driver step serves instead
set eco_timing_repair 1     ;# setup and hold on the extracted routes after the electrical repair, see flow/eco.tcl
set eco_timing_rounds 3     ;# each from the routes of the one before, ending early once nothing misses
set eco_antenna_rounds 5    ;# antenna repairs, each followed by a detailed route; release-5's framing had 2 left after 3
set eco_access_retries 3    ;# routes again, in a new session, after DRT-1231 with the stopped nets cleared
