# gate copies against the clock slew limit
# Sign-off holds register clock pins to 60 ps at the typical corner, where a copy of the head
# queue's data gate (ICGx5, the largest single-output gate, 22 registers over 18 x 21 um) read
# 61.3 ps on the fourth layout. Its SLVT twin gained only 0.5 ps there, since most of that slew
# builds up on the net. The ECO times the slow corner, at which such pins read 1.25 to 1.44 times
# their typical slew, so a gate whose registers read over 65 ps there gets a clone beside it: the
# registers are split at the median across the longer side of their box, and the half farther
# from the gate moves to the clone, which takes the same clock, enable and test inputs.
set block [ord::get_db_block]
set candidates {}
set cloned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICGx* [$master getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set registers {}
  set worst 0.0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $iterm $x $y]
    }
  }
  if {$worst > 65.0 && [llength $registers] >= 4} {
    lappend candidates [list $inst $worst $registers]
  }
}

# Every slew is read before the first edit, since nets changed outside the resizer leave its
# parasitics inconsistent until they are estimated again.
foreach candidate $candidates {
  lassign $candidate inst worst registers
  set master [$inst getMaster]
  set output [[$inst findITerm GCLK] getNet]
  set xs [lmap entry $registers { lindex $entry 1 }]
  set ys [lmap entry $registers { lindex $entry 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $registers]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  lassign [$inst getLocation] gate_x gate_y
  set gate [expr {$axis == 1 ? $gate_x : $gate_y}]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap entry $low { lindex $entry $axis }]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap entry $high { lindex $entry $axis }]] / double([llength $high])}]
  set moving [expr {abs($high_mean - $gate) >= abs($low_mean - $gate) ? $high : $low}]

  set clone [odb::dbInst_create $block $master "[$inst getName]_clone"]
  set net [odb::dbNet_create $block "[$output getName]_clone"]
  $net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    set source [[$inst findITerm $pin] getNet]
    if {$source ne "NULL"} {
      [$clone findITerm $pin] connect $source
      if {[$source getWire] ne "NULL"} {
        odb::dbWire_destroy [$source getWire]
      }
    }
  }
  [$clone findITerm GCLK] connect $net
  foreach entry $moving {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
  if {[$output getWire] ne "NULL"} {
    odb::dbWire_destroy [$output getWire]
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $moving { lindex $entry 1 }]] / double([llength $moving]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $moving { lindex $entry 2 }]] / double([llength $moving]))}]
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  lappend cloned [format "%s (%.1f ps, %d of %d registers)" [$inst getName] $worst [llength $moving] [llength $registers]]
}
utl::info FLW 1051 "[llength $cloned] clock gates cloned: [join $cloned {, }]."

# keep-out along the notch
# A layout routed before the keep-out existed gets it here, and the nets with wires or vias on its
# layers inside it are routed again. Nets that only pass under it keep their wires: routed again,
# the M5 pins on the top edge found no access clear of VDD's vias on the next row's rail.
source $::env(BLOCK_DIR)/notch_keepout.tcl
set strips [notch_keepout]
set doomed 0
if {[llength $strips] > 0} {
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set hit 0
    $path_itr begin $wire
    while {!$hit && [$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set names [list [[$path_shape cget -layer] getName]]
        }
        foreach strip $strips {
          lassign $strip layer_name x0 y0 x1 y1
          if {$layer_name in $names && [$shape xMin] < $x1 && [$shape xMax] > $x0
              && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr doomed
    }
  }
}
utl::info FLW 1052 "[llength $strips] notch keep-out obstructions added, $doomed nets with wires in them to route again."
