# Scan chain description with the last cell of one chain left out and the chain's length one
# short: awk -v chain=5 -f drop_last_cell.awk sae_scan_chains.txt
BEGIN {
  if (chain == "") chain = 5
}
$1 == "chain" && $2 == chain {
  length_described = $7
  $7 = $7 - 1
}
$1 == "cell" && $2 == chain && $3 == length_described - 1 {
  dropped = 1
  next
}
{ print }
END {
  if (!dropped) {
    print "drop_last_cell.awk: no last cell in chain " chain > "/dev/stderr"
    exit 1
  }
}
