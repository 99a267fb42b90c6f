#!/bin/sh
# Build the register block testbench in Verilator and run it
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${REGS_BUILD:-$root/build/rtl_front/regs_verilator}

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --Mdir "$build" --top-module regs_tb \
  "$root/rtl/sae_regs.v" \
  "$root/rtl/sae_sync.v" \
  "$root/rtl/sae_reset_sync.v" \
  "$root/tests/regs/regs_tb.sv" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  }

"$build/Vregs_tb" +verilator+rand+reset+2 +verilator+seed+${REGS_SEED:-1}
