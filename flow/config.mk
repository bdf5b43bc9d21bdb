# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
CELL_LIBS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_CORNER ?= ss_100C_1v60
TYPICAL_CORNER ?= tt_025C_1v80
FAST_CORNER ?= ff_n40C_1v95
SRAMS ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_CORNER ?= TT_1p8V_25C

# Probe cells carry metal on every layer, and the lpflow cells belong to power domains.
DONT_USE ?= sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# RUN
THREADS ?= 8
