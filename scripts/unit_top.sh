#!/bin/sh
# Smoke runs of the whole top: one small frame from reset, checked against the reference model.
# Cases are written by the model at run time, into build/top/lanes_L/ (LANES, default 1),
# or under BUILD_DIR when it is set.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
lanes="${LANES:-1}"
out="${BUILD_DIR:-$root/build/top}/lanes_$lanes"
mkdir -p "$out"

# Two 12-track frames with 6 hypotheses, so that the second pass holds two
# empty ones. Scene 502 has its best hypothesis (5) in the second pass and
# scene 526 a tie between hypotheses 0 and 1.
python3 - "$root" "$out" "$lanes" <<'PY'
import os
import sys

import numpy as np

root, out, lanes = sys.argv[1], sys.argv[2], int(sys.argv[3])
sys.path.insert(0, os.path.join(root, 'model'))
from frame import REGISTER_RESET, clamp_config, schedule
from make_cases import odometry_stream, realistic_motion, track_frame, write_case
import scene

config = dict(REGISTER_RESET, hypotheses=6, iterations=2, min_inliers=4, seed=0x1234ABCD)
for scene_seed, number in ((502, 0x35), (526, 0xC2)):
    rng = np.random.default_rng(scene_seed)
    true_motion = realistic_motion(rng)
    records, _ = scene.make_tracks(rng, 12, clamp_config(config), true_motion, 0.15, 0.1)
    odo = scene.wheel_odometry(number, true_motion, rng)
    folder = os.path.join(out, 'smoke_%d' % scene_seed)
    write_case(folder, config, [track_frame(number, records, odo)], odometry_stream([odo]))

    # retime the frame for the lane count of this build
    cfg = clamp_config(config)
    path = os.path.join(folder, 'frames.hex')
    lines = open(path).read().splitlines()
    value = int(lines[1], 16) & ~(0xFFFFFFFF << 64)
    value |= schedule(len(records), cfg['hypotheses'], cfg['iterations'], lanes) << 64
    lines[1] = '%026x' % value
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
PY

# build
files=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json")
cd "$root"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  "-GLANES=$lanes" --top-module cvo_top_smoke_tb -Mdir "$out/obj_smoke" -o cvo_top_smoke_tb \
  $files tb/units/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/units/sg13g2_slgcp_1.sv \
  tb/units/cvo_top_smoke_tb.sv > "$out/build_smoke.log" 2>&1

# run each case, and fail when any fails
status=0
for scene_seed in 502 526; do
  log="$out/smoke_$scene_seed.log"
  "$out/obj_smoke/cvo_top_smoke_tb" "+case=$out/smoke_$scene_seed" > "$log" 2>&1 || true
  echo "scene $scene_seed, $lanes lanes"
  grep -E '^(word|FRAME_CYCLES|last input|STATUS|residual macro|BENCH)' "$log"
  if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    status=1
  fi
done
exit $status
