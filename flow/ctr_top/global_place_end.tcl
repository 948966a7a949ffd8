# port buffers at their ports
# Global placement pulls each port buffer (a buffer alone on a port's net) toward its loads, so
# the buffers of the south ports that feed the hub sat beside the hub, and each port net ran
# unbuffered up the spine: at global route, recovery_valid carried 40.5 fF and took 217 ps
# before its buffer, and 259 of 2,563 buffers lay more than 30 um from their ports. Each buffer
# is moved to the rows nearest its port, so that it, and not the port, drives the wire to the
# hub, and the repair after global placement buffers that wire. The legalizer takes them from
# there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
set distance_before 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || ![$cell is_buffer]} {
    continue
  }
  set pin [$bterm getBBox]
  set port_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set port_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set master [$inst getMaster]
  set x [expr {min(max($port_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($port_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  incr distance_before [expr {abs($old_x - $x) + abs($old_y - $y)}]
  $inst setLocation $x $y
  incr moved
}
if {$moved == 0} {
  utl::error FLW 1030 "No buffer found alone on a port net."
}
utl::info FLW 1031 [format "Moved %d port buffers to their ports, %.1f um on average." \
  $moved [expr {double($distance_before) / $moved / $dbu}]]

source $::env(FLOW_LIB)/scan_stitch_domains.tcl
