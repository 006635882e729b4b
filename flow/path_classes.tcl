source [file join [file dirname [info script]] load.tcl]

# worst setup slack of each path class at one stage: the unit or port
# group at each end, with clock gates apart
set stage $::env(CLASS_STAGE)
load_stage $stage
if {$stage ne "7_place"} {
  set ::clock_tree_built 1
}
read_constraints $func_sdc
set_wire_values
estimate_parasitics -placement

proc end_class {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[.*} $name {} name
    regsub {_[a-z0-9]+$} $name {_*} name
    return "port $name"
  }
  set inst [get_property $pin instance]
  set master [get_property $inst ref_name]
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  if {[string match fakeregfile* $master]} {
    return "register file"
  }
  set cell [get_full_name $inst]
  if {[regexp {^(u_[a-z_0-9]+)} $cell unit]} {
    return $unit
  }
  return "top"
}

set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 200]
set worst {}
foreach path $paths {
  set key "[end_class [get_property $path startpoint]] -> [end_class [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  dict incr counts $key
}
set rows {}
dict for {key value} $worst {
  lappend rows [list [lindex $value 0] $key [dict get $counts $key] [lindex $value 1] [lindex $value 2]]
}
set file [open $reports_dir/path_classes_$stage.rpt w]
puts $file "worst setup slack by class at $stage, SS, endpoints within 200 ps"
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack key count from to
  puts $file [format "%8.1f ps  %5d endpoints  %-45s %s -> %s" $slack $count $key $from $to]
}
close $file
puts "FLOW path classes written: [llength $rows]"
