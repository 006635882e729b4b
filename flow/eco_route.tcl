source [file join [file dirname [info script]] settings.tcl]

# Scratch session: the patch nets are routed while every other net is held
# as it is, its wires and vias turned into special wiring, which the
# router leaves alone and routes around. Only the patch nets' wiring is
# kept from this session.
set_thread_count $::env(ECO_THREADS)
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $results_dir/eco_netlist.def
set block [ord::get_db_block]

set listing [open $::env(ECO_NETS)]
set patch_nets [split [string trim [read $listing]] \n]
close $listing

set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getName] in $patch_nets || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "FLOW eco held nets: $held, with $shapes shapes"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc $reports_dir/eco_route_drc.rpt
set violations [detailed_route_num_drvs]
puts "FLOW eco routing violations: $violations"
if {$violations > 0} {
  puts "FLOW FAIL: the patch nets routed with $violations violations"
  exit 1
}
write_def $results_dir/eco_scratch.def
