source [file join [file dirname [info script]] settings.tcl]

# the abstract as a fresh session reads it beside the technology alone
read_lef $tech_lef
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "VIEWS FAIL: no macro $design in $::env(VIEW_LEF)"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {dbu} {
  return [format %.4f [expr {double($dbu) / $::units}]]
}

set file [open $::env(VIEW_LEF_DUMP) w]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $file "routing [$layer getName] [$layer getRoutingLevel]"
  }
}
puts $file "class [$master getType]"
puts $file "size [um [$master getWidth]] [um [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $file "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $file "obstruction [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $file
puts "VIEWS abstract read: [llength [$master getMTerms]] pins"
