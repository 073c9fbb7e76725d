#!/bin/sh
# Reset tests of the whole top on its own testbench
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
# RTL_DIR runs the bench on a copy of the sources, for variants that must fail
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
out="${BUILD_DIR:-$root/build/resets}"
mkdir -p "$out"

# 12-track frame for the streams of tests A and B
python3 - "$root" "$out/case" <<'PY'
import os
import sys

import numpy as np

root, folder = sys.argv[1], sys.argv[2]
sys.path.insert(0, os.path.join(root, 'model'))
from frame import REGISTER_RESET, clamp_config, schedule
from make_cases import odometry_stream, realistic_motion, track_frame, write_case
import scene

config = dict(REGISTER_RESET, hypotheses=6, iterations=2, min_inliers=4, seed=0x1234ABCD)
rng = np.random.default_rng(502)
true_motion = realistic_motion(rng)
records, _ = scene.make_tracks(rng, 12, clamp_config(config), true_motion, 0.15, 0.1)
odo = scene.wheel_odometry(0x35, true_motion, rng)
write_case(folder, config, [track_frame(0x35, records, odo)], odometry_stream([odo]))
PY

# build
files=$(python3 -c "
import json, os, sys
print(' '.join(os.path.join(sys.argv[2], os.path.basename(name)) for name in json.load(open(sys.argv[1]))['files']))
" "$root/design.json" "$rtl")
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module cvo_reset_tb -Mdir "$out/obj" -o cvo_reset_tb \
  $files "$root/tb/units/RM_IHPSG13_1P_512x32_c2_bm_bist.sv" "$root/tb/units/sg13g2_slgcp_1.sv" \
  "$root/tb/units/cvo_reset_tb.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# Each test runs at two or three housekeeping phases, with clk at 128 MHz
# (func) and at 144 MHz (func_144). The phases are odd in ps and the core half
# periods even, so that no hk_clk edge meets a clk edge.
status=0
for rate in 128:3906 144:3472; do
  mhz=${rate%%:*}
  half=${rate#*:}
  for run in R:6641 R:4297 R:10547 L:6641 L:4297 L:10547 T:6641 T:4297 T:10547 A:6641 A:10547 B:6641 B:9767; do
    test=${run%%:*}
    phase=${run#*:}
    log="$out/test_${test}_${mhz}_${phase}.log"
    timeout 300 "$out/obj/cvo_reset_tb" "+test=$test" "+clk_half_ps=$half" "+hk_phase_ps=$phase" "+case=$out/case" \
      > "$log" 2>&1 || true
    if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      echo "test $test, clk $mhz MHz, hk_clk phase $phase ps: PASS"
    else
      echo "test $test, clk $mhz MHz, hk_clk phase $phase ps: FAIL ($log)"
      grep 'BENCH FAIL' "$log" | head -6 || echo "  no verdict in the log"
      status=1
    fi
  done
done

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
