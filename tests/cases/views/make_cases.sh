#!/bin/sh
# Bad inputs of check-views, made from the good views: make_cases.sh VIEWS TABLES WRONG OUT MIXED OTHER
set -eu

views=$1
tables=$2
wrong=$3
out=$4
mixed=$5
other_views=$6
top=${DESIGN_TOP:-sae}

# A case starts as links to every good view and table.
start() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1/tables"
  for view in "$views"/*; do ln -s "$(realpath "$view")" "$out/$1/"; done
  for table in "$tables"/ports_*.tsv; do ln -s "$(realpath "$table")" "$out/$1/tables/"; done
}

# One view or table replaced by a command's output on the good one, which must differ from it
change() {
  name=$1
  file=$2
  shift 2
  case $file in
    tables/*) good=$tables/${file#tables/} ;;
    *) good=$views/$file ;;
  esac
  start "$name"
  rm "$out/$name/$file"
  "$@" < "$good" > "$out/$name/$file"
  if cmp -s "$good" "$out/$name/$file"; then
    echo "make_cases.sh: case $name left $file as it was" >&2
    exit 1
  fi
}

# Every figure in the tables of one pin's arcs of one type, raised by 10 ps
raise() {
  awk -v pin="pin(\"$1\")" -v arc="$2" '
    index($0, pin) { inside = 1 }
    inside && /timing_type :/ { hit = index($0, arc) > 0 }
    inside && hit && /^ *(values\(|")/ {
      rest = $0
      line = ""
      while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
        line = line substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 10)
        rest = substr(rest, RSTART + RLENGTH)
      }
      $0 = line rest
    }
    inside && /^    }$/ { inside = 0; hit = 0 }
    { print }'
}

# One pin given a hold arc to reg_clk, ahead of the end of its group
hold_arc() {
  awk -v pin="pin(\"$1\")" '
    index($0, pin) { inside = 1 }
    inside && /^    }$/ {
      print "      timing() {"
      print "        related_pin : \"reg_clk\";"
      print "        timing_type : hold_rising;"
      print "        rise_constraint(scalar) {"
      print "          values(\"10\");"
      print "        }"
      print "      }"
      inside = 0
    }
    { print }'
}

# LEF abstract
change lef_size $top.lef sed 's/^  SIZE [0-9.]* BY/  SIZE 200.000 BY/'
change lef_pin_missing $top.lef sed '/^  PIN rx_valid$/,/^  END rx_valid$/d'
change lef_pin_direction $top.lef sed '/^  PIN rx_credit$/,/^  END rx_credit$/s/DIRECTION OUTPUT/DIRECTION INPUT/'
change lef_pin_layer $top.lef sed '/^  PIN cfg_req$/,/^  END cfg_req$/s/LAYER M5/LAYER M3/'

# Liberty ports and buses
change lib_port_missing ${top}_SS.lib sed '/^    pin("cfg_req") {$/,/^    }$/d'
change lib_direction ${top}_TT.lib sed '/^    pin("rx_credit") {$/,/^    }$/s/direction : output;/direction : input;/'
change lib_bus_width ${top}_FF.lib sed '/^  type ("rx_data") {$/,/^  }$/{s/bit_width : 512;/bit_width : 511;/;s/bit_from : 511;/bit_from : 510;/}'

# Liberty timing
# The SS view is written without parasitics by the router, and the FF view with the slow
# corner's delays. Three views have one pin's arcs raised: the setup of rx_valid at TT, its hold
# at FF and the clock to output of drain_valid at FF. The SS view gets a hold arc on rst_n, whose
# hold the constraints leave out.
start lib_no_parasitics
rm "$out/lib_no_parasitics/${top}_SS.lib"
ln -s "$(realpath "$wrong/${top}_SS.lib")" "$out/lib_no_parasitics/"
start lib_slow_delays
rm "$out/lib_slow_delays/${top}_FF.lib"
ln -s "$(realpath "$mixed/${top}_FF.lib")" "$out/lib_slow_delays/"
change lib_setup_raised ${top}_TT.lib raise rx_valid setup_rising
change lib_hold_raised ${top}_FF.lib raise rx_valid hold_rising
change lib_output_raised ${top}_FF.lib raise drain_valid rising_edge
change lib_reset_hold ${top}_SS.lib hold_arc rst_n

# Scan shift views
# The shift view at SS has the setup of scan_in[3] moved by 10 ps, the one at TT loses the arcs of
# scan_out[3], the one at FF is another layout's, and the functional SS view stands in for the
# shift view at SS. The two modes' views differ by less than the margin, so only the library name
# tells the last one apart.
change shift_setup_moved ${top}_shift_SS.lib raise 'scan_in[3]' setup_rising
change shift_output_missing ${top}_shift_TT.lib awk -v pin='pin("scan_out[3]")' '
  index($0, pin) { inside = 1 }
  inside && /^      timing\(\) \{$/ { skip = 1 }
  !skip { print }
  skip && /^      }$/ { skip = 0 }
  inside && /^    }$/ { inside = 0 }'
if cmp -s "$views/${top}_shift_FF.lib" "$other_views/${top}_shift_FF.lib"; then
  echo "make_cases.sh: the other layout's shift view is this layout's" >&2
  exit 1
fi
start shift_other_layout
rm "$out/shift_other_layout/${top}_shift_FF.lib"
ln -s "$(realpath "$other_views/${top}_shift_FF.lib")" "$out/shift_other_layout/"
start shift_from_functional
rm "$out/shift_from_functional/${top}_shift_SS.lib"
ln -s "$(realpath "$views/${top}_SS.lib")" "$out/shift_from_functional/${top}_shift_SS.lib"

# Saved database
# The manifest's database and the FF table's SPEF take the checksum of an empty file. The good
# views are read once more against another database as the final layout (views.mk gives it).
other=$(sha256sum < /dev/null | cut -c1-64)
change manifest_database manifest.txt sed "s/^sha256 [0-9a-f]*\(  .*\.odb\)\$/sha256 $other\1/"
change table_database tables/ports_FF.tsv sed "s/^# sha256 [0-9a-f]*\(  .*\.spef\)\$/# sha256 $other\1/"
start database_rebuilt

# Checks that cannot run
start lib_missing
rm "$out/lib_missing/${top}_TT.lib"
change lib_unparsed ${top}_SS.lib sed 's/^  delay_model : table_lookup;$/  delay_model : table_lookup/'
start table_missing
rm "$out/table_missing/tables/ports_TT.tsv"
change manifest_unstamped manifest.txt sed '/^sha256 /d'
