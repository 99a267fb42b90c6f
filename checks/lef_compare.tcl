# Abstract of a later layout against the release's: tclsh lef_compare.tcl RELEASE_LEF LEF

set check_name check-eco-lef
source [file join [file dirname [info script]] layout.tcl]

lassign $argv release_name lef_name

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

lassign [read_abstract $release_name] release_header release_pins release_obstructions
lassign [read_abstract $lef_name] header pins obstructions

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
# Rectangles are compared as sets on each layer, so the writer's order does not count.
set layer_faults {}
set rectangles 0
foreach layer [lsort -unique [concat [dict keys $release_obstructions] [dict keys $obstructions]]] {
  set before [expr {[dict exists $release_obstructions $layer] ? [dict get $release_obstructions $layer] : {}}]
  set after [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set count [dict create]
  foreach rect $before { dict incr count $rect }
  set added 0
  foreach rect $after {
    if {[dict exists $count $rect] && [dict get $count $rect] > 0} {
      dict incr count $rect -1
    } else {
      incr added
    }
  }
  set removed [tcl::mathop::+ 0 {*}[dict values $count]]
  incr rectangles [llength $after]
  if {$added || $removed} { lappend layer_faults "$layer $added added and $removed removed" }
}
item obstructions [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? "rectangles differ on [join $layer_faults {, }]" : "$rectangles rectangles on [dict size $obstructions] layers equal"}]

finish "$lef_name against $release_name in outline, pins and obstructions"
