# Netlist and chain table for the scan shift test, from a layout with stitched chains

set check_name check-scan
source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set def [env_or SCAN_DEF ""]
set out_dir [env_or SCAN_DIR build/checks/scan]
if {$def eq "" || ![file exists $def]} { fail_check "no layout [expr {$def eq "" ? "given" : $def}]" }

# The chains are stitched after placement and again after the clock tree, so the record is the
# last one written at or before the layout's stage.
set stage_order {place cts groute droute eco final}
set stage_index [lsearch $stage_order [file tail [file dirname $def]]]
set record_file [env_or SCAN_RECORD ""]
if {$record_file eq ""} {
  foreach stage {cts place} {
    set candidate [file join [file dirname [file dirname $def]] $stage scan_chains.txt]
    if {[lsearch $stage_order $stage] <= $stage_index && [file exists $candidate]} {
      set record_file $candidate
      break
    }
  }
}
file mkdir $out_dir

set block [read_layout $def]

set chains [trace_scan_chains $block $scan_chains]
set broken [dict filter $chains script {chain record} {expr {[dict get $record state] ne "ok"}}]
if {[dict size $broken] == $scan_chains} {
  fail_check "chains not stitched in [file tail [file dirname $def]] ([dict get [dict get $chains 0] state])"
}
if {[dict size $broken]} {
  set first [lindex [dict keys $broken] 0]
  fail_check "chain $first [dict get [dict get $broken $first] state]"
}
if {$record_file eq "" || ![file exists $record_file]} {
  fail_check "no stitching record scan_chains.txt at or before [file tail [file dirname $def]]"
}

# Chain record of the stitching: chain, clock, flops, first and last flop
set records [dict create]
set file [open $record_file]
gets $file header
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 5} { fail_check "unread line in $record_file: $line" }
  dict set records [lindex $fields 0] $fields
}
close $file
if {[dict size $records] != $scan_chains} {
  fail_check "$record_file lists [dict size $records] chains, $scan_chains planned"
}

# Lengths come from the record and inversions from the layout, so a chain that the layout
# wires differently from the record fails in the shift.
set table [open $out_dir/chains.vh w]
puts $table "// Scan chains of [file tail $def], from the stitching record and the layout"
puts $table "localparam integer CHAINS = $scan_chains;"
set longest 0
foreach function {chain_length chain_inverts} {
  puts $table "function automatic integer ${function}(input integer chain);"
  puts $table "  case (chain)"
  dict for {chain record} $chains {
    lassign [dict get $records $chain] index clock length first last
    if {$function eq "chain_length"} {
      set value $length
      set longest [expr {max($longest, $length)}]
    } else {
      set value [expr {[dict get $record inversions] % 2}]
    }
    puts $table "    $chain: $function = $value;"
  }
  puts $table "    default: $function = 0;"
  puts $table "  endcase"
  puts $table "endfunction"
}
puts $table "localparam integer LONGEST = $longest;"
close $table

dict for {chain record} $chains {
  lassign [dict get $records $chain] index clock length first last
  set flops [dict get $record flops]
  set traced "[llength $flops] flops on [join [dict get $record clocks] {, }], [dict get $record inversions] inversions"
  if {[llength $flops] != $length || [[lindex $flops 0] getName] ne $first || [[lindex $flops end] getName] ne $last} {
    puts [format "  note  chain %-2d record %d flops on %s, layout %s" $chain $length $clock $traced]
  } else {
    puts [format "  chain %-2d %s" $chain $traced]
  }
}

# Edits for a bad input come after the chain table, so that the table keeps the stitched chains.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "  edit  $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out_dir/$design_top.v
puts "  netlist $out_dir/$design_top.v, longest chain $longest flops"
