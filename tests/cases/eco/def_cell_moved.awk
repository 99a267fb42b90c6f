# The release DEF with its first placed logic cell one site (54 database units) further east
!moved && $3 !~ /^(FILLER|DECAP|TAPCELL)/ && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ {
  match($0, /PLACED \( [0-9]+/)
  x = substr($0, RSTART + 9, RLENGTH - 9)
  $0 = substr($0, 1, RSTART + 8) (x + 54) substr($0, RSTART + RLENGTH)
  moved = 1
}
{ print }
