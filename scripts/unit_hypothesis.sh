#!/bin/sh
# Unit bench of the hypothesis unit.
# Vectors come from the reference model at run time, into build/hyp/ or BUILD_DIR.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out="${BUILD_DIR:-$root/build/hyp}"
seed="${SEED:-1}"
mkdir -p "$out"

# the program table must match the model's program
python3 "$root/model/hyp_assembler.py" --check 200 --out "$out/cvo_hyp_program.sv"
if ! cmp -s "$out/cvo_hyp_program.sv" "$root/rtl/cvo_hyp_program.sv"; then
  echo "FAIL: rtl/cvo_hyp_program.sv is out of date, run model/hyp_assembler.py"
  exit 1
fi

# vectors
python3 - "$root" "$out" "$seed" <<'PY'
import math
import os
import random
import sys

root, out, seed = sys.argv[1], sys.argv[2], int(sys.argv[3])
sys.path.insert(0, os.path.join(root, 'model'))
import hypothesis as hyp

rng = random.Random(seed)


def pack(fields):
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def hex_line(value, width):
    return format(value, '0%dx' % ((width + 3) // 4))


def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, int(round(value))))


def rotation_matrix(yaw, pitch, roll):
    cy, sy = math.cos(yaw), math.sin(yaw)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cr, sr = math.cos(roll), math.sin(roll)
    about_y = [[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]]
    about_x = [[1, 0, 0], [0, cp, -sp], [0, sp, cp]]
    about_z = [[cr, -sr, 0], [sr, cr, 0], [0, 0, 1]]

    def product(a, b):
        return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)]
                for i in range(3)]
    return product(about_y, product(about_x, about_z))


def apply(motion, point):
    matrix, shift = motion
    return [sum(matrix[i][j] * point[j] for j in range(3)) + shift[i] for i in range(3)]


def project(cfg, point, noise):
    """Current pair (uL, vL, uR, vR) of a point in 1/16 mm, in 1/16 px."""
    x, y, z = point
    z = max(z, 1.0)
    focal = cfg['focal']
    baseline = cfg['baseline']
    u_left = focal * x / z + rng.gauss(0, noise)
    v = focal * y / z + rng.gauss(0, noise)
    u_right = focal * (x - baseline) / z + rng.gauss(0, noise)
    return (clamp(u_left, 16), clamp(v, 16), clamp(u_right, 16), clamp(v + rng.gauss(0, noise), 16))


def scene_point():
    z = rng.uniform(1500, 15000) * 16
    return [rng.uniform(-0.7, 0.7) * z, rng.uniform(-0.4, 0.4) * z, z]


def track(cfg, motion, point, noise=4.0, valid=True):
    stored = (clamp(point[0], 20), clamp(point[1], 20), clamp(point[2], 20), valid)
    return stored, project(cfg, apply(motion, point), noise)


def random_track():
    point = tuple(rng.randint(-(1 << 19), (1 << 19) - 1) for _ in range(3)) + (rng.random() < 0.8,)
    pair = tuple(rng.randint(-32768, 32767) for _ in range(4))
    return point, pair


def edge_track():
    edge20 = [-(1 << 19), (1 << 19) - 1, 0, 1, -1]
    edge16 = [-32768, 32767, 0, 1, -1]
    point = tuple(rng.choice(edge20) for _ in range(3)) + (True,)
    pair = tuple(rng.choice(edge16) for _ in range(4))
    return point, pair


def constructed(kind, cfg, motion):
    """Three tracks of one constructed case."""
    if kind == 'collinear':
        a, b = scene_point(), scene_point()
        scale = rng.uniform(-1.5, 2.5)
        c = [a[k] + scale * (b[k] - a[k]) for k in range(3)]
        return [track(cfg, motion, p, 0.0) for p in (a, b, c)]
    if kind == 'near_collinear':
        a, b = scene_point(), scene_point()
        scale = rng.uniform(0.2, 0.8)
        offset = rng.choice([0.02, 0.05, 0.06, 0.07, 0.08, 0.1, 0.2])
        c = [a[k] + scale * (b[k] - a[k]) + offset * (b[k] - a[k]) * rng.choice([-1, 1]) * (k == 1)
             for k in range(3)]
        return [track(cfg, motion, p, 1.0) for p in (a, b, c)]
    if kind == 'same_point':
        a = scene_point()
        return [track(cfg, motion, p, 0.0) for p in (a, a, scene_point())]
    if kind == 'close':
        a = scene_point()
        near = [[a[k] + rng.uniform(-40, 40) for k in range(3)] for _ in range(2)]
        return [track(cfg, motion, p, 0.5) for p in [a] + near]
    if kind == 'invalid_point':
        tracks = [track(cfg, motion, scene_point()) for _ in range(3)]
        k = rng.randrange(3)
        tracks[k] = ((tracks[k][0][0], tracks[k][0][1], tracks[k][0][2], False), tracks[k][1])
        return tracks
    if kind == 'disparity':
        tracks = [track(cfg, motion, scene_point()) for _ in range(3)]
        k = rng.randrange(3)
        ul, vl, ur, vr = tracks[k][1]
        ur = ul + rng.choice([0, 0, 1, 16, 3000])
        tracks[k] = (tracks[k][0], (ul, vl, clamp(ur, 16), vr))
        return tracks
    if kind == 'random':
        return [random_track() for _ in range(3)]
    if kind == 'edge':
        return [edge_track() for _ in range(3)]
    if kind == 'noisy':
        return [track(cfg, motion, scene_point(), rng.choice([20.0, 80.0])) for _ in range(3)]
    return [track(cfg, motion, scene_point(), rng.choice([0.0, 2.0, 5.0])) for _ in range(3)]


KINDS = (['motion'] * 10 + ['noisy'] * 2 + ['collinear', 'near_collinear', 'near_collinear',
         'same_point', 'close', 'invalid_point', 'disparity', 'random', 'edge'])

configs = [(0x3200, 0x0780), (0x1F40, 0x0C80), (0x0400, 0xFFFF), (0xFFFF, 0x0010),
           (0x3200, 0x0001), (0x3200, 0x0000), (0xFFFF, 0xFFFF), (0x0000, 0x0780)]
sizes = [3, 4, 5, 7, 16, 100, 300, 512]

frames = []
tracks = []
expected = []
valid_count = 0
for frame in range(48):
    if frame < 32:
        focal, baseline = configs[frame % 2]
    else:
        focal, baseline = configs[frame % len(configs)]
    cfg = {'focal': focal, 'baseline': baseline, 'hypotheses': 64, 'iterations': 3,
           'threshold': 64, 'min_inliers': 8, 'seed': rng.choice([0, 1, 0xACE12468, rng.getrandbits(32)])}
    n = sizes[frame % len(sizes)] if frame % 3 else 512
    count = 64 if frame % 4 else rng.randint(1, 64)
    angles = [math.radians(rng.uniform(-8, 8)) for _ in range(3)]
    motion = (rotation_matrix(*angles), [rng.uniform(-400, 400) * 16 for _ in range(3)])

    memory = [track(cfg, motion, scene_point(), 3.0) for _ in range(n)]
    state = hyp.load_seed(cfg['seed'])
    draws = []
    for _ in range(count):
        indices = []
        for _ in range(3):
            index, state = hyp.draw_index(state, n)
            indices.append(index)
        draws.append(indices)
        kind = rng.choice(KINDS)
        for index, entry in zip(indices, constructed(kind, cfg, motion)):
            memory[index] = entry

    for indices in draws:
        points = [memory[i][0] for i in indices]
        pairs = [memory[i][1] for i in indices]
        pose = hyp.make_hypothesis(points, pairs, indices, cfg)
        valid_count += int(pose['valid'])
        fields = [(indices[2], 9), (indices[1], 9), (indices[0], 9), (int(pose['valid']), 1)]
        fields += [(pose['t'][k], 20) for k in (2, 1, 0)]
        fields += [(pose['r'][k], 16) for k in range(8, -1, -1)]
        expected.append(hex_line(pack(fields), 232))

    for point, pair in memory:
        fields = [(int(point[3]), 1), (point[2], 20), (point[1], 20), (point[0], 20),
                  (pair[3], 16), (pair[2], 16), (pair[1], 16), (pair[0], 16)]
        tracks.append(hex_line(pack(fields), 125))
    gap = rng.choice([8, 9, 20, 41, 200])
    frames.append(hex_line(pack([(focal, 16), (baseline, 16), (cfg['seed'], 32), (n, 10),
                                 (count, 7), (gap, 8), (rng.getrandbits(1), 1)]), 90))

for name, lines in (('frames', frames), ('tracks', tracks), ('expected', expected)):
    with open(os.path.join(out, 'hyp_%s.hex' % name), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
with open(os.path.join(out, 'hyp_sets.txt'), 'w') as handle:
    handle.write('%d %d\n' % (len(frames), len(expected)))
print('vectors: %d frames, %d hypotheses, %d of them valid' % (len(frames), len(expected), valid_count))
PY

# build
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cvo_hypothesis_tb -Mdir "$out/obj" -o cvo_hypothesis_tb \
  "$root/rtl/cvo_pkg.sv" "$root/rtl/cvo_mult.sv" "$root/rtl/cvo_hyp_saturate.sv" \
  "$root/rtl/cvo_hyp_divider.sv" "$root/rtl/cvo_hyp_sqrt.sv" "$root/rtl/cvo_hyp_lfsr.sv" \
  "$root/rtl/cvo_hyp_program.sv" "$root/rtl/cvo_hyp_datapath.sv" "$root/rtl/cvo_hypothesis.sv" \
  "$root/rtl/cvo_clock_gate.sv" "$root/tb/units/sg13g2_slgcp_1.sv" \
  "$root/tb/units/cvo_hypothesis_tb.sv" > "$out/build.log"

# run
read -r frames hypotheses < "$out/hyp_sets.txt"
status=0
if ! "$out/obj/cvo_hypothesis_tb" "+vectors=$out/hyp" "+frames=$frames" > "$out/run.log" 2>&1; then
  status=1
fi
grep -E 'PASS|FAIL|Error|cycles after|compared' "$out/run.log" | head -20
exit $status
