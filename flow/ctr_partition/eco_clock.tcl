# gate copies against the clock slew limit
# Sign-off holds register clock pins to 60 ps at the typical corner, where a copy of the head
# queue's data gate (ICGx5, 22 registers over 18 x 21 um) read 61.3 ps on the fourth layout. The
# ECO times the slow corner, at which the same pins read 1.25 to 1.44 times their typical slew,
# so a gate whose registers see more than 70 ps there takes its SLVT twin. The twin has the same
# footprint and pins, and no wire moves.
set swapped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(ICGx[0-9p]+(DC)?_ASAP7_75t)_(L|R)$} [$master getName] -> stem]} continue
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
  }
  if {$worst <= 70.0} continue
  set twin [[ord::get_db] findMaster ${stem}_SL]
  if {$twin eq "NULL"} {
    utl::error FLW 1050 "No SLVT twin of [$master getName]."
  }
  $inst swapMaster $twin
  lappend swapped [format "%s (%.1f ps)" [$inst getName] $worst]
}
utl::info FLW 1051 "[llength $swapped] clock gates take their SLVT twin: [join $swapped {, }]."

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
