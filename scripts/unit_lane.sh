#!/bin/sh
# Unit benches of the scoring lane and the triangulation pipeline.
# Vectors come from the reference model at run time, into build/lane/ or BUILD_DIR.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out="${BUILD_DIR:-$root/build/lane}"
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
from triangulate import triangulate
from lane import score_track

rng = random.Random(seed)


def pack(fields):
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def hex_line(value, width):
    return format(value, '0%dx' % ((width + 3) // 4))


def write_lines(path, lines):
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def config_fields(cfg):
    return [(cfg['focal'], 16), (cfg['baseline'], 16), (cfg['hypotheses'], 7),
            (cfg['iterations'], 2), (cfg['threshold'], 16),
            (cfg['min_inliers'], 10), (cfg['seed'], 32)]


def make_config(focal, baseline, threshold):
    return {'focal': focal, 'baseline': baseline, 'hypotheses': 32,
            'iterations': 3, 'threshold': threshold, 'min_inliers': 8,
            'seed': 0xACE12468}


def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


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
    return product(about_z, product(about_y, about_x))


def project(cfg, point):
    x, y, z = point
    u_left = cfg['focal'] * x / z
    v = cfg['focal'] * y / z
    u_right = cfg['focal'] * (x - cfg['baseline']) / z
    return u_left, v, u_right


# triangulation vectors
def triangulation_set(name, cfg, count):
    stimulus = []
    expected = []
    index = 0
    while len(expected) < count:
        kind = rng.random()
        if kind < 0.6:
            z = rng.uniform(500, 32000) * 16
            x = rng.uniform(-0.6, 0.6) * z
            y = rng.uniform(-0.4, 0.4) * z
            u_left, v, u_right = project(cfg, (x, y, z))
            left = (clamp(round(u_left) + rng.randint(-8, 8), 16),
                    clamp(round(v) + rng.randint(-8, 8), 16))
            right = (clamp(round(u_right) + rng.randint(-8, 8), 16), left[1])
        elif kind < 0.75:
            left = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            right = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        elif kind < 0.9:
            u = rng.randint(-32768, 32767)
            disparity = rng.choice([0, -1, 1, 2, 3, 7, rng.randint(1, 300),
                                    rng.randint(-300, 0)])
            left = (u, rng.randint(-32768, 32767))
            right = (clamp(u - disparity, 16), rng.randint(-32768, 32767))
        else:
            edge = [-32768, -32767, -1, 0, 1, 32766, 32767]
            left = (rng.choice(edge), rng.choice(edge))
            right = (rng.choice(edge), rng.choice(edge))
        point = triangulate(left, right, cfg)
        for _ in range(rng.choice([0, 0, 0, 1, 2])):
            stimulus.append(hex_line(0, 74))
        stimulus.append(hex_line(pack([(1, 1), (index, 9), (left[1], 16), (left[0], 16),
                                       (right[1], 16), (right[0], 16)]), 74))
        expected.append(hex_line(pack([(index, 9), (0, 3), (int(point[3]), 1),
                                       (point[2], 20), (point[1], 20), (point[0], 20)]), 73))
        index = (index + 1) % 512
    prefix = os.path.join(out, name)
    write_lines(prefix + '_config.hex', [hex_line(pack(config_fields(cfg)), 99)])
    write_lines(prefix + '_stimulus.hex', stimulus)
    write_lines(prefix + '_expected.hex', expected)
    return len(stimulus), len(expected)


# lane vectors
def true_pose(scale):
    angles = [rng.uniform(-scale, scale) for _ in range(3)]
    matrix = rotation_matrix(*angles)
    rotation = [clamp(round(matrix[i][j] * 16384), 16) for i in range(3) for j in range(3)]
    translation = [round(rng.uniform(-600, 600) * 16) for _ in range(3)]
    return {'r': rotation, 't': translation, 'valid': True}, matrix


def pass_pose():
    kind = rng.random()
    if kind < 0.6:
        return true_pose(rng.choice([0.02, 0.1, 0.3]))
    if kind < 0.75:
        pose = {'r': [rng.randint(-32768, 32767) for _ in range(9)],
                't': [rng.randint(-(1 << 19), (1 << 19) - 1) for _ in range(3)],
                'valid': True}
        return pose, None
    if kind < 0.85:
        pose, matrix = true_pose(0.1)
        pose['valid'] = False
        return pose, matrix
    edge = [-32768, 32767, 16384, -16384, 0]
    pose = {'r': [rng.choice(edge) for _ in range(9)],
            't': [rng.choice([-(1 << 19), (1 << 19) - 1, 0]) for _ in range(3)],
            'valid': True}
    return pose, None


def pose_fields(pose):
    fields = [(int(pose['valid']), 1)]
    fields += [(pose['t'][k], 20) for k in (2, 1, 0)]
    fields += [(pose['r'][k], 16) for k in range(8, -1, -1)]
    return fields


def random_track(cfg):
    point = (rng.randint(-(1 << 19), (1 << 19) - 1), rng.randint(-(1 << 19), (1 << 19) - 1),
             rng.randint(-(1 << 19), (1 << 19) - 1), rng.random() < 0.7)
    pair = tuple(rng.randint(-32768, 32767) for _ in range(4))
    return point, pair


def motion_track(cfg, pose, matrix):
    z = rng.uniform(800, 30000) * 16
    x = rng.uniform(-0.5, 0.5) * z
    y = rng.uniform(-0.3, 0.3) * z
    u_left, v, u_right = project(cfg, (x, y, z))
    point = triangulate((clamp(round(u_left), 16), clamp(round(v), 16)),
                        (clamp(round(u_right), 16), clamp(round(v), 16)), cfg)
    if matrix is None or not point[3]:
        return random_track(cfg)
    current = [sum(matrix[i][j] * point[j] for j in range(3)) + pose['t'][i] for i in range(3)]
    if current[2] <= 0:
        return random_track(cfg)
    u_left, v, u_right = project(cfg, current)
    noise = 1 if rng.random() < 0.8 else 40
    pair = (clamp(round(u_left + rng.gauss(0, noise)), 16),
            clamp(round(v + rng.gauss(0, noise)), 16),
            clamp(round(u_right + rng.gauss(0, noise)), 16),
            clamp(round(v + rng.gauss(0, noise)), 16))
    return point, pair


def shallow_track(cfg, pose, matrix):
    if matrix is None:
        return random_track(cfg)
    target_z = rng.choice([rng.randint(900, 1100), rng.randint(1020, 1028),
                           rng.randint(-200, 1), rng.randint(1, 64)])
    target = [rng.randint(-200, 200), rng.randint(-200, 200), target_z]
    offset = [target[i] - pose['t'][i] for i in range(3)]
    point = [clamp(round(sum(matrix[j][i] * offset[j] for j in range(3))), 20) for i in range(3)]
    pair = tuple(rng.randint(-4000, 4000) for _ in range(4))
    return (point[0], point[1], point[2], rng.random() < 0.9), pair


def edge_track(cfg):
    edge20 = [-(1 << 19), (1 << 19) - 1, 0, 1, -1]
    edge16 = [-32768, 32767, 0, -1]
    point = (rng.choice(edge20), rng.choice(edge20), rng.choice(edge20 + [1 << 18]), True)
    pair = tuple(rng.choice(edge16) for _ in range(4))
    return point, pair


def lane_set(name, cfg, count):
    cycles = []
    expected = []
    counts = []
    tracks = 0

    def idle():
        cycles.append({'load': None, 'track': None})

    pose, matrix = pass_pose()
    cycles.append({'load': pose, 'track': None})
    idle()
    while tracks < count:
        mode = rng.random()
        if len(counts) < 30:
            length = 1
        elif mode < 0.3:
            length = 1
        elif mode < 0.5:
            length = rng.randint(2, 4)
        elif mode < 0.85:
            length = rng.randint(5, 40)
        else:
            length = rng.randint(100, 300)
        spacing = rng.choice(['score', 'score', 'refine', 'random'])
        if len(counts) < 30:
            spacing = 'score'
        next_pose, next_matrix = pass_pose()
        inliers = 0
        first_cycle = None
        for position in range(length):
            kind = rng.random()
            if kind < 0.65:
                point, pair = motion_track(cfg, pose, matrix)
            elif kind < 0.8:
                point, pair = shallow_track(cfg, pose, matrix)
            elif kind < 0.9:
                point, pair = random_track(cfg)
            else:
                point, pair = edge_track(cfg)
            if rng.random() < 0.05:
                point = (point[0], point[1], point[2], False)
            score = score_track(pose, point, pair, cfg)
            inliers += int(score['inlier'])
            index = rng.randint(0, 511)
            if first_cycle is None:
                first_cycle = len(cycles)
            cycles.append({'load': None, 'track': (index, position == 0,
                                                   position == length - 1, point, pair)})
            if spacing == 'score':
                gap = 1
            elif spacing == 'refine':
                gap = 3
            else:
                gap = rng.randint(1, 5)
            for _ in range(gap):
                idle()
            q = score['q']
            error = score['error']
            expected.append(hex_line(pack([(index, 9), (score['word'], 32),
                                           (q[2], 20), (q[1], 20), (q[0], 20),
                                           (score['inv_z'], 24),
                                           (error[3], 16), (error[2], 16),
                                           (error[1], 16), (error[0], 16)]), 189))
            tracks += 1
        counts.append(hex_line(inliers, 16))
        idle_cycles = [c for c in range(first_cycle + 1, len(cycles))
                       if cycles[c]['track'] is None]
        if rng.random() < 0.5:
            cycles[idle_cycles[0]]['load'] = next_pose
        else:
            cycles[rng.choice(idle_cycles)]['load'] = next_pose
        pose, matrix = next_pose, next_matrix

    stimulus = []
    width = 4 + 9 + 64 + 64 + 205
    for entry in cycles:
        fields = [(int(entry['load'] is not None), 1)]
        if entry['track'] is None:
            fields += [(0, 3), (0, 9), (0, 64), (0, 64)]
        else:
            index, first, last, point, pair = entry['track']
            fields += [(1, 1), (int(first), 1), (int(last), 1), (index, 9)]
            fields += [(0, 3), (int(point[3]), 1), (point[2], 20), (point[1], 20), (point[0], 20)]
            fields += [(pair[3], 16), (pair[2], 16), (pair[1], 16), (pair[0], 16)]
        if entry['load'] is None:
            fields += [(0, 205)]
        else:
            fields += pose_fields(entry['load'])
        stimulus.append(hex_line(pack(fields), width))
    prefix = os.path.join(out, name)
    write_lines(prefix + '_config.hex', [hex_line(pack(config_fields(cfg)), 99)])
    write_lines(prefix + '_stimulus.hex', stimulus)
    write_lines(prefix + '_expected.hex', expected)
    write_lines(prefix + '_count.hex', counts)
    return len(stimulus), len(expected), len(counts)


configs = [
    make_config(0x3200, 0x0780, 64),
    make_config(0x1F40, 0x0C80, 200),
    make_config(0x0400, 0xFFFF, 1),
    make_config(0xFFFF, 0x0010, 0xFFFF),
]

with open(os.path.join(out, 'sets.txt'), 'w') as listing:
    for number, cfg in enumerate(configs):
        name = 'triangulate_%d' % number
        cycles, tracks = triangulation_set(name, cfg, 2000)
        listing.write('triangulate %s %d %d 0\n' % (name, cycles, tracks))
    for number, cfg in enumerate(configs):
        name = 'lane_%d' % number
        cycles, tracks, passes = lane_set(name, cfg, 2500)
        listing.write('lane %s %d %d %d\n' % (name, cycles, tracks, passes))
PY

# build
for unit in triangulate lane; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "cvo_${unit}_tb" -Mdir "$out/obj_$unit" -o "cvo_${unit}_tb" \
    "$root/rtl/cvo_pkg.sv" "$root/rtl/cvo_mult.sv" "$root/rtl/cvo_divider.sv" \
    "$root/rtl/cvo_clock_gate.sv" "$root/tb/units/sg13g2_slgcp_1.sv" \
    "$root/rtl/cvo_$unit.sv" "$root/tb/units/cvo_${unit}_tb.sv" > "$out/build_$unit.log"
done

# run every set, and fail on the first bench that fails
status=0
while read -r unit name cycles tracks passes; do
  if ! "$out/obj_$unit/cvo_${unit}_tb" "+vectors=$out/$name" "+cycles=$cycles" \
      "+tracks=$tracks" "+passes=$passes" > "$out/$name.log" 2>&1; then
    status=1
  fi
  grep -E 'PASS|FAIL|Error' "$out/$name.log" | head -5
done < "$out/sets.txt"
exit $status
