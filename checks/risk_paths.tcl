# Worst slack out of and into the stall and broadcast registers of a sign-off run

set dir $::env(RISK_DIR)
set corner $::env(RISK_CORNER)
set group_names {stall broadcast}

proc ps {seconds} {
  format %+.0f [expr {$seconds * 1e12}]
}

# Verdict over both corners
# Each corner's session leaves a table that ends in "end", so a session that crashed or was cut
# short is told apart from one that found nothing wrong.
if {$corner eq "verdict"} {
  set reasons {}
  set worst {}
  set seen {}
  foreach table_corner {SS FF} {
    set file $dir/$table_corner.tsv
    if {![file readable $file]} {
      lappend reasons "no $table_corner table, see $dir/$table_corner.log"
      continue
    }
    set handle [open $file]
    set rows [split [string trim [read $handle]] \n]
    close $handle
    foreach row $rows {
      switch [lindex $row 0] {
        fail {
          if {[lindex $row 1] ni $reasons} { lappend reasons [lindex $row 1] }
        }
        slack {
          lassign $row _ group side row_corner out in
          dict set seen "$group $side $row_corner" 1
          foreach slack [list $out $in] {
            if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
          }
        }
      }
    }
    if {[lindex $rows end] ne "end" && ![llength [lsearch -all -index 0 $rows fail]]} {
      lappend reasons "the $table_corner session ended early, see $dir/$table_corner.log"
    }
  }
  if {![llength $reasons]} {
    foreach group $group_names {
      foreach check {{setup SS} {hold SS} {hold FF}} {
        if {![dict exists $seen "$group $check"]} { lappend reasons "no $group [lindex $check 0] figure at [lindex $check 1]" }
      }
    }
  }
  if {[llength $reasons]} {
    puts "FAIL check-risk-paths: [join $reasons {, }]"
    exit 1
  }
  set figures [join [lmap group $group_names { string cat "$group worst [ps [dict get $worst $group]] ps" }] {, }]
  foreach group $group_names {
    if {[dict get $worst $group] < 0} {
      puts "FAIL check-risk-paths: $figures"
      exit 1
    }
  }
  puts "PASS check-risk-paths: $figures"
  exit 0
}

# One corner
set run $::env(RISK_RUN)
set groups [list stall $::env(RISK_STALL) broadcast $::env(RISK_BROADCAST)]
set sides [dict get {SS {setup hold} FF {hold}} $corner]
set table [open $dir/$corner.tsv w]

proc fail {reason} {
  puts $::table [list fail $reason]
  close $::table
  puts "  $::corner: $reason"
  exit 1
}

set final_def $run/layout/final.def
set spef $run/parasitics/$corner.spef
foreach file [list $final_def $spef] {
  if {![file readable $file]} { fail "no $file" }
}

# Kit views for the corner
source flow/settings.tcl
set macros [concat $stage_macros $parking_data_macro $parking_tag_macro]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# The kit has two releases of some library groups, and the earlier one is taken.
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $files]} { fail "no $group $vt library at $corner" }
    read_liberty [lindex $files 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The netlist is read from the run's DEF, since its Verilog leaves some parasitic nodes unmatched.
read_def $final_def

# Registers of each group
set register_names {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set register_names [get_full_name $cell] $cell
}

proc data_pin {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/D]
  if {![llength $pin]} { fail "[get_full_name $cell] has no D pin" }
  return $pin
}

# A copy of a register made by location shares the original's D net, so every register on that
# net joins the group too.
set members {}
foreach {group patterns} $groups {
  set found {}
  dict for {name cell} $register_names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { dict set found $name $cell }
    }
  }
  if {![dict size $found]} { fail "$group matches no register ($patterns)" }
  set copies {}
  foreach cell [dict values $found] {
    foreach pin [get_pins -of_objects [get_nets -of_objects [data_pin $cell]] -filter "direction == input"] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[get_property $pin lib_pin_name] eq "D" && [dict exists $register_names $name] && ![dict exists $found $name]} {
        dict set copies $name [dict get $register_names $name]
      }
    }
  }
  dict set members $group [concat [dict values $found] [dict values $copies]]
  set line "  $group registers: [dict size $found] by name"
  foreach name [dict keys $copies] {
    append line ", $name on a shared D net"
  }
  puts $line
}

# Parasitics and constraints
read_spef $spef

set ::clock_tree_built 1
read_sdc $func_sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst paths
proc worst_path {side args} {
  set worst {}
  foreach path [find_timing_paths -path_delay [dict get {setup max hold min} $side] -group_path_count 1 {*}$args] {
    set slack [sta::time_ui_sta [get_property $path slack]]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc ns {seconds} {
  format %+.3f [expr {$seconds * 1e9}]
}

set report $dir/${corner}_paths.txt
file delete $report
foreach group $group_names {
  set cells [dict get $members $group]
  set data_pins [lmap cell $cells { data_pin $cell }]
  foreach side $sides {
    set out [worst_path $side -from $cells]
    set in [worst_path $side -to $data_pins]
    if {![llength $out]} { fail "no timed $side path from $group" }
    if {![llength $in]} { fail "no timed $side path into $group" }
    puts "  $group $side $corner from [ns [lindex $out 0]] ns to [ns [lindex $in 0]] ns"
    puts "    from [lindex $out 1] to [lindex $out 2]"
    puts "    from [lindex $in 1] to [lindex $in 2]"
    puts $table [list slack $group $side $corner [lindex $out 0] [lindex $in 0]]

    set delay [dict get {setup max hold min} $side]
    report_checks -path_delay $delay -from $cells -format full_clock_expanded -fields {fanout capacitance slew} >> $report
    report_checks -path_delay $delay -to $data_pins -format full_clock_expanded -fields {fanout capacitance slew} >> $report
  }
}

puts $table end
close $table
