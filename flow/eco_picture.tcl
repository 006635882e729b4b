source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the spares that the patch uses, and its nets, over the part of the die that holds them
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set listing [open $::env(PICTURE_CELLS)]
set boxes {}
while {[gets $listing line] >= 0} {
  set name [lindex [split $line " "] 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FLOW FAIL: $name is not in the layout"
    exit 1
  }
  select -type Inst -name $name -highlight 0
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $listing
if {[llength $boxes] == 0} {
  puts "FLOW FAIL: no patch cell to show"
  exit 1
}
set listing [open $::env(PICTURE_NETS)]
set nets 0
while {[gets $listing name] >= 0} {
  if {[$block findNet $name] ne "NULL"} {
    select -type Net -name $name -highlight 1
    incr nets
  }
}
close $listing

set margin [expr {12 * $units}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($units)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($units)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($units)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($units)}]
puts [format "FLOW ECO picture: %d cells and %d nets in %.1f %.1f %.1f %.1f um" [llength $boxes] $nets $x0 $y0 $x1 $y1]

# every other wire is left out, so that the patch nets show over the cells
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.08 {*}$options $::env(PICTURE_PNG)
