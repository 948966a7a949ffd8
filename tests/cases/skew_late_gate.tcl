# Four buffers ahead of one clock gate's clock pin hold its registers back by more than the
# skew limit.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set gate $inst
    break
  }
}
set pin [$gate findITerm CLK]
set net [$pin getNet]
$pin disconnect
lassign [$gate getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  set buffer [odb::dbInst_create $block $master "skew_case_buffer_$stage"]
  set next [odb::dbNet_create $block "skew_case_net_$stage"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $next
}
$pin connect $net
puts "skew case: [$gate getName] behind four buffers"
