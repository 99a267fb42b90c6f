# Netlists of a layout database for the equivalence check, run by laypnr

set database $::env(EQUIV_ODB)
set netlist $::env(EQUIV_NETLIST)
set compared $::env(EQUIV_COMPARED)
set removed_ports $::env(EQUIV_REMOVE_PORTS)

read_db $database
write_verilog $netlist

# Copy without the scan outputs
# The ports go from the database in memory only, and their nets stay as inner nets of the
# last flop of each chain. The database on disk is never saved.
set block [ord::get_db_block]
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach port $removed_ports {
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      odb::dbBTerm_destroy $bterm
      incr count
      break
    }
  }
}
if {$count == 0} { error "write_netlist: no port matches $removed_ports" }
puts "write_netlist: $count ports removed ($removed_ports)"
write_verilog $compared
