# DESIGN
export TOP := klodzko
export ENGINES ?= 1
export VARIANT ?= base
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# Global placement and the repair steps come out differently at another thread count, so the count is fixed.
export THREADS := 8
export SIGNOFF_CORES ?= 8

# PDK
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export STD_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
export SLOW_STD_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_MACRO_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
# Timing after synthesis reads the standard-cell Liberty that sign-off reads, the flow platform's copy of the kit
# (revision 0.1.3), and the kit's own (0.1.4) only where there is no such copy. With 0.1.4 the flow read E22's worst
# path 0.31 ns slower than sign-off on the same parasitics, and with 0.1.3 exactly as sign-off did. Synthesis keeps
# 0.1.4, so that the frozen netlist stays as it is.
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
timing_lib = $(firstword $(wildcard $(PLATFORM_LIB)/sg13g2_stdcell_$(1).lib) $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib)
export SLOW_LIBS := $(call timing_lib,slow_1p08V_125C) $(SLOW_MACRO_LIBS)
export FAST_LIBS := $(call timing_lib,fast_1p32V_m40C) \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIBS := $(call timing_lib,typ_1p20V_25C) \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
export GDS_FILES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
export KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
export KLAYOUT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# SYNTHESIS
export ABC_PERIOD_PS := 8000
export ABC_DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD_FF := 10
export ABC_SCRIPT := flow/abc_delay.script
export CLOCK_GATE_MIN_FLOPS := 8
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export SWEEP_ENGINES := 1 2 3 4

# FLOORPLAN
export UTILIZATION := 50
export NARROW_UTILIZATION := 56
export ASPECT_RATIO := 1.4
# The outline and the narrow strip as fixed at RTL freeze (die width and height, strip width, um).
export FROZEN_DIE := 2846.40 2022.30
export FROZEN_STRIP := 184.80
export CORE_MARGIN_X := 3.84
export CORE_MARGIN_Y := 3.78
export MACRO_HALO := 10
export MIN_CHANNEL := 20
export CHANNEL_DENSITY := 40
export MOUTH_DEPTH := 100
export ROOT_AREA_SIZE := 300
export ROOT_AREA_DENSITY := 70
# Units whose cells may join the channels, and the revisions in which they do.
export CHANNEL_UNITS := u_line_buffer u_boxcar
export CHANNEL_LOGIC_VARIANTS ?= base narrow
# Capture registers of the column adders split between two macro rows stand at the mouths (trial G12, off).
export CAPTURE_AT_MOUTH ?= 0
# Revisions whose partial blockages are removed after global placement.
export PLACEMENT_ONLY_BLOCKAGES ?= narrow
export TRACK_PITCH_X := 0.48
export TRACK_PITCH_Y := 0.42
export SIGNAL_LAYERS := Metal1-Metal5

# POWER GRID
export RAIL_WIDTH := 0.44
export TOP_STRAP_WIDTH := 3.0
export TOP_STRAP_PITCH := 75.6
export TOP_STRAP_OFFSET := 20
export SRAM_STRAP_WIDTH := 2.0
export SRAM_STRAP_PITCH := 30
export SRAM_STRAP_OFFSET := 10

# SCAN
export SCAN_FLOP_MAP := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 \
  sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export CLOCK_GATE_CELLS := sg13g2_slgcp_1
export SYNC_MODULE := sync_2ff
export CORE_CHAINS := 7
export CHAIN_BAND := 40

# PLACEMENT
export PLACE_DENSITY := 0.60
export PORT_BUFFER := sg13g2_buf_4
export PLACE_TIMING_DRIVEN ?= 0
export PLACE_REPAIR_TIMING ?= 1
export PLACE_REPAIR_SEQUENCE ?= unbuffer,sizeup,swap,buffer
export PLACE_MAX_PHI_COEF := 1.01
# Global placement stops at this overflow; 0.05 in place of 0.1 took the setup slack after the tree from -1.23 to -1.33 ns
# for a few fewer full bins (T2).
export PLACE_OVERFLOW ?= 0.1
# Routability-driven placement widens the cells where its own global route is crowded: after the tree -0.98 ns and
# -36.3 ns TNS, and no global-route overflow, against -1.23, -68.8 and 27 overflows without it (T3 against T1).
export PLACE_ROUTABILITY ?= 1
export CELL_PAD := 0
# Metal3 keeps more of its tracks than Metal2: the first routed runs overflowed horizontally, on Metal3 and Metal5,
# in the dense register rows along the south edge.
export ROUTING_ADJUSTMENT := Metal1 0.8 Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.15
# Global routing stops after two congestion iterations and leaves what is left to detailed routing, which
# cleared the 35 overflows of G8b. With ten a round it had not converged after 123 iterations (G8a) or 170 (G9).
export CONGESTION_ITERATIONS := 2
export IMAGE_WIDTH := 900

# CLOCK TREE AND TIMING REPAIR
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 60
# Macro sinks are the SRAM clock pins and the clock gates below the root gates. A face-to-face SRAM pair may share a
# leaf, since its two clock pins face the same channel, but no leaf reaches into a second channel (G8 clustered up to
# four SRAMs over 1,569 um).
export CTS_MACRO_CLUSTER_SIZE := 2
export CTS_MACRO_CLUSTER_DIAMETER := 200
export CTS_BUFFER_DISTANCE := 250
# The tree builder buffers the long wires from the root gates before it balances the branches, so that its latency
# estimate includes those buffers (run C7: 252 delay buffers in place of 340, latency 4.17 ns in place of 6.07).
# -balance_levels is obsolete in this OpenROAD and did nothing.
# Left to itself, the tree builder takes the root buffer for every leaf: 3,308 sg13g2_buf_16 in G13, 150,051 um2 or
# 8% of the logic region's cell area, and the largest part of the idle power. Leaves of eight sinks take
# sg13g2_buf_4 (T4: 89,229 um2 of clock buffers, a tenth fewer bins at 0.9 and more after the tree).
export CTS_OPTIONS := -repair_clock_nets -sink_clustering_buffer sg13g2_buf_4
# Clock sinks farther than this from their driving buffer get a leaf buffer near them (um).
export CLOCK_SINK_REACH := 300
export CLOCK_SINK_BUFFER := sg13g2_buf_4
# Setup repair after the tree also buffers and clones drivers: sizing and pin swaps alone left G16's tree stage at
# -0.99 ns, with the rotation engine's loop behind weak gates of fanout 6 to 8 (0.4 to 0.7 ns a stage at the slow
# corner).
export REPAIR_SETUP_SEQUENCE ?= unbuffer,sizeup,swap,buffer,clone
export REPAIR_SETUP_PASSES ?= 3
export CTS_REPAIR_SETUP ?= 1
export SETUP_MARGIN := 0.05
# A buffer from repair_design on a path with less setup slack than this is sized to its fanout.
export REPAIR_SIZE_SLACK := 0.5
export HOLD_MARGIN := 0.05
# Slew and capacitance repair aims this many percent under the Liberty limits.
export REPAIR_SLEW_MARGIN := 20
export REPAIR_CAP_MARGIN := 25
export REPAIR_DONT_USE := sg13g2_buf_1

# ROUTING AND FILL
export ANTENNA_MARGIN := 10
# Antenna repair here needs a global route without overflow (GRT-0232), so the closing stage's rounds do it.
export ROUTE_ANTENNA_REPAIR ?= 0
export ROUTE_REPAIR_HOLD ?= 0
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DROUTE_END_ITER := 10
ROUTE_OVERFLOW_LIMIT := 2000
# Detailed routing repeats exactly only at a fixed thread count.
export DROUTE_THREADS := 10

# ECO ON THE ROUTED DATABASE
# The closing stage is on by default, and the final database is written from it.
export ECO ?= 1
# Setup repair there sizes, swaps pins and rebuffers. On the first routed trial it ran without a parasitics source
# for the nets that it changed and had not finished its first pass after 20 minutes; with the global routes as that
# source it takes minutes. Each round of antenna repair on the routed wires costs another detailed route.
# Rebuffering is left out of the sequence: on G13's routed database it stopped the incremental global route with
# GRT-0183 (heap underflow, on a boxcar net); sizing and pin swaps alone took G13 from -2.82 to -1.16 ns (flow view).
export ECO_REPAIR_SETUP ?= 1
export ECO_SETUP_SEQUENCE ?= sizeup,swap
# G16 left one net over the ratio after two rounds, G19 one after three and E24 one after five (392, 27, 4, 2 and 1
# nets). The rounds stop once none is left.
export ECO_ANTENNA_ROUNDS ?= 8
# Port registers are held within this much of their mean clock arrival (sign-off allows 0.5 ns), which leaves room
# for the rerouted clock nets. Constant and asynchronous inputs and the clocks are no port paths.
export PORT_SKEW_TARGET := 0.3
export PORT_SKEW_SKIP := core_clk reg_clk core_rst_n reg_rst_n scan_mode scan_en
# E19, with 0.05 ns, missed by 0.033 ns at two register paths once their nets were routed again. At 0.2 ns, which
# the 0.13 ns between this stage's and sign-off's hold on G19's scan_in[4] path asked for, 11,344 endpoints fell
# under the margin and the repair had not ended after 20 minutes (E20's first start).
export ECO_HOLD_MARGIN := 0.1
# Endpoints that hold repair leaves under its margin get this delay cell where setup has this much to spare (ns).
export HOLD_PAD_CELL := sg13g2_dlygate4sd3_1
export HOLD_PAD_SETUP := 1.0
# SRAM outputs over three quarters of their Liberty limit of 0.064 pF on the extracted wires get a buffer (pF).
export MACRO_OUTPUT_LOAD := 0.048
export MACRO_OUTPUT_BUFFER := sg13g2_buf_4
# Margins of the closing stage's slew and capacitance repair, which estimates from global routes. After the tree
# stage's margins, G19 had two slew and one capacitance miss left, up to 6% over their limits. With these margins
# E20 mended the two slew misses, and the SRAM output u_sram_2 A_DOUT[49] stayed at 67.6 fF against 64 fF.
export ECO_SLEW_MARGIN := 35
export ECO_CAP_MARGIN := 40
# Chains of this many rebuffer cells of single fanout and more come out before the closing stage's repair.
export REBUFFER_CHAIN_MIN := 3
# The delay chains of the clock tree take this buffer in the closing stage, all but each chain's last.
export CHAIN_BUFFER := sg13g2_buf_2

# ELECTRICAL CHECK AFTER THE ANTENNA ROUNDS
# Register clock pins are held this far under sign-off's 150 ps at the typical corner (ns). A tree net with a pin
# over it hands its repeaters farther than the reach from its driver (um) to a buffer of their own.
export CLOCK_SLEW_TARGET := 0.14
export CLOCK_BRANCH_REACH := 600
export CLOCK_BRANCH_BUFFER := sg13g2_buf_8
# Useful skew aims every register at this slack on both sides (ns), over at most this many rounds. It is off (no
# round) until hold on the advanced registers' outputs is planned with it: six rounds (E29) took sign-off's setup
# from -0.90 to -0.72 ns but left hold 0.056 ns short on scan paths between advanced registers. An advanced
# register hangs on a new buffer whose delay with its wire is taken as SKEW_ADVANCE_DELAY. A delayed register gets
# one SKEW_DELAY_BUFFER a round, and only with SKEW_DELAY_STEP of room at its outputs.
export SKEW_MARGIN := 0.1
export SKEW_ROUNDS := 0
export SKEW_ADVANCE_BUFFER := sg13g2_buf_8
export SKEW_ADVANCE_DELAY := 0.2
export SKEW_DELAY_BUFFER := sg13g2_buf_2
export SKEW_DELAY_STEP := 0.15
# A tree net takes new buffers only up to the Liberty fanout limit.
export SKEW_FANOUT := 8
# No register's clock moves farther than this from the mean register arrival (ns, slow corner).
export SKEW_SPREAD := 1.0

# EXTRACTION
# The platform's OpenRCX rules at nominal RC, scaled by 1.12 and 0.88 for the slow and fast corners, which sign-off
# extracts at about 11% from nominal.
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# VIEWS
export VIEW_CORNERS := slow typ fast

# CONSTRAINTS
export FUNC_SDC := constraints/klodzko_func.sdc
export SHIFT_SDC := constraints/klodzko_shift.sdc
