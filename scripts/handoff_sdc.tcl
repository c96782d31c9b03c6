# SDC of one mode of a level's final layout, read at SS with its parasitics (env LEVEL, MODE, SPEF, OUT)

set level $::env(LEVEL)
set corners {SS}
read_db build/$level/final.odb
source flow/common/setup.tcl
source flow/common/cts.tcl

# The port budgets count from the mean clock arrival, so the tree and its parasitics are read first.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraints constraints/$level.$::env(MODE).sdc
write_sdc -no_timestamp $::env(OUT)
