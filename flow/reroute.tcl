# MARKER REPAIR
# The router's iterations are bounded, so that a stage always writes its database and marker report.
# Markers that remain are repaired by removing the wires of every signal net that a marker names and
# routing those nets again on their global-route guides, with the rest of the layout in place.

# Signal nets named in a marker report, directly (net:NAME) or through an instance pin (iterm:INST/PIN). The
# sources are read word by word: read as a Tcl list, they lost the backslashes of escaped names such as
# clknet_2_2_0_g_term\[1\].u_table.entry\[0\].entry_clk, and one marker of the fourth IHP run's route stage
# stayed through three repair rounds. A name that is not found stops the stage.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      set net NULL
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
      } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} { set net [[$inst findITerm $pin] getNet] }
      } else {
        continue
      }
      if {$net eq "NULL"} { error "a router marker names $source, which is not found" }
      if {![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}

proc marker_count {report} {
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all {violation type:} $text]
}

proc route_with_repair {report end_iter rounds} {
  detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1
  for {set round 1} {$round <= $rounds && [marker_count $report] > 0} {incr round} {
    set nets [marker_nets $report]
    puts "marker repair round $round: [marker_count $report] markers on [llength $nets] signal nets"
    if {![llength $nets]} break
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1
  }
  puts "router markers left: [marker_count $report]"
}
