# Scan flops: every flop with a scan twin becomes one, with its enable on scan_en

source [file join [file dirname [info script]] common.tcl]
open_stage grid

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Until the chains are stitched each scan input reads its own flop's output, which keeps the
# nets short and adds no port load.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> size vt]} continue
  if {[llength [lmap pattern $scan_keep {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "scan_swap: no scan twin for [[$inst getMaster] getName]" }

  # The scan twin has two more pins, so the flop is made anew under its own name and in the
  # floorplan's group of the old one.
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} { $group addInst $inst }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_q]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $output
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"
if {$swapped == 0} { error "scan_swap: no flop swapped" }

set unswapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    set name [$inst getName]
    if {![llength [lmap pattern $scan_keep {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      lappend unswapped "$name ($master)"
    }
  }
}
if {[llength $unswapped]} { error "scan_swap: flops left without a scan twin: [lrange $unswapped 0 9]" }

save_stage scan_swap
