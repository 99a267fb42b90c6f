# Hand-off views against the final layout: the LEF against the DEF, and each corner's Liberty
# against the ports and the port timing of the final database

set check_name check-views
source [file join [file dirname [info script]] layout.tcl]

set views_dir [env_or VIEWS_DIR $flow_dir/views]
set def_name [env_or VIEWS_DEF $flow_dir/final/$design_top.def]
set table_dir [env_or VIEWS_TABLES build/checks/views]
set corners [env_or VIEWS_CORNERS "SS TT FF"]
set modes [env_or VIEWS_MODES "func shift"]
set models {}
foreach mode $modes {
  foreach corner $corners { lappend models [expr {$mode eq "func" ? $corner : "${mode}_$corner"}] }
}
set margin [env_or VIEWS_MARGIN_PS ""]
if {![string is double -strict $margin]} { fail_check "no margin given in VIEWS_MARGIN_PS" }

proc read_text {name what} {
  if {![file isfile $name] || ![file readable $name]} { fail_check "no $what $name" }
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

proc unparsed {name number line} {
  fail_check "unparsed line $number of $name: [string range $line 0 80]"
}

proc ps {value} { format %.1f $value }

proc checksum {name what} {
  if {![file isfile $name]} { fail_check "no $what $name" }
  if {[catch {exec sha256sum $name} sum]} { fail_check "no checksum of $name: $sum" }
  return [lindex $sum 0]
}

# Checksums that the manifest or a table records, by file type
proc recorded_sums {name what prefix} {
  set pattern {sha256 ([0-9a-f]{64})  \S+\.(odb|spef)$}
  set sums [dict create]
  foreach line [split [read_text $name $what] \n] {
    if {[regexp ^$prefix$pattern $line -> sum type]} { dict set sums $type $sum }
  }
  foreach type {odb spef} {
    if {![dict exists $sums $type]} { fail_check "no sha256 of the .$type in $name" }
  }
  return $sums
}

# Saved database against the final layout
# The views and the tables must come from one copy of the final database and SPEF, and that copy
# must still be the final layout. A layout rebuilt after the views, or while they were written,
# fails here.
set database_name [env_or VIEWS_FINAL_DATABASE $flow_dir/final/$design_top.odb]
set parasitics_name [env_or VIEWS_FINAL_PARASITICS $flow_dir/final/$design_top.spef]
set final [dict create odb [checksum $database_name "final database"] spef [checksum $parasitics_name "final SPEF"]]
set sources [list manifest.txt [recorded_sums $views_dir/manifest.txt "views manifest" ""]]
foreach model $models {
  lappend sources ports_$model.tsv [recorded_sums $table_dir/ports_$model.tsv "port timing table" "# "]
}
lappend sources $design_top.spef [dict create spef [checksum $views_dir/$design_top.spef "SPEF view"]]
set faults {}
foreach {source sums} $sources {
  dict for {type sum} $sums {
    if {$sum ne [dict get $final $type]} { lappend faults "$source has $design_top.$type [string range $sum 0 11]" }
  }
}
set text "$design_top.odb [string range [dict get $final odb] 0 11] and $design_top.spef [string range [dict get $final spef] 0 11] in the final layout"
if {[llength $faults]} {
  append text ": [join $faults {, }]"
} else {
  append text ", as in the manifest, the SPEF view and the [join $models {, }] tables"
}
item database [expr {![llength $faults]}] $text

# Die and ports of the final DEF
set text [read_text $def_name "final DEF"]
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} { fail_check "no UNITS in $def_name" }
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
  fail_check "no rectangular DIEAREA in $def_name"
}
set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < $start} { fail_check "no PINS section in $def_name" }
set statements [split [string range $text $start+1 $end] ";"]
unset text
regexp {^PINS (\d+)} [lindex $statements 0] -> pin_count
set def_pins [dict create]
foreach statement [lrange $statements 1 end] {
  set statement [string trim $statement]
  if {$statement eq ""} continue
  if {![regexp {^- (\S+) \+ NET \S+.*\+ DIRECTION (\S+)} $statement -> name direction]} {
    fail_check "unparsed pin in $def_name: [string range $statement 0 80]"
  }
  set layers [lsort -unique [lmap {match layer} [regexp -all -inline {\+ LAYER (\S+)} $statement] {set layer}]]
  set use [expr {[regexp {\+ USE (\S+)} $statement -> use] ? $use : "SIGNAL"}]
  dict set def_pins $name [dict create direction [string tolower $direction] layers $layers use $use]
}
if {![info exists pin_count] || $pin_count != [dict size $def_pins]} {
  fail_check "$def_name lists [dict size $def_pins] pins against the count of [expr {[info exists pin_count] ? $pin_count : "none"}]"
}

# Buses of the DEF, by name and bit
set def_buses [dict create]
dict for {name pin} $def_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} { dict lappend def_buses $bus $bit }
}

# LEF abstract
set lef_name $views_dir/$design_top.lef
set lines [split [read_text $lef_name "LEF abstract"] \n]
set lef_pins [dict create]
set stack {}
set size {}
set number 0
foreach line $lines {
  incr number
  set line [regsub -all {\s+} [string trim $line] " "]
  set context [lindex $stack end]
  switch -regexp -matchvar match -- $line {
    {^$} - {^#} - {^VERSION \S+ ;$} - {^BUSBITCHARS "\S+" ;$} - {^DIVIDERCHAR "\S+" ;$} {}
    {^UNITS$} { lappend stack UNITS }
    {^DATABASE MICRONS \d+ ;$} {}
    {^MACRO (\S+)$} {
      if {[lindex $match 1] ne $design_top} { fail_check "$lef_name holds macro [lindex $match 1], not $design_top" }
      lappend stack [list MACRO [lindex $match 1]]
    }
    {^FOREIGN \S+ \S+ \S+ ;$} - {^CLASS \S+ ;$} - {^USE \S+ ;$} - {^SHAPE \S+ ;$} {}
    {^SIZE (\S+) BY (\S+) ;$} { set size [lrange $match 1 2] }
    {^PIN (\S+)$} {
      set pin [lindex $match 1]
      lappend stack [list PIN $pin]
      dict set lef_pins $pin [dict create direction "" layers {}]
    }
    {^DIRECTION (\S+) ;$} {
      if {[lindex $context 0] ne "PIN"} { unparsed $lef_name $number $line }
      dict set lef_pins $pin direction [string tolower [lindex $match 1]]
    }
    {^PORT$} { lappend stack PORT }
    {^OBS$} { lappend stack OBS }
    {^LAYER (\S+) ;$} {
      if {$context eq "PORT"} { dict with lef_pins $pin { lappend layers [lindex $match 1] } }
    }
    {^RECT -?[\d.]+ -?[\d.]+ -?[\d.]+ -?[\d.]+ ;$} {}
    {^END LIBRARY$} {
      if {[llength $stack]} { unparsed $lef_name $number $line }
    }
    {^END( (\S+))?$} {
      set name [lindex $match 2]
      if {![llength $stack] || ($name ne "" && $name ne [lindex $context end])} { unparsed $lef_name $number $line }
      set stack [lrange $stack 0 end-1]
    }
    default { unparsed $lef_name $number $line }
  }
}
if {[llength $stack]} { fail_check "$lef_name ends inside [lindex $stack end]" }
if {![llength $size]} { fail_check "no SIZE in $lef_name" }

# LEF size and pins against the DEF
set size_gap [expr {max(abs([lindex $size 0] - [lindex $die 0]), abs([lindex $size 1] - [lindex $die 1]))}]
item lef-size [expr {$size_gap < 0.001}] "SIZE [join $size { x }] um against the die of [join $die { x }] um"

set faults {}
dict for {name pin} $def_pins {
  if {![dict exists $lef_pins $name]} {
    lappend faults "$name missing"
    continue
  }
  set lef_pin [dict get $lef_pins $name]
  if {[dict get $lef_pin direction] ne [dict get $pin direction]} {
    lappend faults "$name [dict get $lef_pin direction] against [dict get $pin direction]"
  }
  if {[lsort -unique [dict get $lef_pin layers]] ne [dict get $pin layers]} {
    lappend faults "$name on [join [lsort -unique [dict get $lef_pin layers]] /] against [join [dict get $pin layers] /]"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $def_pins $name]} { lappend faults "$name not in the DEF" }
}
item lef-pins [expr {![llength $faults]}] \
  "[dict size $lef_pins] pins against [dict size $def_pins] in the DEF[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]"

# Liberty
# Each statement, once comments are dropped and continued lines joined, is a group's head, its
# end, or an attribute. Timing tables are kept with their template for the lookup below. A
# comment keeps its line breaks, so that line numbers stay those of the file.
proc read_liberty_view {name} {
  global design_top
  set text [read_text $name "Liberty view"]
  while {[regexp -indices {/\*.*?\*/} $text comment]} {
    set breaks [regsub -all {[^\n]} [string range $text {*}$comment] ""]
    set text [string replace $text {*}$comment $breaks]
  }
  set view [dict create units {} templates {} types {} pins {} buses {} pg_pins {} cell "" library "" voltage "" temperature ""]
  set stack {}
  set number 0
  set pending ""
  foreach part [split $text \n] {
    incr number
    if {$pending eq ""} { set first $number }
    append pending $part
    if {[string index $pending end] eq "\\"} {
      set pending [string range $pending 0 end-1]
      continue
    }
    set line [string trim $pending]
    set pending ""
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$} $line -> group argument]} {
      lappend stack [list $group $argument]
      switch $group {
        library { dict set view library $argument }
        cell { dict set view cell $argument }
        bus { set bus $argument; dict set view buses $bus [dict create type "" direction ""] }
        pin {
          set pin $argument
          dict set view pins $pin [dict create direction "" capacitance 0 bus [expr {[info exists bus] ? $bus : ""}] timing {}]
        }
        timing { set timing [dict create related_pin "" timing_type "" early 0 tables {}] }
        lu_table_template { set template [dict create] }
        type { set type [dict create] }
        pg_pin { dict lappend view pg_pins $argument }
        default {
          if {[lindex $stack end-1 0] eq "timing"} { set table [dict create template $argument] }
        }
      }
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} { unparsed $name $first $line }
      lassign [lindex $stack end] group argument
      set stack [lrange $stack 0 end-1]
      switch $group {
        bus { unset bus }
        pin { unset pin }
        timing {
          set arcs [dict get $view pins $pin timing]
          lappend arcs $timing
          dict set view pins $pin timing $arcs
        }
        lu_table_template { dict set view templates $argument $template }
        type { dict set view types $argument $type }
        default {
          if {[lindex $stack end 0] eq "timing"} { dict set timing tables $group $table }
        }
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> attribute value]} {
      set group [lindex $stack end 0]
      switch $group/$attribute {
        library/time_unit { dict set view units time $value }
        library/nom_voltage { dict set view voltage $value }
        library/nom_temperature { dict set view temperature $value }
        pin/direction - pin/capacitance { dict set view pins $pin $attribute $value }
        bus/direction { dict set view buses $bus direction $value }
        bus/bus_type { dict set view buses $bus type $value }
        timing/related_pin - timing/timing_type { dict set timing $attribute $value }
        timing/sdf_cond { dict set timing early 1 }
        lu_table_template/variable_1 - lu_table_template/variable_2 { dict set template $attribute $value }
        type/bit_width - type/bit_from - type/bit_to { dict set type $attribute $value }
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute value]} {
      set group [lindex $stack end 0]
      set numbers [lmap word [split [string map {\" "" " " ""} $value] ,] {
        expr {[string is double -strict $word] ? $word : [continue]}
      }]
      if {$group eq "library" && $attribute eq "capacitive_load_unit"} {
        dict set view units capacitance [string tolower [string map {" " ""} $value]]
      } elseif {$group eq "lu_table_template" && [string match index_? $attribute]} {
        dict set template $attribute $numbers
      } elseif {[info exists table] && [lindex $stack end-1 0] eq "timing"} {
        if {$attribute eq "values"} {
          dict set table values [lmap row [regexp -all -inline {"[^"]*"} $value] {split [string trim $row \"] ,}]
        } elseif {[string match index_? $attribute]} {
          dict set table $attribute $numbers
        }
      }
      continue
    }
    unparsed $name $first $line
  }
  if {[llength $stack]} { fail_check "$name ends inside [lindex $stack end 0]" }
  if {[dict get $view cell] ne $design_top} { fail_check "$name has no cell $design_top" }
  return $view
}

# Time and load scales of a view, to ps and fF
proc view_scales {name view} {
  set units [dict get $view units]
  set time [expr {[dict exists $units time] ? [dict get $units time] : ""}]
  set capacitance [expr {[dict exists $units capacitance] ? [dict get $units capacitance] : ""}]
  set scales [dict create 1ps 1.0 1ns 1000.0 1,ff 1.0 1,pf 1000.0]
  if {![dict exists $scales $time] || ![dict exists $scales $capacitance]} {
    fail_check "$name has units of time '$time' and load '$capacitance', which the check does not know"
  }
  return [list [dict get $scales $time] [dict get $scales $capacitance]]
}

# Linear lookup in one or two dimensions, extrapolated at the ends as timers do
proc interpolate {axis value} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} { return [list 0 0 0.0] }
  for {set i 0} {$i < $last - 1 && $value > [lindex $axis $i+1]} {incr i} {}
  set low [lindex $axis $i]
  set high [lindex $axis $i+1]
  return [list $i [expr {$i + 1}] [expr {($value - $low) / ($high - $low)}]]
}

proc lookup {view table point} {
  set values [dict get $table values]
  if {[dict get $table template] eq "scalar"} { return [lindex $values 0 0] }
  if {![dict exists $view templates [dict get $table template]]} { fail_check "no table template [dict get $table template]" }
  set template [dict get $view templates [dict get $table template]]
  set axes {}
  foreach axis {1 2} {
    if {![dict exists $template variable_$axis]} break
    set variable [dict get $template variable_$axis]
    set index [expr {[dict exists $table index_$axis] ? [dict get $table index_$axis] : [dict get $template index_$axis]}]
    if {![dict exists $point $variable]} { fail_check "a table on $variable, which the check does not evaluate" }
    lappend axes [interpolate $index [dict get $point $variable]]
  }
  switch [llength $axes] {
    0 { return [lindex $values 0 0] }
    1 {
      lassign [lindex $axes 0] low high share
      set row [lindex $values 0]
      return [expr {[lindex $row $low] + $share * ([lindex $row $high] - [lindex $row $low])}]
    }
    2 {
      lassign [lindex $axes 0] row_low row_high row_share
      lassign [lindex $axes 1] low high share
      foreach row [list $row_low $row_high] {
        set line [lindex $values $row]
        lappend along [expr {[lindex $line $low] + $share * ([lindex $line $high] - [lindex $line $low])}]
      }
      return [expr {[lindex $along 0] + $row_share * ([lindex $along 1] - [lindex $along 0])}]
    }
  }
}

# Port timing of the final database at one corner
# A port has one row for each clock that it has a path to, or a single row without a clock.
proc read_table {name} {
  set rows [split [string trim [read_text $name "port timing table"]] \n]
  if {[lindex $rows end] ne "end"} { fail_check "$name is cut short" }
  set table [dict create]
  foreach row [lrange $rows 0 end-1] {
    if {[string index $row 0] eq "#"} continue
    set fields [split $row \t]
    lassign $fields direction port clock
    if {$direction eq "clock" && [llength $fields] == 2} {
      set entry {}
      set clock ""
    } elseif {$clock eq "-" && [lindex $fields 3] eq "none"} {
      set entry {}
      set clock ""
    } elseif {$direction eq "input" && [llength $fields] == 6 && [string is double -strict [lindex $fields 3]] && ([string is double -strict [lindex $fields 4]] || [lindex $fields 4] eq "none")} {
      set entry [dict create setup [lindex $fields 3] hold [lindex $fields 4] register [lindex $fields 5]]
    } elseif {$direction eq "output" && [llength $fields] == 7 && [string is double -strict [lindex $fields 3]]} {
      set entry [dict create late [lindex $fields 3] early [lindex $fields 4] load [lindex $fields 5] register [lindex $fields 6]]
    } else {
      fail_check "unparsed row of $name: $row"
    }
    if {[dict exists $table $port]} {
      set known [dict get $table $port]
      if {$clock eq "" || [dict get $known direction] ne $direction || ![dict size [dict get $known clocks]] || [dict exists $known clocks $clock]} {
        fail_check "$name gives $port more than once: $row"
      }
    } else {
      dict set table $port [dict create direction $direction clocks {}]
    }
    if {$clock ne ""} { dict set table $port clocks $clock $entry }
  }
  return $table
}

# Largest or least figure of each clock, with its port
proc figure {clock key side value name {store figures}} {
  upvar $store figures
  if {![dict exists $figures $clock $key] || ($side eq "max" ? $value > [lindex [dict get $figures $clock $key] 0] : $value < [lindex [dict get $figures $clock $key] 0])} {
    dict set figures $clock $key [list $value $name]
  }
}

# Each mode and corner's Liberty
# The views of the two modes differ little, since the kit's scan flops keep their data and scan
# input checks whatever the scan enable, so the library name and operating point are what tell
# a functional view from a shift view and one corner from another.
set operating_points {SS {0.63 100} TT {0.70 25} FF {0.77 0}}
set summaries {}
foreach view_name $models {
  set corner [lindex [split $view_name _] end]
  set view [read_liberty_view $views_dir/${design_top}_$view_name.lib]
  set table [read_table $table_dir/ports_$view_name.tsv]
  lassign [view_scales $views_dir/${design_top}_$view_name.lib $view] time_scale load_scale

  # Library name and operating point
  set faults {}
  if {[dict get $view library] ne "${design_top}_$view_name"} { lappend faults "library [dict get $view library]" }
  lassign [dict get $operating_points $corner] voltage temperature
  if {![string is double -strict [dict get $view voltage]] || abs([dict get $view voltage] - $voltage) > 1e-6 ||
      ![string is double -strict [dict get $view temperature]] || abs([dict get $view temperature] - $temperature) > 1e-6} {
    lappend faults "[dict get $view voltage] V and [dict get $view temperature] C"
  }
  item $view_name-library [expr {![llength $faults]}] \
    "${design_top}_$view_name at $voltage V and $temperature C[expr {[llength $faults] ? ": [join $faults {, }] in the view" : ""}]"

  # Ports and directions
  # A bit of a bus may stand as its own pin group or only in the bus's range.
  set pins [dict get $view pins]
  set faults {}
  set bus_faults {}
  dict for {name bus} [dict get $view buses] {
    set type_name [dict get $bus type]
    if {![dict exists $view types $type_name]} {
      lappend bus_faults "$name has no type $type_name"
      continue
    }
    set type [dict get $view types $type_name]
    if {![dict exists $def_buses $name]} {
      lappend bus_faults "$name not in the DEF"
      continue
    }
    set bits [lsort -integer [dict get $def_buses $name]]
    set wanted [list [llength $bits] [lindex $bits end] [lindex $bits 0]]
    set found [lmap key {bit_width bit_from bit_to} {expr {[dict exists $type $key] ? [dict get $type $key] : "?"}}]
    if {$found ne $wanted} { lappend bus_faults "$name width/from/to [join $found /] against [join $wanted /]" }
    foreach bit [dict get $def_buses $name] {
      set bit_name $name\[$bit\]
      if {![dict exists $pins $bit_name]} { dict set pins $bit_name [dict create direction "" capacitance 0 bus $name timing {}] }
    }
  }
  dict for {name bus_name} $def_buses {
    if {![dict exists $view buses $name]} { lappend bus_faults "$name not a bus" }
  }
  dict for {name pin} $def_pins {
    if {[dict get $pin use] in {POWER GROUND}} {
      if {$name ni [dict get $view pg_pins]} { lappend faults "$name no supply pin" }
      continue
    }
    if {![dict exists $pins $name]} {
      lappend faults "$name missing"
      continue
    }
    set direction [dict get $pins $name direction]
    set bus_name [dict get $pins $name bus]
    if {$direction eq "" && $bus_name ne ""} { set direction [dict get $view buses $bus_name direction] }
    if {$direction ne [dict get $pin direction]} { lappend faults "$name $direction against [dict get $pin direction]" }
  }
  dict for {name pin} $pins {
    if {![dict exists $def_pins $name]} { lappend faults "$name not in the DEF" }
  }
  item $view_name-ports [expr {![llength $faults]}] \
    "[dict size $pins] ports[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : " with their directions"}]"
  item $view_name-buses [expr {![llength $bus_faults]}] \
    "[dict size [dict get $view buses]] buses against [dict size $def_buses] in the DEF[expr {[llength $bus_faults] ? ": [join [lrange $bus_faults 0 4] {, }]" : ""}]"

  # Setup and clock to output against the final database
  # Clock and data pins have no driver in the views, so the tables are read at zero transition.
  # An output's table is read at the load that the constraints give it plus the pin's own
  # capacitance, which stands for the wire inside the block and which a timer adds to the net.
  dict for {name pin} $def_pins {
    if {[dict get $pin use] ni {POWER GROUND} && ![dict exists $table $name]} {
      fail_check "port $name not in $table_dir/ports_$view_name.tsv"
    }
  }
  set figures [dict create]
  set scan_figures [dict create]
  set timing_faults {}
  dict for {name entry} $table {
    if {![dict exists $pins $name] || [dict get $entry direction] eq "clock"} continue
    set arcs [dict get $pins $name timing]
    set rows [dict get $entry clocks]

    # Each arc is held to the row of its related clock.
    if {[dict get $entry direction] eq "input"} {
      set checks [dict create]
      foreach arc $arcs {
        set type [dict get $arc timing_type]
        if {$type ni {setup_rising hold_rising}} continue
        set clock [dict get $arc related_pin]
        set kind [string range $type 0 end-7]
        dict for {group table_entry} [dict get $arc tables] {
          dict update checks $clock kinds {
            dict lappend kinds $kind [expr {$time_scale * [lookup $view $table_entry {related_pin_transition 0 constrained_pin_transition 0}]}]
          }
        }
      }
      dict for {clock kinds} $checks {
        if {[dict exists $rows $clock]} continue
        foreach kind [dict keys $kinds] { lappend timing_faults "$name has a $kind arc to $clock and no path" }
      }
      dict for {clock row} $rows {
        foreach kind {setup hold} {
          set models [expr {[dict exists $checks $clock $kind] ? [dict get $checks $clock $kind] : {}}]
          if {[dict get $row $kind] eq "none"} {
            if {[llength $models]} { lappend timing_faults "$name has a $kind arc to $clock and no $kind path" }
            continue
          }
          if {![llength $models]} {
            lappend timing_faults "$name no $kind arc to $clock"
            continue
          }
          set model [tcl::mathfunc::max {*}$models]
          set gap [expr {$model - [dict get $row $kind]}]
          figure $clock gap max [expr {abs($gap)}] "$name $kind"
          if {abs($gap) > $margin} { lappend timing_faults "$name $kind [ps $model] ps against [ps [dict get $row $kind]] ps" }
        }
        foreach store [expr {[string match scan_* $name] ? {figures scan_figures} : {figures}}] {
          figure $clock setup max [dict get $row setup] $name $store
          if {[dict get $row hold] ne "none"} { figure $clock hold max [dict get $row hold] $name $store }
        }
      }
      continue
    }

    set delays [dict create]
    foreach arc $arcs {
      if {[dict get $arc timing_type] ne "rising_edge"} continue
      set clock [dict get $arc related_pin]
      foreach kind {cell_rise cell_fall} {
        if {![dict exists $arc tables $kind]} continue
        set load [expr {[dict exists $rows $clock] ? [dict get $rows $clock load] / $load_scale : 0}]
        set point [dict create input_net_transition 0 total_output_net_capacitance [expr {$load + [dict get $pins $name capacitance]}]]
        set value [expr {$time_scale * [lookup $view [dict get $arc tables $kind] $point]}]
        dict update delays $clock sides {
          dict lappend sides [expr {[dict get $arc early] ? "early" : "late"}] $value
        }
      }
    }
    dict for {clock sides} $delays {
      if {![dict exists $rows $clock] && [dict exists $sides late]} {
        lappend timing_faults "$name has a clock-to-output arc from $clock and no path"
      }
    }
    dict for {clock row} $rows {
      if {![dict exists $delays $clock late]} {
        lappend timing_faults "$name no clock-to-output arc from $clock"
        continue
      }
      set late [dict get $delays $clock late]
      set early [expr {[dict exists $delays $clock early] ? [dict get $delays $clock early] : $late}]
      set model_late [tcl::mathfunc::max {*}$late]
      set model_early [tcl::mathfunc::min {*}$early]
      foreach {model flat side} [list $model_late [dict get $row late] late $model_early [dict get $row early] early] {
        set gap [expr {$model - $flat}]
        figure $clock gap max [expr {abs($gap)}] "$name $side"
        if {abs($gap) > $margin} { lappend timing_faults "$name $side clock to output [ps $model] ps against [ps $flat] ps" }
      }
      foreach store [expr {[string match scan_* $name] ? {figures scan_figures} : {figures}}] {
        figure $clock late max [dict get $row late] $name $store
        figure $clock early min [dict get $row early] $name $store
      }
    }
  }
  set setup_faults [llength [lsearch -all $timing_faults "* setup *"]]
  set hold_faults [llength [lsearch -all $timing_faults "* hold *"]]
  set output_faults [expr {[llength $timing_faults] - $setup_faults - $hold_faults}]
  set text "setup, hold and clock to output within $margin ps of the final database"
  if {[llength $timing_faults]} {
    set text "$setup_faults setup, $hold_faults hold and $output_faults clock-to-output figures off by more than $margin ps: [join [lrange $timing_faults 0 3] {, }]"
  }
  item $view_name-timing [expr {![llength $timing_faults]}] $text
  foreach clock [lsort [dict keys $figures]] {
    set parts {}
    foreach {key text} {setup "setup up to" hold "hold up to" early "clock to output from" late "to" gap "largest gap"} {
      if {[dict exists $figures $clock $key]} {
        lassign [dict get $figures $clock $key] value name
        lappend parts "$text [ps $value] ps ($name)"
      }
    }
    puts [format "        %-16s %s" "$view_name-$clock" [join $parts {, }]]
    lappend summaries "$view_name $clock [join [lmap part [lrange $parts 0 3] {regsub { \(.*\)} $part {}}] {, }]"
  }

  # Scan ports alone in scan shift, for the integration notes' table
  foreach clock [expr {[string match shift_* $view_name] ? [lsort [dict keys $scan_figures]] : {}}] {
    set parts {}
    foreach {key text} {setup "scan_in setup up to" hold "hold up to" early "scan_out from" late "to"} {
      if {[dict exists $scan_figures $clock $key]} {
        lassign [dict get $scan_figures $clock $key] value name
        lappend parts "$text [ps $value] ps ($name)"
      }
    }
    puts [format "        %-16s %s" "$view_name-$clock" [join $parts {, }]]
  }
}

finish "[join $summaries {; }], margin $margin ps"
