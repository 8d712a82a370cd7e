# cpri_port floorplan plan

# Size the core for the routed design: the synthesized cells grow for scan, repair, the clock tree
# and taps, and together with the macros fill CORE_UTILIZATION of it. Once the routed areas are
# measured, they size the core instead.
proc plan_outline {cell_area macro_area} {
  if {$::env(ROUTED_CELL_AREA) ne ""} {
    set routed $::env(ROUTED_CELL_AREA)
    set macro_area $::env(ROUTED_MACRO_AREA)
    puts [format "routed cells %.1f um2 and macros %.1f um2 measured at RTL freeze" $routed $macro_area]
  } else {
    set routed [expr {$cell_area * (1 + $::env(SCAN_GROWTH)) * (1 + $::env(REPAIR_GROWTH)) * (1 + $::env(TAP_SHARE))}]
  }
  set area [expr {($routed + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set width [expr {sqrt($area / $::env(CORE_ASPECT))}]
  puts [format "routed cells %.1f um2 and macros %.1f um2 at %s%%: core %.1f um2" $routed $macro_area $::env(CORE_UTILIZATION) $area]
  list $width [expr {$width * $::env(CORE_ASPECT)}]
}

proc lane_cell {inst} {
  foreach unit $::env(LANE_UNITS) {
    if {[string match "$unit.*" [$inst getName]]} { return 1 }
  }
  return 0
}

# pins of one function on a stretch of the south edge, given as shares of its width
proc south_pins {patterns from to} {
  set core [[block] getCoreArea]
  set left [microns [$core xMin]]
  set width [expr {[microns [$core xMax]] - $left}]
  set_io_pin_constraint -region bottom:[expr {$left + $from * $width}]-[expr {$left + $to * $width}] \
    -pin_names [get_ports $patterns]
}

# fence the lane units into the north band
proc place_lane_fence {left bottom right top} {
  set region [odb::dbRegion_create [block] lane_band]
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  set group [odb::dbGroup_create $region lane_units]
  set members 0
  foreach inst [[block] getInsts] {
    if {[lane_cell $inst]} {
      $group addInst $inst
      incr members
    }
  }
  puts "north band holds $members cells"
}

proc plan_place {} {
  set core [[block] getCoreArea]
  set left [microns [$core xMin]]
  set right [microns [$core xMax]]
  set bottom [microns [$core yMin]]
  set top [microns [$core yMax]]
  set width [expr {$right - $left}]
  set halo $::env(MACRO_HALO)

  # size the north band for the lane logic and its FIFOs
  set lane_area 0.0
  foreach inst [[block] getInsts] {
    if {[lane_cell $inst]} {
      set master [$inst getMaster]
      set lane_area [expr {$lane_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set lane_area [expr {$lane_area * (1 + $::env(SCAN_GROWTH)) * (1 + $::env(REPAIR_GROWTH))}]
  set band_height [expr {max($::env(LANE_BAND_MIN), $lane_area / ($width * $::env(LANE_BAND_DENSITY)))}]
  set band_bottom [expr {$top - $band_height}]
  puts [format "north band %.1f um high for %.1f um2 of lane logic" $band_height $lane_area]

  # stack the receive alignment macros on the west edge below the band, pins facing east
  set y [expr {$band_bottom - $halo}]
  foreach inst [lreverse [macros fakeram_256x64 *u_rx_align.*]] {
    set y [expr {$y - [macro_height $inst]}]
    place_macro_at $inst $left $y MY
    set y [expr {$y - 2 * $halo}]
  }
  set stack_bottom [expr {$y + 2 * $halo}]

  # put the transmit alignment macro on the east edge level with the stack, pins facing west
  foreach inst [macros fakeram_256x64 *u_tx_align.*] {
    set y [expr {($stack_bottom + $band_bottom - [macro_height $inst]) / 2}]
    place_macro_at $inst [expr {$right - [macro_width $inst]}] $y R0
  }

  # put the container maps in the south band, receive west and transmit east, pins facing the middle
  set south_middle [expr {($bottom + $stack_bottom) / 2}]
  foreach inst [macros fakeram7_64x28 *u_unpacker.*] {
    place_macro_at $inst $left [expr {$south_middle - [macro_height $inst] / 2}] MY
  }
  foreach inst [macros fakeram7_64x28 *u_packer.*] {
    place_macro_at $inst [expr {$right - [macro_width $inst]}] [expr {$south_middle - [macro_height $inst] / 2}] R0
  }

  # keep the lane units in the north band, where the fence is asked for
  if {!$::env(LANE_BAND_FENCE)} {
    puts "north band left open to the placer"
  } else {
    place_lane_fence $left $band_bottom $right $top
  }

  # put SerDes pins and the lane clock on the north edge, receive west and transmit east
  set middle [expr {$left + $width / 2}]
  set_io_pin_constraint -region top:$left-$middle -pin_names [get_ports {serdes_rx_block[*] serdes_rx_lock serdes_rx_phase[*]}]
  set_io_pin_constraint -region top:$middle-$right -pin_names [get_ports {serdes_tx_block[*]}]
  set_io_pin_constraint -region top:* -pin_names [get_ports {lane_clk lane_rst_n}]

  # put the core side on the south edge, receive west and transmit east
  south_pins {xrx_* cwrx_*} 0.0 0.3
  south_pins {cfg_* axc_limit[*] core_clk core_rst_n scan_* test_mode} 0.3 0.55
  south_pins {tmr_*} 0.55 0.75
  south_pins {cwtx_* xtx_*} 0.75 1.0

  place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks
}
