"""Scoring of one track against one pose, bit-exact with cvo_lane."""

ROTATION_SHIFT = 14
INVERSE_DEPTH_SHIFT = 34
INVERSE_DEPTH_MAX = (1 << 24) - 1
GAIN_SHIFT = 16
PROJECTION_SHIFT = INVERSE_DEPTH_SHIFT - GAIN_SHIFT
MIN_DEPTH = 1024


def saturate(value, bits):
    """Clip a signed value to the range of a signed field of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def transform(pose, point):
    """q = R p + t, each coordinate rounded and saturated to 20 bits."""
    rotation = pose['r']
    translation = pose['t']
    q = []
    for row in range(3):
        total = 0
        for column in range(3):
            total += rotation[3 * row + column] * point[column]
        total += translation[row] << ROTATION_SHIFT
        total += 1 << (ROTATION_SHIFT - 1)
        q.append(saturate(total >> ROTATION_SHIFT, 20))
    return tuple(q)


def inverse_depth(q_z):
    """min(2^24 - 1, floor(2^34 / q_z)) for q_z > 0, and 0 otherwise."""
    if q_z <= 0:
        return 0
    if q_z <= 1 << (INVERSE_DEPTH_SHIFT - 24):
        return INVERSE_DEPTH_MAX
    return (1 << INVERSE_DEPTH_SHIFT) // q_z


def project(q, inv_z, cfg):
    """Predicted (uL, v, uR) in 1/16 px, each saturated to 16 bits."""
    focal = cfg['focal'] & 0xFFFF
    baseline = cfg['baseline'] & 0xFFFF
    gain = (focal * inv_z) >> GAIN_SHIFT
    u_left = saturate((q[0] * gain) >> PROJECTION_SHIFT, 16)
    v = saturate((q[1] * gain) >> PROJECTION_SHIFT, 16)
    u_right = saturate(((q[0] - baseline) * gain) >> PROJECTION_SHIFT, 16)
    return u_left, v, u_right


def score_track(pose, point, pair, cfg):
    """Score one track (point p and current pair uL, vL, uR, vR) against the
    pose and return the lane's outputs for it."""
    q = transform(pose, point)
    inv_z = inverse_depth(q[2])
    u_left, v, u_right = project(q, inv_z, cfg)

    predicted = (u_left, v, u_right, v)
    error = [saturate(pair[k] - predicted[k], 16) for k in range(4)]
    residual = min(0xFFFF, sum(abs(e) for e in error))

    threshold = cfg['threshold'] & 0xFFFF
    inlier = (bool(pose['valid']) and bool(point[3]) and q[2] >= MIN_DEPTH
              and residual < threshold)
    if not inlier:
        weight = 0
    elif residual <= threshold >> 1:
        weight = 2
    else:
        weight = 1
    word = (int(inlier) << 31) | (weight << 16) | residual

    return {
        'inlier': inlier,
        'weight': weight,
        'residual': residual,
        'word': word,
        'q': q,
        'inv_z': inv_z,
        'error': tuple(error),
    }
