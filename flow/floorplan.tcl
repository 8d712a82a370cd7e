# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints
flow_hook floorplan

# sum the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# size the core by the level's plan, unless the outline is fixed
source [file join [file dirname [info script]] plan $::env(DESIGN_NAME).tcl]
set site_width 0.054
set row_height 0.27
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  lassign [plan_outline $cell_area $macro_area] core_width core_height
}
# snap to the nearest whole site and row
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {int(round($core_height / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, %d rows of %d sites" $core_width $core_height $rows $sites]

set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# place macros and pins by the level's plan
plan_place
check_macros

# cut the rows around macros and add taps
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAP_DISTANCE) -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

check_endpoints
save_design
