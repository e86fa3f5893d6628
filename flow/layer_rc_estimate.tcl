foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the flow's layer RC, with the candidate values in place of the generated file
source $::env(PLATFORM_RC)
source $::env(CANDIDATE)

estimate_parasitics -global_routing -spef_file $::env(SPEF)
report_worst_slack -max -digits 2
