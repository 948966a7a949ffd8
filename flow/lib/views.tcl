source $::env(FLOW_LIB)/hier.tcl
source $::env(FLOW_LIB)/block_clock.tcl

read_db $::env(VIEW_DB)
set name [[ord::get_db_block] getName]
file mkdir $::env(VIEW_DIR)

# A hardened block is read by its own view of the corner from VIEW_LIB_DIR, an SRAM by the
# platform's one typical view.
proc read_corner_libraries {corner args} {
  set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  foreach library $::env($libraries) {
    read_liberty {*}$args $library
  }
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  foreach master [dict keys $masters] {
    set candidates [list $::env(PLATFORM_DIR)/lib/NLDM/$master.lib]
    if {[info exists ::env(VIEW_LIB_DIR)]} {
      set candidates [linsert $candidates 0 $::env(VIEW_LIB_DIR)/${master}_$corner.lib]
    }
    set found [lmap candidate $candidates { expr {[file exists $candidate] ? $candidate : [continue]} }]
    if {$found eq {}} {
      utl::error FLW 981 "No $corner view of $master in [join $candidates {, }]."
    }
    read_liberty {*}$args [lindex $found 0]
  }
}

# mode constraints
# The mode's SDC is the block's own, read as sign-off reads it, with all three corners loaded
# so that each port budget's reference register is the one nearest the mean at every corner.
# The SPEF is read for each corner, since one reading annotated the first corner alone.
if {[info exists ::env(VIEW_MODE)]} {
  set corners {slow typical fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libraries $corner -corner $corner
  }
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF)
  }
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $::env(VIEW_DIR)/${name}_$::env(VIEW_MODE).sdc
  exit
}

# one corner a session
# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_corner_libraries $corner

# constraints without the port driver
# write_timing_model counts a driving cell into every arc from an input, which the top would then
# count a second time. The view's SDC is the block's own with those lines left out.
set stream [open $::env(VIEW_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  utl::error FLW 980 "No set_driving_cell line found in $::env(VIEW_SDC)."
}
set view_sdc $::env(VIEW_DIR)/[file rootname [file tail $::env(VIEW_SDC)]]_view.sdc
set stream [open $view_sdc w]
puts $stream [join $kept "\n"]
close $stream

# parasitics
# A routed block is read with its extracted parasitics and its built tree. A placed one is
# estimated with ideal clocks, for a top that starts early.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $view_sdc
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $view_sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# mean clock arrival
write_mean_arrivals $::env(VIEW_DIR)/${name}_$corner.clock

# timing view
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib

# physical view
# The partition's abstract keeps its L and may be mirrored both ways. The top's is solid up to
# its last signal layer and keeps its supply straps above. Its width is no whole number of M9
# pitches, so only mirroring about the x axis keeps the M9 tracks.
if {$corner eq "slow"} {
  lassign [dict get {ctr_partition {M6 {X Y}} ctr_top {M7 X}} $name] solid_layer symmetry
  if {$name eq "ctr_partition" && [llength [block_outline [ord::get_db_block]]] < 2} {
    utl::error FLW 1033 "The partition's outline is a rectangle; its abstract would lose the L."
  }
  write_outline_abstract $::env(VIEW_DIR)/$name.lef $solid_layer $symmetry \
    "abstract of $name from [file tail $::env(VIEW_DB)]"
}
