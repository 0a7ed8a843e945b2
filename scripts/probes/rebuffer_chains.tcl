# PROBE: CHAINS OF THE RESIZER'S REBUFFER CELLS
# Counts, in one database, the resizer's rebuffer cells and the links between them where a rebuffer buffer drives
# exactly one load, itself a rebuffer buffer (the chains that flow/eco_steps.tcl removes), and lists the cells of
# those chains. With REMOVE=1 it also removes them with remove_buffers and counts the links left.
# Environment: LEVEL, BUILD (scratch folder), THREADS, SDC, DB, REMOVE (optional).
source [file dirname [info script]]/../../flow/open.tcl
source $flow_dir/$::env(LEVEL)_back.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
source $flow_dir/eco_steps.tcl
set cells [llength [lmap inst [$block getInsts] { if {[string match rebuffer* [$inst getName]]} { set inst } else continue }]]
set chained [rebuffer_chains]
puts "rebuffer cells: $cells, cells in chains: [llength $chained]"
puts "chained: $chained"
if {[info exists ::env(REMOVE)] && $::env(REMOVE) && [llength $chained]} {
  set count [llength [$block getInsts]]
  remove_buffers {*}$chained
  puts "removed: [expr {$count - [llength [$block getInsts]]}], cells in chains left: [llength [rebuffer_chains]]"
}
