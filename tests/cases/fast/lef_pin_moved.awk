# An abstract with every rectangle of rx_valid one M4 track (0.048 um) further north
$1 == "PIN" { pin = $2 }
$1 == "END" && $2 == pin { pin = "" }
pin == "rx_valid" && $1 == "RECT" {
  printf "        RECT  %s %.3f %s %.3f ;\n", $2, $3 + 0.048, $4, $5 + 0.048
  next
}
{ print }
