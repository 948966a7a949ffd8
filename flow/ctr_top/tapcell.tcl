source $::env(FLOW_LIB)/hier.tcl

# partitions' outlines
# The kit's technology LEF has no OVERLAP layer, so OpenDB dropped the abstract's OVERLAP
# rectangles when the netlist was linked (ODB-0176). The layer is added to the database here and
# the rectangles are read from the abstract again, so that from this stage on the legalizer and
# check_placement take each partition's L and not its bounding box.
set tech [ord::get_db_tech]
set overlap [$tech findLayer OVERLAP]
if {$overlap eq "NULL"} {
  set overlap [odb::dbTechLayer_create $tech OVERLAP OVERLAP]
}
set dbu [$tech getDbUnitsPerMicron]
set outlines {}
foreach file_name $::env(ADDITIONAL_LEFS) {
  set stream [open $file_name]
  set lines [split [read $stream] "\n"]
  close $stream
  set macro ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set layer ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set layer ""
    } elseif {$layer eq "OVERLAP" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend outlines $macro [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    }
  }
}
foreach name $::env(HARD_BLOCKS) {
  if {![dict exists $outlines $name]} {
    utl::error FLW 957 "The abstract of $name states no OVERLAP outline."
  }
  set master [[ord::get_db] findMaster $name]
  set present [llength [lmap box [$master getObstructions] {
    expr {[[$box getTechLayer] getType] eq "OVERLAP" ? $box : [continue]}
  }]]
  if {$present == 0} {
    foreach box [dict get $outlines $name] {
      odb::dbBox_create $master $overlap {*}$box
    }
  }
  utl::info FLW 958 "$name takes its outline from [llength [dict get $outlines $name]] OVERLAP rectangles."
}

# taps
# tapcell cuts rows around the bounding box of every block, OVERLAP outline or not, which would
# take the hub's rows out of the notches. The partitions are covers while it runs, so that the
# rows cut under each L by the floorplan stay as they are.
set_hard_block_class COVER
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
set_hard_block_class BLOCK
