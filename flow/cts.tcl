source flow/config.tcl
source flow/setup.tcl

# The tree is built from the placed database; after it the constraints are read again with
# ::clock_tree_built set, so that the port budgets count from the tree's mean arrival.
error "cts: the clock tree step is not run yet"
