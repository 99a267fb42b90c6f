# Hand-off views of the saved final layout: a corner's timing model, or a mode's constraints

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set dir $::env(VIEWS_DIR)
file mkdir $dir

# A timing model is named by corner (SS) in the functional mode and by mode and corner
# (shift_SS) in scan shift. Constraints are named by mode alone.
set model [regexp {^(?:(shift)_)?(SS|TT|FF)$} $view -> model_mode corner]
if {!$model} { set corner SS }

read_corner_libraries $corner
read_db $::env(VIEWS_DATABASE)

# Constraints and parasitics
# The port budgets are placed against clock arrivals with wires, and the loads that the
# constraints set are timed only once the parasitics are read after them, so the SPEF is read twice.
# The timing model is written without port drivers, because a model writer may count the clock
# port's driver into every arc, and the chip then counts its own driver on top.
set spef $::env(VIEWS_PARASITICS)
read_spef $spef
set ::clock_tree_built 1
if {$model} {
  set ::abstract_view 1
  read_sdc [expr {$model_mode eq "shift" ? [file join [file dirname $func_sdc] ${design_top}_shift.sdc] : $func_sdc}]
} else {
  read_sdc $::env(VIEW_SDC)
}
read_spef $spef

# Timing model of one mode and corner
if {$model} {
  write_timing_model -library_name ${design_top}_$view $dir/${design_top}_$view.lib
}

# Abstract, once
if {$view eq "SS"} {
  write_abstract_lef $dir/$design_top.lef
}

# Constraints of one mode, as signed off
if {$view in {func shift}} {
  write_sdc $dir/${design_top}_$view.sdc
}
