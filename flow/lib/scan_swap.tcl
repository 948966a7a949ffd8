# scan flops
# Each DFFHQN is rebuilt as the SDFH of its drive and threshold voltage, keeping its name, place,
# group and nets. dbInst swapMaster refuses masters with more pins, and scan_replace does not work
# on this library. SE joins scan_enable now, and SI is joined when the chains are stitched after
# placement.
set block [ord::get_db_block]
set port [$block findBTerm scan_enable]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_enable]
  $port connect $scan_enable
}
# Register files named in SCAN_EXCLUDE stay plain flops, off the chains.
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  if {[llength [lmap pattern $exclude { if {![string match $pattern $name]} continue; set pattern }]]} {
    incr excluded
    continue
  }
  set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 910 "Replaced $swapped flops with scan flops, left $excluded off the chains."
