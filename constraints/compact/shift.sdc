# scan shift
source constraints/shift.sdc
source flow/generated/derates_compact.sdc
