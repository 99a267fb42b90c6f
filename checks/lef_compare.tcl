# Abstract of a later layout against the release's: tclsh lef_compare.tcl ?-drop_in? RELEASE_LEF LEF

# A new layout that takes the release's place in the chip (-drop_in) keeps its outline and pins,
# but its obstructions follow its own wires, so only the outline lines and the pins are compared.
set drop_in [expr {[lindex $argv 0] eq "-drop_in"}]
set check_name [expr {$drop_in ? "check-abstract" : "check-eco-lef"}]
source [file join [file dirname [info script]] layout.tcl]

lassign [lrange $argv $drop_in end] release_name lef_name

# Sections of an abstract
# The lines outside the pins and obstructions, the lines of each pin, and the obstruction
# rectangles of each layer. Comment lines name the writer's build and are left out.
proc read_abstract {name} {
  if {$name eq "" || ![file exists $name]} { fail_check "no abstract [expr {$name eq "" ? "given" : $name}]" }
  set header {}
  set pins [dict create]
  set obstructions [dict create]
  set section header
  set macros 0
  set file [open $name]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch $section {
      header {
        if {[regexp {^PIN (\S+)$} $line -> pin]} {
          set section pin
          dict set pins $pin {}
        } elseif {$line eq "OBS"} {
          set section obs
          set layer ""
        } else {
          if {[string match "MACRO *" $line]} { incr macros }
          lappend header $line
        }
      }
      pin {
        dict lappend pins $pin $line
        if {$line eq "END $pin"} { set section header }
      }
      obs {
        if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
          if {![dict exists $obstructions $layer]} { dict set obstructions $layer {} }
        } elseif {[string match "RECT *" $line] && $layer ne ""} {
          dict lappend obstructions $layer [regsub -all {\s+} $line " "]
        } elseif {$line eq "END"} {
          set section header
        } else {
          close $file
          fail_check "unparsed line in the obstructions of $name: $line"
        }
      }
    }
  }
  close $file
  if {$section ne "header"} { fail_check "$name ends inside a $section section" }
  if {$macros != 1} { fail_check "$name holds $macros macros, 1 expected" }
  return [list $header $pins $obstructions]
}

# Rectangles added to and removed from a list
# Both lists are taken as multisets, so the writer's order does not count.
proc difference {before after} {
  set count [dict create]
  foreach rect $before { dict incr count $rect }
  set added {}
  foreach rect $after {
    if {[dict exists $count $rect] && [dict get $count $rect] > 0} {
      dict incr count $rect -1
    } else {
      lappend added $rect
    }
  }
  set removed {}
  dict for {rect left} $count {
    lappend removed {*}[lrepeat $left $rect]
  }
  return [list $added $removed]
}

# Shapes of a pin
# Direction, use and the rectangles of each port, with every number read as a value, so that a
# writer's spacing or trailing zeros do not count.
proc read_pin {abstract pin lines} {
  set direction ""
  set use ""
  set ports {}
  set shapes {}
  set layer ""
  foreach line $lines {
    if {[regexp {^DIRECTION (\S+) ;$} $line -> direction] || [regexp {^USE (\S+) ;$} $line -> use]} continue
    if {$line eq "PORT"} {
      set shapes {}
      set layer ""
      continue
    }
    if {[regexp {^LAYER (\S+) ;$} $line -> layer]} continue
    if {$layer ne "" && [regexp {^RECT\s+(\S+\s+\S+\s+\S+\s+\S+)\s*;$} $line -> numbers]
        && ![catch {lmap value $numbers {expr {double($value)}}} corners]} {
      lappend shapes "$layer RECT $corners"
      continue
    }
    if {$line eq "END" && $layer ne ""} {
      lappend ports [lsort $shapes]
      set layer ""
      continue
    }
    if {$line ne "END $pin"} { fail_check "unparsed line in pin $pin of $abstract: $line" }
  }
  if {$direction eq "" || $use eq "" || ![llength $ports]} {
    fail_check "pin $pin of $abstract without a direction, a use or a port"
  }
  return [dict create direction $direction use $use ports [lsort $ports]]
}

# Words of an outline line, numbers as values
proc outline_words {line} {
  set words [lmap word [string trimright $line " ;"] {
    expr {[string is double -strict $word] ? double($word) : $word}
  }]
  return [join $words " "]
}

lassign [read_abstract $release_name] release_header release_pins release_obstructions
lassign [read_abstract $lef_name] header pins obstructions

if {$drop_in} {
  # Outline
  set size [lsearch -inline $release_header "SIZE *"]
  if {$size eq ""} { fail_check "no SIZE line in $release_name" }
  set outline_faults {}
  set outline_keywords {}
  foreach keyword {MACRO FOREIGN CLASS ORIGIN SIZE SYMMETRY SITE} {
    set before [lmap line [lsearch -all -inline $release_header "$keyword *"] {outline_words $line}]
    set after [lmap line [lsearch -all -inline $header "$keyword *"] {outline_words $line}]
    if {[llength $before]} { lappend outline_keywords $keyword }
    if {$before eq $after} continue
    if {![llength $before]} {
      lappend outline_faults "[join $after {, }] added"
    } elseif {![llength $after]} {
      lappend outline_faults "[join $before {, }] missing"
    } else {
      lappend outline_faults "[join $after {, }] against [join $before {, }]"
    }
  }
  item outline [expr {![llength $outline_faults]}] [expr {[llength $outline_faults] ? [join $outline_faults {, }] \
    : "[string trimright $size " ;"], [join [lrange $outline_keywords 0 end-1] {, }] and [lindex $outline_keywords end] lines equal"}]

  # Pins
  set pin_faults {}
  set rectangles 0
  dict for {pin lines} $release_pins {
    if {![dict exists $pins $pin]} {
      lappend pin_faults "$pin missing"
      continue
    }
    set before [read_pin $release_name $pin $lines]
    set after [read_pin $lef_name $pin [dict get $pins $pin]]
    set faults {}
    foreach field {direction use} {
      if {[dict get $before $field] ne [dict get $after $field]} {
        lappend faults "[string toupper $field] [dict get $after $field] against [dict get $before $field]"
      }
    }
    set after_shapes [concat {*}[dict get $after ports]]
    incr rectangles [llength $after_shapes]
    lassign [difference [concat {*}[dict get $before ports]] $after_shapes] added removed
    if {[llength $added] && [llength $removed]} {
      lappend faults "[lindex $added 0] against [lindex $removed 0]"
    } elseif {[llength $added]} {
      lappend faults "[lindex $added 0] added"
    } elseif {[llength $removed]} {
      lappend faults "[lindex $removed 0] missing"
    }
    if {[llength $added] > 1 || [llength $removed] > 1} {
      lappend faults "[llength $added] rectangles added and [llength $removed] missing in all"
    }
    if {![llength $added] && ![llength $removed] && [dict get $before ports] ne [dict get $after ports]} {
      lappend faults "[llength [dict get $after ports]] ports against [llength [dict get $before ports]]"
    }
    if {[llength $faults]} { lappend pin_faults "$pin [join $faults {, }]" }
  }
  foreach pin [dict keys $pins] {
    if {![dict exists $release_pins $pin]} { lappend pin_faults "$pin added" }
  }
  item pins [expr {![llength $pin_faults]}] [expr {[llength $pin_faults] \
    ? "[llength $pin_faults] of [dict size $release_pins] pins differ: [join [lrange $pin_faults 0 3] {; }]"
    : "[dict size $pins] pins with $rectangles rectangles equal in direction, use, layer and place"}]

  finish "$lef_name against $release_name in outline and pins"
}

# Outline
set changed_lines {}
foreach line $release_header {
  if {$line ni $header} { lappend changed_lines "'$line' missing" }
}
foreach line $header {
  if {$line ni $release_header} { lappend changed_lines "'$line' added" }
}
if {![llength $changed_lines] && $header ne $release_header} { lappend changed_lines "macro lines in another order" }
set size [string trimright [lsearch -inline $header "SIZE *"] " ;"]
item outline [expr {![llength $changed_lines]}] \
  [expr {[llength $changed_lines] ? [join [lrange $changed_lines 0 3] {, }] : "$size, macro lines equal"}]

# Pins
set pin_faults {}
dict for {pin lines} $release_pins {
  if {![dict exists $pins $pin]} {
    lappend pin_faults "$pin missing"
  } elseif {[dict get $pins $pin] ne $lines} {
    lappend pin_faults "$pin changed"
  }
}
foreach pin [dict keys $pins] {
  if {![dict exists $release_pins $pin]} { lappend pin_faults "$pin added" }
}
item pins [expr {![llength $pin_faults]}] \
  [expr {[llength $pin_faults] ? "[llength $pin_faults] of [dict size $release_pins] pins differ: [join [lrange $pin_faults 0 3] {, }]" : "[dict size $pins] pins equal, shapes and layers included"}]

# Obstructions
set layer_faults {}
set rectangles 0
foreach layer [lsort -unique [concat [dict keys $release_obstructions] [dict keys $obstructions]]] {
  set before [expr {[dict exists $release_obstructions $layer] ? [dict get $release_obstructions $layer] : {}}]
  set after [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  lassign [difference $before $after] added removed
  incr rectangles [llength $after]
  if {[llength $added] || [llength $removed]} {
    lappend layer_faults "$layer [llength $added] added and [llength $removed] removed"
  }
}
item obstructions [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? "rectangles differ on [join $layer_faults {, }]" : "$rectangles rectangles on [dict size $obstructions] layers equal"}]

finish "$lef_name against $release_name in outline, pins and obstructions"
