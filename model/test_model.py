"""Checks of the frame model: schedule, LFSR, frame rules, convergence, the residual window, the drop counters and the committed cases."""

import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frame
import make_cases
import scene
from hypothesis import lfsr_step
from results import odometry_pose

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')


def clean_frame(n, forward_mm=150.0, yaw_deg=1.0, seed=1, weight=0, slip_mm=0.0, outliers=0.0):
    cfg = frame.clamp_config(dict(frame.REGISTER_RESET))
    rng = np.random.default_rng(seed)
    true_motion = scene.motion(yaw_deg=yaw_deg, forward_mm=forward_mm, pitch_deg=0.3)
    records, _ = scene.make_tracks(rng, n, cfg, true_motion, 0.1, outliers)
    odo = scene.wheel_odometry(5, true_motion, rng, slip_mm=slip_mm,
                               weight_translation=weight, weight_rotation=weight)
    return cfg, true_motion, records, odo


def test_schedule_workload():
    cycles = [c for _, c in frame.phases(512, 32, 3, 4)]
    assert cycles == [552, 768, 8256, 1096, 7296, 9]
    assert frame.schedule(512, 32, 3, 4) == 17977
    assert frame.schedule(512, 32, 3, 1) == 552 + 192 + 32 * 1024 + 64 + 1096 + 7296 + 9


def test_schedule_other_frames():
    # odd N, and a short frame whose passes are held to L x HYP_CYCLES
    assert frame.schedule(511, 32, 3, 4) == 551 + 768 + 8240 + 1094 + 7284 + 9
    assert frame.schedule(8, 4, 2, 4) == 48 + 768 + 832 + 88 + 832 + 9
    assert frame.schedule(512, 33, 0, 4) == 552 + 768 + 9280 + 1096 + 0 + 9


def test_lfsr_sequence():
    state = 1
    seen = []
    for _ in range(4):
        state = lfsr_step(state)
        seen.append(state)
    assert seen == [0x80200003, 0xC0300002, 0x60180001, 0xB02C0003]


def test_draws():
    assert frame.draw_hypothesis_indices(0, 100, 4) == frame.draw_hypothesis_indices(1, 100, 4)
    assert frame.draw_hypothesis_indices(0xACE12468, 1, 3) == [[0, 0, 0]] * 3
    for triple in frame.draw_hypothesis_indices(0xACE12468, 511, 64):
        assert all(0 <= index < 511 for index in triple)


def test_clamp_config():
    cfg = frame.clamp_config(dict(frame.REGISTER_RESET, hypotheses=0, min_inliers=1, seed=0))
    assert (cfg['hypotheses'], cfg['min_inliers'], cfg['seed']) == (1, 3, 1)
    cfg = frame.clamp_config(dict(frame.REGISTER_RESET, hypotheses=100, iterations=7))
    assert (cfg['hypotheses'], cfg['iterations']) == (64, 3)


def test_only_first_512_records_count():
    cfg, _, records, odo = clean_frame(520)
    words, cycles = frame.run_frame(records, odo, cfg)
    assert (words[7] >> 16) & 0x3FF == 512
    assert (words, cycles) == frame.run_frame(records[:512], odo, cfg)


def test_tiny_frames_report_odometry():
    cfg, _, records, odo = clean_frame(3)
    expected = odometry_pose(odo)
    for n in (1, 2, 3):
        words, _ = frame.run_frame(records[:n], odo, cfg)
        assert (words[0] >> 16) & 1 == 0
        assert words[3] & 0xFFFF == expected['r'][0] & 0xFFFF
        assert words[1] & 0xFFFF == odo['tx'] & 0xFFFF
        assert words[2] >> 16 == 0


def test_best_is_first_of_the_most_inliers():
    cfg, _, records, odo = clean_frame(128, outliers=0.2)
    trace = {}
    words, _ = frame.run_frame(records, odo, cfg, trace=trace)
    counts = trace['counts']
    assert trace['best_index'] == counts.index(max(counts))
    assert (words[0] >> 10) & 0x3F == trace['best_index']
    assert words[0] & 0x3FF == max(counts)


def test_refinement_converges_on_a_clean_scene():
    cfg, true_motion, records, odo = clean_frame(256)
    truth = scene.truth_pose(true_motion)
    trace = {}
    frame.run_frame(records, odo, cfg, trace=trace)
    assert trace['visual']
    refined = trace['pose']
    best = trace['best']
    for axis in range(3):
        assert abs(refined['t'][axis] - truth['t'][axis]) <= 16
    for k in range(9):
        assert abs(refined['r'][k] - truth['r'][k]) <= 16
    best_error = sum(abs(best['t'][a] - truth['t'][a]) for a in range(3))
    refined_error = sum(abs(refined['t'][a] - truth['t'][a]) for a in range(3))
    assert refined_error < best_error


def test_slip_follows_the_images():
    cfg, true_motion, records, odo = clean_frame(256, weight=4, slip_mm=300.0)
    truth = scene.truth_pose(true_motion)
    words, _ = frame.run_frame(records, odo, cfg)
    slip = words[2] >> 16
    assert abs(slip - 300 * 16) < 600
    tz = words[2] & 0xFFFF
    tz = tz - 0x10000 if tz & 0x8000 else tz
    assert abs(tz - truth['t'][2]) < 160


def test_residual_words():
    cfg, _, records, odo = clean_frame(40, outliers=0.3)
    odo['frame'] = 0xA5
    trace = {}
    frame.run_frame(records, odo, cfg, trace=trace)
    words = trace['residual_words']
    assert len(words) == 40
    for word in words:
        assert (word >> 18) & 0xFF == 0xA5
        assert (word >> 26) & 0x1F == 0
        assert (word >> 31) == int((word >> 16) & 0x3 != 0)
    assert trace['weights'] == [(word >> 16) & 0x3 for word in words]
    assert {word >> 31 for word in words} == {0, 1}


def test_residual_window_keeps_older_words():
    window = frame.ResidualWindow()
    assert window.register() == 0 and window.words[0] is None
    window.final_pass([0x100 + k for k in range(512)])
    window.final_pass([0x200 + k for k in range(520)][:3])
    assert window.register() == (2 << 16) | 3
    assert window.words[:4] == [0x200, 0x201, 0x202, 0x103]
    window.core_reset()
    assert window.register() == 0 and window.words[511] == 0x100 + 511
    window.count = 0xFFFF
    window.final_pass([1])
    assert window.register() == 1


def test_block_id_revision():
    assert frame.BLOCK_ID == 0x43564F02
    assert frame.BLOCK_ID & 0xFF == 0x02


def test_dropped_fields_stop_at_full():
    drops = frame.DropCounters()
    for _ in range(0x10000 + 3):
        drops.cycle(track_drop=True)
    assert drops.register() == 0x0000FFFF
    for _ in range(0x10000 + 3):
        drops.cycle(odometry_drop=True)
    assert drops.register() == 0xFFFFFFFF
    drops.cycle(track_drop=True, odometry_drop=True)
    assert drops.register() == 0xFFFFFFFF


def test_drop_seen_flag():
    drops = frame.DropCounters()
    assert drops.status_bits() == 0
    drops.cycle(dropped_write=True)
    assert (drops.register(), drops.status_bits()) == (0, 0)
    drops.cycle(odometry_drop=True)
    assert drops.status_bits() == frame.STATUS_DROP_SEEN
    drops.cycle(dropped_write=True)
    assert (drops.register(), drops.status_bits()) == (1 << 16, 0)

    # a drop in the cycle of the write comes after it
    drops.cycle(track_drop=True, dropped_write=True)
    assert (drops.register(), drops.status_bits()) == ((1 << 16) | 1, frame.STATUS_DROP_SEEN)

    # a drop with its field full still sets the flag
    drops.tracks = 0xFFFF
    drops.cycle(dropped_write=True)
    drops.cycle(track_drop=True)
    assert (drops.register() & 0xFFFF, drops.status_bits()) == (0xFFFF, frame.STATUS_DROP_SEEN)

    drops.core_reset()
    assert (drops.register(), drops.status_bits()) == (0, 0)


def test_phase_starts_workload():
    starts = frame.phase_starts(512, 32, 3, 1)
    assert starts == [0, 552, 744, 744 + 32 * 1024 + 64, 744 + 32 * 1024 + 64 + 1096,
                      744 + 32 * 1024 + 64 + 1096 + 7296, 41977]


def test_committed_cases_match_the_generator():
    with tempfile.TemporaryDirectory() as scratch:
        for name, build in make_cases.CASES.items():
            make_cases.write_case(os.path.join(scratch, name), *build())
            files = ['config.hex', 'tracks.hex', 'odometry.hex', 'frames.hex', 'expected.hex']
            if name in make_cases.WINDOW_CASES:
                files += ['window.hex', 'phases.hex']
            for file_name in files:
                with open(os.path.join(scratch, name, file_name)) as fresh:
                    with open(os.path.join(CASES_DIR, name, file_name)) as committed:
                        assert fresh.read() == committed.read(), (name, file_name)


if __name__ == '__main__':
    failed = 0
    for test_name, test in sorted(globals().items()):
        if test_name.startswith('test_') and callable(test):
            try:
                test()
                print('passed', test_name)
            except AssertionError as error:
                failed += 1
                print('FAILED', test_name, error)
    sys.exit(1 if failed else 0)
