"""Synthetic stereo scenes with a known rigid motion, for the reference model and the test cases."""

import math

import numpy as np

from frame import make_record

ONE_Q14 = 16384
SUBPIXEL = 16
SUBMM = 16

# image half sizes in pixels and the depth range in mm
HALF_WIDTH = 600
HALF_HEIGHT = 400
NEAR_MM = 1500.0
FAR_MM = 8000.0


def rotation(yaw, pitch=0.0, roll=0.0):
    """Rotation matrix R = Ry(yaw) Rx(pitch) Rz(roll), angles in radians."""
    cy, sy = math.cos(yaw), math.sin(yaw)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cr, sr = math.cos(roll), math.sin(roll)
    about_y = np.array([[cy, 0.0, sy], [0.0, 1.0, 0.0], [-sy, 0.0, cy]])
    about_x = np.array([[1.0, 0.0, 0.0], [0.0, cp, -sp], [0.0, sp, cp]])
    about_z = np.array([[cr, -sr, 0.0], [sr, cr, 0.0], [0.0, 0.0, 1.0]])
    return about_y @ about_x @ about_z


def motion(yaw_deg, forward_mm, pitch_deg=0.0, roll_deg=0.0, side_mm=0.0, up_mm=0.0):
    """True motion q = R p + t for a camera that turns and drives forward.

    A static point ahead comes closer when the camera drives forward, so the
    forward distance enters t_z with a minus sign. t is in mm.
    """
    r = rotation(math.radians(yaw_deg), math.radians(pitch_deg), math.radians(roll_deg))
    t = np.array([-side_mm, -up_mm, -forward_mm])
    return {'R': r, 't': t, 'yaw': math.radians(yaw_deg)}


def truth_pose(true_motion):
    """Integer pose of a true motion: Q1.14 rotation, translation in 1/16 mm."""
    r = [int(round(value * ONE_Q14)) for value in true_motion['R'].flatten()]
    t = [int(round(value * SUBMM)) for value in true_motion['t']]
    return {'r': r, 't': t, 'valid': True}


def project(point_mm, cfg):
    """Ideal pixel pair (uL, vL, uR, vR) in pixels of a point in mm, or None behind the camera."""
    focal_px = cfg['focal'] / SUBPIXEL
    baseline_mm = cfg['baseline'] / SUBMM
    x, y, z = point_mm
    if z <= 0.0:
        return None
    u_left = focal_px * x / z
    v = focal_px * y / z
    u_right = focal_px * (x - baseline_mm) / z
    return (u_left, v, u_right, v)


def in_view(pixels):
    """True when every coordinate of a pixel pair lies inside the image."""
    if pixels is None:
        return False
    u_left, v, u_right, _ = pixels
    return (abs(u_left) < HALF_WIDTH and abs(u_right) < HALF_WIDTH
            and abs(v) < HALF_HEIGHT)


def quantize(pixels, rng, noise_px):
    """Pixel pair in 1/16 px with Gaussian pixel noise, clipped to 16 bits."""
    values = []
    for value in pixels:
        noisy = value + (rng.normal(0.0, noise_px) if noise_px > 0.0 else 0.0)
        values.append(max(-32768, min(32767, int(round(noisy * SUBPIXEL)))))
    return tuple(values)


def random_pixels(rng, cfg):
    """A pixel pair of a random point in view, for a false match."""
    focal_px = cfg['focal'] / SUBPIXEL
    baseline_mm = cfg['baseline'] / SUBMM
    z = rng.uniform(NEAR_MM, FAR_MM)
    disparity = focal_px * baseline_mm / z
    u_left = rng.uniform(-HALF_WIDTH + disparity, HALF_WIDTH)
    v = rng.uniform(-HALF_HEIGHT, HALF_HEIGHT)
    return (u_left, v, u_left - disparity, v)


def sample_point(rng, cfg, true_motion, near_mm=NEAR_MM, far_mm=FAR_MM):
    """A point in mm seen in both frames, with its previous and current ideal pixels."""
    focal_px = cfg['focal'] / SUBPIXEL
    while True:
        z = near_mm * (far_mm / near_mm) ** rng.uniform(0.0, 1.0)
        u = rng.uniform(-HALF_WIDTH, HALF_WIDTH)
        v = rng.uniform(-HALF_HEIGHT * 0.2, HALF_HEIGHT)
        p = np.array([u * z / focal_px, v * z / focal_px, z])
        q = true_motion['R'] @ p + true_motion['t']
        previous = project(p, cfg)
        current = project(q, cfg)
        if in_view(previous) and in_view(current) and q[2] > near_mm * 0.7:
            return p, previous, current


def make_tracks(rng, n, cfg, true_motion, noise_px=0.15, outlier_fraction=0.0,
                near_mm=NEAR_MM, far_mm=FAR_MM):
    """Track records of one frame and the index list of the false matches."""
    records = []
    outliers = []
    for index in range(n):
        _, previous, current = sample_point(rng, cfg, true_motion, near_mm, far_mm)
        if rng.uniform() < outlier_fraction:
            current = random_pixels(rng, cfg)
            outliers.append(index)
        records.append(make_record(quantize(previous, rng, noise_px),
                                   quantize(current, rng, noise_px)))
    return records, outliers


def make_layered_tracks(rng, n, cfg, true_motion, far_share, near_range, far_range,
                        noise_px=0.1, far_noise_px=0.05):
    """Tracks of a scene with a near and a far layer, ranges in mm.

    Each track lies in the far layer with probability far_share.
    """
    records = []
    for _ in range(n):
        if rng.uniform() < far_share:
            layer, noise = far_range, far_noise_px
        else:
            layer, noise = near_range, noise_px
        _, previous, current = sample_point(rng, cfg, true_motion, layer[0], layer[1])
        records.append(make_record(quantize(previous, rng, noise),
                                   quantize(current, rng, noise)))
    return records


def y_carry_pixels(pixels, cfg, reach=12):
    """Previous pixels moved by at most reach/16 px so that the y product of
    triangulation carries out of its lowest digit.

    vL x quotient gets its low 16 bits below 256 while bit 8 of vL x (quotient
    mod 256) is set, so y depends on the carry from the first partial product
    into the second. The move with the smallest sum of |dv| and |dd| is taken,
    or None when there is none.
    """
    u_left, v_left, u_right, v_right = pixels
    baseline = cfg['baseline'] & 0xFFFF
    steps = range(-reach, reach + 1)
    moves = sorted(((dv, dd) for dv in steps for dd in steps),
                   key=lambda move: abs(move[0]) + abs(move[1]))
    for dv, dd in moves:
        v = v_left + dv
        disparity = u_left - (u_right + dd)
        if disparity <= (baseline >> 8) or not -32768 <= v <= 32767:
            continue
        quotient = (baseline << 16) // disparity
        first_digit = v * (quotient & 0xFF)
        if (first_digit >> 8) & 1 and (v * quotient) % (1 << 16) < 256:
            return (u_left, v, u_right + dd, v_right + dv)
    return None


def make_carry_tracks(rng, n, cfg, true_motion, noise_px=0.1):
    """Tracks whose previous pixels are moved as y_carry_pixels gives, where a move is found."""
    records = []
    moved = 0
    for _ in range(n):
        _, previous, current = sample_point(rng, cfg, true_motion)
        previous = quantize(previous, rng, noise_px)
        carry = y_carry_pixels(previous, cfg)
        if carry is not None:
            previous = carry
            moved += 1
        records.append(make_record(previous, quantize(current, rng, noise_px)))
    return records, moved


def make_outlier_tracks(rng, n, cfg):
    """Tracks whose current pixels belong to no common motion."""
    records = []
    for _ in range(n):
        previous = random_pixels(rng, cfg)
        current = random_pixels(rng, cfg)
        records.append(make_record(quantize(previous, rng, 0.0),
                                   quantize(current, rng, 0.0)))
    return records


def make_degenerate_tracks(rng, n, cfg, true_motion):
    """Tracks that all repeat one point, so every three-point triangle is degenerate."""
    _, previous, current = sample_point(rng, cfg, true_motion)
    record = make_record(quantize(previous, rng, 0.0), quantize(current, rng, 0.0))
    return [record] * n


def wheel_odometry(frame, true_motion, rng=None, noise_mm=2.0, slip_mm=0.0,
                   weight_translation=4, weight_rotation=16):
    """Odometry record of a frame: wheel translation with noise and slip, heading change.

    slip_mm is added to the forward distance the wheels report, as when the
    wheels turn on loose ground and the rover does not move as far.
    """
    t = np.array(true_motion['t'], dtype=float)
    t[2] -= slip_mm
    if rng is not None and noise_mm > 0.0:
        t = t + rng.normal(0.0, noise_mm, 3)
    translation = [max(-32768, min(32767, int(round(value * SUBMM)))) for value in t]
    yaw = true_motion['yaw']
    return {
        'frame': frame & 0xFF,
        'tx': translation[0],
        'ty': translation[1],
        'tz': translation[2],
        'sin': int(round(math.sin(yaw) * ONE_Q14)),
        'cos': int(round(math.cos(yaw) * ONE_Q14)),
        'w_t': weight_translation & 0xFFFF,
        'w_r': weight_rotation & 0xFFFF,
    }


def odometry_beats(odo):
    """The two 64-bit beats of an odometry record."""
    beat0 = ((odo['tx'] & 0xFFFF) | ((odo['ty'] & 0xFFFF) << 16)
             | ((odo['tz'] & 0xFFFF) << 32) | ((odo['frame'] & 0xFF) << 56))
    beat1 = ((odo['sin'] & 0xFFFF) | ((odo['cos'] & 0xFFFF) << 16)
             | ((odo['w_t'] & 0xFFFF) << 32) | ((odo['w_r'] & 0xFFFF) << 48))
    return beat0, beat1
