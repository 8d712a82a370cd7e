# cpri_port layout settings

export DESIGN_NAME = cpri_port
# The top's make calls this level's for the ECO with its own settings in the environment, so every
# setting that only the top gives is cleared here.
export PARTITION =
export CTS_CLUSTER_SIZE =
export CTS_CLUSTER_DIAMETER =
export SRAM_CLOCK_BUFFER =
export CLOSE_SETUP_MARGIN =
export GDS_ALLOW_EMPTY = fakeram_256x64 fakeram7_64x28
export SDC_FILE = constraints/cpri_port.func.sdc

# synthesis
export SYNTH_EFFORT = medium
export SYNTH_BLACKBOXES =

# floorplan
# The routed design fills 56% of the core, taps and macros included. The synthesized cells grow
# by 12% for scan and 16% for repair and the clock tree, and taps add about 2%.
export CORE_UTILIZATION = 56
export SCAN_GROWTH = 0.12
export REPAIR_GROWTH = 0.16
# From detailed placement to the routed design the cells grew by 3.5% in run 14 (5,922 to 6,132 um2
# with taps), which the floorplan check's estimate of the routed utilization takes.
export PLACED_GROWTH = 0.04
export TAP_SHARE = 0.02
export CORE_ASPECT = 1.4
# Outline fixed at RTL freeze from the routed areas of run 11 (cells with taps, and macros): a core of
# 15,034 um2 at 56%, 103.6 x 145.1 um, and a die of 105.8 x 147.2 um within the 15,600 um2 goal.
export ROUTED_CELL_AREA = 6136.7
export ROUTED_MACRO_AREA = 2282.3
export CORE_WIDTH =
export CORE_HEIGHT =
export CORE_MARGIN = 1.08
export MACRO_HALO = 2.0
export MACRO_ORIENTATIONS = R0 MY
export LANE_UNITS = u_lane_rx u_lane_tx u_lane_test u_delay_capture u_rx_fifo u_tx_fifo
export LANE_BAND_DENSITY = 0.56
export LANE_BAND_MIN = 12
# The band is sized for the lane units but not fenced. A fence by unit name left the logic that
# synthesis merged across the units outside it, and global routing then overflowed along the
# band's lower edge over 13% of the die. The SerDes pins on the north edge hold the lane logic there.
export LANE_BAND_FENCE = 0
PLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT ROUTED_CELL_AREA ROUTED_MACRO_AREA LANE_UNITS LANE_BAND_DENSITY LANE_BAND_MIN LANE_BAND_FENCE
export PIN_LAYER_H = M4
export PIN_LAYER_V = M5
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# power grid
export PDN_PIN_LAYER = M6
export PDN_TOP_LAYER = M6
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
export PDN_M7_PITCH =
export PDN_BLOCKS =
# The container maps draw about 3.6 mW each (their clocked read power and the 0.8 mW counted for the
# array) over 88 um2, and with the core straps alone the grid dropped 1.24% at the receive map.
# M5 straps at a fifth of the core pitch over each map take it to about 0.6%.
export PDN_DENSE_MACROS = fakeram7_64x28
export PDN_DENSE_M5_PITCH = 1.08

# scan
# Chains 0 and 1 take the lane clock's registers, chains 2 to 7 the core clock's.
export SCAN_CHAINS = lane_clk 2 core_clk 6
export SCAN_ENABLE = scan_en

# global placement
export PLACE_DENSITY = 0.62

# detailed placement
export DPL_MAX_DISPLACEMENT = 20
export SETUP_SLACK_MARGIN = 20
# Every port that switches gets a buffer of the driver's size at its pin, the scan outputs and the
# reset-gated valids among them. The scan enable and test mode are held by case analysis in the
# flow's constraints and switch only on the tester.
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export CASE_PORTS = scan_en test_mode

# clock tree
# The partition builds both of its trees; the top balances its own against their insertion delay.
export CTS_CLOCK_PORTS = core_clk lane_clk
export CTS_MAX_SKEW = 25
export CTS_WIRE_LAYER = M5
export CTS_BALANCE_CLOCKS = 
export CTS_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export CTS_BALANCE_STEP = 10
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_PIN = clk
export SRAM_ADDRESS_PINS = addr_in*

# timing repair after the tree
# Hold must read 10 ps beyond zero at sign-off, because flat timing reads hold inside the partition a
# few ps worse. Repair at global routing aims 10 ps higher, because hold at the fast corner fell by
# 5 to 11 ps from global routing to sign-off's extraction, most on the scan inputs.
export TIMING_SETUP_MARGIN = 50
export HOLD_SLACK_MARGIN = 20
export HOLD_BUFFER_PERCENT = 10
# Sign-off's extraction read slew up to 4% above the flow's on routed nets, so repair keeps 10% of
# each slew limit in hand.
export SLEW_MARGIN = 10

# routing
export ROUTING_ADJUSTMENT = 0.25
export DETAIL_ROUTE_ITERATIONS = 64
# Fill takes each threshold voltage, because a gap beside a cell must be filled with the same implant.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) \
  DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# equivalence
export EQUIV_CLOCKS = core_clk lane_clk

# floorplan check
export UTILIZATION_TOLERANCE = 3
export SCAN_ENABLE_FANOUT = 64
