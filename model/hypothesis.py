"""Reference model of the hypothesis unit.

The unit runs a fixed program of register operations over a shared datapath.
The program is the list PROGRAM below, and make_hypothesis executes it in
list order with the exact integer semantics of each operation. The assembler
(hyp_assembler.py) schedules the same list onto the datapath's cycles and
emits the sequencer table of the RTL, so the two agree step by step.
"""

import math

POLYNOMIAL = 0x80200003
DEGENERATE_SHIFT = 8
WIDTH = 24


def lfsr_step(state):
    """Step the 32-bit Galois LFSR once (right shift, XOR on a 1 shifted out)."""
    out = state & 1
    state >>= 1
    if out:
        state ^= POLYNOMIAL
    return state


def draw_index(state, n):
    """Step the LFSR and scale the upper half of the new state into 0 .. n-1."""
    state = lfsr_step(state)
    return ((state >> 16) * n) >> 16, state


def load_seed(seed):
    """LFSR state at a frame start: the seed, with 0 taken as 1."""
    seed &= 0xFFFFFFFF
    return seed if seed else 1


# integer arithmetic

def wrap(value, width=WIDTH):
    mask = (1 << width) - 1
    value &= mask
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def magnitude(value):
    return value if value >= 0 else -value - 1


def shift(value, amount, width):
    """Right shift by amount, left shift when negative, saturate to width."""
    amount = max(-24, min(23, amount))
    return saturate((value << 24) >> (24 + amount), width)


def divide(dividend, divisor):
    """Quotient of a 32-bit dividend by a 16-bit divisor, saturated to 16 bits."""
    dividend &= 0xFFFFFFFF
    divisor &= 0xFFFF
    if (dividend >> 16) >= divisor:
        return 0xFFFF
    return dividend // divisor


def square_root(radicand):
    """Integer square root of a 32-bit value."""
    return math.isqrt(radicand & 0xFFFFFFFF)


# operations
#   ('alu', op, dst, a, b, imm, width)   op in sub, subchk, add, magor, nsh, shf
#   ('mul', dst, [(sign, a, b), ...], shift, width)
#   ('div', dst, a, shift, b)            min(floor((a << shift) / b), 65535)
#   ('sqrt', dst, a, shift)              floor(sqrt(a << shift))

ALU_OPS = ('sub', 'subchk', 'add', 'magor', 'nsh', 'shf')


def alu(op, a, b, imm, width):
    """One ALU operation; returns (result, check) with check set for subchk <= 0."""
    if op in ('sub', 'subchk'):
        result = wrap(a - b)
        return result, op == 'subchk' and result <= 0
    if op == 'add':
        return wrap(a + b), False
    if op == 'magor':
        return magnitude(a) | magnitude(b), False
    if op == 'nsh':
        return magnitude(a).bit_length() - imm, False
    return shift(a, b, width), False


def multiply_chain(terms, amount, width, values):
    total = 0
    for sign, a, b in terms:
        assert -(1 << 17) <= values[a] < (1 << 17)
        product = values[a] * values[b]
        total = total - product if sign < 0 else total + product
    assert -(1 << 49) <= total < (1 << 49)
    return saturate(total >> amount, width)


# program

def _program():
    prog = []

    def op(*args):
        prog.append(args)

    def vec(name):
        return [name + c for c in 'xyz']

    # baseline normalization
    op('alu', 'nsh', 'sb', 'baseline', None, 16, 24)
    op('alu', 'shf', 'bn', 'baseline', 'sb', 0, 24)
    op('alu', 'nsh', 'sb6', 'baseline', None, 22, 24)

    # triangulation of the current pairs
    for i in range(3):
        op('alu', 'subchk', f'd{i}', f'ul{i}', f'ur{i}', 0, 24)
        op('alu', 'nsh', f'sd{i}', f'd{i}', None, 16, 24)
        op('alu', 'shf', f'dn{i}', f'd{i}', f'sd{i}', 0, 24)
        op('div', f'k{i}', 'bn', 15, f'dn{i}')
        op('alu', 'sub', f'sh{i}', f'sd{i}', 'sb6', 0, 24)
        for coord, source in (('x', f'ul{i}'), ('y', f'vl{i}'), ('z', 'focal')):
            op('mul', f'm{i}{coord}', [(1, source, f'k{i}')], 9, 24)
            op('alu', 'shf', f'q{i}{coord}', f'm{i}{coord}', f'sh{i}', 0, 20)

    # orthonormal frame of each triangle
    for t in ('p', 'q'):
        a = [vec(f'{t}{i}') for i in range(3)]
        for edge, far in (('u', 1), ('v', 2)):
            for c in range(3):
                op('alu', 'sub', f'{t}{edge}{"xyz"[c]}', a[far][c], a[0][c], 0, 24)
            e = vec(f'{t}{edge}')
            op('alu', 'magor', f'{t}{edge}m', e[0], e[1], 0, 24)
            op('alu', 'magor', f'{t}{edge}m2', e[2], f'{t}{edge}m', 0, 24)
            op('alu', 'nsh', f'{t}{edge}s', f'{t}{edge}m2', None, 15, 24)
            for c in range(3):
                op('alu', 'shf', f'{t}{edge}n{"xyz"[c]}', e[c], f'{t}{edge}s', 0, 24)
        u = vec(f'{t}un')
        v = vec(f'{t}vn')
        w = vec(f'{t}w')
        for c in range(3):
            c1, c2 = (c + 1) % 3, (c + 2) % 3
            op('mul', w[c], [(1, u[c1], v[c2]), (-1, u[c2], v[c1])], 9, 24)
        op('mul', f'{t}a', [(1, u[c], u[c]) for c in range(3)], 9, 24)
        op('mul', f'{t}b', [(1, v[c], v[c]) for c in range(3)], 9, 24)
        op('alu', 'magor', f'{t}wm', w[0], w[1], 0, 24)
        op('alu', 'magor', f'{t}wm2', w[2], f'{t}wm', 0, 24)
        op('alu', 'nsh', f'{t}ws', f'{t}wm2', None, 15, 24)
        wn = vec(f'{t}wn')
        for c in range(3):
            op('alu', 'shf', wn[c], w[c], f'{t}ws', 0, 24)
        for c in range(3):
            op('alu', 'shf', f'{t}w6{"xyz"[c]}', w[c], 'k6', 0, 24)
        op('alu', 'shf', f'{t}a6', f'{t}a', 'k6', 0, 24)
        op('alu', 'shf', f'{t}b6', f'{t}b', 'k6', 0, 24)
        op('mul', f'{t}c', [(1, f'{t}w6{c}', f'{t}w6{c}') for c in 'xyz'], 4, 24)
        op('mul', f'{t}d', [(1, f'{t}a6', f'{t}b6')], 4 + DEGENERATE_SHIFT, 24)
        op('alu', 'subchk', f'{t}g', f'{t}c', f'{t}d', 0, 24)
        op('mul', f'{t}aw', [(1, wn[c], wn[c]) for c in range(3)], 9, 24)
        op('sqrt', f'{t}ru', f'{t}a', 9)
        op('sqrt', f'{t}rw', f'{t}aw', 9)
        op('div', f'{t}iu', 'k65535', 14, f'{t}ru')
        op('div', f'{t}iw', 'k65535', 14, f'{t}rw')
        e1 = vec(f'{t}e1')
        nn = vec(f'{t}n')
        e2 = vec(f'{t}e2')
        for c in range(3):
            op('mul', e1[c], [(1, u[c], f'{t}iu')], 16, 24)
        for c in range(3):
            op('mul', nn[c], [(1, wn[c], f'{t}iw')], 16, 24)
        for c in range(3):
            c1, c2 = (c + 1) % 3, (c + 2) % 3
            op('mul', e2[c], [(1, nn[c1], e1[c2]), (-1, nn[c2], e1[c1])], 14, 24)

    # rotation
    for i in range(3):
        for j in range(3):
            terms = [(1, f'q{k}{"xyz"[i]}', f'p{k}{"xyz"[j]}') for k in ('e1', 'e2', 'n')]
            op('mul', f'r{3 * i + j}', terms, 14, 16)

    # centroid sums and translation
    for t in ('p', 'q'):
        for c in 'xyz':
            op('alu', 'add', f'{t}s{c}1', f'{t}0{c}', f'{t}1{c}', 0, 24)
            op('alu', 'add', f'{t}s{c}', f'{t}s{c}1', f'{t}2{c}', 0, 24)
    for i in range(3):
        terms = [(1, 'k16384', f'qs{"xyz"[i]}')]
        terms += [(-1, f'r{3 * i + j}', f'ps{"xyz"[j]}') for j in range(3)]
        op('mul', f'x{i}', terms, 14, 24)
        op('mul', f't{i}', [(1, 'k43691', f'x{i}')], 17, 20)
    return prog


PROGRAM = _program()
OUTPUTS = [f'r{k}' for k in range(9)] + [f't{k}' for k in range(3)]


def input_values(points, pairs, cfg):
    """Named program inputs: the three points, the three pairs and the constants."""
    values = {
        'focal': cfg['focal'] & 0xFFFF,
        'baseline': cfg['baseline'] & 0xFFFF,
        'k16384': 16384,
        'k43691': 43691,
        'k65535': 65535,
        'k6': 6,
    }
    for i in range(3):
        x, y, z = points[i][:3]
        values[f'p{i}x'] = wrap(x, 20)
        values[f'p{i}y'] = wrap(y, 20)
        values[f'p{i}z'] = wrap(z, 20)
        ul, vl, ur, vr = pairs[i]
        values[f'ul{i}'] = wrap(ul, 16)
        values[f'vl{i}'] = wrap(vl, 16)
        values[f'ur{i}'] = wrap(ur, 16)
        values[f'vr{i}'] = wrap(vr, 16)
    return values


def execute(values):
    """Run PROGRAM on a dict of named values; returns (values, check flag)."""
    check = False
    for step in PROGRAM:
        kind = step[0]
        if kind == 'alu':
            _, op, dst, a, b, imm, width = step
            result, flag = alu(op, values[a], values[b] if b else 0, imm, width)
            check |= flag
        elif kind == 'mul':
            _, dst, terms, amount, width = step
            result = multiply_chain(terms, amount, width, values)
        elif kind == 'div':
            _, dst, a, amount, b = step
            result = divide(values[a] << amount, values[b])
        else:
            _, dst, a, amount = step
            result = square_root(values[a] << amount)
        values[dst] = wrap(result)
    return values, check


def make_hypothesis(points, pairs, indices, cfg):
    """Pose from three stored points, the three current pairs and their indices.

    The pose is empty (valid False, every entry 0) when two indices are equal,
    a point is invalid, a pair has no positive disparity or a triangle is
    degenerate.
    """
    values, check = execute(input_values(points, pairs, cfg))
    valid = len(set(indices)) == 3 and all(bool(p[3]) for p in points) and not check
    if not valid:
        return {'r': [0] * 9, 't': [0] * 3, 'valid': False}
    return {
        'r': [values[f'r{k}'] for k in range(9)],
        't': [values[f't{k}'] for k in range(3)],
        'valid': True,
    }
