#!/bin/sh
# Build the SRAM view testbench in Verilator and run it
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MACROS_BUILD:-$root/build/lane/macros_verilator}

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --Mdir "$build" --top-module macros_tb \
  "$root/rtl/macros/fakeregfile_128x64.v" \
  "$root/rtl/macros/fakeram7_64x256.v" \
  "$root/rtl/macros/fakeram7_64x28.v" \
  "$root/tests/macros/macros_tb.sv" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  }

"$build/Vmacros_tb" +two_state +verilator+rand+reset+2 +verilator+seed+${MACROS_SEED:-1}
