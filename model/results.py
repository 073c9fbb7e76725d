"""Result words of a frame, bit-exact with rtl/cvo_results.sv."""

ONE_Q14 = 16384


def saturate_signed(value, bits):
    """Clip value to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    """Clip a non-negative value to the unsigned range of the given width."""
    return min(value, (1 << bits) - 1)


def odometry_pose(odo):
    """Pose from the wheel record: rotation about y and the wheel translation."""
    s = odo['sin']
    c = odo['cos']
    return {
        'r': [c, 0, s,
              0, ONE_Q14, 0,
              -s, 0, c],
        't': [odo['tx'], odo['ty'], odo['tz']],
        'valid': True,
    }


def slip(best, odo):
    """Sum of absolute translation differences, saturated to 16 bits unsigned."""
    wheel = [odo['tx'], odo['ty'], odo['tz']]
    total = sum(abs(best['t'][axis] - wheel[axis]) for axis in range(3))
    return saturate_unsigned(total, 16)


def pack(high, low):
    """One 32-bit word from two 16-bit halves given as signed or unsigned ints."""
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def result_words(frame, status_visual, status_copied, best_index, inliers,
                 pose, best, odo, n):
    """Eight 32-bit result words of a frame, word 0 first.

    pose is the refined pose, used when status_visual is set, best the best
    hypothesis before refinement (for slip), odo the frame's odometry record
    and n the track count.
    """
    visual = 1 if status_visual else 0
    copied = 1 if status_copied else 0

    if visual:
        out = pose
        slip_value = slip(best, odo)
    else:
        out = odometry_pose(odo)
        slip_value = 0

    r = out['r']
    t = [saturate_signed(value, 16) for value in out['t']]
    status = visual | (copied << 1)

    words = [
        ((frame & 0xFF) << 24) | (status << 16)
        | ((best_index & 0x3F) << 10) | (inliers & 0x3FF),
        pack(t[1], t[0]),
        pack(slip_value, t[2]),
        pack(r[1], r[0]),
        pack(r[3], r[2]),
        pack(r[5], r[4]),
        pack(r[7], r[6]),
        pack(n & 0x3FF, r[8]),
    ]
    return words
