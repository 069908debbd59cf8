#!/usr/bin/env python3
import argparse
import os
import random
import sys

import constellations as cons
from constellations import (NUC1024, NUC4096, QAM16, QAM256, QAM64, QPSK, REG_COEF, REG_COMMIT,
                            REG_MODE, REG_SCALE, REG_TABLE_PTR, TYPE_RESERVED, cell_beat,
                            coef_data, config_beat, load_beats, table_beat, table_word)
import demap_model as model

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Issue cycles per symbol by LLR count; 8 LLRs is the rotated 256-QAM figure.
CYCLES_PER_SYMBOL = {2: 2, 4: 4, 6: 16, 8: 16, 10: 16, 12: 16}
CYCLE_LIMIT = 60000


# CELL STREAMS
def noisy_point(rng, points, sigma):
    x_i, x_q, _ = rng.choice(points)
    return (min(max(round(x_i + rng.gauss(0, sigma)), -2048), 2047),
            min(max(round(x_q + rng.gauss(0, sigma)), -2048), 2047))


def block_beats(symbols, rotated, plp=0):
    """Cells of one block. symbols: (y_i, y_q, csi); rotated blocks carry each Q one cell late."""
    count = len(symbols)
    beats = []
    for index, (y_i, _, csi) in enumerate(symbols):
        y_q = symbols[(index - 1) % count][1] if rotated else symbols[index][1]
        beats.append(cell_beat(y_i, y_q, csi, start=index == 0, end=index == count - 1, plp=plp))
    return beats


def full_points(order, rotated):
    if order == NUC1024:
        return cons.nuc1024_full()
    if order == NUC4096 or (order == QAM256 and not rotated):
        levels = cons.table_points(order, False)
        return [(x_i, x_q, 0) for x_i, _, _ in levels for _, x_q, _ in levels]
    return cons.qam_points(order, rotated)


def mixed_symbols(rng, order, rotated, count, equal_weights=False):
    """Noise-free and noisy points, uniform points, CSI 0, 1, 255 and points on the axes."""
    points = full_points(order, rotated)
    block_csi = rng.choice((1, 40, 128, 255))
    symbols = []
    for index in range(count):
        kind = index % 8
        if kind == 0:
            y_i, y_q, _ = rng.choice(points)
        elif kind in (1, 2, 3):
            y_i, y_q = noisy_point(rng, points, rng.choice((15, 60, 200)))
        elif kind == 4:
            y_i, y_q = rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)
        elif kind == 5:
            y_i, y_q = (0, rng.randrange(-2048, 2048)) if rng.random() < 0.5 else (rng.randrange(-2048, 2048), 0)
        elif kind == 6:
            y_i, y_q = rng.choice(((-2048, -2048), (2047, 2047), (-2048, 2047), (0, 0), (2047, -2048)))
        else:
            y_i, y_q = noisy_point(rng, points, 40)
        csi = block_csi if equal_weights else rng.choice((0, 1, 255, rng.randrange(256), rng.randrange(256)))
        symbols.append((y_i, y_q, csi))
    return symbols


def variant_load(order, rotated, label_flip, commit=False):
    """A load whose labels differ from the plain table, so reading the wrong set shows."""
    beats = [config_beat(REG_MODE, order | (int(rotated) << 3)), config_beat(REG_TABLE_PTR, 0)]
    for x_i, x_q, label in cons.table_points(order, rotated):
        beats.append(table_beat(table_word(x_i, x_q, label ^ label_flip)))
    if commit:
        beats.append(config_beat(REG_COMMIT, 0))
    return beats


def commit():
    return [config_beat(REG_COMMIT, 0)]


def scale(value):
    return [config_beat(REG_SCALE, value)]


# CASES
def case_modes(rng):
    beats = []
    plan = [
        (QPSK, False, 10), (QAM16, False, 11), (QAM64, False, 13), (QAM64, True, 13),
        (QAM16, True, 12), (QPSK, True, 9), (QAM256, False, 13), (QAM256, True, 12),
        (NUC1024, False, 12), (NUC4096, False, 12),
    ]
    for order, rotated, first_scale in plan:
        beats += load_beats(order, rotated, scale=first_scale)
        for block_scale in (first_scale, first_scale - 4, 0, 15):
            beats += scale(block_scale)
            equal = order == QAM256 and rotated
            beats += block_beats(mixed_symbols(rng, order, rotated, 24, equal_weights=equal), rotated)
    return beats


def case_qdelay(rng):
    beats = load_beats(QPSK, True, scale=15)
    for count in (256, 257, 258, 1):
        beats += block_beats(mixed_symbols(rng, QPSK, True, count), True)
    beats += load_beats(QAM64, True, scale=14)
    for count in (5, 1, 3):
        beats += block_beats(mixed_symbols(rng, QAM64, True, count), True)

    # Rotation switches with the next block right behind the commit
    for rotated in (False, True, False):
        beats += load_beats(QAM64, rotated, commit=False)
        beats += commit()
        beats += block_beats(mixed_symbols(rng, QAM64, rotated, 40), rotated)
    return beats


def case_config_order(rng):
    beats = load_beats(QAM64, False, scale=12)
    beats += load_beats(QAM16, False, commit=False)
    beats += block_beats(mixed_symbols(rng, QAM64, False, 600), False)
    sequence = [(QAM16, False, 10), (NUC1024, False, 12), (QAM256, True, 11), (QPSK, False, 9),
                (NUC4096, False, 12), (QAM64, True, 13), (QAM256, False, 11)]
    for position, (order, rotated, block_scale) in enumerate(sequence):
        beats += commit()
        if position + 1 < len(sequence):
            beats += load_beats(*sequence[position + 1][:2], commit=False)
        beats += scale(block_scale)
        equal = order == QAM256 and rotated
        beats += block_beats(mixed_symbols(rng, order, rotated, 90, equal_weights=equal), rotated)
    return beats


def case_commit_inflight(rng):
    beats = load_beats(QAM64, False, scale=12)
    beats += variant_load(QAM64, False, 0x15)
    for repeat in range(6):
        count = (1, 2, 5, 1, 3, 8)[repeat]
        beats += block_beats(mixed_symbols(rng, QAM64, False, count), False)
        beats += commit()
        beats += variant_load(QAM64, False, (0x15, 0x2A, 0x3F, 0x01, 0x20, 0x0C)[repeat])
    beats += block_beats(mixed_symbols(rng, QAM64, False, 4), False)
    return beats


# Set 1 is reloaded right behind the last symbol that reads it, and the bench offers the
# first table word of each reload after its own gap, so that the word reaches the read side
# in each cycle around that symbol's last read. The first word rewrites a point of the last
# read, and the symbol must still see the old label.
RELOAD_GAPS = 20
RELOAD_PLAN = [
    (QPSK, 0, 4, (0x3, 0x1, 0x2)),
    (QAM64, 56, 8, (0x3F, 0x15, 0x2A, 0x0C)),
]


def reload_output(table, order, symbol, block_scale):
    y_i, y_q, csi = symbol
    context = {"y_i": y_i, "y_q": y_q, "c_i": csi, "c_q": csi, "block_end": True,
               "mode": order, "rotated": False, "coef_a": 0, "coef_b": 0,
               "scale": block_scale, "set": 1, "table": table + [0] * (256 - len(table))}
    return model.demap_symbol(context)


def sensitive_symbol(rng, points, table, changed, order, block_scale):
    """A symbol near the changed points whose output differs between the two tables."""
    while True:
        x_i, x_q, _ = points[rng.choice(changed)]
        symbol = (min(max(round(x_i + rng.gauss(0, 150)), -2048), 2047),
                  min(max(round(x_q + rng.gauss(0, 150)), -2048), 2047),
                  rng.randrange(64, 256))
        old = reload_output(table[0], order, symbol, block_scale)
        if old != reload_output(table[1], order, symbol, block_scale):
            return symbol


def case_reload_sweep(rng):
    beats = []
    for order, first_point, count, flips in RELOAD_PLAN:
        block_scale = 12
        points = cons.qam_points(order, False)
        labels = [label for _, _, label in points]

        # From reset one load leaves set 1 active. Later set 1 is active already, so two loads
        # fill both sets and keep it so.
        for _ in range(2 if beats else 1):
            beats += load_beats(order, False, scale=block_scale)

        for reload in range(RELOAD_GAPS):
            flip = flips[reload % len(flips)]
            old_table = [table_word(x_i, x_q, label) for (x_i, x_q, _), label in zip(points, labels)]
            new_labels = [label ^ flip if first_point <= index < first_point + count else label
                          for index, label in enumerate(labels)]
            new_table = [table_word(x_i, x_q, label) for (x_i, x_q, _), label in zip(points, new_labels)]

            # the symbol ahead must notice the first word alone
            first_only = list(old_table)
            first_only[first_point] = new_table[first_point]
            ahead = sensitive_symbol(rng, points, (old_table, first_only), [first_point], order, block_scale)
            behind = sensitive_symbol(rng, points, (old_table, new_table),
                                      list(range(first_point, first_point + count)), order, block_scale)

            beats += [config_beat(REG_TABLE_PTR, first_point)]
            beats += block_beats([ahead], False)
            beats += commit()
            beats += [table_beat(word) for word in new_table[first_point:first_point + count]]
            beats += commit()
            beats += block_beats([behind], False)
            labels = new_labels
    return beats


def case_errors(rng):
    beats = []

    # Cells before the first commit are dropped without an error
    beats += block_beats(mixed_symbols(rng, QPSK, False, 5), False)
    beats += load_beats(QAM16, False, scale=11)
    beats += block_beats(mixed_symbols(rng, QAM16, False, 4), False)

    # Configuration inside a block: dropped, framing error
    symbols = mixed_symbols(rng, QAM16, False, 6)
    block = block_beats(symbols, False)
    block.insert(2, config_beat(REG_SCALE, 3))
    block.insert(4, table_beat(table_word(5, 5, 0)))
    block.insert(5, config_beat(REG_COMMIT, 0))
    beats += block

    # Reserved packet type and registers, illegal modes
    beats += [(TYPE_RESERVED, 0x12345678)]
    beats += [config_beat(address, 0x1234) for address in range(5, 16)]
    beats += [config_beat(REG_MODE, 6), config_beat(REG_MODE, 7),
              config_beat(REG_MODE, NUC1024 | 8), config_beat(REG_MODE, NUC4096 | 8)]
    beats += block_beats(mixed_symbols(rng, QAM16, False, 4), False)

    # Cells outside a block, a start inside a block, a PLP mismatch
    beats += [cell_beat(100, -100, 200), cell_beat(5, 5, 5, end=True)]
    symbols = mixed_symbols(rng, QAM16, False, 6)
    block = block_beats(symbols, False, plp=3)
    tuser, tdata = block[2]
    block[2] = (tuser | 4, tdata)
    tuser, tdata = block[4]
    block[4] = ((tuser & 0x0F) | (7 << 4), tdata)
    beats += block
    beats += [(TYPE_RESERVED | 4, 0)]

    # Rotated NUC is refused, so the next block stays unrotated 64-QAM
    beats += load_beats(QAM64, False, commit=False)
    beats += [config_beat(REG_MODE, NUC1024 | 8)]
    beats += commit()
    beats += block_beats(mixed_symbols(rng, QAM64, False, 5), False)

    # A table word after the last commit leaves the reload pending
    beats += [config_beat(REG_TABLE_PTR, 9), table_beat(table_word(-7, 7, 0x55))]
    beats += block_beats(mixed_symbols(rng, QAM64, False, 3), False)
    return beats


# Points where t_I (first three) or t_Q (last three) is -1 modulo 2^15 with A = 621 and
# B = 17, so t + 1 moves the half-column or half-row estimate and an LLR at CSI 128, scale 9
NUC_ODD_COEFFICIENTS = (621, 17)
NUC_CARRY_SYMBOLS = [(986, 605), (-241, -834), (1385, -1450), (236, 1471), (-857, 1454), (124, -1263)]


def case_nuc_axes(rng):
    beats = load_beats(NUC1024, False, scale=12)
    for csi in (0, 255):
        for block_scale in (12, 9):
            beats += scale(block_scale)
            symbols = []
            for sweep in range(-2048, 2048, 32):
                symbols.append((0, sweep, csi))
                symbols.append((sweep, 0, csi))
            beats += block_beats(symbols, False)
    symbols = [(0, 0, 255), (1, -1, 255), (-1, 1, 255), (-2048, 0, 255), (0, 2047, 255), (0, 0, 0)]
    symbols += mixed_symbols(rng, NUC1024, False, 40)
    beats += block_beats(symbols, False)

    # Odd coefficients, so that t can end in 15 ones. With A = 620 and B = 16 it is
    # always even, and a carry of 1 into t_I or t_Q would never move an estimate.
    beats += [config_beat(REG_MODE, NUC1024), config_beat(REG_COEF, coef_data(*NUC_ODD_COEFFICIENTS)),
              config_beat(REG_TABLE_PTR, 0)]
    beats += [table_beat(table_word(*point)) for point in cons.table_points(NUC1024, False)]
    beats += commit() + scale(9)
    beats += block_beats([(y_i, y_q, 128) for y_i, y_q in NUC_CARRY_SYMBOLS], False)
    return beats


def case_strips(rng):
    beats = load_beats(QAM256, True, scale=11)
    points = cons.qam_points(QAM256, True)
    for csi, block_scale in ((255, 12), (64, 9)):
        beats += scale(block_scale)
        beats += block_beats([(x_i, x_q, csi) for x_i, x_q, _ in points], True)
    for block in range(6):
        csi = rng.randrange(256)
        symbols = [noisy_point(rng, points, rng.choice((20, 80, 250))) + (csi,) for _ in range(50)]
        beats += scale(rng.choice((8, 10, 12)))
        beats += block_beats(symbols, True)
    return beats


# Cell n weights the I of symbol n and the Q of symbol n - 1, and cell 0 the Q of the
# block's last symbol, so a run of cell CSI values gives the pairs (csi[n], csi[n + 1]).
def weighted_symbols(rng, points, csi_run, first=None):
    symbols = []
    for index, csi in enumerate(csi_run):
        kind = index % 6
        if kind == 0:
            y_i, y_q, _ = rng.choice(points)
        elif kind in (1, 2):
            y_i, y_q = noisy_point(rng, points, rng.choice((20, 80, 250)))
        elif kind == 3:
            y_i, y_q = rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)
        elif kind == 4:
            y_i, y_q = (0, rng.randrange(-2048, 2048)) if rng.random() < 0.5 else (rng.randrange(-2048, 2048), 0)
        else:
            y_i, y_q = rng.choice(((-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048), (0, 0)))
        symbols.append((y_i, y_q, csi))
    if first is not None:
        symbols[0] = first + (csi_run[0],)
    return symbols


# Symbols whose LLRs change when one bit of a line slope, of its divisor or of a line base
# is wrong, found by a search over random points. Small weights keep the divisors small,
# so their low bits count. (y_I, y_Q, c_I, c_Q, scale)
LINE_EDGE_SYMBOLS = [
    (-429, -1429, 3, 1, 4), (720, 817, 1, 15, 4), (-213, 1640, 2, 17, 8), (-1901, -2036, 15, 2, 8),
    (-700, 617, 2, 7, 4), (-707, 479, 13, 5, 6), (786, -657, 3, 8, 4), (-405, 1187, 1, 18, 4),
    (570, 1524, 3, 1, 2), (1462, -460, 17, 1, 4), (830, 823, 19, 19, 6), (-1612, -652, 103, 6, 10),
    (1044, -1367, 18, 3, 6), (-871, 1599, 3, 22, 8), (-1616, 1423, 22, 17, 10), (1043, -817, 1, 4, 6),
    (549, 34, 1, 5, 4), (432, -1626, 2, 17, 6), (-935, 827, 82, 81, 4), (-957, -649, 1, 12, 8),
    (-837, 1050, 4, 17, 0), (672, -179, 9, 1, 4), (117, -103, 8, 2, 8), (-213, 1640, 10, 1, 4),
    (748, 377, 4, 2, 6), (214, -989, 2, 30, 10), (-282, 974, 53, 51, 10), (268, -755, 217, 231, 14),
    (748, 377, 0, 2, 0), (-41, -1105, 57, 201, 12), (-1208, -76, 78, 152, 14),
]


# Symbols whose LLRs change when t_I = 297 y_I + 19 y_Q is off by one. In the first three
# t_I is -1 modulo 2^16 and the weights are equal, so every row takes the neighbouring
# column. In the others t_I is -1 modulo 2^8, and P gaining one moves a line for these weights.
POSITION_EDGE_SYMBOLS = [
    (-1637, 1444, 40, 40, 4), (-84, 1313, 40, 40, 4), (-276, 865, 40, 40, 4),
    (742, -941, 4, 1, 0), (1530, -553, 5, 14, 2), (1560, -227, 57, 255, 6), (-905, 336, 11, 12, 4),
]


def case_weighted(rng):
    points = cons.qam_points(QAM256, True)
    beats = load_beats(QAM256, True, scale=12)

    # Sent levels (1, 15) with Q erased, where the unweighted strips miss the nearest point
    sent_i = points[16 * 15 + 8][0]
    review = (sent_i, 0)

    # Runs of one component erased, both erased, 255 against 1 and 200 against 0
    runs = [
        (14, [255, 0] * 12),
        (13, [200, 0, 0] * 8),
        (14, [255, 1] * 12),
        (11, [0, 255, 255, 0, 0, 1, 1, 200] * 3),
    ]
    for block_scale, csi_run in runs:
        beats += scale(block_scale)
        beats += block_beats(weighted_symbols(rng, points, csi_run, first=review), True)

    # Midpoints between neighbouring columns and between neighbouring rows. One bit's two
    # minima then come from neighbouring lines, so its LLR moves with the point either line picks.
    chain = [255, 0, 255, 16, 0, 200, 64, 255, 1, 128, 0, 0, 40, 255, 230, 1]
    symbols = []
    for line in range(15):
        other = (7 * line + 3) % 16
        for first, second in ((16 * other + line, 16 * other + line + 1),
                              (16 * line + other, 16 * (line + 1) + other)):
            y_i = (points[first][0] + points[second][0]) // 2 + rng.randrange(-8, 9)
            y_q = (points[first][1] + points[second][1]) // 2 + rng.randrange(-8, 9)
            symbols.append((y_i, y_q, chain[len(symbols) % len(chain)]))
    for block_scale, half in ((13, symbols[:15]), (9, symbols[15:])):
        beats += scale(block_scale)
        beats += block_beats(half, True)

    # Random weights, one in three erased or at full scale
    for block_scale in (12, 8):
        csi_run = [rng.choice((0, 1, 255, rng.randrange(256), rng.randrange(256), rng.randrange(256)))
                   for _ in range(24)]
        beats += scale(block_scale)
        beats += block_beats(weighted_symbols(rng, points, csi_run), True)

    # Block ends: the last symbol takes its Q and CSI_Q from the first cell
    endings = [
        [0, 37, 180, 90, 255],
        [255, 64, 9, 0],
        [0, 255, 0],
        [255, 1],
        [1, 255],
        [0],
        [255],
    ]
    for csi_run in endings:
        symbols = weighted_symbols(rng, points, csi_run)
        symbols[-1] = review + (csi_run[-1],)
        beats += scale(12)
        beats += block_beats(symbols, True)
    for csi_run in endings[:3]:
        symbols = weighted_symbols(rng, points, csi_run)
        beats += scale(9)
        beats += block_beats(symbols, True)

    # Two-cell blocks give the listed symbol its weights and the second symbol the same
    # point with the weights swapped
    for y_i, y_q, c_i, c_q, block_scale in LINE_EDGE_SYMBOLS + POSITION_EDGE_SYMBOLS:
        beats += scale(block_scale)
        beats += block_beats([(y_i, y_q, c_i), (y_i, y_q, c_q)], True)
    return beats


def case_rotated_workload(rng):
    beats = load_beats(QAM256, True, scale=10)
    points = cons.qam_points(QAM256, True)
    for _ in range(3):
        csi_run = [rng.choice((0, 255)) if rng.random() < 0.1 else rng.randrange(16, 256) for _ in range(40)]
        symbols = [noisy_point(rng, points, 60) + (csi,) for csi in csi_run]
        beats += block_beats(symbols, True)
    return beats


def case_workload(rng):
    beats = load_beats(QAM64, False, scale=15)
    points = cons.qam_points(QAM64, False)
    symbols = [noisy_point(rng, points, 50) + (rng.randrange(64, 256),) for _ in range(400)]
    beats += block_beats(symbols, False)
    return beats


CASES = [
    ("modes", case_modes, 1),
    ("qdelay", case_qdelay, 2),
    ("config_order", case_config_order, 3),
    ("commit_inflight", case_commit_inflight, 4),
    ("reload_sweep", case_reload_sweep, 11),
    ("errors", case_errors, 5),
    ("nuc_axes", case_nuc_axes, 6),
    ("strips", case_strips, 7),
    ("workload", case_workload, 8),
    ("weighted", case_weighted, 9),
    ("rotated_workload", case_rotated_workload, 10),
]


# FILES
def write_case(directory, name, beats):
    outputs, status = model.run_stream(beats)
    with open(os.path.join(directory, name + ".in.hex"), "w") as handle:
        for tuser, tdata in beats:
            handle.write(f"{tuser:02x}{tdata:08x}\n")
    with open(os.path.join(directory, name + ".out.hex"), "w") as handle:
        for tuser, tdata in outputs:
            handle.write(f"{(tuser << 72) | tdata:020x}\n")
    with open(os.path.join(directory, name + ".meta.hex"), "w") as handle:
        handle.write(f"{len(beats):08x}\n{len(outputs):08x}\n{status:08x}\n")
    cycles = sum(CYCLES_PER_SYMBOL[tuser & 0xF] for tuser, _ in outputs)
    return len(outputs), status, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASE_DIR)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    too_long = []
    for name, builder, seed in CASES:
        beats = builder(random.Random(seed))
        outputs, status, cycles = write_case(arguments.out, name, beats)
        print(f"{name:16s} {len(beats):6d} input beats {outputs:6d} output beats  "
              f"status {status:04b}  about {max(cycles, len(beats))} cycles")
        if max(cycles, len(beats)) > CYCLE_LIMIT:
            too_long.append(name)
    if too_long:
        print(f"cases over {CYCLE_LIMIT} cycles: {', '.join(too_long)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
