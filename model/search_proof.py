#!/usr/bin/env python3
import argparse
import math
import random
import sys

import constellations as cons
import demap_model as model

SCALES = (0, 6, 9, 12)

# Near the origin the floor in c * e / 128 favours the doubly mirrored point,
# which the window never issues, so the axis check holds from scale 9 up.
SIGN_SCALES = (9, 12)


def context_for(code, rotated, table, y_i, y_q, c_i, c_q, coef=(0, 0)):
    return {
        "y_i": y_i, "y_q": y_q, "c_i": c_i, "c_q": c_q, "block_end": False,
        "mode": code, "rotated": rotated, "coef_a": coef[0], "coef_b": coef[1],
        "scale": 0, "set": 0, "table": table,
    }


def table_of(points):
    return [cons.table_word(*point) for point in points]


def clip12(value):
    return min(max(int(round(value)), -2048), 2047)


def full_minima(context, points, unsaturated=False):
    """Max-log minima over every point of the constellation with 2D distances."""
    minima = [[None, None] for _ in range(12)]
    for x_i, x_q, label in points:
        square_i, square_q, distance = model.lane_distances(
            context["y_i"], context["y_q"], context["c_i"], context["c_q"], x_i, x_q)
        if unsaturated:
            distance = square_i + square_q
        for bit in range(12):
            value = (label >> bit) & 1
            current = minima[bit][value]
            if current is None or distance < current:
                minima[bit][value] = distance
    return minima


def reduced_minima(context):
    candidates = model.symbol_candidates(context)
    return candidates, model.bit_minima(context, candidates)


def differences(minima, count):
    return [None if None in minima[bit] else minima[bit][1] - minima[bit][0] for bit in range(count)]


def scaled(minima, count, scale):
    return [model.scaled_llr(minima[bit][0], minima[bit][1], scale) for bit in range(count)]


def both_values(candidates, count):
    seen = [set(), set()]
    for _, _, label, valid in candidates:
        if valid:
            for bit in range(count):
                seen[(label >> bit) & 1].add(bit)
    return all(bit in seen[0] and bit in seen[1] for bit in range(count))


class Tally:
    def __init__(self, name, count):
        self.name = name
        self.count = count
        self.symbols = 0
        self.minima_equal = 0
        self.llrs_equal = {scale: 0 for scale in SCALES}
        self.worst = {scale: (0, None) for scale in SCALES}

    def add(self, example, reduced, full):
        self.symbols += 1
        if differences(reduced, self.count) == differences(full, self.count):
            self.minima_equal += 1
        for scale in SCALES:
            ours = scaled(reduced, self.count, scale)
            theirs = scaled(full, self.count, scale)
            if ours == theirs:
                self.llrs_equal[scale] += 1
            difference = max(abs(a - b) for a, b in zip(ours, theirs))
            if difference > self.worst[scale][0]:
                self.worst[scale] = (difference, example)

    def largest(self):
        return max(difference for difference, _ in self.worst.values())

    def report(self):
        print(f"  {self.name}: {self.symbols} symbols, minimum differences equal in {self.minima_equal}")
        for scale in SCALES:
            difference, example = self.worst[scale]
            line = f"    scale {scale:2d}: LLRs equal in {self.llrs_equal[scale]}, largest difference {difference}"
            if example is not None:
                line += f" at (y_I, y_Q, c_I, c_Q) = {example}"
            print(line)


# ROTATED 256-QAM STRIPS
# Weight pairs that must be exact: one component erased, both erased, strongly unequal.
EDGE_WEIGHTS = ((255, 0), (0, 255), (0, 0), (255, 1), (1, 255), (200, 0), (0, 200), (1, 0), (0, 1),
                (255, 16), (16, 255), (128, 128))


def ideal_grid():
    delta = cons.QAM_DELTA[cons.QAM256]
    angle = cons.QAM_ANGLE[cons.QAM256]
    cos_a, sin_a = math.cos(angle), math.sin(angle)
    positions = {}
    labels = {}
    for k, (_, _, label) in enumerate(cons.qam_points(cons.QAM256, True)):
        u, v = k % 16, k // 16
        grid_i, grid_q = (2 * u - 15) * delta, (2 * v - 15) * delta
        positions[(u, v)] = (grid_i * cos_a - grid_q * sin_a, grid_i * sin_a + grid_q * cos_a)
        labels[(u, v)] = label
    return delta, cos_a, sin_a, positions, labels


def ideal_lines(y_i, y_q, c_i, c_q, delta, cos_a, sin_a, weighted=True):
    """Exact line minima on the grid: the rounded, clamped vertex of each line's quadratic."""
    p = (y_i * cos_a + y_q * sin_a) / (2 * delta) + 7.5
    q = (y_q * cos_a - y_i * sin_a) / (2 * delta) + 7.5
    weight_i, weight_q = c_i * c_i, c_q * c_q
    cross = (weight_q - weight_i) * cos_a * sin_a
    row_curve = weight_i * cos_a ** 2 + weight_q * sin_a ** 2
    column_curve = weight_i * sin_a ** 2 + weight_q * cos_a ** 2
    slope_row = cross / row_curve if weighted and row_curve else 0.0
    slope_column = cross / column_curve if weighted and column_curve else 0.0
    columns = [min(max(math.floor(p + slope_row * (q - v) + 0.5), 0), 15) for v in range(16)]
    rows = [min(max(math.floor(q + slope_column * (p - u) + 0.5), 0), 15) for u in range(16)]
    return columns, rows


def ideal_strip_misses(rng, trials, weighted=True):
    """The line rule in exact arithmetic: ideal points, exact rotation, real weighted distances."""
    delta, cos_a, sin_a, positions, labels = ideal_grid()
    misses = 0
    for trial in range(trials):
        y_i, y_q = rng.uniform(-2100, 2100), rng.uniform(-2100, 2100)
        if trial % 2:
            c_i, c_q = EDGE_WEIGHTS[(trial // 2) % len(EDGE_WEIGHTS)]
        else:
            c_i, c_q = rng.randrange(256), rng.randrange(256)
        columns, rows = ideal_lines(y_i, y_q, c_i, c_q, delta, cos_a, sin_a, weighted)
        lines = [(u, rows[u]) for u in range(16)] + [(columns[v], v) for v in range(16)]
        distance = {key: c_i * c_i * (y_i - x_i) ** 2 + c_q * c_q * (y_q - x_q) ** 2
                    for key, (x_i, x_q) in positions.items()}
        for bit in range(8):
            for value in (0, 1):
                best_lines = min(distance[key] for key in lines if (labels[key] >> bit) & 1 == value)
                best_full = min(distance[key] for key in labels if (labels[key] >> bit) & 1 == value)
                misses += best_lines - best_full > 1e-6 * (1 + best_full)
    return misses


def line_misses(rng, points, table, coef, trials):
    """Per line of the grid, the issued point against the line's least lane distance."""
    issued_lines = 0
    missed = 0
    worst = (0, None)
    for trial in range(trials):
        y_i, y_q = rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)
        if trial % 2:
            c_i, c_q = EDGE_WEIGHTS[(trial // 2) % len(EDGE_WEIGHTS)]
        else:
            c_i, c_q = rng.randrange(256), rng.randrange(256)
        context = context_for(cons.QAM256, True, table, y_i, y_q, c_i, c_q, coef)
        issued = {candidate[:3] for candidate in model.symbol_candidates(context)}

        def distance(point):
            return model.lane_distances(y_i, y_q, c_i, c_q, point[0], point[1])[2]

        for line in range(32):
            members = [points[16 * v + line] for v in range(16)] if line < 16 else \
                      [points[16 * (line - 16) + u] for u in range(16)]
            best = min(distance(point) for point in members)
            chosen = min(distance(point) for point in members if point in issued) \
                if any(point in issued for point in members) else None
            issued_lines += 1
            excess = None if chosen is None else chosen - best
            if excess is None or excess > 0:
                missed += 1
                if excess is None or excess > worst[0]:
                    worst = (excess if excess is not None else math.inf, (y_i, y_q, c_i, c_q, line))
    return issued_lines, missed, worst


def check_strips(rng, failures):
    points = cons.qam_points(cons.QAM256, True)
    table = table_of(points)
    coef = cons.strip_coefficients()
    print(f"rotated 256-QAM line search, A = {coef[0]}, B = {coef[1]}")

    misses = ideal_strip_misses(rng, 4000)
    print(f"  exact arithmetic, 4000 uniform points, every second with edge weights: bit minima missed {misses}")
    if misses:
        failures.append("line rule misses a bit minimum in exact arithmetic")

    lines, missed, worst = line_misses(rng, points, table, coef, 2000)
    print(f"  block arithmetic, 2000 uniform points: {missed} of {lines} lines issue a point above the line's "
          f"least lane distance, largest excess {worst[0]} at (y_I, y_Q, c_I, c_Q, line) = {worst[1]}")

    def run(tally, y_i, y_q, c_i, c_q):
        context = context_for(cons.QAM256, True, table, y_i, y_q, c_i, c_q, coef)
        candidates, reduced = reduced_minima(context)
        tally.add((y_i, y_q, c_i, c_q), reduced, full_minima(context, points))
        return candidates, reduced

    noise_free = Tally("block arithmetic, noise-free points, c_I = c_Q", 8)
    for x_i, x_q, _ in points:
        for csi in (1, 4, 16, 64, 128, 255):
            run(noise_free, x_i, x_q, csi, csi)
    noise_free.report()

    noisy = Tally("block arithmetic, random points, c_I = c_Q", 8)
    for _ in range(3000):
        x_i, x_q, _ = rng.choice(points)
        sigma = rng.choice((20, 60, 150, 400))
        csi = rng.randrange(256)
        run(noisy, clip12(x_i + rng.gauss(0, sigma)), clip12(x_q + rng.gauss(0, sigma)), csi, csi)
    for _ in range(1000):
        csi = rng.randrange(256)
        run(noisy, rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), csi, csi)
    noisy.report()

    erased = 0
    for x_i, x_q, _ in points:
        _, reduced = run(Tally("", 8), x_i, x_q, 0, 0)
        erased += any(scaled(reduced, 8, 0))
    print(f"  both weights 0 at all 256 points: nonzero LLRs in {erased}")
    if erased:
        failures.append("line search gives a nonzero LLR with both weights 0")

    one_erased = Tally("block arithmetic, one component erased (c = 255, 200, 1 against 0)", 8)
    for x_i, x_q, _ in points:
        for csi in (255, 200, 1):
            run(one_erased, x_i, x_q, csi, 0)
            run(one_erased, x_i, x_q, 0, csi)
    for _ in range(1500):
        x_i, x_q, _ = rng.choice(points)
        csi = rng.randrange(1, 256)
        y_i, y_q = clip12(x_i + rng.gauss(0, 60)), clip12(x_q + rng.gauss(0, 60))
        run(one_erased, y_i, y_q, *rng.choice(((csi, 0), (0, csi))))
    one_erased.report()

    unequal = Tally("block arithmetic, c_I != c_Q", 8)
    for x_i, x_q, _ in points:
        run(unequal, x_i, 0, 200, 0)
        run(unequal, 0, x_q, 0, 200)
        run(unequal, x_i, x_q, 255, 1)
        run(unequal, x_i, x_q, 1, 255)
    for _ in range(2000):
        x_i, x_q, _ = rng.choice(points)
        c_i, c_q = rng.randrange(256), rng.randrange(256)
        run(unequal, clip12(x_i + rng.gauss(0, 60)), clip12(x_q + rng.gauss(0, 60)), c_i, c_q)
    for _ in range(1000):
        run(unequal, rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), rng.randrange(256), rng.randrange(256))
    unequal.report()

    # Near-ties split by at most 2 LSB at scale 9 and 1 at scale 12, and unequal weights by no
    # more than equal weights at the same scale.
    for tally in (noise_free, noisy, one_erased, unequal):
        for scale, limit in zip(SIGN_SCALES, (2, 1)):
            if tally.worst[scale][0] > limit:
                failures.append(f"{tally.name}: LLR difference {tally.worst[scale][0]} at scale {scale} "
                                f"exceeds {limit}")
    for tally in (one_erased, unequal):
        for scale in SIGN_SCALES:
            bound = max(noise_free.worst[scale][0], noisy.worst[scale][0])
            if tally.worst[scale][0] > bound:
                failures.append(f"{tally.name}: LLR difference {tally.worst[scale][0]} at scale {scale} "
                                f"exceeds the equal-weight bound {bound}")

    # Sent levels (1, 15), Q erased
    delta = cons.QAM_DELTA[cons.QAM256]
    angle = cons.QAM_ANGLE[cons.QAM256]
    sent_i = round(delta * (math.cos(angle) - 15 * math.sin(angle)))
    context = context_for(cons.QAM256, True, table, sent_i, 0, 255, 0, coef)
    _, reduced = reduced_minima(context)
    full = full_minima(context, points)
    ours, theirs = scaled(reduced, 8, 12), scaled(full, 8, 12)
    print(f"  levels (1, 15) sent, Q erased: y = ({sent_i}, 0), c = (255, 0)")
    print(f"    LLRs at scale 12: line search {ours}, full search {theirs}")
    if ours != theirs:
        failures.append("levels (1, 15) with Q erased: line search LLRs differ from the full search")


# SEPARABLE MODES
def check_separable(rng, failures):
    for code, levels_bits, name, trials in ((cons.QAM256, 4, "unrotated 256-QAM", 1500),
                                            (cons.NUC4096, 6, "4096-NUC", 300)):
        levels = cons.table_points(code, False)
        table = table_of(levels)
        count = 2 * levels_bits
        points = []
        for x_i, _, label_i in levels:
            for _, x_q, label_q in levels:
                label = model.separable_label(label_i, levels_bits) & 0x555
                label |= model.separable_label(label_q, levels_bits) & 0xAAA
                points.append((x_i, x_q, label))
        exact = Tally(f"{name} against a full search, unsaturated sum", count)
        saturated = Tally(f"{name} against a full search, saturated sum", count)
        for _ in range(trials):
            x_i, x_q, _ = rng.choice(points)
            sigma = rng.choice((10, 60, 300))
            c_i = rng.choice((0, 1, 255, rng.randrange(256)))
            c_q = rng.choice((c_i, rng.randrange(256)))
            y_i, y_q = clip12(x_i + rng.gauss(0, sigma)), clip12(x_q + rng.gauss(0, sigma))
            context = context_for(code, False, table, y_i, y_q, c_i, c_q)
            _, reduced = reduced_minima(context)
            exact.add((y_i, y_q, c_i, c_q), reduced, full_minima(context, points, unsaturated=True))
            saturated.add((y_i, y_q, c_i, c_q), reduced, full_minima(context, points))
        exact.report()
        saturated.report()
        if exact.minima_equal != exact.symbols:
            failures.append(f"{name} separable search differs from the full search")


# 1024-NUC WINDOW
def check_nuc(rng, failures):
    table = table_of(cons.nuc1024_points())
    full_points = cons.nuc1024_full()
    coef = cons.NUC1024_COEF
    print(f"1024-NUC window, A = {coef[0]}, B = {coef[1]}")
    missing = []
    erased_nonzero = []

    def run(tally, y_i, y_q, c_i, c_q):
        context = context_for(cons.NUC1024, False, table, y_i, y_q, c_i, c_q, coef)
        candidates, reduced = reduced_minima(context)
        if not both_values(candidates, 10):
            missing.append((y_i, y_q))
        if c_i == 0 and c_q == 0 and any(scaled(reduced, 10, 0)):
            erased_nonzero.append((y_i, y_q))
        full = full_minima(context, full_points)
        tally.add((y_i, y_q, c_i, c_q), reduced, full)
        return reduced, full

    grid = Tally("grid points, c = 1, 64, 255", 10)
    for x_i, x_q, _ in full_points:
        for csi in (1, 64, 255):
            run(grid, x_i, x_q, csi, csi)
    grid.report()

    noisy = Tally("random points near the grid, c_I = c_Q", 10)
    for _ in range(2500):
        x_i, x_q, _ = rng.choice(full_points)
        sigma = rng.choice((15, 40, 100))
        csi = rng.choice((1, 255, rng.randrange(256)))
        run(noisy, clip12(x_i + rng.gauss(0, sigma)), clip12(x_q + rng.gauss(0, sigma)), csi, csi)
    noisy.report()

    uniform = Tally("uniform points, independent c_I, c_Q", 10)
    for _ in range(1000):
        run(uniform, rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), rng.randrange(256), rng.randrange(256))
    uniform.report()

    sign_equal = {scale: 0 for scale in SCALES}
    sign_zero = 0
    sign_total = 0
    axes = Tally("both axes swept in steps of 8, c = 0, 1, 255", 10)
    for sweep in range(-2048, 2048, 8):
        for csi in (0, 1, 255):
            for y_i, y_q, sign_bit in ((0, sweep, 8), (sweep, 0, 9)):
                reduced, full = run(axes, y_i, y_q, csi, csi)
                sign_total += 1
                for scale in SCALES:
                    sign_equal[scale] += scaled(reduced, 10, scale)[sign_bit] == scaled(full, 10, scale)[sign_bit]
                sign_zero += scaled(reduced, 10, SIGN_SCALES[-1])[sign_bit] == 0
    axes.report()
    print(f"  sign LLR of an axis point equal to the full search, of {sign_total}: "
          + ", ".join(f"scale {scale} {sign_equal[scale]}" for scale in SCALES))
    print(f"  sign LLR of an axis point zero at scale {SIGN_SCALES[-1]}: {sign_zero} of {sign_total}")
    if any(sign_equal[scale] != sign_total for scale in SIGN_SCALES) or sign_zero != sign_total:
        failures.append("1024-NUC sign LLR on an axis differs from the full search or is not zero")
    print(f"  both values of all ten bits present: {'always' if not missing else f'missing at {len(missing)} points'}")
    print(f"  c = 0 gives all LLRs 0: {'always' if not erased_nonzero else f'not at {len(erased_nonzero)} points'}")
    if missing:
        failures.append(f"1024-NUC window misses a bit value at {missing[:4]}")
    if erased_nonzero:
        failures.append(f"1024-NUC window gives a nonzero LLR with c = 0 at {erased_nonzero[:4]}")


# DELIBERATE FAULTS FOR --self-test
def unweighted_reads(context):
    column, row = model.strip_window(context["y_i"], context["y_q"], context["coef_a"], context["coef_b"])
    return [([2 * row] * 4, "plain", model.ALL_VALID), ([2 * row + 1] * 4, "plain", model.ALL_VALID),
            ([2 * (15 - column)] * 4, "turn", model.ALL_VALID),
            ([2 * (15 - column) + 1] * 4, "turn", model.ALL_VALID)]


def break_rules():
    plain_nuc_reads = model.nuc_reads
    plain_turned_label = model.turned_label
    model.nuc_reads = lambda *arguments: [(words, "plain", valid)
                                          for words, _, valid in plain_nuc_reads(*arguments)]
    model.turned_label = lambda label: plain_turned_label(label) ^ 1
    model.strip_reads = unweighted_reads
    global ideal_lines
    weighted_lines = ideal_lines
    ideal_lines = lambda *arguments: weighted_lines(*arguments[:7], weighted=False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true",
                        help="drop the 1024-NUC mirrors and the turned-label sign inversion, and choose the rotated 256-QAM lines without the weights; the run must fail")
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()
    if arguments.self_test:
        print("self-test: 1024-NUC mirror flags and the turned-label sign inversion removed, unweighted strips")
        break_rules()

    rng = random.Random(arguments.seed)
    failures = []
    check_strips(rng, failures)
    check_separable(rng, failures)
    check_nuc(rng, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print("SEARCH PROOF FAIL" if failures else "SEARCH PROOF PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
