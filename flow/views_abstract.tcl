source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/final.odb

# M1 to M7 carry signals and M8 the straps under the supply pins over the
# whole block, so each layer in use is closed over the die rather than traced
# shape by shape. The pins stay on the edges.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
