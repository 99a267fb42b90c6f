# The SS timing view written before the parasitics are read, as from a session that left them out

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

set dir $::env(VIEWS_DIR)
file mkdir $dir

read_corner_libraries SS
read_db $::env(VIEWS_DATABASE)
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc $func_sdc
write_timing_model -library_name ${design_top}_SS $dir/${design_top}_SS.lib
