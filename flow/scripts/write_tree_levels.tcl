# Clock tree stages of a database, one line each
read_db $::env(TREE_INPUT)
source [file dirname [info script]]/tree_levels.tcl
write_tree_levels $::env(TREE_OUTPUT)
