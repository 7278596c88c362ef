source flow/config.tcl
source flow/setup.tcl

error "route: the routing step is not run yet"
