# Clock trees of the routed design at each corner and mode

set check_name check-clock
source [file join [file dirname [info script]] layout.tcl]

set def [env_or CLOCK_DEF ""]
set out_dir [env_or CLOCK_DIR build/checks/clock]
set corner [env_or CLOCK_CORNER ""]

# Corners
# Each corner is timed in a session of its own, because a pin's slew and arrival properties take
# the worst over every library loaded. This session starts one for each and joins their results.
if {$corner eq ""} {
  if {$def eq "" || ![file exists $def]} { fail_check "no routed layout [expr {$def eq "" ? "given" : $def}]" }
  set placed [env_or CLOCK_PLACED_DEF ""]
  if {$placed ne "" && [file exists $placed] && [file mtime $def] < [file mtime $placed]} {
    fail_check "$def is older than $placed, so it is from an earlier placement"
  }
  file mkdir $out_dir
  file delete -force $out_dir/extracted.spef
  set faults {}
  set records {}
  foreach corner {slow fast} {
    set ::env(CLOCK_CORNER) $corner
    set failed [catch {exec [info nameofexecutable] -threads [env_or CHECK_THREADS 4] -no_splash -exit [info script] 2>@1} output]
    set file [open $out_dir/$corner.log w]
    puts $file $output
    close $file
    set verdict ""
    foreach line [split $output \n] {
      if {[string match "  *" $line]} { puts $line }
      if {[string match "*no clock-path slew limit*" $line]} { set no_limit_seen 1 }
      if {[regexp {^(PASS|FAIL) check-clock: (.*)$} $line -> verdict text]} { set result $text }
    }
    if {$verdict eq ""} {
      lappend faults "$corner: no result, see $out_dir/$corner.log"
    } elseif {$verdict eq "FAIL" || $failed} {
      lappend faults "$corner: $result"
    } else {
      lappend records "$corner $result"
    }
  }
  if {[llength $faults]} { fail_check [join $faults {; }] }
  set limit_text [expr {[info exists no_limit_seen] ? ", no clock-path slew limit set" : ""}]
  puts "PASS check-clock: [join $records {; }]$limit_text"
  exit 0
}

# Libraries of the corner
set tag [dict get {slow SS fast FF} $corner]
read_layout $def
set block [ord::get_db_block]
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
  }
}
foreach macro [concat $stage_macros $parking_data_macro $parking_tag_macro] {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries { read_liberty $library }

# Constraints by mode
# Every clock-path slew limit that a mode's constraints set is noted on its way to the timer.
rename set_max_transition timer_set_max_transition
proc set_max_transition {args} {
  global clock_limits reading_mode
  if {"-clock_path" in $args} {
    set plain [lmap word $args {expr {[string match -* $word] ? [continue] : $word}}]
    set clocks {}
    foreach object [concat {*}[lrange $plain 1 end]] {
      lappend clocks [expr {[catch {get_full_name $object} name] ? $object : $name}]
    }
    dict lappend clock_limits $reading_mode [list [lindex $plain 0] $clocks]
  }
  timer_set_max_transition {*}$args
}

set modes [env_or CLOCK_MODES "func constraints/sae_func.sdc shift constraints/sae_shift.sdc"]
set extra_sdc [env_or CLOCK_EXTRA_SDC ""]
set clock_limits [dict create]
set mode_names {}
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  set reading_mode $mode
  lappend mode_names $mode
  dict set clock_limits $mode {}
  read_sdc -mode $mode $sdc
  if {$extra_sdc ne ""} { read_sdc -mode $mode $extra_sdc }
  define_scene $mode -mode $mode -liberty $libraries
}

# Parasitics
# The final SPEF where there is one, else an extraction of the routed wires, which the second
# corner reads back from the first.
set spef [env_or CLOCK_SPEF ""]
set extracted $out_dir/extracted.spef
source $platform/setRC.tcl
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF"
} elseif {[file exists $extracted] && [file mtime $extracted] >= [file mtime $def]} {
  read_spef $extracted
  set parasitics "extracted here, no SPEF from the flow"
} elseif {![catch {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
} message]} {
  set parasitics "extracted here, no SPEF from the flow"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF and no extraction ([lindex [split $message \n] 0])"
}

# Tree pins
# From each clock port through buffers, inverters, clock gates and any other cell down to the
# register, latch and macro clock pins. Every pin on a net of the tree counts.
proc is_clock_leaf {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]
}

proc tree_pins {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {{} {}} }
  set pins [list $port]
  set leaves {}
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} continue
      if {[is_clock_leaf $inst]} {
        lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return [list $pins $leaves]
}

# Registers on port paths, by the clock of their ports
proc port_registers {patterns} {
  set registers {}
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {![get_property $pin is_port]} { lappend registers [get_full_name [get_property $pin instance]] }
    }
  }
  return [lsort -unique $registers]
}

proc clock_sources {names} {
  set ports {}
  foreach clock [get_clocks -quiet $names] {
    foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
  }
  return $ports
}

# Greatest slew at a pin in one scene, rising or falling
proc scene_slew {name scene} {
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  with_output_to_variable text { report_slews $pin -scenes $scene }
  set slew 0
  foreach {match value} [regexp -all -inline {:(-?[\d.]+)} $text] { set slew [expr {max($slew, $value)}] }
  return $slew
}

set port_groups [dict create clk {rx_* drain_* cpl_*} reg_clk {cfg_*}]
# The specification's limit on the port registers' clock arrivals around their mean, in ps
set port_skew_limit 30.0
set clock_ports [dict keys $port_groups]
set over {}
set no_limit {}
set worst_slew 0
set record {}
foreach port $clock_ports {
  lassign [tree_pins $block $port] pins leaves
  if {![llength $leaves]} { fail_check "$corner: no clock tree from $port" }

  # Insertion delay at the register and macro clock pins
  set arrivals {}
  foreach name $leaves {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend arrivals $arrival }
  }

  # Skew at the port registers, against their mean arrival
  # A clock gate whose enable comes from a port (drain_ready) is clocked a gate delay and its
  # branch ahead of its own flops, so it is kept apart and its lead on the mean is recorded.
  set port_arrivals {}
  set gate_arrivals {}
  foreach register [port_registers [dict get $port_groups $port]] {
    set clock_pin [get_pins -quiet $register/CLK]
    if {![llength $clock_pin]} continue
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
      lappend port_arrivals $arrival
    } else {
      lappend gate_arrivals $arrival
    }
  }
  if {![llength $port_arrivals]} { fail_check "$corner: no port register on $port" }
  set mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
  set skew 0
  foreach arrival $port_arrivals { set skew [expr {max($skew, abs($arrival - $mean))}] }
  if {$skew > $port_skew_limit} {
    lappend over [format "%s %s: port registers up to %.1f ps from their mean, over %.0f ps" $corner $port $skew $port_skew_limit]
  }
  set lead [expr {[llength $gate_arrivals] ? $mean - [tcl::mathfunc::min {*}$gate_arrivals] : 0}]
  set gate_text [expr {[llength $gate_arrivals] ? [format ", %d clock gates up to %.1f ps ahead" [llength $gate_arrivals] $lead] : ""}]

  # Slew at every tree pin, in each mode
  foreach mode $mode_names {
    set limit ""
    foreach entry [dict get $clock_limits $mode] {
      lassign $entry value clocks
      if {![llength $clocks] || $port in [clock_sources $clocks]} {
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
      }
    }
    if {$limit eq ""} { lappend no_limit "$mode $port" }
    set highest 0
    set highest_pin ""
    set pins_over 0
    foreach name $pins {
      set slew [scene_slew $name $mode]
      if {$slew > $highest} {
        set highest $slew
        set highest_pin $name
      }
      if {$limit ne "" && $slew > $limit} { incr pins_over }
    }
    set worst_slew [expr {max($worst_slew, $highest)}]
    if {$pins_over} {
      lappend over [format "%s %s %s: %d tree pins over %s ps, worst %.1f ps at %s" $corner $mode $port $pins_over $limit $highest $highest_pin]
    }
    puts [format "  %-4s %-5s %-7s %5d tree pins, slew up to %5.1f ps (limit %s), insertion %5.1f to %5.1f ps, %4d port registers within %4.1f ps of their mean %.1f ps%s" \
      $corner $mode $port [llength $pins] $highest [expr {$limit eq "" ? "none" : "$limit ps"}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $port_arrivals] $skew $mean $gate_text]
  }
  lappend record [format "%s insertion %.0f ps, port skew %.1f ps%s" $port [tcl::mathfunc::max {*}$arrivals] $skew $gate_text]
}

# Utilization of the routed design: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]

puts [format "  %-4s utilization %.1f%%, parasitics %s" $corner $utilization $parasitics]
if {[llength $no_limit]} {
  puts "  $corner no clock-path slew limit in the constraints ([join $no_limit {, }]), slews kept for the record"
}
if {[llength $over]} { fail_check [join $over {; }] }
puts "PASS check-clock: [join $record {, }], worst tree slew [format %.1f $worst_slew] ps"
