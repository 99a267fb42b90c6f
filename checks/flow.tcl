# Gate on the flow's reports after routing: tclsh flow.tcl STAGE_DIR PREVIOUS_DEF COUNTS PENDING

lassign $argv stage_dir previous_def layout_checks pending_file
set stage [file tail $stage_dir]

# A stage outside the flow's own folders may name its log and the overflow report it is held to
set log_name [expr {[info exists ::env(FLOW_GATE_LOG)] && $::env(FLOW_GATE_LOG) ne "" ? $::env(FLOW_GATE_LOG) : "$stage.log"}]
set overflow_file [expr {[info exists ::env(FLOW_GATE_OVERFLOW)] ? $::env(FLOW_GATE_OVERFLOW) : ""}]

# Items
# Each item has a key of the project's own, which a row of signoff/pending can hold open. A
# derivative's keys carry its prefix (PENDING_PREFIX, compact-flow-stage), so that the release's
# rows hold none of its items open. A failed item gives its count, the unit that a row's figure
# must name, and the names it found. An item without a count (a missing or unread report) can't
# be held open.
set prefix [expr {[info exists ::env(PENDING_PREFIX)] ? $::env(PENDING_PREFIX) : ""}]
set results {}

proc result {key ok text {count ""} {unit ""} {names {}}} {
  global results prefix
  lappend results [list $prefix$key $ok $text $count $unit $names]
}

proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# A missing or stale report fails its items: a stage that stopped leaves the last run's files.
proc report {name keys text_name} {
  global stage_dir previous_def
  upvar $text_name text
  set path $stage_dir/$name
  if {![file exists $path]} {
    foreach key $keys { result $key 0 "no $name in $stage_dir" }
    return 0
  }
  if {[file exists $previous_def] && [file mtime $path] < [file mtime $previous_def]} {
    foreach key $keys { result $key 0 "$name is older than $previous_def" }
    return 0
  }
  set text [read_file $path]
  return 1
}

# Stage log
if {[report $log_name {flow-stage flow-sdc-unmatched} log]} {
  set errors [regexp -all -inline -line {^(?:Error:.*|\[ERROR [^\]]+\].*)$} $log]
  result flow-stage [expr {![llength $errors]}] \
    [expr {[llength $errors] ? "the stage ended with [lindex $errors end]" : "$log_name ends without an error"}] \
    [llength $errors] error
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|does nothing|matches nothing|is empty).*$} $log]
  result flow-sdc-unmatched [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] constraints match nothing, first: [lindex $unmatched 0]" : "every constraint matched"}] \
    [llength $unmatched] constraint
}

# Constraints
if {[report check_setup.txt {flow-unconstrained flow-check-setup} setup_check]} {
  set unconstrained 0
  set endpoints {}
  set warnings {}
  set current ""
  foreach line [split $setup_check \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*?)\.?$} $line -> count what]} {
      set current [list $count $what]
      if {[string match "unconstrained endpoint*" $what]} {
        set unconstrained $count
      } else {
        lappend warnings $current
      }
    } elseif {[regexp {^Warning: (.*)$} $line -> text]} {
      lappend warnings [list "" $text]
      set current ""
    } elseif {[regexp {^\s+(\S.*)$} $line -> name] && $current ne ""} {
      if {[string match "unconstrained endpoint*" [lindex $current 1]]} {
        lappend endpoints $name
      } else {
        lset warnings end end+1 $name
      }
    }
  }
  result flow-unconstrained [expr {$unconstrained == 0}] \
    [expr {$unconstrained ? "$unconstrained unconstrained endpoints ([join [lrange $endpoints 0 5] {, }])" : "no unconstrained endpoint"}] \
    $unconstrained endpoint $endpoints

  # A warning's objects count as its names, and a warning that lists none is named by its text
  set texts [lmap warning $warnings {
    set names [lrange $warning 2 7]
    string trim "[lindex $warning 0] [lindex $warning 1][expr {[llength $names] ? " ([join $names {, }])" : ""}]"
  }]
  set setup_count 0
  set setup_names {}
  foreach warning $warnings {
    lassign $warning count what
    set objects [lrange $warning 2 end]
    incr setup_count [expr {$count eq "" ? 1 : max($count, [llength $objects])}]
    lappend setup_names {*}[expr {[llength $objects] ? $objects : [list $what]}]
  }
  result flow-check-setup [expr {![llength $warnings]}] \
    [expr {[llength $warnings] ? [join $texts {; }] : "check_setup clean"}] \
    $setup_count "" $setup_names
}

# Placement, supplies and wiring, from the router's own checks on the stage's layout
set counts [dict create]
if {![file exists $layout_checks]} {
  foreach key {flow-placement flow-supply flow-unrouted} { result $key 0 "no layout check counts $layout_checks" }
} else {
  set layout ""
  foreach line [split [read_file $layout_checks] \n] {
    if {[regexp {^(\w+) (\d+)$} $line -> name value]} { dict set counts $name $value }
    regexp {^# (\S+)$} $line -> layout
  }
  if {$layout eq "" || ![file exists $layout]} {
    set stale_layout "no layout named in $layout_checks"
  } elseif {[file exists $previous_def] && [file mtime $layout] < [file mtime $previous_def]} {
    set stale_layout "$layout is older than $previous_def"
  }
  set needed {placement_faults power_grid_VDD power_grid_VSS unconnected_supply_pins wiring_faults unrouted_nets}
  set missing [lmap name $needed {expr {[dict exists $counts $name] ? [continue] : $name}}]
  if {[info exists stale_layout]} {
    foreach key {flow-placement flow-supply flow-unrouted} { result $key 0 $stale_layout }
  } elseif {[llength $missing]} {
    foreach key {flow-placement flow-supply flow-unrouted} { result $key 0 "no $missing in $layout_checks" }
  } else {
    set faults [dict get $counts placement_faults]
    result flow-placement [expr {$faults == 0}] "$faults placement faults, macros included" $faults fault
    set grid_faults [expr {[dict get $counts power_grid_VDD] + [dict get $counts power_grid_VSS]}]
    set pins [dict get $counts unconnected_supply_pins]
    result flow-supply [expr {$grid_faults == 0 && $pins == 0}] \
      "$pins supply pins without a net, [expr {$grid_faults ? "$grid_faults supply nets apart" : "VDD and VSS each connected"}]" \
      [expr {$pins + $grid_faults}]
    set unrouted [dict get $counts unrouted_nets]
    set wiring [dict get $counts wiring_faults]
    result flow-unrouted [expr {$unrouted == 0 && $wiring == 0}] "$unrouted unrouted nets, $wiring wiring faults" \
      [expr {$unrouted + $wiring}]
  }
}

# Router
if {[report drc.rpt flow-router-drc drc]} {
  set violations [regexp -all -line {^\s*violation type:} $drc]
  set kinds [dict create]
  foreach {match kind} [regexp -all -inline -line {^\s*violation type: (.*)$} $drc] { dict incr kinds [string trim $kind] }
  set listed [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 5]
  result flow-router-drc [expr {$violations == 0}] \
    [expr {$violations ? "$violations router violations ([join [lmap {kind count} $listed {string cat "$count $kind"}] {, }])" : "no router violation"}] \
    $violations violation
}

# Global route
# The overflow is read from the global-route stage of the same flow, whichever stage is gated,
# unless another report is given.
set groute_overflow [expr {$overflow_file ne "" ? $overflow_file : [file join [file dirname $stage_dir] groute overflow.txt]}]
if {![file exists $groute_overflow]} {
  result flow-groute-overflow 0 "no $groute_overflow"
} elseif {![regexp {^overflow edges (\d+) tracks (\d+)} [read_file $groute_overflow] -> edges tracks]} {
  result flow-groute-overflow 0 "$groute_overflow has no overflow line"
} else {
  result flow-groute-overflow [expr {$tracks == 0}] "$tracks tracks over capacity on $edges gcell edges after global route" \
    $tracks track
}

# Slack
if {[report timing_summary.txt {flow-setup-slack flow-hold-slack} summary]} {
  set worst [dict create setup {} hold {}]
  foreach line [split $summary \n] {
    if {[regexp {^(\w+)\s+(setup|hold)\s+wns\s+(-?[\d.]+)} $line -> corner side slack]} {
      dict lappend worst $side [list $corner $slack]
    }
  }
  foreach side {setup hold} {
    set entries [dict get $worst $side]
    if {[llength $entries] < 2} {
      result flow-$side-slack 0 "timing_summary.txt has [llength $entries] $side lines, 2 corners expected"
      continue
    }
    lassign [lindex [lsort -real -index 1 $entries] 0] corner slack
    result flow-$side-slack [expr {$slack >= 0}] "worst $side slack $slack ps at $corner" [expr {-$slack}] ps
  }
}

# Open items
# Rows with a key of the project's own (no colon) hold a failed item open. Other rows belong to
# sign-off. A row's reason starts with its figure and the unit that the item counts in, and
# lists the item's names in parentheses right after them where the item has names:
#   flow-unconstrained  2 unconstrained endpoints (cfg_addr[0], cfg_addr[1]), which ...
# The row holds the item open only up to that figure and only with those names.
set pending [dict create]
if {$pending_file ne "" && [file exists $pending_file]} {
  foreach line [split [read_file $pending_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)\s*(.*)$} $line -> key reason
    if {[string first : $key] >= 0} continue
    dict set pending $key $reason
  }
}

set failed {}
set open 0
set used {}
foreach entry $results {
  lassign $entry key ok text count unit names
  if {$ok} {
    puts [format "  ok    %-20s %s" $key $text]
    continue
  }
  set row ""
  dict for {pattern reason} $pending {
    if {[string match $pattern $key]} { set row $pattern }
  }
  if {$row eq ""} {
    puts [format "  FAIL  %-20s %s" $key $text]
    lappend failed "$key: $text"
    continue
  }
  lappend used $row
  set reason [dict get $pending $row]
  set held ""
  if {$count eq ""} {
    set held "no count to hold open"
  } elseif {![regexp {^(\d+(?:\.\d+)?)((?:\s+[\w/-]+)*)(?:\s+\(([^()]*)\))?} $reason -> figure phrase listed]} {
    set held "its pending row gives no figure"
  } elseif {$unit ne "" && ![regexp "\\m$unit" $phrase]} {
    set held "its pending row's figure ($figure$phrase) is not in ${unit}s"
  } else {
    set row_names [lmap name [split $listed ,] {string trim $name}]
    set others [lmap name $names {expr {$name in $row_names ? [continue] : $name}}]
    set problems {}
    if {$count > $figure} { lappend problems "$count is above the $figure of its pending row" }
    if {[llength $others]} {
      lappend problems "[llength $others] names not in its pending row ([join [lrange $others 0 5] {, }][expr {[llength $others] > 6 ? ", ..." : ""}])"
    }
    set held [join $problems " and "]
  }
  if {$held ne ""} {
    puts [format "  FAIL  %-20s %s, %s" $key $text $held]
    lappend failed "$key: $text, $held"
  } else {
    puts [format "  open  %-20s %s, open (pending): %s" $key $text $reason]
    incr open
  }
}
set idle {}
dict for {key reason} $pending {
  if {[string match ${prefix}flow-* $key] && $key ni $used} { lappend idle $key }
}
foreach key $idle {
  puts [format "  idle  %-20s nothing fails under this pending row, so it can be removed" $key]
}

set tail [expr {[llength $idle] ? ", pending rows to remove: [join $idle {, }]" : ""}]
if {[llength $failed]} {
  puts "FAIL check-flow: [join $failed {; }]$tail"
  exit 1
}
puts "PASS check-flow: [llength $results] items on $stage, $open open (pending)$tail"
