# Scan chain description with the cells at two neighbouring positions of one chain swapped:
# awk -v chain=3 -v position=10 -f swap_cells.awk sae_scan_chains.txt
BEGIN {
  if (chain == "") chain = 3
  if (position == "") position = 10
}
$1 == "cell" && $2 == chain && $3 == position {
  held = $0
  held_cell = $5
  held_instance = $6
  next
}
$1 == "cell" && $2 == chain && $3 == position + 1 && held != "" {
  line = $0
  cell = $5
  instance = $6
  $0 = held
  $5 = cell
  $6 = instance
  print
  $0 = line
  $5 = held_cell
  $6 = held_instance
  print
  swapped = 1
  next
}
{ print }
END {
  if (!swapped) {
    print "swap_cells.awk: no cells " position " and " position + 1 " in chain " chain > "/dev/stderr"
    exit 1
  }
}
