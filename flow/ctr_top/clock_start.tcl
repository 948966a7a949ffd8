source $::env(FLOW_LIB)/hier.tcl
source $::env(FLOW_LIB)/block_clock.tcl

# The tree builder reads the partitions as covers, like the placer, and the cells are held to
# the L again once the tree is built.
set_hard_block_class COVER

# partition insertion delay
# The delay is read from the abstract in every run, since the partition's own tree may change. A
# view written from a placed partition has no max_clock_tree_path arc, since its clocks are
# ideal, and its insertion delay is then 0.
set ::partition_insertion [block_insertion_delay $::env(ABSTRACT_DIR)/ctr_partition_slow.lib clk]
utl::info FLW 1012 [format "Partition clock insertion delay: %.1f ps slow, %.1f ps typical, %.1f ps fast." \
  $::partition_insertion [block_insertion_delay $::env(ABSTRACT_DIR)/ctr_partition_typical.lib clk] \
  [block_insertion_delay $::env(ABSTRACT_DIR)/ctr_partition_fast.lib clk]]

# partition clock pins
# The tree builder would put a partition whose view has the arc on the macro tree with the clock
# gates and balance it against the registers only coarsely. The partitions' clock pins are taken
# off the clock net here and clocked from block centre by flights of their own once the tree is
# built.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(HARD_BLOCKS)} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 1016 "Partition [$inst getName] has no clock."
  }
  lappend ::partition_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
if {[llength $::partition_clock_pins] != 4} {
  utl::error FLW 1017 "Found [llength $::partition_clock_pins] partition clock pins, not 4."
}
