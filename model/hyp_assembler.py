#!/usr/bin/env python3
"""Assembler of the hypothesis unit's program.

Schedules PROGRAM of hypothesis.py onto the datapath's cycles, allocates the
register file and writes rtl/cvo_hyp_program.sv. Run with --check to replay
the control table cycle by cycle on random operands against the model.
"""

import argparse
import os
import random
import sys

import hypothesis as hyp

CYCLES = 192

# datapath timing, in cycles after the launch cycle c
ALU_WRITE = 1          # result written at the end of c + 1
DIV_BUSY = 9           # next divide or square root launch at c + 9 or later
DIV_WRITE = 10         # quotient or root written at the end of c + 10
MUL_WRITE = 4          # chain of n products: written at the end of c + n + 4
ACC_STAGE = 4          # product launched at c is accumulated at the end of c + 4

# register file and sources
REGISTERS = 29
INPUT_BASE = 40
INPUTS = ([f'p{i}{c}' for i in range(3) for c in 'xyz']
          + [f'{n}{i}' for i in range(3) for n in ('ul', 'vl', 'ur')])
CONSTANTS = ['focal', 'baseline', 'k16384', 'k43691', 'k65535', 'k6']
CONSTANT_BASE = 32
ZERO_SOURCE = 63

# Step s runs in cycle s + 1 after the start cycle. The reads go out in
# cycles 1, 3, 5 or 2, 4, 6 and their data are registered four cycles later,
# so read k can be used from step 6 + 2k on.
READ_READY = {0: 6, 1: 8, 2: 10}

ALU_CODES = {'sub': 1, 'subchk': 2, 'add': 3, 'magor': 4, 'nsh': 5, 'shf': 6}
WIDTH_CODES = {24: 0, 16: 1, 20: 2}
WRITE_ALU, WRITE_DIV, WRITE_SQRT = 1, 2, 3


def input_ready(name):
    if name in CONSTANTS:
        return 0
    return READ_READY[int(name[1] if name[0] == 'p' else name[2])]


class Step:
    def __init__(self, index, spec):
        self.index = index
        self.spec = spec
        self.kind = spec[0]
        if self.kind == 'alu':
            self.dst = spec[2]
            self.sources = [s for s in spec[3:5] if s]
        elif self.kind == 'mul':
            self.dst = spec[1]
            self.sources = [s for term in spec[2] for s in term[1:]]
        else:
            self.dst = spec[1]
            self.sources = [spec[2]] + ([spec[4]] if self.kind == 'div' else [])
        self.length = len(spec[2]) if self.kind == 'mul' else 1
        self.launch = None

    def latency(self):
        if self.kind == 'alu':
            return ALU_WRITE + 1
        if self.kind == 'mul':
            return self.length + MUL_WRITE + 1
        return DIV_WRITE + 1

    def write_cycle(self):
        if self.kind == 'alu':
            return self.launch + ALU_WRITE
        if self.kind == 'mul':
            return self.launch + self.length + MUL_WRITE
        return self.launch + DIV_WRITE


def schedule(program):
    steps = [Step(i, spec) for i, spec in enumerate(program)]
    producer = {s.dst: s for s in steps}
    users = {s.index: [] for s in steps}
    for s in steps:
        for src in s.sources:
            if src in producer:
                users[producer[src].index].append(s)

    # priority: longest latency path to the end of the program
    priority = {}
    for s in reversed(steps):
        tail = [priority[u.index] for u in users[s.index]]
        priority[s.index] = s.latency() + (max(tail) if tail else 0)

    def ready(s, cycle):
        for src in s.sources:
            if src in producer:
                p = producer[src]
                if p.launch is None or p.launch + p.latency() > cycle:
                    return False
            elif input_ready(src) > cycle:
                return False
        return True

    port0 = set()
    unit_free = {'div': 0, 'sqrt': 0}
    mul_free = 0
    pending = list(steps)
    cycle = 0
    while pending:
        if cycle >= CYCLES:
            raise SystemExit('program does not fit in %d cycles' % CYCLES)
        ordered = sorted(pending, key=lambda s: (-priority[s.index], s.index))
        for s in ordered:
            if s.kind == 'mul' or not ready(s, cycle):
                continue
            if s.kind in unit_free and unit_free[s.kind] > cycle:
                continue
            s.launch = cycle
            if s.write_cycle() in port0:
                s.launch = None
                continue
            port0.add(s.write_cycle())
            if s.kind in unit_free:
                unit_free[s.kind] = cycle + DIV_BUSY
            pending.remove(s)
            break
        if mul_free <= cycle:
            for s in ordered:
                if s.kind == 'mul' and s in pending and ready(s, cycle):
                    s.launch = cycle
                    mul_free = cycle + s.length
                    pending.remove(s)
                    break
        cycle += 1
    return steps


def delay(steps):
    """Move ALU steps and multiply chains as late as their users allow.

    This shortens register lives. A step moves only when at most one of its
    register sources is held longer by the move, so the number of live values
    never grows.
    """
    producer = {s.dst: s for s in steps}
    movable = [s for s in steps if s.kind in ('alu', 'mul')]
    for s in sorted(movable, key=lambda s: -s.launch):
        reads = {}
        for other in steps:
            for src, cycle in read_cycles(other):
                reads.setdefault(src, []).append((cycle, other))
        uses = [cycle for cycle, _ in reads.get(s.dst, [])]
        if not uses or s.dst in hyp.OUTPUTS:
            continue
        latest = min(uses) - s.latency()
        if s.kind == 'alu':
            busy = {o.launch for o in steps if o.kind != 'mul' and o is not s}
            port0 = {o.write_cycle() for o in steps if o.kind != 'mul' and o is not s}
        else:
            busy = {o.launch + k for o in steps if o.kind == 'mul' and o is not s
                    for k in range(o.length)}
            port0 = set()
        for cycle in range(latest, s.launch, -1):
            if any(cycle + k in busy for k in range(s.length)):
                continue
            if s.kind == 'alu' and cycle + ALU_WRITE in port0:
                continue
            extended = [src for src in set(s.sources) if src in producer
                        and max((c for c, o in reads[src] if o is not s), default=-1)
                        < cycle + s.length - 1]
            if len(extended) <= 1:
                s.launch = cycle
                break
    return steps


def read_cycles(step):
    """Cycle in which each source of a step is read."""
    if step.kind == 'mul':
        reads = []
        for k, term in enumerate(step.spec[2]):
            reads += [(term[1], step.launch + k), (term[2], step.launch + k)]
        return reads
    return [(src, step.launch) for src in step.sources]


def allocate(steps, end):
    """Interval allocation of the register file.

    Values are placed in order of their write cycle into any free register,
    which needs no more registers than the most values live at once. The
    registers are then renumbered so that R and t, live together at the end,
    sit in registers 0 to 11.
    """
    last_read = {}
    for s in steps:
        for src, cycle in read_cycles(s):
            last_read[src] = max(last_read.get(src, -1), cycle)
    for name in hyp.OUTPUTS:
        last_read[name] = end
    intervals = sorted((s.write_cycle(), last_read.get(s.dst, s.write_cycle()), s.dst) for s in steps)
    busy = [[] for _ in range(REGISTERS)]
    home = {}
    for write, last, name in intervals:
        # a register can be written at the end of the cycle of its last read
        free = [reg for reg in range(REGISTERS)
                if all((last <= w or write >= l) and write != w for w, l in busy[reg])]
        if not free:
            raise SystemExit('register file too small for ' + name)
        busy[free[0]].append((write, last))
        home[name] = free[0]

    order = list(range(REGISTERS))
    for k, name in enumerate(hyp.OUTPUTS):
        where = order.index(home[name])
        order[k], order[where] = order[where], order[k]
    number = {reg: k for k, reg in enumerate(order)}
    return {name: number[reg] for name, reg in home.items()}


def source_code(name, home):
    if name is None:
        return ZERO_SOURCE
    if name in home:
        return home[name]
    if name in INPUTS:
        return INPUT_BASE + INPUTS.index(name)
    return CONSTANT_BASE + CONSTANTS.index(name)


FIELDS = [
    # name, width
    ('alu_a', 6), ('alu_b', 6),
    ('alu_op', 3), ('alu_imm', 5), ('alu_width', 2),
    ('div_start', 1), ('sqrt_start', 1), ('unit_shift', 5),
    ('write0', 2), ('write0_reg', 6),
    ('mul_a', 6), ('mul_b', 6),
    ('acc_enable', 1), ('acc_first', 1), ('acc_negate', 1),
    ('write1', 1), ('write1_reg', 6), ('write1_shift', 5), ('write1_width', 2),
]


def control_table(steps, home):
    table = [dict() for _ in range(CYCLES)]

    def put(cycle, field, value):
        assert field not in table[cycle], (cycle, field)
        table[cycle][field] = value

    for s in steps:
        spec = s.spec
        c = s.launch
        if s.kind == 'alu':
            _, op, dst, a, b, imm, width = spec
            put(c, 'alu_a', source_code(a, home))
            put(c, 'alu_b', source_code(b, home))
            put(c + 1, 'alu_op', ALU_CODES[op])
            put(c + 1, 'alu_imm', imm)
            put(c + 1, 'alu_width', WIDTH_CODES[width])
            put(c + 1, 'write0', WRITE_ALU)
            put(c + 1, 'write0_reg', home[dst])
        elif s.kind in ('div', 'sqrt'):
            a = spec[2]
            b = spec[4] if s.kind == 'div' else None
            put(c, 'alu_a', source_code(a, home))
            put(c, 'alu_b', source_code(b, home))
            put(c + 1, 'div_start' if s.kind == 'div' else 'sqrt_start', 1)
            put(c + 1, 'unit_shift', spec[3])
            put(c + DIV_WRITE, 'write0', WRITE_DIV if s.kind == 'div' else WRITE_SQRT)
            put(c + DIV_WRITE, 'write0_reg', home[s.dst])
        else:
            _, dst, terms, amount, width = spec
            for k, (sign, a, b) in enumerate(terms):
                put(c + k, 'mul_a', source_code(a, home))
                put(c + k, 'mul_b', source_code(b, home))
                put(c + k + ACC_STAGE, 'acc_enable', 1)
                put(c + k + ACC_STAGE, 'acc_first', int(k == 0))
                put(c + k + ACC_STAGE, 'acc_negate', int(sign < 0))
            w = s.write_cycle()
            put(w, 'write1', 1)
            put(w, 'write1_reg', home[dst])
            put(w, 'write1_shift', amount)
            put(w, 'write1_width', WIDTH_CODES[width])
    return table


# sources each read port can select besides the registers, as wired in
# cvo_hyp_datapath
PORT_SOURCES = {
    'alu_a': [f'p{i}{c}' for i in range(3) for c in 'xyz'] + ['ul0', 'ul1', 'ul2', 'baseline', 'k65535'],
    'alu_b': [f'p{i}{c}' for i in range(3) for c in 'xyz'] + ['ur0', 'ur1', 'ur2', 'k6', None],
    'mul_a': ['ul0', 'vl0', 'ul1', 'vl1', 'ul2', 'vl2', 'focal', 'k16384', 'k43691'],
    'mul_b': [],
}


def check_ports(table, home):
    for port, names in PORT_SOURCES.items():
        allowed = set(range(REGISTERS)) | {source_code(name, home) for name in names}
        used = {row[port] for row in table if port in row}
        assert used <= allowed, (port, sorted(used - allowed))


def build():
    steps = delay(schedule(hyp.PROGRAM))
    end = max(s.write_cycle() for s in steps) + 1
    # step s runs in cycle s + 1 and hyp_valid follows the last step
    if end + 2 >= CYCLES:
        raise SystemExit('hyp_valid would not come before the next start')
    # the empty flag is taken from the check register in the last cycle
    assert all(s.write_cycle() < end for s in steps if s.spec[:2] == ('alu', 'subchk'))
    home = allocate(steps, end)
    table = control_table(steps, home)
    check_ports(table, home)
    return steps, home, end, table


# cycle replay of the control table, as the datapath executes it

def replay(table, end, values):
    regs = [0] * 64
    for k, name in enumerate(INPUTS):
        regs[INPUT_BASE + k] = values[name]
    for k, name in enumerate(CONSTANTS):
        regs[CONSTANT_BASE + k] = values[name]
    regs[ZERO_SOURCE] = 0
    file_ = [0] * REGISTERS
    alu_a = alu_b = 0
    mul_pipe = [None] * 4
    acc = 0
    units = {'div': [None, 0, 0], 'sqrt': [None, 0, 0]}
    check = False
    widths = {v: k for k, v in WIDTH_CODES.items()}
    codes = {v: k for k, v in ALU_CODES.items()}

    def read(code):
        return file_[code] if code < REGISTERS else regs[code]

    for cycle in range(end + 1):
        row = table[cycle]
        writes = []
        # port 0
        if row.get('write0') == WRITE_ALU:
            op = codes[row['alu_op']]
            result, flag = hyp.alu(op, alu_a, alu_b, row['alu_imm'], widths[row['alu_width']])
            check |= flag
            writes.append((row['write0_reg'], hyp.wrap(result)))
        elif row.get('write0') in (WRITE_DIV, WRITE_SQRT):
            unit = units['div' if row['write0'] == WRITE_DIV else 'sqrt']
            assert unit[2] == cycle
            writes.append((row['write0_reg'], unit[0]))
        # port 1
        if row.get('write1'):
            result = hyp.saturate(acc >> row['write1_shift'], widths[row['write1_width']])
            writes.append((row['write1_reg'], hyp.wrap(result)))
        # units, evaluated in one go since they finish at a known cycle
        for kind in ('div', 'sqrt'):
            if row.get(kind + '_start'):
                shifted = alu_a << row['unit_shift']
                result = hyp.divide(shifted, alu_b) if kind == 'div' else hyp.square_root(shifted)
                units[kind] = [hyp.wrap(result), 0, cycle + DIV_WRITE - 1]
        # accumulator
        product = mul_pipe[3]
        if row.get('acc_enable'):
            signed = -product if row['acc_negate'] else product
            acc = signed if row['acc_first'] else acc + signed
        mul_pipe = [None] + mul_pipe[:3]
        if 'mul_a' in row:
            mul_pipe[0] = read(row['mul_a']) * read(row['mul_b'])
        # operand registers
        if 'alu_a' in row:
            alu_a, alu_b = read(row['alu_a']), read(row['alu_b'])
        for reg, value in writes:
            file_[reg] = value
    return file_, check


def emit(table, end, path, generator):
    lines = ['// Generated by %s from the program in model/hypothesis.py; do not edit.' % generator]
    lines.append('module cvo_hyp_program (')
    lines.append('  input  logic clk,')
    lines.append('  input  logic restart,')
    lines.append('  input  logic [7:0] step,')
    ports = []
    for name, width in FIELDS + [('finish', 1)]:
        ports.append('  output logic %s%s' % ('[%d:0] ' % (width - 1) if width > 1 else '', name))
    lines.append(',\n'.join(ports))
    lines.append(');')
    lines.append('')
    lines.append('  always_ff @(posedge clk) begin')
    for name, width in FIELDS + [('finish', 1)]:
        default = ZERO_SOURCE if name in ('alu_a', 'alu_b', 'mul_a', 'mul_b') else 0
        lines.append("    %s <= %d'd%d;" % (name, width, default))
    if table[0]:
        lines.append('    if (restart) begin')
        for name, width in FIELDS:
            if name in table[0]:
                lines.append("      %s <= %d'd%d;" % (name, width, table[0][name]))
        lines.append('    end else begin')
    else:
        lines.append('    if (!restart) begin')
    lines.append('      case (step)')
    for cycle in range(1, CYCLES):
        row = dict(table[cycle])
        if cycle == end:
            row['finish'] = 1
        if not row:
            continue
        lines.append("        8'd%d: begin" % cycle)
        for name, width in FIELDS + [('finish', 1)]:
            if name in row:
                lines.append("          %s <= %d'd%d;" % (name, width, row[name]))
        lines.append('        end')
    lines.append('        default: begin')
    lines.append('        end')
    lines.append('      endcase')
    lines.append('    end')
    lines.append('  end')
    lines.append('')
    lines.append('endmodule')
    with open(path, 'w') as f:
        f.write('\n'.join(lines) + '\n')


def random_values(rng):
    values = {name: rng.randrange(-(1 << 19), 1 << 19) for name in INPUTS if name[0] == 'p'}
    for name in INPUTS:
        if name[0] != 'p':
            values[name] = rng.randrange(-(1 << 15), 1 << 15)
    values.update(focal=rng.randrange(1 << 16), baseline=rng.randrange(1 << 16),
                  k16384=16384, k43691=43691, k65535=65535, k6=6)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', 'rtl', 'cvo_hyp_program.sv'))
    parser.add_argument('--check', type=int, default=0, metavar='COUNT')
    parser.add_argument('--report', action='store_true')
    args = parser.parse_args()
    steps, home, end, table = build()
    assert end > 0
    if args.report:
        print('pose registered in step %d, hyp_valid %d cycles after the start cycle' % (end, end + 2))
        print('registers used: %d' % (max(home.values()) + 1))
        for s in sorted(steps, key=lambda s: s.launch):
            print('%4d %-5s %s' % (s.launch, s.kind, s.dst))
    if args.check:
        rng = random.Random(1)
        for _ in range(args.check):
            values = random_values(rng)
            expected, check = hyp.execute(dict(values))
            file_, replay_check = replay(table, end, values)
            assert check == replay_check
            for name, reg in home.items():
                if name in hyp.OUTPUTS:
                    assert file_[reg] == expected[name], name
        print('replay matches the model on %d operand sets' % args.check)
    emit(table, end, args.out, 'model/hyp_assembler.py')


if __name__ == '__main__':
    sys.exit(main())
