#!/bin/sh
# Unit bench of the refinement and solver.
# Vectors come from the reference model at run time, into build/refine/ or BUILD_DIR.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out="${BUILD_DIR:-$root/build/refine}"
seed="${SEED:-1}"
mkdir -p "$out"

# vectors
python3 - "$root" "$out" "$seed" <<'PY'
import math
import os
import random
import sys

root, out, seed = sys.argv[1], sys.argv[2], int(sys.argv[3])
sys.path.insert(0, os.path.join(root, 'model'))
import numpy as np
import scene
from frame import REGISTER_RESET, split_record
from lane import score_track, inverse_depth
from refine import accumulate, solve
from triangulate import triangulate

rng = random.Random(seed)


def pack(fields):
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def hex_line(value, width):
    return format(value, '0%dx' % ((width + 3) // 4))


def config_word(cfg):
    return pack([(cfg['focal'], 16), (cfg['baseline'], 16), (cfg['hypotheses'], 7),
                 (cfg['iterations'], 2), (cfg['threshold'], 16),
                 (cfg['min_inliers'], 10), (cfg['seed'], 32)])


def odometry_word(odo):
    return pack([(odo['frame'], 8), (odo['tz'], 16), (odo['ty'], 16), (odo['tx'], 16),
                 (odo['w_r'], 16), (odo['w_t'], 16), (odo['cos'], 16), (odo['sin'], 16)])


def pose_word(pose):
    fields = [(int(pose['valid']), 1)]
    fields += [(pose['t'][i], 20) for i in (2, 1, 0)]
    fields += [(pose['r'][i], 16) for i in range(8, -1, -1)]
    return pack(fields)


def track_word(gap, weight, index, out):
    q, inv_z, error = out['q'], out['inv_z'], out['error']
    return pack([(gap, 8), (weight, 2), (index, 9), (q[2], 20), (q[1], 20), (q[0], 20),
                 (inv_z, 24), (error[3], 16), (error[2], 16), (error[1], 16), (error[0], 16)])


passes = []


def add_pass(cfg, odo, pose, outputs, weights, update_enable=True):
    n = len(outputs)
    indices = rng.sample(range(512), n)
    sums = accumulate(outputs, weights, cfg)
    result = solve(sums, pose, odo, cfg, update_enable)
    passes.append({
        'cfg': cfg, 'odo': odo, 'pose': pose, 'update': update_enable,
        'tracks': [(rng.randrange(4), weights[k], indices[k], outputs[k]) for k in range(n)],
        'sums': sums, 'result': result,
    })
    return result


def default_config():
    return dict(REGISTER_RESET)


def random_odometry(scale=1):
    return {
        'frame': rng.randrange(256),
        'tx': rng.randrange(-32768, 32768) // scale,
        'ty': rng.randrange(-32768, 32768) // scale,
        'tz': rng.randrange(-32768, 32768) // scale,
        'sin': rng.randrange(-16384, 16385) // scale,
        'cos': rng.randrange(-16384, 16385),
        'w_t': rng.choice([0, 1, 64, rng.randrange(65536), 65535]),
        'w_r': rng.choice([0, 1, 64, rng.randrange(65536), 65535]),
    }


def near_pose():
    angles = [rng.uniform(-0.1, 0.1) for _ in range(3)]
    matrix = scene.rotation(*angles)
    return {'r': [int(round(v * 16384)) for v in matrix.flatten()],
            't': [rng.randrange(-20000, 20000) for _ in range(3)],
            'valid': rng.random() < 0.9}


def random_output(cfg, extreme=False):
    if extreme:
        q = [rng.choice([-(1 << 19), (1 << 19) - 1, 0, rng.randrange(-(1 << 19), 1 << 19)])
             for _ in range(3)]
        inv_z = rng.choice([0, (1 << 24) - 1, rng.randrange(1 << 24)])
        error = [rng.choice([-32768, 32767, rng.randrange(-32768, 32768)]) for _ in range(4)]
    else:
        z = rng.randrange(1024, 1 << 19)
        q = [rng.randrange(-z, z), rng.randrange(-z // 2, z // 2), z]
        inv_z = inverse_depth(z)
        error = [rng.randrange(-64, 64) for _ in range(4)]
    return {'q': tuple(q), 'inv_z': inv_z, 'error': tuple(error)}


# synthetic scenes, three iterations each from a perturbed start
for s in range(24):
    generator = np.random.default_rng(seed * 1000 + s)
    cfg = default_config()
    yaw = generator.uniform(-5, 5)
    motion = scene.motion(yaw, generator.uniform(100, 400), generator.uniform(-1, 1),
                          generator.uniform(-1, 1), generator.uniform(-20, 20))
    n = [16, 64, 200, 512][s % 4]
    records, _ = scene.make_tracks(generator, n, cfg, motion, noise_px=0.15, outlier_fraction=0.1)
    odo = scene.wheel_odometry(s, motion, generator)
    points, pairs = [], []
    for record in records:
        previous_left, previous_right, pair = split_record(record)
        points.append(triangulate(previous_left, previous_right, cfg))
        pairs.append(pair)
    start = scene.rotation(math.radians(generator.uniform(-1, 1)),
                           math.radians(generator.uniform(-1, 1))) @ motion['R']
    pose = {'r': [int(round(v * 16384)) for v in start.flatten()],
            't': [int(round(v * 16)) for v in motion['t'] + generator.uniform(-40, 40, 3)],
            'valid': True}
    loose = dict(cfg, threshold=4000)
    weights = [score_track(pose, p, q, loose)['weight'] for p, q in zip(points, pairs)]
    for _ in range(3):
        outputs = [score_track(pose, p, q, cfg) for p, q in zip(points, pairs)]
        pose = add_pass(cfg, odo, pose, outputs, weights)

# random passes
for s in range(160):
    cfg = default_config()
    if s % 4 == 1:
        cfg['focal'] = rng.choice([0, 1, 255, 4000, 65535, rng.randrange(65536)])
        cfg['baseline'] = rng.choice([0, 1, 65535, rng.randrange(65536)])
    n = rng.choice([1, 2, 3, 5, 17, 40, 100])
    extreme = s % 5 == 4
    outputs = [random_output(cfg, extreme) for _ in range(n)]
    weights = [rng.choice([0, 1, 2, 2]) for _ in range(n)]
    pose = near_pose()
    if s % 7 == 3:
        pose = {'r': [rng.randrange(-32768, 32768) for _ in range(9)],
                't': [rng.randrange(-(1 << 19), 1 << 19) for _ in range(3)], 'valid': True}
    odo = random_odometry(rng.choice([1, 64]))
    add_pass(cfg, odo, pose, outputs, weights, update_enable=(s % 6 != 5))

# constructed passes
cfg = default_config()
zero_odometry = {'frame': 0, 'tx': 0, 'ty': 0, 'tz': 0, 'sin': 0, 'cos': 16384, 'w_t': 0, 'w_r': 0}
for s in range(24):
    pose = near_pose()
    kind = s % 8
    if kind == 0:
        # every weight zero and no prior
        outputs = [random_output(cfg) for _ in range(30)]
        add_pass(cfg, zero_odometry, pose, outputs, [0] * 30)
    elif kind == 1:
        # every weight zero, prior only
        outputs = [random_output(cfg) for _ in range(30)]
        add_pass(cfg, random_odometry(64), pose, outputs, [0] * 30)
    elif kind == 2:
        # one track repeated: rank two at most
        one = random_output(cfg)
        add_pass(cfg, zero_odometry, pose, [one] * 40, [2] * 40)
    elif kind == 3:
        # one, two or three tracks without prior
        n = 1 + s % 3
        outputs = [random_output(cfg) for _ in range(n)]
        add_pass(cfg, zero_odometry, pose, outputs, [1] * n)
    elif kind == 4:
        # largest sums: 512 tracks of full-scale entries at weight 2
        outputs = [{'q': ((1 << 19) - 1, -(1 << 19), 1024), 'inv_z': (1 << 24) - 1,
                    'error': (-32768, 32767, -32768, 32767)}] * 512
        add_pass(cfg, random_odometry(), pose, outputs, [2] * 512)
    elif kind == 5:
        # update suppressed
        outputs = [random_output(cfg) for _ in range(50)]
        add_pass(cfg, random_odometry(64), pose, outputs, [2] * 50, update_enable=False)
    elif kind == 6:
        # largest prior weights and gaps
        odo = random_odometry()
        odo['w_t'] = 65535
        odo['w_r'] = 65535
        outputs = [random_output(cfg) for _ in range(20)]
        add_pass(cfg, odo, {'r': [32767, -32768] * 4 + [32767], 't': [(1 << 19) - 1, -(1 << 19), 0],
                            'valid': True}, outputs, [2] * 20)
    else:
        # tracks on one line through the camera centre
        outputs = []
        for k in range(30):
            z = 2000 + 500 * k
            outputs.append({'q': (0, 0, z), 'inv_z': inverse_depth(z), 'error': (5, -3, 5, -3)})
        add_pass(cfg, zero_odometry, pose, outputs, [2] * 30)


def write(name, lines):
    with open(os.path.join(out, 'vectors_' + name + '.hex'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


write('count', [hex_line(len(passes), 32)])
write('config', [hex_line(config_word(p['cfg']), 99) for p in passes])
write('odometry', [hex_line(odometry_word(p['odo']), 120) for p in passes])
write('pose', [hex_line(pose_word(p['pose']), 205) for p in passes])
write('info', [hex_line((int(p['update']) << 16) | len(p['tracks']), 32) for p in passes])
write('tracks', [hex_line(track_word(*t), 167) for p in passes for t in p['tracks']])
write('sums', [hex_line(v & ((1 << 48) - 1), 48) for p in passes for v in p['sums']])
write('result', [hex_line(pose_word(p['result']), 205) for p in passes])
print('passes %d, tracks %d' % (len(passes), sum(len(p['tracks']) for p in passes)))
PY

# convergence on synthetic scenes: 20 scenes of 200 tracks, 0.15 px noise,
# 10% false matches, start 1 degree and 40 mm away from the true motion
python3 - "$root" <<'PY'
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(sys.argv[1], 'model'))
import scene
from frame import REGISTER_RESET, split_record
from lane import score_track
from refine import accumulate, solve
from triangulate import triangulate


def pose_error(pose, truth):
    r = np.array(pose['r'], float).reshape(3, 3) / 16384.0
    r_true = np.array(truth['r'], float).reshape(3, 3) / 16384.0
    d = r @ r_true.T
    axis = np.array([d[2, 1] - d[1, 2], d[0, 2] - d[2, 0], d[1, 0] - d[0, 1]]) / 2.0
    rotation = math.degrees(math.asin(min(1.0, np.linalg.norm(axis))))
    translation = np.linalg.norm(np.array(pose['t'], float) - np.array(truth['t'], float)) / 16.0
    return rotation, translation


errors = []
for s in range(20):
    generator = np.random.default_rng(s)
    cfg = dict(REGISTER_RESET)
    motion = scene.motion(generator.uniform(-5, 5), generator.uniform(100, 400),
                          generator.uniform(-1, 1), generator.uniform(-1, 1),
                          generator.uniform(-20, 20), generator.uniform(-10, 10))
    truth = scene.truth_pose(motion)
    records, _ = scene.make_tracks(generator, 200, cfg, motion, noise_px=0.15, outlier_fraction=0.1)
    odo = scene.wheel_odometry(1, motion, generator)
    points, pairs = [], []
    for record in records:
        previous_left, previous_right, pair = split_record(record)
        points.append(triangulate(previous_left, previous_right, cfg))
        pairs.append(pair)
    start = scene.rotation(*[math.radians(generator.uniform(-1, 1)) for _ in range(3)]) @ motion['R']
    pose = {'r': [int(round(v * 16384)) for v in start.flatten()],
            't': [int(round(v * 16)) for v in motion['t'] + generator.uniform(-40, 40, 3)],
            'valid': True}
    loose = dict(cfg, threshold=4000)
    weights = [score_track(pose, p, q, loose)['weight'] for p, q in zip(points, pairs)]
    row = [pose_error(pose, truth)]
    for _ in range(3):
        outputs = [score_track(pose, p, q, cfg) for p, q in zip(points, pairs)]
        pose = solve(accumulate(outputs, weights, cfg), pose, odo, cfg)
        row.append(pose_error(pose, truth))
    errors.append(row)

errors = np.array(errors)
for n in range(4):
    print('iteration %d: rotation mean %.4f max %.4f deg, translation mean %.2f max %.2f mm'
          % (n, errors[:, n, 0].mean(), errors[:, n, 0].max(), errors[:, n, 1].mean(), errors[:, n, 1].max()))
if errors[:, 3, 0].max() > 0.1 or errors[:, 3, 1].mean() > 2.0:
    print('FAIL convergence')
    sys.exit(1)
print('PASS convergence')
PY

# build
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cvo_refine_tb -Mdir "$out/obj" -o cvo_refine_tb \
  "$root/rtl/cvo_pkg.sv" "$root/rtl/cvo_mult.sv" "$root/rtl/cvo_refine_saturate.sv" \
  "$root/rtl/cvo_accumulator.sv" "$root/rtl/cvo_refine_rows.sv" \
  "$root/rtl/cvo_solver_divider.sv" "$root/rtl/cvo_solver.sv" "$root/rtl/cvo_refine.sv" \
  "$root/rtl/cvo_clock_gate.sv" "$root/tb/units/sg13g2_slgcp_1.sv" \
  "$root/tb/units/cvo_refine_tb.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

# run
"$out/obj/cvo_refine_tb" "+vectors=$out/vectors" > "$out/run.log" 2>&1 || true
grep -E 'Error|passes' "$out/run.log" | head -20
grep -q '^PASS' "$out/run.log"
