# Port timing of the saved final layout at one corner, against which the timing views are held

set check_name check-views
source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

# A model is named by corner in the functional mode (SS) and by mode and corner in scan shift
# (shift_SS), as the views are.
set model $::env(VIEWS_MODEL)
if {![regexp {^(?:(shift)_)?(SS|TT|FF)$} $model -> mode corner]} { fail_check "no mode and corner in '$model'" }
set mode [expr {$mode eq "" ? "func" : $mode}]
set table_name $::env(VIEWS_TABLE)
set database $::env(VIEWS_DATABASE)
set spef $::env(VIEWS_PARASITICS)

# Checksums of what this session times, which the table carries for the view check
set sums [lmap name [list $database $spef] {exec sha256sum $name}]

read_corner_libraries $corner
read_db $database

# Constraints of the mode without port drivers, as the views are written
read_spef $spef
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc [expr {$mode eq "shift" ? [file join [file dirname $func_sdc] ${design_top}_shift.sdc] : $func_sdc}]
read_spef $spef

# Ports and clocks
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
set clock_ports {}
set inputs {}
set outputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set ports [dict create]
foreach direction {input output} {
  foreach port [lmap port [all_${direction}s] {get_full_name $port}] {
    if {$port in $clock_ports} {
      dict set ports $port [list [list clock $port]]
    } else {
      dict set ports $port {}
      lappend ${direction}s $port
    }
  }
}

# Inputs at the clock edge
# Every input's delay is set to zero on each clock in turn, in place of the budget and its
# reference pin. A delay set without -add_delay drops the one on the other clock, so every path
# found starts and ends on the same clock, and a port that reaches registers of both clocks
# (rst_n) gets a row for each. Without uncertainty, the setup requirement at the pin is then the
# worst arrival at a register less the required time, plus the period, and the hold requirement
# the least required time at a register less the earliest arrival there.
#
# The views' hold arcs carry the block's own derates, as their setup arcs do. They keep the
# constraints' hold exceptions: the reset inputs, which only synchronizers or registers held in
# reset take, have no hold arc, and the table gives them none. A view of the fast corner written
# with the slow libraries loaded as well takes the slow delays and shows too small a
# requirement, which hides hold misses in the chip.
#
# The views carry no bound on a path, so the bounds on the reset inputs are lifted for setup, and
# those inputs are timed as the recovery checks that the views hold. The setup arcs carry the
# block's own derates, since the chip's derates never reach a check inside a model.
set_clock_uncertainty 0 [all_clocks]
foreach port $inputs { unset_path_exceptions -setup -from [get_ports $port] }
foreach clock $clocks {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $inputs]
  set period [get_property [get_clocks $clock] period]
  foreach port $inputs {
    set path [lindex [find_timing_paths -path_delay max -from [get_ports $port] -to [get_clocks $clock]] 0]
    if {$path eq ""} continue
    set start [lindex [get_property $path points] 0]
    if {[get_property $start arrival] != 0} {
      dict lappend ports $port [list input $port $clock unset]
      continue
    }
    set setup [expr {[get_property $path arrival] - [get_property $path required] + $period}]
    set early [lindex [find_timing_paths -path_delay min -from [get_ports $port] -to [get_clocks $clock]] 0]
    if {$early eq ""} {
      set hold none
    } elseif {[get_property [lindex [get_property $early points] 0] arrival] != 0} {
      set hold unset
    } else {
      set hold [format %.2f [expr {[get_property $early required] - [get_property $early arrival]}]]
    }
    dict lappend ports $port [list input $port $clock [format %.2f $setup] $hold [get_full_name [get_property $path endpoint]]]
  }
}

# Clock to output
# The views' delay arcs are nominal and take the chip's derates as a cell's delay does, so the
# outputs are timed without the block's. An output's arrival does not depend on its budget, so
# the late and early arrivals from each clock's registers are its clock-to-output times, at the
# load that the constraints set.
unset_timing_derate
foreach port $outputs {
  foreach clock $clocks {
    set late [lindex [find_timing_paths -path_delay max -from [get_clocks $clock] -to [get_ports $port]] 0]
    if {$late eq ""} continue
    with_output_to_variable report {report_net $port}
    if {![regexp {output port pin (\S+)} $report -> load]} {
      dict lappend ports $port [list output $port $clock unset]
      continue
    }
    set early [lindex [find_timing_paths -path_delay min -from [get_clocks $clock] -to [get_ports $port]] 0]
    dict lappend ports $port [list output $port $clock [format %.2f [get_property $late arrival]] \
      [format %.2f [get_property $early arrival]] $load [get_full_name [get_property $late startpoint]]]
  }
}

# A port that no clock reaches gets one row without a clock.
set rows {}
foreach port [lsort [dict keys $ports]] {
  set port_rows [dict get $ports $port]
  if {![llength $port_rows]} {
    set port_rows [list [list [expr {$port in $inputs ? "input" : "output"}] $port - none]]
  }
  lappend rows {*}$port_rows
}

set table [open $table_name w]
puts $table "# port timing of $database in the $mode mode at $corner in ps"
foreach sum $sums { puts $table "# sha256 $sum" }
foreach row $rows { puts $table [join $row \t] }
puts $table end
close $table
