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

  # Put each port's scan pins on the south edge straight below the partition pins that they join.
  # From the middle of the edge, port 3's scan inputs crossed 280 um of the die and read 45 ps at
  # sign-off against the 50 ps kept for the kit update (run 26). The scan outputs are tied off until
  # the chains are stitched, so each pair is named here rather than found on its net.
  foreach port {0 1 2 3} inst $partitions {
    foreach chain {0 1 2 3 4 5 6 7} {
      set bit [expr {6 + 8 * $port + $chain}]
      foreach direction {in out} {
        edge_pin [[block] findBTerm scan_${direction}\[$bit\]] [$inst findITerm scan_${direction}\[$chain\]] south
      }
    }
  }

  # put streams, C&M, frame pulse, AXI4-Lite, the top's own scan pins and the core clock on the south edge
  set width [expr {$right - $left}]
  set top_scan [concat [lmap bit {0 1 2 3 4 5} { string cat scan_in\[$bit\] }] \
    [lmap bit {0 1 2 3 4 5} { string cat scan_out\[$bit\] }]]
  foreach {patterns from to} [list \
    {s_axis_*} 0.0 0.3 \
    [concat {cm_* frame_pulse core_clk core_rst_n scan_en test_mode} $top_scan] 0.3 0.55 \
    {s_axil_* irq axil_clk axil_rst_n} 0.55 0.7 \
    {m_axis_*} 0.7 1.0 \
  ] {
    set_io_pin_constraint -region bottom:[expr {$left + $from * $width}]-[expr {$left + $to * $width}] \
      -pin_names [get_ports $patterns]
  }

  place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks

  # Put each north pin straight above the partition pin that it feeds, so that its wire and its
  # buffers stay in the band above that pin.
  foreach port {0 1 2 3} { align_pins [get_ports "serdes${port}_* lane${port}_clk lane${port}_rst_n"] north }
}

# Place each port on the die's north or south edge at the x of the partition pin on its net.
proc align_pins {ports edge} {
  foreach port $ports {
    set bterm [[block] findBTerm [get_full_name $port]]
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set target $iterm }
    }
    if {$target ne ""} { edge_pin $bterm $target $edge }
  }
}

# Place a port on the die's north or south edge at the x of a partition pin. A port that is not
# placed yet gets the vertical pin layer at its minimum width and area.
proc edge_pin {bterm target edge} {
  set die [[block] getDieArea]
  set pin [$target getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set bpins [$bterm getBPins]
  if {[llength $bpins] && [llength [[lindex $bpins 0] getBoxes]]} {
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [$shape getTechLayer]
    set width [expr {[$shape xMax] - [$shape xMin]}]
    set height [expr {[$shape yMax] - [$shape yMin]}]
  } else {
    set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_V)]
    set width [$layer getWidth]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set height [expr {max(int(ceil([$layer getArea] / $width / $grid)) * $grid, 2 * $width)}]
  }
  set y [expr {$edge eq "north" ? [$die yMax] - $height / 2 : [$die yMin] + $height / 2}]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list [microns $x] [microns $y]] \
    -pin_size [list [microns $width] [microns $height]] -force_to_die_boundary
}
