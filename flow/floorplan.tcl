# scan flop swap
source $::env(SCAN_SWAP_TCL)
