# Detailed routing of the ECO's repaired database, in a session that holds no timing data until
# the router has finished, then the slack on its extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set stream [open $::env(RESULTS_DIR)/5_2_eco.nets]
set nets [string trim [read $stream]]
close $stream
if {![string is integer -strict $nets]} {
  utl::error FLW 992 "No count of nets to route in 5_2_eco.nets."
}
if {$nets > 0} {
  # Each iteration's violations are written, since a run that does not converge is stopped
  # before the router writes its final report.
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -drc_report_iter_step 1 -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  # The router holds the clock tree's non-default rule (double spacing) against the existing
  # wires too, and their stacked vias at the sinks stand closer than that to the supply rails:
  # after the first iteration on the partition, 351 of 1,256 violations were untouched clock
  # root nets against VDD or VSS on M1 and M2, which the original route had not reported. The
  # rules of nets that keep their wires are taken off while the router runs and put back
  # afterwards. A net routed again keeps its rule, as in the first route.
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 979 "Non-default rules taken off [expr {[llength $rules] / 2}] nets for routing."

  # The router can stop on a pin without an access point (DRT-1231), often on a net that the
  # repair did not touch. On the partition it stopped on a flop whose neighbours had not moved,
  # again after its own nets had been routed afresh, so the kept wires that pass over the cell on
  # the two lowest routing layers are taken as the cause. The wires of the cell's signal nets and
  # of those passing over it are destroyed and routing starts again, up to four times.
  proc nets_over {box} {
    set margin [expr {round(0.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set found {}
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set hit 0
      $path_itr begin $wire
      while {!$hit && [$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
          set layer [$path_shape cget -layer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 2} continue
          set shape [$path_shape cget -shape]
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            set hit 1
            break
          }
        }
      }
      if {$hit} {
        lappend found $net
      }
    }
    return $found
  }
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set attempt 0
  while {[catch {detailed_route {*}$arguments} message]} {
    set pins {}
    if {[file exists $log]} {
      set stream [open $log]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
      close $stream
    }
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || [incr attempt] > 4} {
      error $message
    }
    set pin [lindex $pins end]
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL"} {
      utl::error FLW 994 "The router's pin $pin is not in the database."
    }
    set doomed {}
    foreach other [[$iterm getInst] getITerms] {
      lappend doomed [$other getNet]
    }
    lappend doomed {*}[nets_over [[$iterm getInst] getBBox]]
    set destroyed 0
    foreach net [lsort -unique $doomed] {
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    utl::warn FLW 995 "No access point on $pin: $destroyed nets of its cell and over it routed again (attempt $attempt)."
  }
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

source $::env(FLOW_LIB)/eco_report.tcl
# The stage SDC keeps the reference register picked on the tree's estimates, which read the
# top's second round 20.7 ps worse in hold than its own SDC on the routed tree, so the block's
# SDC is read again, ahead of the parasitics.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
extract_corners $::env(RESULTS_DIR)/5_2_route.odb 5_2_eco_final
report_slack "after the ECO"
