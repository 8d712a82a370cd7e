# cpri_engine layout settings

export DESIGN_NAME = cpri_engine
export GDS_ALLOW_EMPTY = fakeram_256x64 fakeram7_64x28
export SDC_FILE = constraints/cpri_engine.func.sdc
export PARTITION = cpri_port
BLOCK_LEFS = build/cpri_port/views/cpri_port.lef
BLOCK_LIBS = build/cpri_port/views/cpri_port_slow.lib
BLOCK_FAST_LIBS = build/cpri_port/views/cpri_port_fast.lib
BLOCK_GDS = build/cpri_port/finish.gds

# synthesis
export SYNTH_EFFORT = medium
export SYNTH_BLACKBOXES = cpri_port

# floorplan
# The partitions' row sets the width. The banks and the top's own cells, grown by 12% for scan,
# 16% for repair and the clock tree and 2% for taps, fill 40% of the band below it. The crossbar
# runs the width of that band on M2, M4 and M6 alone, and at 45% its horizontal tracks overflowed
# under the partitions.
export PARTITION_CHANNEL = 8
# The partitions block M1 to M6, and the SerDes inputs need about two hold buffers each at the
# top. Rows between the north edge and the partitions take those buffers above their pins; without
# them the buffers land in the channels, and every SerDes net runs along the die edge to reach one.
export NORTH_BAND = 6.48
export BAND_UTILIZATION = 40
export BAND_MIN = 70
export BANK_BAND_BOTTOM = 24
export SCAN_GROWTH = 0.12
export REPAIR_GROWTH = 0.16
export TAP_SHARE = 0.02
# The outline is frozen at the routed top's (core 463.158 x 303.750 um, 1,125 rows), which the
# locked outline goal holds; the plan above would now give one row more for a 0.1% larger top.
export CORE_WIDTH = 463.158
export CORE_HEIGHT = 303.750
export CORE_MARGIN = 1.08
export MACRO_HALO = 2.0
export MACRO_ORIENTATIONS = R0
export PIN_LAYER_H = M4
export PIN_LAYER_V = M5
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
PLAN_SETTINGS = PARTITION PARTITION_CHANNEL NORTH_BAND BAND_UTILIZATION BAND_MIN BANK_BAND_BOTTOM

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
# Spread the crossbar's cells, which crowd the horizontal tracks under the partitions at 0.55.
export PLACE_DENSITY = 0.45

# detailed placement
export DPL_MAX_DISPLACEMENT = 20
export SETUP_SLACK_MARGIN = 20
# Every port that switches gets a buffer of the driver's size at its pin, as in the partition. The
# scan enable and test mode are held by case analysis in the flow and get theirs after repair.
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export CASE_PORTS = scan_en test_mode

# clock tree
# Lane clocks go straight from their pins into the partitions and get no tree here. The core tree
# reaches the partitions' clock pins at the insertion delay that their timing views give.
export CTS_CLOCK_PORTS = core_clk axil_clk
export CTS_MAX_SKEW = 25
export CTS_WIRE_LAYER = M5
# The register interface's tree is delayed at its root to meet the core tree, because the two are
# timed as one family.
export CTS_BALANCE_CLOCKS = axil_clk core_clk
export CTS_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export CTS_BALANCE_STEP = 10
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Smaller leaf clusters than the tree builder's own: with those, 57 register clock pins read 63 ps of
# slew at TT against the limit of 60 ps (run 07).
export CTS_CLUSTER_SIZE = 14
export CTS_CLUSTER_DIAMETER = 35
export SRAM_CLOCK_PIN = clk
export SRAM_CLOCK_BUFFER = 1
export SRAM_ADDRESS_PINS = addr_in*

# timing repair after the tree
# Flat timing read the SerDes inputs' hold 8 ps worse than the top on the partition's views, down to
# -0.5 ps at FF (run 08), so the top repairs hold with 15 ps in hand.
export TIMING_SETUP_MARGIN = 50
export HOLD_SLACK_MARGIN = 15
export HOLD_BUFFER_PERCENT = 10
# The closing pass on the routed layout repairs setup to 55 ps on the flow's extraction: at 50 ps after
# global routing, a scan output of port 3 that crosses the die read 48.2 ps at finish (run 19). The
# 5 ps over the kit-update margin cover the rerouting of what the pass changes.
export CLOSE_SETUP_MARGIN = 55
# Slew is repaired without a margin, as in run 06, whose slew misses at sign-off lay on the case
# ports' nets alone (run 09). Those nets now get their own repair at global routing.
export SLEW_MARGIN =

# routing
export ROUTING_ADJUSTMENT = 0.25
export DETAIL_ROUTE_ITERATIONS = 64
# Fill takes each threshold voltage, because a gap beside a cell must be filled with the same implant.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) \
  DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# equivalence
export EQUIV_CLOCKS = core_clk axil_clk lane0_clk lane1_clk lane2_clk lane3_clk

# floorplan check
export PARTITION_CHANNEL_MAX = 10
export SCAN_ENABLE_FANOUT = 64
