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
