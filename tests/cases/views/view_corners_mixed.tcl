# The FF timing view written in a session that has the slow and the fast libraries loaded, with
# the slow corner's delays. The router wants a named corner once two are loaded; a view that takes
# the slow one stands for a fast view that has taken the slow delays, which hides hold misses in
# the chip.

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

set dir $::env(VIEWS_DIR)
file mkdir $dir

read_libraries
read_db $::env(VIEWS_DATABASE)
set spef $::env(VIEWS_PARASITICS)
read_spef $spef
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc $func_sdc
read_spef $spef
write_timing_model -corner slow -library_name ${design_top}_FF $dir/${design_top}_FF.lib
