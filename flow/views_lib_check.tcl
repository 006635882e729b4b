source [file join [file dirname [info script]] settings.tcl]

# each timing model as a fresh session reads it; OpenSTA adds a port for
# each bus, which is not counted
foreach path $::env(VIEW_LIBS) {
  read_liberty $path
  set bits 0
  foreach pin [get_lib_pins [file rootname [file tail $path]]/$design/*] {
    if {![$pin is_bus]} {
      incr bits
    }
  }
  puts "VIEWS liberty $path pins $bits"
}
