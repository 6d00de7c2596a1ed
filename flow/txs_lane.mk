# ---------------------------------------------------------------------------
# txs_lane.mk: lane partition flow settings
# ---------------------------------------------------------------------------

export DESIGN               = txs_lane
export SDC_FILE             ?= flow/sdc/txs_lane_func.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export RTL_FILES            ?= rtl/txs_pkg.sv $(sort $(wildcard rtl/lib_*.sv)) $(sort $(wildcard rtl/lane_*.sv)) rtl/txs_lane.sv
export SYNTH_BLACKBOXES     =
export SYNTH_KEEP_FLOPS     = 0
export SYNTH_VT             = LVT RVT
export SYNTH_PERIOD_PS      = 1017
# The lane's clock gates are written in its RTL.
export SYNTH_CLOCK_GATE     =
export SYNTH_CLOCK_GATE_MIN =
export SYNTH_CLOCK_GATE_TEST =
export SYNTH_CLOCK_GATE_CLOCKS =

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export FLOORPLAN_STYLE      = utilization
export CORE_UTILIZATION     = 58
export PLACE_GROWTH         = 1.055
export ASPECT_RATIO         = 2.0
export CORE_MARGIN          = 2.16
export MACRO_SCRIPT         =
export MACRO_HALO           = 2.0

# ---------------------------------------------------------------------------
# Pins and power
# ---------------------------------------------------------------------------

export PIN_SCRIPT           = flow/scripts/pins_lane.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5
export PDN_SCRIPT           = flow/scripts/pdn_lane.tcl

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------

export MIN_LAYER            = M2
export MAX_LAYER            = M5
export MIN_CLOCK_LAYER      = M4
export PLACE_DENSITY        = 0.70
export GPL_ARGS             = -timing_driven
export SETUP_MARGIN_PS      = 0
export HOLD_MARGIN_PS       = 5
export MAX_UTILIZATION      = 70

# Chains 4N and 4N+1 of the top run on lane_clk, 4N+2 and 4N+3 on core_clk.
export SCAN_CHAINS          = 0:lane_clk 1:lane_clk 2:core_clk 3:core_clk

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

export CTS_BEFORE_SCRIPT    =
export CTS_AFTER_SCRIPT     =
export CTS_ROOT_BUFFER      = BUFx12_ASAP7_75t_L
export CTS_BUFFER_DISTANCE  = 
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 40
# Flat timing reads hold inside a block a few ps worse than the block alone.
export CTS_HOLD_MARGIN_PS   = 10
export CTS_HOLD_NET_DERATE  = 1.0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export GRT_ADJUSTMENT       = 0.25
export GRT_ARGS             =
export GRT_REPAIR_HOLD      = 1
export GRT_SETUP_MARGIN_PS  = 0
export GRT_HOLD_MARGIN_PS   = 10
# The top's second design repair at global route is left out: the
# signed-off lane layout was built without it.
export GRT_SECOND_REPAIR    = 0
export GRT_KEEP_HOLD_CELLS  = 0
export DRT_END_ITERATION    = 64

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

export PICTURE_WIDTH        = 800

# ---------------------------------------------------------------------------
# Views of other levels
# ---------------------------------------------------------------------------

export EXTRA_LEFS           =
export EXTRA_LIBS_SS        =
export EXTRA_LIBS_FF        =
