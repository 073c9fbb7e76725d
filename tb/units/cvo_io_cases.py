#!/usr/bin/env python3
"""Writes random result-unit cases and their expected words for the unit bench."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'model'))

import results  # noqa: E402

FIELDS_PER_CASE = 17


def random_signed(rng, bits):
    """A signed value, often at or near the ends of its range."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    choice = rng.random()
    if choice < 0.15:
        return rng.choice([low, high, low + 1, high - 1, 0, -1])
    if choice < 0.35:
        return rng.randint(-40000, 40000) if bits > 16 else rng.randint(low, high)
    return rng.randint(low, high)


def random_pose(rng):
    """A pose dict with random entries."""
    return {
        'r': [random_signed(rng, 16) for _ in range(9)],
        't': [random_signed(rng, 20) for _ in range(3)],
        'valid': rng.random() < 0.9,
    }


def pose_vector(pose):
    """The pose as the packed cvo_pkg::pose_t vector."""
    value = 1 if pose['valid'] else 0
    for entry in reversed(pose['t']):
        value = (value << 20) | (entry & 0xFFFFF)
    for entry in reversed(pose['r']):
        value = (value << 16) | (entry & 0xFFFF)
    return value


def odometry_vector(odo):
    """The record as the packed cvo_pkg::odometry_t vector."""
    value = odo['frame'] & 0xFF
    for name in ('tz', 'ty', 'tx', 'w_r', 'w_t', 'cos', 'sin'):
        value = (value << 16) | (odo[name] & 0xFFFF)
    return value


def main():
    """Write the case file given on the command line."""
    output = Path(sys.argv[1])
    cases = int(sys.argv[2])
    rng = random.Random(int(sys.argv[3]))
    lines = []
    for _ in range(cases):
        pose = random_pose(rng)
        best = random_pose(rng)
        if rng.random() < 0.3:
            best['t'] = [rng.randint(-3000, 3000) for _ in range(3)]
        odo = {
            'frame': rng.randint(0, 255),
            'tx': random_signed(rng, 16),
            'ty': random_signed(rng, 16),
            'tz': random_signed(rng, 16),
            'sin': random_signed(rng, 16),
            'cos': random_signed(rng, 16),
            'w_t': rng.randint(0, 0xFFFF),
            'w_r': rng.randint(0, 0xFFFF),
        }
        if rng.random() < 0.3:
            for axis, name in enumerate(('tx', 'ty', 'tz')):
                odo[name] = max(-32768, min(32767, best['t'][axis] + rng.randint(-500, 500)))
        frame = rng.randint(0, 255)
        visual = rng.randint(0, 1)
        copied = rng.randint(0, 1)
        best_index = rng.randint(0, 63)
        inliers = rng.randint(0, 512)
        count = rng.randint(1, 512)
        words = results.result_words(frame, visual, copied, best_index, inliers,
                                     pose, best, odo, count)
        fields = [frame, visual, copied, best_index, inliers, pose_vector(pose),
                  pose_vector(best), odometry_vector(odo), count] + words
        assert len(fields) == FIELDS_PER_CASE
        lines.extend(f'{value:x}' for value in fields)
    output.write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
