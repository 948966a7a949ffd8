source $::env(FLOW_LIB)/hier.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# partitions
# One master in four orientations, mirrored about the spine and north to south, so that its
# notch always faces the centre of the block.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] $inst
  }
}
if {[lsort [dict keys $partitions]] ne {u_partition_ne u_partition_nw u_partition_se u_partition_sw}} {
  utl::error FLW 960 "Expected the four partitions, found [lsort [dict keys $partitions]]."
}
set master [[dict get $partitions u_partition_nw] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set spine [expr {round($::env(SPINE_WIDTH) * $dbu)}]
set strip [expr {round($::env(STRIP_HEIGHT) * $dbu)}]
set unit [expr {round(8.64 * $dbu)}]
set grid [expr {round(0.192 * $dbu)}]
# The spine moves the east copies only in x, where 1.728 um is the common step of the 0.192 um
# grid, the 0.054 um site and the vertical tracks of M3, M5 and M7.
set x_unit [expr {round(1.728 * $dbu)}]

foreach {name size step} [list width $width $unit height $height $unit spine $spine $x_unit \
    strip $strip $unit] {
  if {$size % $step} {
    utl::error FLW 961 "The $name of [expr {$size / double($dbu)}] um is not a multiple of\
      [expr {$step / double($dbu)}] um."
  }
}
foreach {name size} [list spine $spine strip $strip] {
  if {$size > 12 * $dbu} {
    utl::error FLW 969 "The $name of [expr {$size / double($dbu)}] um is wider than a plain channel may be."
  }
}
if {[$die dx] != 2 * $width + $spine || [$die dy] != 2 * $height + 2 * $strip} {
  utl::error FLW 962 "The die is not two partitions wide plus the spine and two high plus the strips."
}

set east [expr {$width + $spine}]
set north [expr {$strip + $height}]
foreach {name x y orient} [list \
    u_partition_nw 0 $north R0 \
    u_partition_ne $east $north MY \
    u_partition_sw 0 $strip MX \
    u_partition_se $east $strip R180] {
  if {$x % $grid || $y % $grid} {
    utl::error FLW 963 "$name would lie off the 0.192 um grid."
  }
  set inst [dict get $partitions $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# hub rows
# Rows stay in the notches, the spine and the strips, and are cut only under each L.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set outlines {}
dict for {name inst} $partitions {
  lappend outlines {*}[instance_outline $inst M1]
}
cut_rows_under $outlines $halo_x $halo_y

# pins on tracks
# Both levels lay M4 to M7 at half-pitch offsets, so every copy's pins must meet the top's tracks.
dict for {name inst} $partitions {
  set misses [count_off_track_pins $inst {M4 M5 M6 M7}]
  if {$misses} {
    utl::error FLW 968 "$misses pins of $name miss the top's tracks."
  }
}
