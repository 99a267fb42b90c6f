# Bad netlist for the equivalence check: the first two-input AND that drives the data pin of
# an adder lane register becomes an OR of the same size and threshold voltage.
# Usage: awk -f and_to_or.awk NETLIST NETLIST > BAD_NETLIST (the netlist is read twice)

# Lane register data nets
FNR == 1 { pass++ }

pass == 1 {
  statement = statement $0 " "
  if ($0 !~ /;[ \t]*$/) next
  if (statement ~ /^[ \t]*(DFF|SDF)[A-Za-z0-9_]* +\\u_lane\[/ && match(statement, /\.D\([^()]*\)/))
    lane_data[trim(substr(statement, RSTART + 3, RLENGTH - 4))] = 1
  statement = ""
  next
}

# Swap of one gate
pass == 2 {
  if (!done && !open && $0 ~ /^[ \t]*AND2x[0-9]+_ASAP7_75t_(L|SL|R) /) {
    open = 1
    first = FNR
    block = ""
  }
  if (open) {
    block = block $0 "\n"
    if ($0 !~ /;[ \t]*$/) next
    open = 0
    flat = block
    gsub(/\n/, " ", flat)
    if (match(flat, /\.Y\([^()]*\)/) && (trim(substr(flat, RSTART + 3, RLENGTH - 4)) in lane_data)) {
      sub(/AND2x/, "OR2x", block)
      split(block, words, " ")
      printf "and_to_or: %s at line %d is now an OR\n", words[2], first > "/dev/stderr"
      done = 1
    }
    printf "%s", block
    next
  }
  print
}

END {
  if (!done) {
    print "and_to_or: no AND gate drives a lane register" > "/dev/stderr"
    exit 1
  }
}

function trim(text) {
  gsub(/^[ \t]+|[ \t]+$/, "", text)
  return text
}
