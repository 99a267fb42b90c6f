# Chain and cell tables of the scan shift test, from a scan chain description:
# tclsh chain_tables.tcl DESCRIPTION FOLDER

lassign $argv description dir

proc fail {reason} {
  puts "FAIL check-chains-shift: $reason"
  exit 1
}

if {![file isfile $description]} { fail "no scan chain description $description" }
set file [open $description]
set lines [split [read $file] \n]
close $file

# Description
set chains [dict create]
set cells [dict create]
set count ""
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^chain (\d+) \S+ \S+ \S+ (rise|fall) (\d+) ([01])$} $line -> chain edge length parity]} {
    if {[dict exists $chains $chain]} { fail "chain $chain twice in $description" }
    dict set chains $chain [list $length $parity]
    dict set cells $chain {}
  } elseif {[regexp {^cell (\d+) (\d+) ([01]) \S+ (\S+)$} $line -> chain position parity instance]} {
    if {![dict exists $cells $chain] || $position != [llength [dict get $cells $chain]]} {
      fail "line $number of $description: cell $chain $position out of order"
    }
    dict lappend cells $chain [list $position $parity $instance]
  } elseif {[regexp {^chains (\d+)$} $line -> count]} {
    continue
  } elseif {![regexp {^(design|netlist|scan_enable) } $line]} {
    fail "unparsed line $number of $description: [string range $line 0 80]"
  }
}
if {$count eq ""} { fail "no chains line in $description" }
for {set chain 0} {$chain < $count} {incr chain} {
  if {![dict exists $chains $chain]} { fail "chain $chain of $count missing in $description" }
}
if {[dict size $chains] != $count} { fail "$description lists [dict size $chains] chains under chains $count" }
dict for {chain record} $chains {
  if {[lindex $record 0] != [llength [dict get $cells $chain]]} {
    fail "chain $chain has [llength [dict get $cells $chain]] cells under length [lindex $record 0] in $description"
  }
}

# Tables
# The lengths and parities are the described ones, so the shift at scan_out tests them. Each
# cell's state is read on the QN pin of its instance in the netlist.
file mkdir $dir
set table [open $dir/chains.vh w]
puts $table "// Scan chains of [file tail $description], from the description alone"
puts $table "`define SCAN_CELLS"
puts $table "localparam integer CHAINS = $count;"
set longest 0
set total 0
foreach function {chain_length chain_inverts} field {0 1} {
  puts $table "function automatic integer ${function}(input integer chain);"
  puts $table "  case (chain)"
  dict for {chain record} $chains {
    puts $table "    $chain: $function = [lindex $record $field];"
  }
  puts $table "    default: $function = 0;"
  puts $table "  endcase"
  puts $table "endfunction"
}
dict for {chain record} $chains {
  set longest [expr {max($longest, [lindex $record 0])}]
  incr total [llength [dict get $cells $chain]]
}
puts $table "localparam integer LONGEST = $longest;"
puts $table "localparam integer CELLS = $total;"
close $table

set table [open $dir/cells.vh w]
puts $table "// Cells of [file tail $description] in shift order"
puts $table "task automatic check_cells;"
dict for {chain list} $cells {
  foreach cell $list {
    lassign $cell position parity instance
    puts $table "  check_cell($chain, $position, $parity, dut.\\$instance .QN, \"$instance\");"
  }
}
puts $table "endtask"
close $table
puts "  tables $dir/chains.vh and cells.vh: $count chains, $total cells, longest $longest"
