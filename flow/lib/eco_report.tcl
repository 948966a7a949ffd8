# extracted parasitics, read for each corner
# extract_parasitics drops the detailed router's patches from the database that it runs on, so
# it runs in a session of its own on the written database, and this session reads its SPEF. With
# parasitics that extract_parasitics attached directly, this session had also read the routed
# partition's slow-corner setup slack as +91 ps where the final report and sign-off read -63 ps
# on the same routing, so the SPEF is read for every corner by name.
proc extract_corners {db name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_LIB)/extract.tcl > $::env(LOG_DIR)/$name.log 2>@1
  if {![file exists $spef]} {
    utl::error FLW 990 "Extraction of $db wrote no $spef."
  }
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
proc report_slack {label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    utl::info FLW 985 "$label, $corner: setup WNS\
      [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ps, hold WNS\
      [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] ps"
  }
  utl::info FLW 989 "$label: setup TNS [format %.1f [sta::total_negative_slack -max]] ps,\
    [sta::max_slew_violation_count] slew violations"
}

# names
# A SPEF reader takes a flat name that ends in [N] for a bus bit, so the cells and nets that the
# flow made with such names (the scan port buffers) lose their pins' parasitics at sign-off.
# They are renamed with the index after an underscore. Port nets keep their ports' names. A flat
# cell name with [N] inside (the top's clk_hub_delay[N]_buffer) lost its nets' parasitics too.
# The extraction's session gives the same names before it extracts, and the ECO session before it
# reads the SPEF: read with the old names, the routed top's clock flights, hub root and enable
# repeaters had no parasitics, so its partitions read up to 110 ps early and 2,390 endpoints
# short of hold, against 14 at sign-off.
proc flat_names {block} {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^[^./\\]+$} $name] && [regsub -all {\[([0-9]+)\]} $name {_\1} flat]} {
      $inst rename $flat
      incr renamed
    }
  }
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0 && [regexp {^([^./\\]+)\[([0-9]+)\]$} [$net getName] -> stem index]} {
      $net rename ${stem}_$index
      incr renamed
    }
  }
  # A cell named like a net (the partition's clock_leaf_delay_N) makes the reader take the net's
  # internal nodes, NAME:N, for pins of that cell, and the net's parasitics are lost. Such a cell
  # takes a suffix.
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename "[$inst getName]_cell"
      incr renamed
    }
  }
  return $renamed
}
