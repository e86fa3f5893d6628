# functional mode of the 900 MHz grade
set core_period 1111
source constraints/func_common.tcl
source flow/generated/derates_compact.sdc
