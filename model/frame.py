"""Frame-level reference model: schedule, hypotheses, passes, refinement and results."""

from hypothesis import draw_index, make_hypothesis
from lane import score_track
from refine import accumulate, solve
from results import result_words
from triangulate import triangulate

TRACKS = 512

# lane count of the top, as its LANES parameter
LANES = 1

# schedule constants, as in cvo_pkg
TRI_DEPTH = 40
HYP_CYCLES = 192
LANE_DEPTH = 64
BEST_CYCLES = 8
REFINE_DEPTH = 64
SOLVE_CYCLES = 320
RESULT_CYCLES = 9

MIN_INLIERS_FLOOR = 3

# residual word as the window shows it
RESIDUAL_FRAME_SHIFT = 18

# staging register reset values
REGISTER_RESET = {
    'focal': 0x3200,
    'baseline': 0x0780,
    'hypotheses': 32,
    'iterations': 3,
    'threshold': 64,
    'min_inliers': 8,
    'seed': 0xACE12468,
}


def clamp_config(raw):
    """Working configuration from staging values, clamped as the register map states."""
    hypotheses = raw['hypotheses'] & 0x7F
    min_inliers = raw['min_inliers'] & 0x3FF
    seed = raw['seed'] & 0xFFFFFFFF
    return {
        'focal': raw['focal'] & 0xFFFF,
        'baseline': raw['baseline'] & 0xFFFF,
        'hypotheses': min(64, max(1, hypotheses)),
        'iterations': raw['iterations'] & 0x3,
        'threshold': raw['threshold'] & 0xFFFF,
        'min_inliers': max(MIN_INLIERS_FLOOR, min_inliers),
        'seed': seed if seed else 1,
    }


def phases(n, h, g, lanes):
    """Cycles of each phase of the frame schedule, in order."""
    passes = -(-h // lanes)
    pass_cycles = max(2 * n, lanes * HYP_CYCLES)
    return [
        ('triangulation', n + TRI_DEPTH),
        ('first hypotheses', lanes * HYP_CYCLES),
        ('scoring passes', passes * pass_cycles + LANE_DEPTH),
        ('best hypothesis and final pass', BEST_CYCLES + 2 * n + LANE_DEPTH),
        ('refinement', g * (4 * n + REFINE_DEPTH + SOLVE_CYCLES)),
        ('results', RESULT_CYCLES),
    ]


def schedule(n, h, g, lanes):
    """Frame cycles F for track count n, h hypotheses, g iterations and the lane count."""
    return sum(cycles for _, cycles in phases(n, h, g, lanes))


def residual_word(word, frame_number):
    """Residual word of the final pass with the frame number in bits 25:18."""
    return word | ((frame_number & 0xFF) << RESIDUAL_FRAME_SHIFT)


class ResidualWindow:
    """Residual memory and the WINDOW register as the register port shows them.

    A core reset clears the register but not the memory. A word that no final
    pass has written since power-up is None.
    """

    def __init__(self):
        self.words = [None] * TRACKS
        self.count = 0
        self.tracks = 0

    def final_pass(self, words):
        for index, word in enumerate(words[:TRACKS]):
            self.words[index] = word
        self.tracks = min(len(words), TRACKS)
        self.count = (self.count + 1) & 0xFFFF

    def core_reset(self):
        self.count = 0
        self.tracks = 0

    def register(self):
        return (self.count << 16) | self.tracks


# ID register, interface revision in the low byte
BLOCK_ID = 0x43564F02

# STATUS bit of the drop flag
STATUS_DROP_SEEN = 1 << 4


class DropCounters:
    """DROPPED and the drop flag of STATUS as the register port shows them.

    Each field stops at 0xFFFF. In one core cycle a DROPPED write is taken
    before the drops of that cycle, so a drop in the cycle of the write
    leaves the flag set.
    """

    def __init__(self):
        self.core_reset()

    def cycle(self, track_drop=False, odometry_drop=False, dropped_write=False):
        if dropped_write:
            self.drop_seen = False
        if track_drop:
            self.tracks = min(self.tracks + 1, 0xFFFF)
        if odometry_drop:
            self.odometry = min(self.odometry + 1, 0xFFFF)
        if track_drop or odometry_drop:
            self.drop_seen = True

    def core_reset(self):
        self.tracks = 0
        self.odometry = 0
        self.drop_seen = False

    def register(self):
        return (self.odometry << 16) | self.tracks

    def status_bits(self):
        return STATUS_DROP_SEEN if self.drop_seen else 0


def phase_starts(n, h, g, lanes):
    """Cycle of each phase's start, counted from the frame start, and F last."""
    starts = [0]
    for _, cycles in phases(n, h, g, lanes):
        starts.append(starts[-1] + cycles)
    return starts


def signed16(value):
    """Signed value of the low 16 bits."""
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_record(record):
    """Previous left, previous right and current pair of a 128-bit track record."""
    field = [signed16(record >> (16 * k)) for k in range(8)]
    return (field[0], field[1]), (field[2], field[3]), tuple(field[4:8])


def make_record(prev_pair, curr_pair):
    """128-bit track record from the previous and current pixel pairs (uL, vL, uR, vR)."""
    record = 0
    for k, value in enumerate(tuple(prev_pair) + tuple(curr_pair)):
        record |= (value & 0xFFFF) << (16 * k)
    return record


def draw_hypothesis_indices(seed, n, count):
    """Track indices of hypotheses 0 to count - 1, three draws each."""
    state = seed if seed else 1
    indices = []
    for _ in range(count):
        triple = []
        for _ in range(3):
            index, state = draw_index(state, n)
            triple.append(index)
        indices.append(triple)
    return indices


def inlier_count(pose, points, pairs, cfg):
    """Inliers of one hypothesis over every track; an empty hypothesis scores zero."""
    if not pose['valid']:
        return 0
    count = 0
    for point, pair in zip(points, pairs):
        if score_track(pose, point, pair, cfg)['inlier']:
            count += 1
    return count


def run_frame(records, odo, cfg, lanes=LANES, copied=False, trace=None):
    """Result words and frame cycles of one frame.

    records are the frame's 128-bit track records in stream order (only the
    first 512 count), odo its odometry record, cfg the working configuration.
    copied sets status bit 1. A dict given as trace receives the
    intermediate results.
    """
    records = list(records)[:TRACKS]
    n = len(records)
    h_count = cfg['hypotheses']
    iterations = cfg['iterations']

    # triangulation
    points = []
    pairs = []
    for record in records:
        prev_left, prev_right, pair = split_record(record)
        points.append(triangulate(prev_left, prev_right, cfg))
        pairs.append(pair)

    # hypotheses and scoring passes
    hypotheses = []
    counts = []
    for triple in draw_hypothesis_indices(cfg['seed'], n, h_count):
        chosen_points = [points[i] for i in triple]
        chosen_pairs = [pairs[i] for i in triple]
        pose = make_hypothesis(chosen_points, chosen_pairs, triple, cfg)
        hypotheses.append(pose)
        counts.append(inlier_count(pose, points, pairs, cfg))

    # ties go to the lower number
    best_index = 0
    for h in range(1, h_count):
        if counts[h] > counts[best_index]:
            best_index = h
    best = hypotheses[best_index]
    best_count = counts[best_index]
    visual = best_count >= max(MIN_INLIERS_FLOOR, cfg['min_inliers'])

    # final pass fills the residual memory
    final = [score_track(best, p, q, cfg) for p, q in zip(points, pairs)]
    weights = [(out['word'] >> 16) & 0x3 for out in final]
    residual_words = [residual_word(out['word'], odo['frame']) for out in final]

    # refinement, every pass runs even when the update is suppressed
    pose = best
    for _ in range(iterations):
        outputs = [score_track(pose, p, q, cfg) for p, q in zip(points, pairs)]
        sums = accumulate(outputs, weights, cfg)
        if visual:
            pose = solve(sums, pose, odo, cfg)

    words = result_words(odo['frame'], visual, copied, best_index, best_count,
                         pose, best, odo, n)
    cycles = schedule(n, h_count, iterations, lanes)

    if trace is not None:
        trace.update({
            'points': points,
            'pairs': pairs,
            'hypotheses': hypotheses,
            'counts': counts,
            'best_index': best_index,
            'best': best,
            'visual': visual,
            'weights': weights,
            'residual_words': residual_words,
            'pose': pose,
        })
    return words, cycles
