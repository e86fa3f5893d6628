set view $::env(VIEW)
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)

# abstract of the block
if { $view eq "lef" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

# constraints of one mode, with the port delays measured from this tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)
read_spef $::env(SPEF)
if { $view eq "sdc" } {
  write_sdc -no_timestamp $::env(OUT)
  exit
}

# timing model of one corner, from constraints without driving cells
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(DESIGN) $::env(OUT)
