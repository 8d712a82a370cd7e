# cpri_engine layout settings

export DESIGN_NAME = cpri_engine
export SDC_FILE = constraints/cpri_engine.func.sdc
export PARTITION = cpri_port
BLOCK_LEFS = build/cpri_port/views/cpri_port.lef
BLOCK_LIBS = build/cpri_port/views/cpri_port_slow.lib

# synthesis
export SYNTH_EFFORT = medium
export SYNTH_BLACKBOXES = cpri_port

# floorplan
# The partitions' row sets the width. The banks and the top's own cells, grown by 12% for scan,
# 16% for repair and the clock tree and 2% for taps, fill 45% of the band below it.
export PARTITION_CHANNEL = 8
export BAND_UTILIZATION = 45
export BAND_MIN = 70
export BANK_BAND_BOTTOM = 24
export SCAN_GROWTH = 0.12
export REPAIR_GROWTH = 0.16
export TAP_SHARE = 0.02
export CORE_WIDTH =
export CORE_HEIGHT =
export CORE_MARGIN = 1.08
export MACRO_HALO = 2.0
export MACRO_ORIENTATIONS = R0 R270
export PIN_LAYER_H = M4
export PIN_LAYER_V = M5
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
PLAN_SETTINGS = PARTITION PARTITION_CHANNEL BAND_UTILIZATION BAND_MIN BANK_BAND_BOTTOM

# power grid
# The SoC feeds the top on M7, which joins the partitions' M6 pins.
export PDN_PIN_LAYER = M7
export PDN_TOP_LAYER = M7
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
export PDN_M7_PITCH = 10.8
export PDN_BLOCKS = cpri_port

# scan
# Chain 0 takes the register interface's registers, chains 1 to 5 the core clock's.
export SCAN_CHAINS = axil_clk 1 core_clk 5
export SCAN_ENABLE = scan_en

# global placement
export PLACE_DENSITY = 0.55

# detailed placement
export DPL_MAX_DISPLACEMENT = 20
export SETUP_SLACK_MARGIN = 20

# equivalence
export EQUIV_CLOCKS = core_clk axil_clk lane0_clk lane1_clk lane2_clk lane3_clk

# floorplan check
export PARTITION_CHANNEL_MAX = 10
export SCAN_ENABLE_FANOUT = 64
