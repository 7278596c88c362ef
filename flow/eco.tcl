source flow/config.tcl
source flow/setup.tcl

error "eco: no ECO has been asked for yet"
