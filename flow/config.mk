# Flow settings of pcc, by stage

# design and kit
export TOP := pcc
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SETRC_FILE := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE := $(PLATFORM_DIR)/make_tracks.tcl
export CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
export RC_RULES_MAX := $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
export RC_RULES_MIN := $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
export HISTORY_MACRO := sky130_sram_1kbyte_1rw1r_8x1024_8
export COEF_MACRO := sky130_sram_1kbyte_1rw1r_32x256_8
export THREADS := 8

# Cells that the kit marks unusable for a plain digital block (probe,
# bleeder, keep-alive and isolation cells).
#
# The smallest o21ai and and2 break npc.2 (0.27 um) when they stand one site
# apart, which the placer allows, so we leave both out.
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0

# constraints
export FUNC_SDC := constraints/func.sdc

# floorplan
# The outline was fixed at RTL freeze (the design specification's Floorplan
# section): 58% of the core for the frozen RTL's cells and macros.
export DIE_AREA := 0 0 2414.08 2108.00
export CORE_AREA := 10.12 10.88 2403.96 2097.12
export MACRO_CHANNEL := 60
export MACRO_HALO := 4
export SITE := unithd
export TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE := 14
export TIE_CELL := sky130_fd_sc_hd__conb_1
export PIN_PLACEMENT := flow/pins.tcl
export PIN_HOR_LAYER := met3
export PIN_VER_LAYER := met2
export MIN_ROUTING_LAYER := met1
export MAX_ROUTING_LAYER := met4

# power grid
export POWER_NET := VDD
export GROUND_NET := VSS
export RAIL_WIDTH := 0.48
export MET4_STRAP_WIDTH := 1.6
export MET4_STRAP_PITCH := 54.4
export MET5_STRAP_WIDTH := 3.2
export MET5_STRAP_PITCH := 54.4

# scan
export SCAN_ENABLE_PORT := scan_en

# placement
export PLACE_DENSITY := 0.55
export PLACE_SEED := 1

# scan stitching
export SCAN_CHAINS := 8
export SCAN_PORT_BUFFER := sky130_fd_sc_hd__buf_2

# clock tree and timing repair behind it (the design specification's
# Clock tree section derives these)
export CTS_BUFFERS := sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 \
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
export CTS_ROOT_BUFFER := sky130_fd_sc_hd__clkbuf_16
export CTS_HUB_BUFFER := sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SKEW := 0.45
export CTS_MAX_SINK_SLEW := 0.24
export CTS_CLUSTER_SIZE := 64
export CTS_CLUSTER_DIAMETER := 200
export CTS_TRUNK_LAYERS := met3 met4
export SETUP_MARGIN := 0.05
export HOLD_MARGIN := 0.1

# global route
# The tree's repair times on placement estimates, which gave the deepest smp
# paths (20 to 26 levels) 0.39 ns more than extraction did. Repair after
# global route aims for that loss, so that those paths get their cells back.
export GRT_SETUP_MARGIN := 0.35

# ECO on the routed database
# A clock leaf whose sinks arrive more than the threshold ahead of the smp
# family's median at ss, once extracted, gets a buffer of one of the trim
# cells on its input.
export CLOCK_TRIM_THRESHOLD := 0.12
export CLOCK_TRIM_CELLS := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 \
  sky130_fd_sc_hd__clkdlybuf4s15_1

# routing
export DIODE_CELL := sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN := 30
export ROUTE_SEED := 0

# finishing
export FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 \
  sky130_fd_sc_hd__fill_8
export KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
export GDS_FILES := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(MACROS:%=$(SRAM_DIR)/gds/%.gds)
