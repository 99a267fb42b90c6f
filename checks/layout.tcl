# Shared by the layout checks: reading a DEF, items and the verdict line

source [file join [file dirname [info script]] .. flow settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc read_layout {def} {
  global platform vt_flavours stage_macros parking_data_macro parking_tag_macro
  if {![file exists $def]} { fail_check "no layout $def" }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro [concat $stage_macros $parking_data_macro $parking_tag_macro] {
    read_lef $platform/lef/$macro.lef
  }
  read_def $def
  return [ord::get_db_block]
}

# Items
# Every item prints one line. The verdict line comes last and names the failed items, so a
# CI log shows the reason without the lines above it. A row of the pending list whose key is
# the check's own name and the item (floorplan-chains) holds a failed item open. A derivative
# gives its keys a prefix of its own (PENDING_PREFIX, compact-floorplan-chains), so that the
# release's rows never hold its items open.
if {![info exists check_name]} { set check_name check }
set failed_items {}
set passed_items 0
set open_items 0

proc pending_rows {} {
  set rows [dict create]
  set file_name [env_or PENDING signoff/pending]
  if {![file exists $file_name]} { return $rows }
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)\s*(.*)$} $line -> key reason
    if {[string first : $key] < 0} { dict set rows $key $reason }
  }
  close $file
  return $rows
}

proc item {name ok text} {
  global failed_items passed_items open_items check_name
  if {$ok} {
    puts [format "  ok    %-16s %s" $name $text]
    incr passed_items
    return
  }
  set key "[env_or PENDING_PREFIX {}][string range $check_name 6 end]-$name"
  set rows [pending_rows]
  if {[dict exists $rows $key]} {
    puts [format "  open  %-16s %s, open (pending): %s" $name $text [dict get $rows $key]]
    incr open_items
  } else {
    puts [format "  FAIL  %-16s %s" $name $text]
    lappend failed_items "$name: $text"
  }
}

proc finish {summary} {
  global check_name failed_items passed_items open_items
  if {[llength $failed_items]} {
    puts "FAIL $check_name: [join $failed_items {; }]"
    exit 1
  }
  set held [expr {$open_items ? ", $open_items open (pending)" : ""}]
  puts "PASS $check_name: $summary ($passed_items items$held)"
  exit 0
}

proc fail_check {reason} {
  global check_name
  puts "FAIL $check_name: $reason"
  exit 1
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}


# Routing level of a layer name, 0 for a layer that is not a routing layer
proc routing_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} { return 0 }
  return [$layer getRoutingLevel]
}
