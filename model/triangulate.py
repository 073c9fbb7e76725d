"""Triangulation of one previous-frame pixel pair, bit-exact with cvo_triangulate."""

RECIPROCAL_SHIFT = 16
QUOTIENT_BITS = 24
MM_MIN = -(1 << 19)
MM_MAX = (1 << 19) - 1

INVALID_POINT = (0, 0, 0, False)


def triangulate(prev_left_uv, prev_right_uv, cfg):
    """Return the point (x, y, z, valid) in 1/16 mm for the previous left
    pixel (uL, vL) and previous right pixel (uR, vR), both in 1/16 px.
    An invalid point is returned as (0, 0, 0, False)."""
    u_left, v_left = prev_left_uv
    u_right = prev_right_uv[0]
    focal = cfg['focal'] & 0xFFFF
    baseline = cfg['baseline'] & 0xFFFF

    disparity = u_left - u_right
    if disparity <= 0:
        return INVALID_POINT

    # the quotient must fit 24 bits
    if disparity <= baseline >> (32 - QUOTIENT_BITS):
        return INVALID_POINT
    quotient = (baseline << RECIPROCAL_SHIFT) // disparity

    z = (focal * quotient) >> RECIPROCAL_SHIFT
    x = (u_left * quotient) >> RECIPROCAL_SHIFT
    y = (v_left * quotient) >> RECIPROCAL_SHIFT

    for value in (x, y, z):
        if value < MM_MIN or value > MM_MAX:
            return INVALID_POINT
    return (x, y, z, True)
