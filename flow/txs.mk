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
export SYNTH_PERIOD_PS      = 1017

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

# Chains 32, 33 and 35 on core_clk, 34 on eth_clk; 35 holds the next-read
# loop flops alone.
export SCAN_CHAINS          = 32:core_clk 33:core_clk 34:eth_clk 35:core_clk:*u_read_loop*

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
