# resistance and capacitance of every routing and cut layer, as the
# database holds them, one line a layer
proc write_tech_values {path} {
  set file [open $path w]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    puts $file [format "%s %s %.6g %.6g %.6g" [$layer getName] [$layer getType] \
      [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
  }
  close $file
}
