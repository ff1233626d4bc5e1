# scan chain stitch
source $::env(SCAN_STITCH_TCL)
