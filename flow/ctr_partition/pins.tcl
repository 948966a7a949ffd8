source $::env(FLOW_LIB)/place_pins.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_height [[$block getDieArea] yMax]
lassign [lmap value $::env(NOTCH_AREA) { expr {round($value * $dbu)} }] notch_x0 notch_y0 notch_x1 notch_y1
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] { lindex $entry 1 }]

# corridor straps
# Every horizontal route between the east channel and the L's lower leg passes the corridor
# under the SRAM wall, and each M5 strap there drops a via stack from M2 at every rail, which
# takes M4 tracks out of it. Where a VDD and VSS pair fell into one global-route cell, that
# column overflowed. Every other pair in the corridor is removed with its vias, so the rails there
# keep a strap pair every 10.8 um.
set corridor_x0 [[[lindex $srams 1] getBBox] xMin]
set corridor_x1 [[[lindex $srams 2] getBBox] xMax]
set corridor_y1 [[[lindex $srams 1] getBBox] yMin]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
      if {[$shape xMin] >= $corridor_x0 && [$shape xMax] <= $corridor_x1
          && [$shape yMin] >= $notch_y1 && [$shape yMax] <= $corridor_y1} {
        lappend straps [list [$shape xMin] $shape]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]
# The stacks' vias and landing pads lie within a tenth of a micron of their strap.
set margin [expr {round(0.1 * $dbu)}]
set removed 0
for {set index 0} {$index < [llength $straps]} {incr index 4} {
  foreach entry [lrange $straps $index [expr {$index + 1}]] {
    set strap [lindex $entry 1]
    set x0 [$strap xMin]
    set x1 [$strap xMax]
    foreach swire [[[$strap getSWire] getNet] getSWires] {
      foreach shape [$swire getWires] {
        if {$shape eq $strap} continue
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {[$shape xMin] >= $x0 - $margin && [$shape xMax] <= $x1 + $margin
            && $y >= $notch_y1 && $y <= $corridor_y1} {
          odb::dbSBox_destroy $shape
        }
      }
    }
    odb::dbSBox_destroy $strap
    incr removed
  }
}
utl::info FLW 912 "Removed $removed of [llength $straps] M5 straps in the corridor under the SRAM wall."

# Pins are placed once the grid is built, so that they keep clear of its straps.

# feed pins
# Each venue's feed pins sit on the north edge over its half of the channel that its SRAM faces.
set channels {}
foreach {west east} $srams {
  lappend channels [[$west getBBox] xMax] [[$east getBBox] xMin]
}
set margin [expr {round(2.0 * $dbu)}]
for {set venue 0} {$venue < 4} {incr venue} {
  lassign [lrange $channels [expr {$venue / 2 * 2}] [expr {$venue / 2 * 2 + 1}]] low high
  set middle [expr {($low + $high) / 2}]
  if {$venue % 2 == 0} {
    set span [list [expr {$low + $margin}] $middle]
  } else {
    set span [list $middle [expr {$high - $margin}]]
  }
  set pins [list "feed_a_valid\[$venue\]" "feed_a_last\[$venue\]" \
    "feed_b_valid\[$venue\]" "feed_b_last\[$venue\]"]
  for {set bit [expr {64 * $venue}]} {$bit < 64 * $venue + 64} {incr bit} {
    lappend pins "feed_a_data\[$bit\]" "feed_b_data\[$bit\]"
  }
  place_pin_row $pins M5 north [expr {$die_height / double($dbu)}] \
    {*}[lmap value $span { expr {$value / double($dbu)} }]
}

# notch pins
# The clock pin is nearest the inner corner, followed by the winner bus, which leaves from the
# corner. Recovery and late streams serve the leaves and enter under the east channel.
proc bus {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}
set corner_pins [list clk {*}[bus win_valid] {*}[bus win_kind*] {*}[bus win_venue*] \
  {*}[bus win_record*] win_credit time_valid {*}[bus time_now*] rst_n \
  ring_in_valid {*}[bus ring_in_data*] ring_out_valid {*}[bus ring_out_data*] {*}[bus event_*] \
  scan_enable test_mode {*}[bus scan_in*] {*}[bus scan_out*]]
place_pin_row $corner_pins {M4 M6} east [expr {$notch_x0 / double($dbu)}] \
  [expr {$notch_y1 / double($dbu) - 0.5}] [expr {$notch_y0 / double($dbu) + 0.5}]

set stream_pins [list rcv_valid rcv_last {*}[bus rcv_venue*] {*}[bus rcv_data*] rcv_credit \
  lat_valid {*}[bus lat_venue*] {*}[bus lat_data*] lat_credit]
place_pin_row $stream_pins M5 south [expr {$notch_y1 / double($dbu)}] \
  [expr {([lindex $channels 2] + $margin) / double($dbu)}] \
  [expr {([lindex $channels 3] - $margin) / double($dbu)}]

# keep-out along the notch
source $::env(BLOCK_DIR)/notch_keepout.tcl
notch_keepout
