# cpri_engine floorplan plan

proc partition_size {} {
  set master [[ord::get_db] findMaster $::env(PARTITION)]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# The partitions set the width: four in a row with their channels. Below them the banks and the
# top's own logic fill BAND_UTILIZATION of a band as wide as the row, and above them a band of rows
# NORTH_BAND high takes the buffers between the SerDes pins and the partitions.
proc plan_outline {cell_area macro_area} {
  lassign [partition_size] partition_width partition_height
  set channel $::env(PARTITION_CHANNEL)
  set width [expr {4 * $partition_width + 5 * $channel}]
  set bank_area [expr {$macro_area - 4 * $partition_width * $partition_height}]
  set routed [expr {$cell_area * (1 + $::env(SCAN_GROWTH)) * (1 + $::env(REPAIR_GROWTH)) * (1 + $::env(TAP_SHARE))}]
  set band [expr {($routed + $bank_area) / ($::env(BAND_UTILIZATION) / 100.0) / $width}]
  set band [expr {max($band, $::env(BAND_MIN))}]
  puts [format "partitions %.1f x %.1f um, band of %.1f um for %.1f um2 of routed cells and %.1f um2 of banks" \
    $partition_width $partition_height $band $routed $bank_area]
  list $width [expr {$::env(NORTH_BAND) + $partition_height + $channel + $band}]
}

proc plan_place {} {
  set core [[block] getCoreArea]
  set left [microns [$core xMin]]
  set right [microns [$core xMax]]
  set bottom [microns [$core yMin]]
  set top [microns [$core yMax]]
  set channel $::env(PARTITION_CHANNEL)
  lassign [partition_size] partition_width partition_height

  # Put the partitions in a row under the north band, port 0 west. They block M1 to M6, so the
  # SerDes nets can reach a buffer only in rows that lie between their pins and the partitions.
  set partitions [macros $::env(PARTITION) *]
  set x [expr {$left + $channel}]
  set row_bottom [expr {$top - $::env(NORTH_BAND) - $partition_height}]
  set port_span {}
  foreach inst $partitions {
    place_macro_at $inst $x $row_bottom R0
    lassign [$inst getLocation] placed_x
    lappend port_span [microns $placed_x] [expr {[microns $placed_x] + $partition_width}]
    set x [expr {$x + $partition_width + $channel}]
  }

  # Interleave receive and transmit banks in a band below the crossbar logic, upright with their
  # pins facing west into the gap beside each bank. The pins are small M4 squares flush with the
  # edge and 24 nm from the supply stripes, so M4, which runs east to west, can reach them only on
  # an upright macro; turned to face north they left about 2,400 shorts and spacing faults there.
  set banks {}
  foreach index {0 1 2 3} {
    lappend banks {*}[macros fakeram_256x64 *u_bank_rx$index*] {*}[macros fakeram_256x64 *u_bank_tx$index*]
  }
  set bank_width [macro_width [lindex $banks 0]]
  set pitch [expr {($right - $left) / [llength $banks]}]
  set y [expr {$bottom + $::env(BANK_BAND_BOTTOM)}]
  set x [expr {$left + $pitch - $bank_width}]
  foreach inst $banks {
    place_macro_at $inst $x $y R0
    set x [expr {$x + $pitch}]
  }

  # put each port's SerDes pins, lane clock and lane reset on the north edge above its partition
  foreach port {0 1 2 3} {
    lassign [lrange $port_span [expr {2 * $port}] [expr {2 * $port + 1}]] from to
    set_io_pin_constraint -region top:$from-$to \
      -pin_names [get_ports "serdes${port}_* lane${port}_clk lane${port}_rst_n"]
  }

  # put streams, C&M, frame pulse, AXI4-Lite, scan and the core clock on the south edge
  set width [expr {$right - $left}]
  foreach {patterns from to} {
    {s_axis_*} 0.0 0.3
    {cm_* frame_pulse core_clk core_rst_n scan_* test_mode} 0.3 0.55
    {s_axil_* irq axil_clk axil_rst_n} 0.55 0.7
    {m_axis_*} 0.7 1.0
  } {
    set_io_pin_constraint -region bottom:[expr {$left + $from * $width}]-[expr {$left + $to * $width}] \
      -pin_names [get_ports $patterns]
  }

  place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks

  # Put each north pin straight above the partition pin that it feeds, so that its wire and its
  # buffers stay in the band above that pin.
  foreach port {0 1 2 3} { align_north_pins [get_ports "serdes${port}_* lane${port}_clk lane${port}_rst_n"] }
}

proc align_north_pins {ports} {
  set top [[block] getDieArea]
  foreach port $ports {
    set bterm [[block] findBTerm [get_full_name $port]]
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set target $iterm }
    }
    if {$target eq ""} continue
    set pin [$target getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set width [expr {[$shape xMax] - [$shape xMin]}]
    set height [expr {[$shape yMax] - [$shape yMin]}]
    place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] \
      -location [list [microns $x] [microns [expr {[$top yMax] - $height / 2}]]] \
      -pin_size [list [microns $width] [microns $height]] -force_to_die_boundary
  }
}
