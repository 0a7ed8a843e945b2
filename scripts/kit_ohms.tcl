# setRC.tcl gives kohm per um at each layer's minimum width and kohm a cut; the database takes ohms a
# square and ohms a cut. The kit gives M8, M9 and V9 none, so they take M7's and V8's, as sign-off does.
set stream [open $rc_script]
set rc_text [read $stream]
close $stream
set ohms {}
foreach {- kind layer kohms} [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
  if {$kind eq "layer"} {
    dict set ohms $layer [expr {1000.0 * $kohms * [[$tech findLayer $layer] getWidth] / $dbu}]
  } else {
    dict set ohms $layer [expr {1000.0 * $kohms}]
  }
}
foreach {layer like} {M8 M7 M9 M7 V9 V8} {
  if {![dict exists $ohms $like]} { error "$rc_script gives no resistance for $like" }
  dict set ohms $layer [dict get $ohms $like]
}
