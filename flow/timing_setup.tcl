# One timing set-up for a saved stage database, shared by the stage reports (flow/stage_timing.tcl) and the
# path script (flow/macro_paths.tcl). Both corners are loaded; the wires are those the stage has: estimated
# from the placement, from the global routes that the router left (their segments, written at the stage,
# since the database keeps only the guides), or extracted at the final stage. The constraints are read once
# the wires stand, because the port budgets count from the register whose clock arrives nearest the mean.
#   STAGE, DB, SDC, LIBS_SLOW, LIBS_FAST, LAYER_RC; ROUTES for 5_* stages, SPEF for 6_final
proc stage_timing_setup {} {
  set stage $::env(STAGE)
  define_corners slow fast
  foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
  foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
  read_db $::env(DB)
  source $::env(LAYER_RC)
  # no set_wire_rc -clock as in the clock-tree step: the router prices clock wires by the layers they are routed on,
  # and the stage reports of the trial were equal with and without it
  switch -glob $stage {
    3_place - 4_cts { estimate_parasitics -placement }
    5_* {
      source $::env(ROUTER_TCL)
      router_load_routes $::env(ROUTES)
      estimate_parasitics -global_routing
    }
    6_final {
      foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
    }
    default { utl::error FLW 996 "no timing set-up for stage $stage" }
  }
  if { $stage ne "3_place" } { set ::clock_tree_built 1 }
  read_sdc $::env(SDC)
  if { $stage ne "3_place" } { set_propagated_clock [all_clocks] }
  utl::info FLW 997 "stage $stage timed from [file tail $::env(DB)] with [file tail $::env(SDC)], clk at [get_property [get_clocks clk] period] ps"
}
