# functional mode of the 1.0 GHz grade
set core_period 1000
source constraints/func_common.tcl
source flow/generated/derates_compact.sdc
