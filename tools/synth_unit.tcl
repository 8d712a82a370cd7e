# Synthesis of one unit of a level, for size budgets
#
# Takes the level's libraries and cell exclusions from the environment as tools/synth.tcl does, and
# UNIT (module), UNIT_DIR (results), UNIT_CLOCKS (port and period in ns, in pairs), UNIT_PARAMETERS
# (name=value words), UNIT_BOXES (modules kept as black boxes) and UNIT_KEEP (modules kept whole, such
# as reset_sync where the unit holds one). Ports get no delays, so only the
# cell and register counts are meant to be read.

set top $::env(UNIT)
set out $::env(UNIT_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# read the slow corner
foreach lib $::env(LIB_FILES) { read_liberty $lib }
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)]
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) { read_lef $lef }

# keep registers as the level's synthesis does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach module $::env(UNIT_KEEP) { set_keep_hierarchy $module }

# read the unit
set read_options [list -top $top -ignore_assertions]
foreach box $::env(UNIT_BOXES) { lappend read_options -blackbox $box }
foreach parameter $::env(UNIT_PARAMETERS) { lappend read_options -parameter $parameter }
read_rtl {*}$read_options {*}$::env(VERILOG_FILES)

# clock the unit's clock ports, each its own group
set sdc [open $out/unit.sdc w]
set groups {}
foreach {port period} $::env(UNIT_CLOCKS) {
  puts $sdc "create_clock -name $port -period $period \[get_ports $port\]"
  lappend groups -group $port
}
if {[llength $groups] > 2} { puts $sdc "set_clock_groups -asynchronous $groups" }
close $sdc
read_sdc $out/unit.sdc

synthesize -effort medium
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
