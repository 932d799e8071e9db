# ============================================================================
# config.mk
# Flow settings of cqw by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and machine
# ----------------------------------------------------------------------------

export DESIGN               = cqw
export TOP                  = cqw_top
export THREADS              = 6
export BUILD_DIR            = build/$(DESIGN)

# ----------------------------------------------------------------------------
# Kit and views
# ----------------------------------------------------------------------------

FLOW_HOME                   ?= /opt/orfs/flow
export KIT_DIR              = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR                 = $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR                 = $(KIT_DIR)/lef

# The sensor's abstract and timing model
export SENSOR_VIEWS         ?= views

SRAM_MACROS                 = fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 \
                              fakeram_256x64 fakeram7_256x32 fakeram7_64x256

export TECH_LEF             = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS            = $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                              $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS           = $(foreach macro,$(SRAM_MACROS),$(KIT_LEF_DIR)/$(macro).lef) \
                              $(SENSOR_VIEWS)/thermal_sensor.lef

# Slow corner, LVT first so that it gives the units and the flops
cell_libs                   = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                              $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                              $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                              $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                              $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
export SLOW_CELL_LIBS       = $(call cell_libs,LVT) $(call cell_libs,SLVT)
export SLOW_MACRO_LIBS      = $(foreach macro,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(macro).lib) \
                              $(SENSOR_VIEWS)/thermal_sensor_ss.lib

# Fast corner for hold. The SRAMs have one typical view, which serves both.
export FAST_CELL_LIBS       = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
export FAST_MACRO_LIBS      = $(foreach macro,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(macro).lib) \
                              $(SENSOR_VIEWS)/thermal_sensor_ff.lib

# Typical corner, for the hand-off timing model only
export TYPICAL_CELL_LIBS    = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
export TYPICAL_MACRO_LIBS   = $(foreach macro,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(macro).lib) \
                              $(SENSOR_VIEWS)/thermal_sensor_tt.lib

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export RTL_SOURCES          ?= $(sort $(wildcard rtl/*.sv))
export FUNC_SDC             = constraints/func.sdc
export SHIFT_SDC            = constraints/shift.sdc
export SDC_INCLUDE_DIRS     = /opt/signoff

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline holds the placed cells with their scan flops and taps and the
# macros (39,450 um2 at NUM_QUEUES 128) at 52% utilization in a 6:1 strip:
# 112.86 um (418 rows) by 672.3 um. The height leaves an 18.6 um channel
# between the two staging banks. The region bounds in x are given for a
# 620 um core and scale with the width.
export CORE_WIDTH           = 672.3
export CORE_MARGIN          = 1.08
export REGION_WIDTH         = 620
export PLACE_SITE           = asap7sc7p5t
export UTILIZATION_TARGET   = 52
export UTILIZATION_TOLERANCE= 3

export STAGING_REGION       = 50 185
export SENSOR_REGION        = 197 217
export TRAFFIC_REGION       = 225 330
export ENCODER_REGION       = 330 385
export STORE_REGION         = 385 600

export STAGING_CHANNEL      = 18.6
export MACRO_HALO           = 2
export MACRO_EDGE_MIN       = 14
export SENSOR_HALO          = 4
export SENSOR_INSTANCE      = u_sensor
export SENSOR_MASTER        = thermal_sensor
export SENSOR_TOLERANCE     = 0.5

# Macro groups: master and instance pattern. Traffic-control columns are
# filled west to east in this order.
export STAGING_MACROS       = fakeram7_64x256 u_payload.*
export STORE_MACROS         = fakeram_256x128 u_cstore.*
export TRAFFIC_MACROS       = fakeregfile_128x64 u_counters.* \
                              fakeram7_256x34 u_order.* \
                              fakeram_256x64 u_release.* \
                              fakeram7_256x32 u_order.*

# M5 strip kept clear at the west pin edge of these macros: master,
# pattern, and its reach outside and inside the edge in um
export PIN_STRIP            = fakeregfile_128x64 u_counters.* 0.036 0.1

# The lane with the queue and arm bits is the highest, nearest traffic control.
export STORE_LANE_ORDER     = decreasing

# Least gap in um between neighbouring store pairs: abutted at 0.02 um,
# their M4 obstructions broke the 0.072 um wide-metal spacing (r10).
export STORE_GAP            = 0.108

# The core reset port and its layer on the north edge
export RESET_PIN            = rst_n M7

export PIN_MIN_TRACKS       = 3
export PIN_LAYER_NS         = M5
export PIN_LAYER_WEST       = M4
export TAP_DISTANCE         = 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export POWER_NET            = VDD
export GROUND_NET           = VSS
export SENSOR_POWER_NET     = VDD_SENSOR
export PAD_PITCH            = 50
export PAD_SIZE             = 12
export MESH_PITCH           = 12.5

# Least gap in um between a core strap on M2 to M7 and the sensor's
# obstruction, above the 0.072 um wide-metal spacing
export SENSOR_STRAP_CLEARANCE = 0.1

# Macro power for the drop estimate, in mW
export MACRO_POWER          = fakeram_256x128 3.0 fakeram7_64x256 3.0 fakeram7_256x34 1.5 \
                              fakeregfile_128x64 1.5 fakeram_256x64 1.5 fakeram7_256x32 1.5 \
                              thermal_sensor 1.5

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

# Signals may use M1 to M7, where M1 carries the cells' pins, so the router
# starts on M2. M8 and M9 carry supply only.
export SIGNAL_LAYERS        = M2-M7
export CLOCK_LAYERS         = M4-M7
export POWER_LAYERS         = M8 M9
export PLACE_DENSITY        = 0.62

# Cells with eight inputs and one output in 11 sites. A cluster of 101 of
# them in a 9 x 8 um box, the slot read multiplexer south of the sensor,
# left 84 router violations on M2 to M6 (run r08), so each keeps one site
# free to either side in detailed placement.
export PADDED_CELLS         = AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL AO332x2_ASAP7_75t_L \
                              AO332x2_ASAP7_75t_SL OA332x1_ASAP7_75t_L OA332x1_ASAP7_75t_SL \
                              OA332x2_ASAP7_75t_L OA332x2_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS          = 8
export SCAN_FLOP            = DFFHQNx1_ASAP7_75t_L
export SCAN_CELL            = SDFHx1_ASAP7_75t_L
export LOCKUP_CELL          = DLLx1_ASAP7_75t_L

# The reset synchronizers' cleared stages stay plain flip-flops, off the
# chains.
export SCAN_EXCLUDE         = *reset*.stage1_n* *reset*.stage2_n*

# A chain must not end, or turn to a lockup latch, at a synchronizer's
# first stage.
export SCAN_NOT_LAST        = *u_sync*.stage1*

# The chain ends reach scan_out through a gate with scan_en and a port
# buffer.
export SCAN_OUT_GATE        = AND2x2_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Scan enable tree: leaf buffer and its loads, trunk buffer, column width
# in um. A leaf drives 24 scan enables of 1.05 fF and about 15 fF of wire
# (40 fF) for a slew near 60 ps at SS; a trunk buffer drives its column's
# 25 to 30 leaves over the 113 um height and the next trunk 24 um east
# (about 60 fF). Both stay far inside the 320 ps limit, so the difference
# between the flow's wire estimate and sign-off's extraction cannot reach it.
export SCAN_ENABLE_LEAF     = BUFx4_ASAP7_75t_L 24
export SCAN_ENABLE_TRUNK    = BUFx12f_ASAP7_75t_L
export SCAN_ENABLE_COLUMN   = 24

# ----------------------------------------------------------------------------
# Clock tree and post-tree repair
# ----------------------------------------------------------------------------

export DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*

# The trunk is sized on M5 resistance with BUFx12 stages about 60 um apart.
export CTS_WIRE_LAYER       = M5
export CTS_ROOT_BUFFER      = BUFx12_ASAP7_75t_L
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_BUFFER_DISTANCE  = 60
export CTS_MAX_SKEW         = 40

# ctl_clk and sns_clk are delayed at their roots to meet clk within the
# tolerance, in ps.
export CTS_BALANCE_CLOCKS   = ctl_clk sns_clk
export CTS_BALANCE_BUFFER   = BUFx2_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE= 8
export CTS_BALANCE_STAGES   = 24

# Margins in ps. Hold is repaired at the fast corner with room for the
# difference between the placement estimate and extracted wires.
export SETUP_MARGIN         = 0
export HOLD_MARGIN          = 5
export HOLD_BUFFER_PERCENT  = 40

# Slew repair keeps 30% in hand. Sign-off's extraction put 142 pins of the
# scan enable tree up to 13% over the limit where the flow's own estimate
# after routing had them inside it.
export SLEW_MARGIN          = 30

# Repair on the routed layout's extracted wires. The flow's extraction put
# pins up to 1% over the slew limit after routing (r11); sign-off's differs
# from it by a few percent, so 10% is kept in hand there, and hold keeps
# the margin of the earlier repairs.
export ECO_SLEW_MARGIN      = 10
export ECO_HOLD_MARGIN      = 5

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router. At the stock 0.25 on every layer the first global route ended
# with 460 tracks of overflow, 372 of them on the horizontal layers M4 and
# M6, which carry the strip's east-west traffic over and between the
# staging macros. Those two keep 0.1, and M2 keeps the most for pin access.
export ROUTE_ADJUSTMENTS    = M2 0.25 M3 0.2 M4 0.1 M5 0.2 M6 0.1 M7 0.2
export ROUTE_ITERATIONS     = 64

# Each threshold flavour needs fill of its own implant.
fill_cells                  = FILLERxp5_ASAP7_75t_$(1) FILLER_ASAP7_75t_$(1) DECAPx1_ASAP7_75t_$(1) \
                              DECAPx2_ASAP7_75t_$(1) DECAPx4_ASAP7_75t_$(1) DECAPx6_ASAP7_75t_$(1) \
                              DECAPx10_ASAP7_75t_$(1)
export FILL_CELLS           = $(call fill_cells,L) $(call fill_cells,SL)
export EXTRACTION_RULES     = $(KIT_DIR)/rcx_patterns.rules
export TAP_CELL             = TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The platform's layer map keeps the cells as instances. The fakerams ship no
# layout and the sensor is a black box, so their cells stay empty.
export CELL_GDS             = $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                              $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_LAYER_MAP        = $(KIT_DIR)/KLayout/asap7.lyt
export GDS_ALLOW_EMPTY      = fake* $(SENSOR_MASTER)
PYTHON_EXE                  ?= python3
