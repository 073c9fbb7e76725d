"""Gauss-Newton refinement and solver, bit-exact with cvo_refine."""

SUM_BITS = 48
ENTRY_BITS = 12
DEPTH_SHIFT = 9
RATIO_SHIFT = 15
PRODUCT_SHIFT = 10
ONE_Q10 = 1 << 10
TRANSLATION_SHIFT = 11

PRIOR_SHIFT = 4
PRIOR_ROTATION_SHIFT = 20
PRIOR_TRANSLATION_SHIFT = 19

DIAGONAL_BITS = 30
PIVOT_FLOOR = 1 << 16
L_FRACTION = 23
Z_FRACTION = 16
RECIPROCAL_NUMERATOR = (1 << 54) - 1
MAX_SCALE_SHIFT = 7
UPDATE_SHIFT = 30
DT_FRACTION = 8

# (row, column) of the 21 normal-matrix sums, then the 6 right-hand sides
PAIRS = [(i, j) for i in range(6) for j in range(i, 6)]


def saturate(value, bits):
    """Clip a signed value to the range of a signed field of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap(value, bits):
    """Two's complement wrap of value to the given width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def shift(value, amount):
    """Arithmetic shift right by amount, or left when amount is negative."""
    if amount >= 0:
        return value >> amount
    return value << -amount


def jacobian_rows(q, inv_z, cfg):
    """The four Jacobian rows of a track, each a list of 6 signed entries.

    Rows are left u, left v, right u, right v. Rotation columns are in Q10
    per radian of normalized image coordinate, translation columns in
    2^23 per 1/16 mm of normalized image coordinate.
    """
    baseline = cfg['baseline'] & 0xFFFF
    x, y = q[0], q[1]
    depth = inv_z >> DEPTH_SHIFT
    xr = saturate((x * depth) >> RATIO_SHIFT, ENTRY_BITS)
    yr = saturate((y * depth) >> RATIO_SHIFT, ENTRY_BITS)
    xb = saturate(((x - baseline) * depth) >> RATIO_SHIFT, ENTRY_BITS)
    tz = saturate(inv_z >> TRANSLATION_SHIFT, ENTRY_BITS)

    def scaled(a, b, offset=0):
        return saturate(((a * b) >> PRODUCT_SHIFT) + offset, ENTRY_BITS)

    left_u = [-scaled(xr, yr), scaled(xr, xr, ONE_Q10), -yr,
              tz, 0, -scaled(tz, xr)]
    left_v = [-scaled(yr, yr, ONE_Q10), scaled(xr, yr), xr,
              0, tz, -scaled(tz, yr)]
    right_u = [-scaled(xb, yr), scaled(xb, xr, ONE_Q10), -yr,
               tz, 0, -scaled(tz, xb)]
    return [left_u, left_v, right_u, left_v]


def accumulate(outputs, weights, cfg):
    """The 27 sums of one refinement pass.

    outputs holds the lane's score_track dict of every track ('q', 'inv_z',
    'error'), weights the residual-memory weight (0, 1 or 2) of each. The
    result is the 21 upper-triangle entries of J'WJ in row-major order, then
    the 6 entries of J'We, each a signed 48-bit sum.
    """
    sums = [0] * 27
    for out, weight in zip(outputs, weights):
        # a weight of 3 never occurs and counts as 2
        weight = 2 if weight & 0x2 else weight & 0x1
        if weight == 0:
            continue
        rows = jacobian_rows(out['q'], out['inv_z'], cfg)
        for row, error in zip(rows, out['error']):
            for n, (i, j) in enumerate(PAIRS):
                sums[n] += weight * row[i] * row[j]
            for i in range(6):
                sums[21 + i] += weight * row[i] * error
    return [wrap(value, SUM_BITS) for value in sums]


def prior_terms(pose, odo, cfg):
    """Diagonal and right-hand-side terms of the odometry prior, in sum units."""
    r = pose['r']
    t = pose['t']
    focal = cfg['focal'] & 0xFFFF
    current = [(r[7] - r[5]) >> 1, (r[2] - r[6]) >> 1, (r[3] - r[1]) >> 1]
    target = [0, odo['sin'], 0]
    wheel = [odo['tx'], odo['ty'], odo['tz']]
    delta = [saturate(target[i] - current[i], 16) for i in range(3)]
    delta += [saturate(wheel[i] - t[i], 16) for i in range(3)]
    weight = [odo['w_r'] & 0xFFFF] * 3 + [odo['w_t'] & 0xFFFF] * 3
    diagonal = [w << PRIOR_SHIFT for w in weight]
    rhs = []
    for i in range(6):
        down = PRIOR_ROTATION_SHIFT if i < 3 else PRIOR_TRANSLATION_SHIFT
        rhs.append((weight[i] * (focal * delta[i])) >> down)
    return diagonal, rhs


def equilibrate(sums, diagonal, rhs):
    """Scale the system by powers of two so every diagonal lands in [2^28, 2^30).

    Returns the exponents k, the 32-bit matrix A (full 6x6) and the 32-bit
    right-hand side b, with A = 2^-(ki+kj) H and b = 2^-ki g.
    """
    h = [[0] * 6 for _ in range(6)]
    for n, (i, j) in enumerate(PAIRS):
        h[i][j] = sums[n]
        h[j][i] = sums[n]
    for i in range(6):
        h[i][i] += diagonal[i]
    g = [sums[21 + i] + rhs[i] for i in range(6)]

    k = []
    for i in range(6):
        length = h[i][i].bit_length() if h[i][i] > 0 else 0
        k.append((length - (DIAGONAL_BITS - 1)) >> 1)
    a = [[saturate(shift(h[i][j], k[i] + k[j]), 32) for j in range(6)] for i in range(6)]
    b = [saturate(shift(g[i], k[i]), 32) for i in range(6)]
    return k, a, b


def reciprocal(divisor):
    """Normalized reciprocal of a divisor in [1, 2^31): (floor((2^54-1)/m), s), m = divisor << s."""
    s = 31 - divisor.bit_length()
    return RECIPROCAL_NUMERATOR // (divisor << s), s


def factor_and_solve(a, b):
    """LDL' of A with the right-hand side as a seventh row, then back substitution.

    Returns x in Q16 of the scaled unknowns. Every pivot below PIVOT_FLOOR is
    taken as PIVOT_FLOOR.
    """
    # t[i][j] holds A, then T = L D column by column; row 6 holds b, then y
    t = [row[:] for row in a] + [b[:]]
    low = [[0] * 6 for _ in range(7)]
    for j in range(6):
        if j > 0:
            for i in range(j, 7):
                base = L_FRACTION if i < 6 else Z_FRACTION
                total = t[i][j] << base
                for k in range(j):
                    total -= low[i][k] * t[j][k]
                t[i][j] = saturate(total >> base, 32)
        pivot = max(t[j][j], PIVOT_FLOOR)
        inverse, s = reciprocal(pivot)
        for i in range(j + 1, 7):
            down = (31 if i < 6 else 38) - s
            low[i][j] = saturate((t[i][j] * inverse) >> down, 32)

    # back substitution, x in place of z
    x = [low[6][i] for i in range(6)]
    for i in range(4, -1, -1):
        total = x[i] << L_FRACTION
        for k in range(5, i, -1):
            total -= low[k][i] * x[k]
        x[i] = saturate(total >> L_FRACTION, 32)
    return x


def focal_reciprocal(cfg):
    """(floor((2^39-1)/fn), s) with fn = max(focal, 1) << s in [2^15, 2^16)."""
    focal = max(cfg['focal'] & 0xFFFF, 1)
    s = 16 - focal.bit_length()
    return ((1 << 39) - 1) // (focal << s), s


def scale_steps(x, k, cfg):
    """Rotation step in 2^-30 rad and translation step in 1/256 of 1/16 mm."""
    inverse, s = focal_reciprocal(cfg)
    steps = []
    for i in range(6):
        exponent = s - k[i] - (15 if i < 3 else 24)
        up = min(max(exponent, 0), MAX_SCALE_SHIFT)
        down = max(-exponent, 0)
        steps.append(saturate((x[i] * (inverse << up)) >> down, 32))
    return steps


def update(pose, steps):
    """R to (I + [w]x) R and t to (I + [w]x) t + dt, rounded and saturated."""
    w = steps[:3]
    dt = steps[3:]
    cross = [[0, -w[2], w[1]], [w[2], 0, -w[0]], [-w[1], w[0], 0]]
    r = pose['r']
    t = pose['t']
    half = 1 << (UPDATE_SHIFT - 1)
    rotation = []
    for i in range(3):
        for j in range(3):
            total = (r[3 * i + j] << UPDATE_SHIFT) + half
            for k in range(3):
                total += cross[i][k] * r[3 * k + j]
            rotation.append(saturate(total >> UPDATE_SHIFT, 16))
    translation = []
    for i in range(3):
        total = (t[i] << UPDATE_SHIFT) + half + (dt[i] << (UPDATE_SHIFT - DT_FRACTION))
        for k in range(3):
            total += cross[i][k] * t[k]
        translation.append(saturate(total >> UPDATE_SHIFT, 20))
    return {'r': rotation, 't': translation, 'valid': pose['valid']}


def solve(sums, pose, odo, cfg, update_enable=True):
    """One solve: prior, scaling, LDL' with pivot floor, and the pose update.

    sums are the 27 sums of accumulate(). With update_enable false the pose
    is returned unchanged, as the hardware does after running every step.
    """
    if not update_enable:
        return {'r': list(pose['r']), 't': list(pose['t']), 'valid': pose['valid']}
    diagonal, rhs = prior_terms(pose, odo, cfg)
    k, a, b = equilibrate(sums, diagonal, rhs)
    x = factor_and_solve(a, b)
    steps = scale_steps(x, k, cfg)
    return update(pose, steps)
