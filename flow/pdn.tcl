# Power grid

source [file join [file dirname [info script]] common.tcl]

load_design
flow_hook pdn

# connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# reach the top strap layer where the level has one above M6
if {$::env(PDN_TOP_LAYER) eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(PDN_M7_PITCH) -offset 1.0
  # Vias between M6 and M7 straps need a wider cut pitch than the default, or they break V6 spacing.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# join the SRAMs' M4 supply pins to the straps above them: M5 crosses them on upright macros, M6 on
# macros turned by a right angle
set sram_masters [lsort -unique [lmap inst [macros fakeram*] { [$inst getMaster] getName }]]
set dense_masters [setting PDN_DENSE_MACROS ""]
set upright_masters [lmap master $sram_masters { if {$master in $dense_masters} continue; set master }]
if {[llength $upright_masters]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $upright_masters \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Small macros that draw much current for their area get M5 straps of their own at a finer pitch,
# because the core straps cross their supply pins too seldom to hold their drop. Each strap joins
# every M4 supply pin below it and the M6 straps above it.
if {[llength $dense_masters]} {
  define_pdn_grid -name sram_dense -voltage_domains CORE -macro -cells $dense_masters \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
  add_pdn_stripe -grid sram_dense -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_DENSE_M5_PITCH) -offset 0.3
  add_pdn_connect -grid sram_dense -layers {M4 M5}
  add_pdn_connect -grid sram_dense -layers {M5 M6}
}

if {[llength $sram_masters]} {
  define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells $sram_masters \
    -orient {R90 R270 MXR90 MYR90} -halo [lrepeat 4 $::env(MACRO_HALO)]
  add_pdn_connect -grid sram_turned -layers {M4 M6}
}

# join the partitions' M6 supply pins from M7
if {$::env(PDN_BLOCKS) ne ""} {
  define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $::env(PDN_BLOCKS) \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
  add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# Take out the M4 to M5 vias that stand within 0.1 um of an SRAM's pin edge. Where a strap runs over
# the pin column, the via's M4 pad at the end of the macro's supply pin came 37 nm from the signal
# wires that end on the pins, under M4's 40 nm end-to-end spacing. The supply pin keeps its vias to
# the other straps that cross it.
set clearance [dbu 0.1]
set removed 0
foreach inst [macros fakeram*] {
  set pin_left ""
  set pin_right ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$pin_left eq "" || [$box xMin] < $pin_left} { set pin_left [$box xMin] }
    if {$pin_right eq "" || [$box xMax] > $pin_right} { set pin_right [$box xMax] }
  }
  set bounds [$inst getBBox]
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M4"} continue
        if {[$sbox yMax] < [$bounds yMin] || [$sbox yMin] > [$bounds yMax]} continue
        if {[$sbox xMax] < $pin_left - $clearance || [$sbox xMin] > $pin_right + $clearance} continue
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "pdn: $removed M4 to M5 vias taken out beside SRAM pin edges"

check_supplies
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }
save_design
