proc clock_to_output {file_name} {
  set stream [open $file_name]
  set arcs {}
  set pin ""
  set direction ""
  set related ""
  set edge 0
  set table ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set direction ""
      set edge 0
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set edge 0
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
      set edge 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$edge && $direction eq "output" && $table eq "cell_rise" &&
              [regexp {^\s*values\("\s*([-0-9.eE+]+)} $line -> value]} {
      dict set arcs "$pin from $related" $value
    }
  }
  close $stream
  return $arcs
}

# corners in order
# Each clock-to-output arc, at the least load of its table, must be faster at typical than at
# slow and faster at fast than at typical. A view written with another corner loaded as well
# carries that corner's figures.
if {[llength $argv] != 3} {
  puts "FAIL corners: give the slow, typical and fast views"
  exit 1
}
set arcs {}
foreach file_name $argv {
  lappend arcs [clock_to_output $file_name]
}
if {[dict size [lindex $arcs 0]] == 0} {
  puts "FAIL corners: no clock-to-output arc in [lindex $argv 0]"
  exit 1
}

set failures 0
dict for {arc slow} [lindex $arcs 0] {
  foreach slower {0 1} faster {1 2} {
    set slower_file [lindex $argv $slower]
    set faster_file [lindex $argv $faster]
    if {![dict exists [lindex $arcs $faster] $arc]} {
      puts "FAIL corners: $arc is missing from $faster_file"
      incr failures
      break
    }
    set slower_value [dict get [lindex $arcs $slower] $arc]
    set faster_value [dict get [lindex $arcs $faster] $arc]
    if {$faster_value >= $slower_value} {
      puts "FAIL corners: $arc takes $faster_value ps in $faster_file against $slower_value ps in $slower_file"
      incr failures
    }
  }
}
if {$failures} {
  exit 1
}

set example [lindex [lsort -dictionary [dict keys [lindex $arcs 0]]] 0]
puts "PASS corners: [dict size [lindex $arcs 0]] clock-to-output arcs in order, $example\
  [join [lmap corner $arcs { dict get $corner $example }] { / }] ps at slow / typical / fast"
