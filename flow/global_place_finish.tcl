# spare clusters first, so that their flops join the chains
source $::env(SPARE_TCL)
source $::env(SCAN_STITCH_TCL)
