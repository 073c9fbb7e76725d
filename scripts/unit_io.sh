#!/usr/bin/env bash
# Build and run the unit testbench of the input, register port and result units
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/io}
seed=${SEED:-1}
cases=${CASES:-200}
# RTL_DIR runs the bench on a copy of the sources, for variants that must fail
rtl=${RTL_DIR:-$root/rtl}

mkdir -p "$build"

python3 "$root/tb/units/cvo_io_cases.py" "$build/result_cases.hex" "$cases" "$seed"

verilator --binary --timing --assert -j 2 \
  -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET \
  --output-split-cfuncs 0 --output-split 0 \
  --top-module cvo_io_tb -Mdir "$build/obj" -o cvo_io_tb \
  "$rtl/cvo_pkg.sv" \
  "$rtl/cvo_sync.sv" \
  "$rtl/cvo_reset_sync.sv" \
  "$rtl/cvo_clock_gate.sv" \
  "$rtl/cvo_sram.sv" \
  "$rtl/cvo_input.sv" \
  "$rtl/cvo_reg_port.sv" \
  "$rtl/cvo_registers.sv" \
  "$rtl/cvo_results.sv" \
  "$root/tb/units/sg13g2_slgcp_1.sv" \
  "$root/tb/units/RM_IHPSG13_1P_512x32_c2_bm_bist.sv" \
  "$root/tb/units/cvo_io_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/cvo_io_tb" +verilator+seed+"$seed" +seed="$seed" +cases="$build/result_cases.hex"
