# An abstract with the shape of its first pin one M5 track (0.144 um) further east
!moved && $1 == "RECT" {
  printf "        RECT  %.3f %s %.3f %s ;\n", $2 + 0.144, $3, $4 + 0.144, $5
  moved = 1
  next
}
{ print }
