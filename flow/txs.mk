# ---------------------------------------------------------------------------
# txs.mk: top level flow settings
# ---------------------------------------------------------------------------

export DESIGN               = txs
export SDC_FILE             ?= flow/sdc/txs_func.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The lane is hardened on its own and placed here as a macro. Its sources
# are still read, because the front end parses a black box's body.
export RTL_FILES            ?= rtl/txs_pkg.sv $(sort $(wildcard rtl/lib_*.sv)) $(sort $(wildcard rtl/lane_*.sv)) rtl/txs_lane.sv \
                               $(sort $(wildcard rtl/top_*.sv)) rtl/txs.sv
export SYNTH_BLACKBOXES     = txs_lane
export SYNTH_VT             = LVT RVT
# Equal and constant flops stay apart, one for each RTL register, so that
# the RTL comparison pairs every register behind the clock gates.
export SYNTH_KEEP_FLOPS     = 1
export SYNTH_PERIOD_PS      = 1017
# Registers on the core and eth clock ports that share a load enable, eight
# or more, get a clock gate from synthesis, whose test enable is the scan
# enable port; the top's idle power is otherwise the clock pins of its
# registers. Registers behind the RTL's gates keep their enables, since a
# second gate below the first put the read gate's enable 231 ps short at
# the tree stage.
export SYNTH_CLOCK_GATE     = ICGx1_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN = 8
export SYNTH_CLOCK_GATE_TEST = scan_en
export SYNTH_CLOCK_GATE_CLOCKS = core_clk eth_clk

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Bands above the lanes, south to north: write band, bank row, read band,
# egress band (um). The read band takes what the 2:1 outline leaves over.
export FLOORPLAN_STYLE      = bands
export TOP_BANDS            = 25 84 40 40
export ASPECT_RATIO         = 0.5
export CORE_MARGIN          = 4.32
export LANE_CHANNEL         = 12.0
export BANK_PIN_CHANNEL     = 10.0
export BANK_PAIR_GAP        = 3.0
export FIFO_CHANNEL         = 12.0
export MACRO_SCRIPT         = flow/scripts/macros_top.tcl
export MACRO_HALO           = 2.0
# Rows under the lanes (um, a multiple of the 0.27 um row): the lanes' IQ
# ports sit on the south edge under their lanes, and without rows there the
# port buffers and hold cells stood above the lane row, so each IQ port net
# ran over 200 um up a lane channel (R18: 370 ps slew at the first cell).
# Less the 2 um halo, 8.64 um leaves 24 rows for them.
export LANE_SOUTH_STRIP     = 8.64

# ---------------------------------------------------------------------------
# Pins and power
# ---------------------------------------------------------------------------

export PIN_SCRIPT           = flow/scripts/pins_top.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5
export EGRESS_PIN_SPAN      = 200
export PDN_SCRIPT           = flow/scripts/pdn_top.tcl

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------

export MIN_LAYER            = M2
export MAX_LAYER            = M7
export MIN_CLOCK_LAYER      = M4
export PLACE_DENSITY        = 0.60
export GPL_ARGS             = -timing_driven
export SETUP_MARGIN_PS      = 0
export HOLD_MARGIN_PS       = 5
export MAX_UTILIZATION      = 70
export REPAIR_MAX_FANOUT    = 40

# Chains 32, 33 and 35 on core_clk, 34 on eth_clk; 35 holds the next-read
# loop flops alone.
export SCAN_CHAINS          = 32:core_clk 33:core_clk 34:eth_clk 35:core_clk:*u_read_loop*

# ---------------------------------------------------------------------------
# Clock trees and offsets
# ---------------------------------------------------------------------------

# SRAM clock pins are held off the tree while it is built, then driven by
# short buffer chains from the register tree: at nominal, or at the offset
# that the table schedules.
export CTS_BEFORE_SCRIPT    = flow/scripts/cts_top_before.tcl
export CTS_AFTER_SCRIPT     = flow/scripts/cts_top_after.tcl
export CTS_OFFSET_TABLE     = flow/clock_offsets.csv
export CTS_OFFSET_RADIUS    = 25
export CTS_OFFSET_BUFFER    = BUFx4_ASAP7_75t_L
export CTS_OFFSET_BUFFER_LARGE = BUFx12_ASAP7_75t_SL
export CTS_OFFSET_PIN_BUFFER_LARGE = BUFx12_ASAP7_75t_L
export CTS_OFFSET_BUFFER_DELAY = 24
export CTS_OFFSET_WIRE_DELAY   = 0.25
export CTS_OFFSET_TOLERANCE_PS = 8
export CTS_OFFSET_FANOUT     = 2
# Gate chains toggle on every edge, so they are built of smaller LVT
# buffers, and the delay that brings a gate's registers to the clock's tap
# time is built below the gate from delay cells (SS delays in ps).
export CTS_GATE_CHAIN_BUFFER  = BUFx6f_ASAP7_75t_L
export CTS_DELAY_CELL         = HB4xp67_ASAP7_75t_L
export CTS_DELAY_CELL_DELAY   = 62
export CTS_DRIVE_BUFFER_DELAY = 32
# A leaf buffer serves no load farther than this (um)
export CTS_LEAF_REACH         = 50
# A delay chain to this many loads or fewer ends on the smaller buffer
export CTS_DRIVE_SMALL_BUFFER = BUFx6f_ASAP7_75t_L
export CTS_DRIVE_SMALL_LOADS  = 12
CTS_LEVEL_SETTINGS := CTS_GATE_CHAIN_BUFFER CTS_DELAY_CELL CTS_DELAY_CELL_DELAY CTS_DRIVE_BUFFER_DELAY CTS_LEAF_REACH \
  CTS_DRIVE_SMALL_BUFFER CTS_DRIVE_SMALL_LOADS
# The trunks and the builder's root buffers are SLVT, since insertion
# across the die binds. The builder's other buffers are LVT, because its
# free-running tree toggles at idle and its SLVT leakage counts there.
export CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_SL
# Leaf balance chains serve their loads in clusters of this reach (um).
export CTS_BALANCE_REACH    = 30
# Spacing (um) of the core clock spine's buffers from the root to the bank
# row's ends; 0 builds no spine.
export CTS_ROW_SPINE_HOP    = 60
export CTS_ROOT_GATE        = ICGx5_ASAP7_75t_SL
export CTS_BUFFER_DISTANCE  = 50
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 30
# R14 left 4.7 ps of FF hold on IQ inputs after routing with 5 ps here.
export CTS_HOLD_MARGIN_PS   = 10
export CTS_HOLD_NET_DERATE  = 0.5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export GRT_ADJUSTMENT       = 0.25
# The read mux select and data nets cross the bank row, about 300 um each
# way. Routed for resistance on R16's tree stage, the worst setup slack
# before repair read -34.3 ps in place of -158.1 ps.
export GRT_ARGS             = -resistance_aware -critical_nets_percentage 10
export GRT_SECOND_REPAIR    = 1
# R24's worst Liberty slew, 316.9 ps at SS against 320 ps, was a BUFx2
# driving 119 um to the read mux (bank 3's read data bit 119) that the
# second repair passed under its 20% margin. It repairs to a 30% margin.
export GRT_SECOND_SLEW_MARGIN = 30
GRT_LEVEL_SETTINGS := GRT_SECOND_SLEW_MARGIN
# Setup read 40 ps worse after extraction than here on R11's read data
# paths, so it is repaired with margin. Hold repair here made no progress in
# 25 minutes on R11 (2,581 endpoints): hold is repaired at the tree stage
# with its data net derate and on the routed database.
export GRT_REPAIR_HOLD      = 0
export GRT_SETUP_MARGIN_PS  = 30
export GRT_HOLD_MARGIN_PS   = 10
export GRT_KEEP_HOLD_CELLS  = 1
export DRT_END_ITERATION    = 64

# ---------------------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------------------

# Cells on the paths that miss after extraction move between the kit's
# threshold-voltage flavours, which share one layout, so nothing is placed
# or routed again. Inserting buffers here on R11 routed every net again (a
# million markers in the first pass, 31 GB). Buffers on hold paths may also
# become the delay cell of the same width where their routed contacts land
# on its pins and keep M1 spacing (0.018 um) to its other shapes.
export ECO_SCRIPT           = flow/scripts/eco.tcl
# Hold takes 10 ps: on R16 sign-off read lane 2's write data 3.7 ps below
# this stage's view, and flat timing 3.5 ps below sign-off. A swap may not
# take the other side of its cell below zero.
export ECO_SETUP_MARGIN_PS  = 5
export ECO_HOLD_MARGIN_PS   = 10
export ECO_GUARD_PS         = 0
export ECO_FOOTPRINT_PAIRS  = BUFx2:HB2xp67 BUFx3:HB3xp67 BUFx4:HB4xp67
export ECO_FOOTPRINT_SPACING_UM = 0.018
# Scheduled offsets within 20 ps of intent at sign-off; the chains are
# brought within 8 ps in this stage's view, which read FF clock arrivals
# about 2.4% below sign-off's on R18.
export ECO_OFFSET_WINDOW_PS = 8

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# Cells are drawn only above a few pixels, so the top is drawn large and
# shrunk afterwards.
export PICTURE_WIDTH        = 4000

# ---------------------------------------------------------------------------
# Views of other levels
# ---------------------------------------------------------------------------

LANE_DIR                    = build/txs_lane
export EXTRA_LEFS           = $(LANE_DIR)/txs_lane.lef
export EXTRA_LIBS_SS        = $(LANE_DIR)/txs_lane_ss.lib
export EXTRA_LIBS_FF        = $(LANE_DIR)/txs_lane_ff.lib
export EXTRA_GDS            = $(LANE_DIR)/6_final.gds
