# Bad ECO netlist for the equivalence check: the first four-input AND of the revision 1 patch
# (cells named u_regs.park_peak_*) becomes an OR of the same size and threshold voltage.
# Usage: awk -f eco_and_to_or.awk NETLIST > BAD_NETLIST

!done && $0 ~ /^[ \t]*AND4x[0-9]+_ASAP7_75t_(L|SL|R) +\\u_regs\.park_peak_/ {
  sub(/AND4x/, "OR4x")
  printf "eco_and_to_or: %s at line %d is now an OR\n", $2, FNR > "/dev/stderr"
  done = 1
}

{ print }

END {
  if (!done) {
    print "eco_and_to_or: no AND4 gate of the patch found" > "/dev/stderr"
    exit 1
  }
}
