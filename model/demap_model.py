import sys

from constellations import (NUC1024, NUC4096, QAM256, REG_COEF, REG_COMMIT, REG_MODE,
                            REG_SCALE, REG_TABLE_PTR, TYPE_CELL, TYPE_CONFIG, TYPE_TABLE)

NBITS = {0: 2, 1: 4, 2: 6, 3: 8, 4: 10, 5: 12}
DIST_MAX = 4194303
LLR_MAX = 31
P_MAX = 2047

STATUS_LOCK = 0
STATUS_CONFIG_ERROR = 1
STATUS_FRAMING_ERROR = 2
STATUS_RELOAD_PENDING = 3


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def negate12(value):
    return signed(-value, 12)


def mode_is_legal(code, rotated):
    if code > 5:
        return False
    return not (rotated and code >= NUC1024)


# INPUT SIDE
class InputSide:
    """Framing, packet decode, the input's own rotation copy and Q-delay pairing."""

    def __init__(self):
        self.block_open = False
        self.block_plp = 0
        self.block_rotated = False
        self.rotated_next = False
        self.rotated_active = False
        self.first_cell = None
        self.held_cell = None
        self.config_error = False
        self.framing_error = False

    def snoop_config(self, tdata):
        address = tdata >> 28
        if address == REG_MODE:
            code = tdata & 7
            rotated = bool((tdata >> 3) & 1)
            if mode_is_legal(code, rotated):
                self.rotated_next = rotated
        elif address == REG_COMMIT:
            self.rotated_active = self.rotated_next

    def accept(self, tuser, tdata):
        """Cell buffer words produced by one input beat, in order."""
        packet_type = tuser & 3
        if packet_type == 3:
            self.config_error = True
            return []
        if packet_type != TYPE_CELL:
            if self.block_open:
                self.framing_error = True
                return []
            if packet_type == TYPE_CONFIG:
                self.snoop_config(tdata)
            return [config_word(tuser, tdata)]
        return self.accept_cell(tuser, tdata)

    def accept_cell(self, tuser, tdata):
        start = bool((tuser >> 2) & 1)
        end = bool((tuser >> 3) & 1)
        plp = (tuser >> 4) & 0xF
        cell = (signed(tdata, 12), signed(tdata >> 12, 12), (tdata >> 24) & 0xFF)

        # Framing
        if not self.block_open:
            if not start:
                self.framing_error = True
                return []
            self.block_open = True
            self.block_plp = plp
            self.block_rotated = self.rotated_active
            self.first_cell = cell
            self.held_cell = None
            opens_block = True
        else:
            if start:
                self.framing_error = True
            if plp != self.block_plp:
                self.framing_error = True
            opens_block = False
        if end:
            self.block_open = False

        # Pairing
        if not self.block_rotated:
            return [symbol_word(cell, cell, opens_block, end)]
        words = []
        if self.held_cell is not None:
            words.append(symbol_word(self.held_cell[0], cell, self.held_cell[1], False))
        if end:
            words.append(symbol_word(cell, self.first_cell, opens_block, True))
            self.held_cell = None
        else:
            self.held_cell = (cell, opens_block)
        return words


def symbol_word(cell_i, cell_q, start, end):
    y_i, _, csi_i = cell_i
    _, y_q, csi_q = cell_q
    return ((y_i & 0xFFF) | (csi_i << 12) | ((y_q & 0xFFF) << 20) | (csi_q << 32)
            | (int(start) << 41) | (int(end) << 42))


def config_word(tuser, tdata):
    return tdata | (tuser << 32) | (1 << 40)


# READ SIDE CONFIGURATION
class Config:
    """Registers and point-table sets as applied on the cell buffer's read side."""

    def __init__(self):
        self.mode_next = (0, False)
        self.coef_next = (0, 0)
        self.scale = 0
        self.pointer = 0
        self.active_set = 0
        self.mode = (0, False)
        self.coef = (0, 0)
        self.lock = False
        self.reload_pending = False
        self.config_error = False
        self.table = [[0] * 256 for _ in range(2)]

    def write_register(self, tdata):
        address = tdata >> 28
        if address == REG_MODE:
            code = tdata & 7
            rotated = bool((tdata >> 3) & 1)
            if mode_is_legal(code, rotated):
                self.mode_next = (code, rotated)
            else:
                self.config_error = True
        elif address == REG_COEF:
            self.coef_next = (signed(tdata, 12), signed(tdata >> 12, 12))
        elif address == REG_SCALE:
            self.scale = tdata & 0xF
        elif address == REG_TABLE_PTR:
            self.pointer = tdata & 0xFF
        elif address == REG_COMMIT:
            self.active_set ^= 1
            self.mode = self.mode_next
            self.coef = self.coef_next
            self.lock = True
            self.reload_pending = False
        else:
            self.config_error = True

    def write_table(self, tdata):
        self.table[self.active_set ^ 1][self.pointer] = tdata
        self.pointer = (self.pointer + 1) & 0xFF
        self.reload_pending = True

    def apply(self, word):
        """Applies one buffer word and returns the symbol context to demap, or None."""
        if (word >> 40) & 1:
            tuser = (word >> 32) & 0xFF
            tdata = word & 0xFFFFFFFF
            if tuser & 3 == TYPE_CONFIG:
                self.write_register(tdata)
            elif tuser & 3 == TYPE_TABLE:
                self.write_table(tdata)
            return None
        if not self.lock:
            return None
        code, rotated = self.mode
        return {
            "y_i": signed(word, 12),
            "c_i": (word >> 12) & 0xFF,
            "y_q": signed(word >> 20, 12),
            "c_q": (word >> 32) & 0xFF,
            "block_end": bool((word >> 42) & 1),
            "mode": code,
            "rotated": rotated,
            "coef_a": self.coef[0],
            "coef_b": self.coef[1],
            "scale": self.scale,
            "set": self.active_set,
            "table": self.table[self.active_set],
        }


# SEARCH RULES
# A read is (words, flag, valid): words[b] is bank b's word address within the
# set, flag applies to all its candidates, valid[slot][b] marks valid points.
ALL_VALID = [[True] * 4, [True] * 4]


def full_reads(points):
    reads = []
    for read in range((points + 7) // 8):
        valid = [[8 * read + 4 * slot + bank < points for bank in range(4)] for slot in range(2)]
        reads.append(([read] * 4, "plain", valid))
    return reads


def strip_window(y_i, y_q, coef_a, coef_b):
    """Unweighted nearest grid point, kept for the search proof's bad input."""
    t_i = coef_a * y_i + coef_b * y_q
    t_q = coef_a * y_q - coef_b * y_i
    column = min(max((t_i >> 16) + 8, 0), 15)
    row = min(max((t_q >> 16) + 8, 0), 15)
    return column, row


# The line slopes assume tan(alpha) = 1/16, the rotation of 256-QAM. Slopes carry
# SLOPE_FRACTION bits, grid positions POSITION_FRACTION bits.
SLOPE_FRACTION = 12
POSITION_FRACTION = 8


def strip_slopes(c_i, c_q):
    """Row and column slopes of the weighted line minima, truncated toward zero."""
    weight_i = c_i * c_i
    weight_q = c_q * c_q
    numerator = 16 * (weight_q - weight_i)

    def quotient(denominator):
        if denominator == 0:
            return 0
        magnitude = (abs(numerator) << SLOPE_FRACTION) // denominator
        return -magnitude if numerator < 0 else magnitude

    return quotient(256 * weight_i + weight_q), quotient(weight_i + 256 * weight_q)


def strip_positions(y_i, y_q, coef_a, coef_b):
    """Inverse-rotated point in grid steps with POSITION_FRACTION fraction bits."""
    t_i = coef_a * y_i + coef_b * y_q
    t_q = coef_a * y_q - coef_b * y_i
    shift = 16 - POSITION_FRACTION
    return t_i >> shift, t_q >> shift


def strip_lines(y_i, y_q, c_i, c_q, coef_a, coef_b):
    """Nearest column in each row (columns[v]) and nearest row in each column (rows[u])."""
    slope_row, slope_column = strip_slopes(c_i, c_q)
    position_i, position_q = strip_positions(y_i, y_q, coef_a, coef_b)
    one = 1 << POSITION_FRACTION
    shift = SLOPE_FRACTION + POSITION_FRACTION
    row_base = ((position_i + 8 * one) << SLOPE_FRACTION) + slope_row * (position_q + 15 * one // 2)
    column_base = ((position_q + 8 * one) << SLOPE_FRACTION) + slope_column * (position_i + 15 * one // 2)
    columns = [min(max((row_base - v * one * slope_row) >> shift, 0), 15) for v in range(16)]
    rows = [min(max((column_base - u * one * slope_column) >> shift, 0), 15) for u in range(16)]
    return columns, rows


def strip_reads(context):
    """Reads 0 to 3 take the row nearest each column, reads 4 to 7 the column nearest each row."""
    columns, rows = strip_lines(context["y_i"], context["y_q"], context["c_i"], context["c_q"],
                                context["coef_a"], context["coef_b"])
    reads = []
    for read in range(4):
        words = [2 * rows[4 * read + bank] + (read >> 1) for bank in range(4)]
        reads.append((words, "plain", ALL_VALID))
    for read in range(4):
        words = [2 * (15 - columns[4 * read + bank]) + (read >> 1) for bank in range(4)]
        reads.append((words, "turn", ALL_VALID))
    return reads


def fold(y):
    return (1, min(-y, 2047)) if y < 0 else (0, y)


def nuc_window(y_i, y_q, coef_a, coef_b):
    """Fold, then column and row estimates in half-level steps."""
    sign_i, a_i = fold(y_i)
    sign_q, a_q = fold(y_q)
    t_i = coef_a * a_i + coef_b * a_q
    t_q = coef_a * a_q + coef_b * a_i
    half_column = min(max(t_i >> 15, 0), 31)
    half_row = min(max(t_q >> 15, 0), 31)
    return sign_i, sign_q, half_column, half_row


def nuc_reads(y_i, y_q, coef_a, coef_b):
    _, _, half_column, half_row = nuc_window(y_i, y_q, coef_a, coef_b)
    column = half_column >> 1
    row = half_row >> 1
    row_pair = row >> 1
    first_group = column >> 3
    first_row_group = row >> 3
    strip_column = min(max((half_column - 1) >> 1, 0), 14)
    reads = []

    # Row strip
    for group in range(first_group, first_group + 3):
        reads.append(([4 * row_pair + group] * 4, "plain", ALL_VALID))

    # Columns 0 and 1 at rows row - 1 to row + 1, mirrored across the Q axis
    mirror_pair = min(max((row - 1) >> 1, 0), 6)
    reads.append(([4 * (mirror_pair + ((mirror_pair ^ (bank >> 1)) & 1)) for bank in range(4)],
                  "mirror_i", ALL_VALID))

    # Column strip: the two columns nearest the estimate
    def column_words(row_group):
        words = []
        for bank in range(4):
            bank_column = strip_column + ((strip_column ^ bank) & 1)
            words.append(8 * row_group + 4 * (((bank ^ bank_column) >> 1) & 1) + (bank_column >> 2))
        return words

    for row_group in range(first_row_group, first_row_group + 3):
        reads.append((column_words(row_group), "plain", ALL_VALID))

    # Rows 0 and 1 at columns column - 1 to column + 1, mirrored across the I axis
    mirror_column = min(max(column - 1, 0), 12)
    reads.append(([(mirror_column + ((bank - mirror_column) & 3)) >> 2 for bank in range(4)],
                  "mirror_q", ALL_VALID))
    return reads


def symbol_reads(context):
    code = context["mode"]
    if code == QAM256 and context["rotated"]:
        return strip_reads(context)
    if code == QAM256:
        return full_reads(16)
    if code == NUC1024:
        return nuc_reads(context["y_i"], context["y_q"], context["coef_a"], context["coef_b"])
    if code == NUC4096:
        return full_reads(64)
    return full_reads(4 << (2 * code))


def is_separable(context):
    return context["mode"] == NUC4096 or (context["mode"] == QAM256 and not context["rotated"])


# LANE FEED (MIRROR, TURN, EXTENDED LABEL)
def turned_label(label):
    swapped = 0
    for pair in range(4):
        swapped |= ((label >> (2 * pair)) & 1) << (2 * pair + 1)
        swapped |= ((label >> (2 * pair + 1)) & 1) << (2 * pair)
    return swapped ^ 1


def separable_label(level_label, levels_bits):
    label = 0
    for j in range(levels_bits):
        bit = (level_label >> j) & 1
        label |= bit << (2 * j)
        label |= bit << (2 * j + 1)
    return label


def feed_candidate(context, word, flag):
    x_i = signed(word, 12)
    x_q = signed(word >> 12, 12)
    label = (word >> 24) & 0xFF
    code = context["mode"]
    if flag == "turn":
        return negate12(x_q), x_i, turned_label(label)
    if code == NUC1024:
        sign_i = int(context["y_i"] < 0) ^ int(flag == "mirror_i")
        sign_q = int(context["y_q"] < 0) ^ int(flag == "mirror_q")
        x_i = negate12(x_i) if sign_i else x_i
        x_q = negate12(x_q) if sign_q else x_q
        return x_i, x_q, label | (sign_i << 8) | (sign_q << 9)
    if code == NUC4096:
        return x_i, x_q, separable_label(label, 6)
    if code == QAM256 and not context["rotated"]:
        return x_i, x_q, separable_label(label, 4)
    return x_i, x_q, label


def symbol_candidates(context):
    """Candidates in issue order: read, then slot, then lane (= bank)."""
    table = context["table"]
    candidates = []
    for words, flag, valid in symbol_reads(context):
        for slot in range(2):
            for bank in range(4):
                index = 8 * words[bank] + 4 * slot + bank
                candidate = feed_candidate(context, table[index], flag)
                candidates.append(candidate + (valid[slot][bank],))
    return candidates


# LANE ARITHMETIC
def weighted_square(y, x, csi):
    error = y - x
    product = (csi * error) >> 7
    product = min(max(product, -P_MAX), P_MAX)
    return product * product


def lane_distances(y_i, y_q, c_i, c_q, x_i, x_q):
    square_i = weighted_square(y_i, x_i, c_i)
    square_q = weighted_square(y_q, x_q, c_q)
    return square_i, square_q, min(square_i + square_q, DIST_MAX)


# MINIMA AND LLR
def bit_minima(context, candidates):
    minima = [[None, None] for _ in range(12)]
    separable = is_separable(context)
    for x_i, x_q, label, valid in candidates:
        if not valid:
            continue
        square_i, square_q, distance = lane_distances(
            context["y_i"], context["y_q"], context["c_i"], context["c_q"], x_i, x_q)
        for bit in range(12):
            value = (label >> bit) & 1
            if separable:
                candidate_distance = square_q if bit & 1 else square_i
            else:
                candidate_distance = distance
            current = minima[bit][value]
            if current is None or candidate_distance < current:
                minima[bit][value] = candidate_distance
    return minima


def scaled_llr(minimum_zero, minimum_one, scale):
    if minimum_zero is None and minimum_one is None:
        return 0
    if minimum_one is None:
        return LLR_MAX
    if minimum_zero is None:
        return -LLR_MAX
    difference = minimum_one - minimum_zero
    rounding = (1 << (scale - 1)) if scale > 0 else 0
    result = (difference + rounding) >> scale
    return min(max(result, -LLR_MAX), LLR_MAX)


def symbol_llrs(context, minima):
    count = NBITS[context["mode"]]
    return [scaled_llr(minima[bit][0], minima[bit][1], context["scale"]) for bit in range(count)]


def pack_output(context, llrs):
    tdata = 0
    for bit, llr in enumerate(llrs):
        tdata |= (llr & 0x3F) << (6 * bit)
    tuser = len(llrs) | (int(context["block_end"]) << 4)
    return tuser, tdata


def demap_symbol(context):
    minima = bit_minima(context, symbol_candidates(context))
    return pack_output(context, symbol_llrs(context, minima))


# WHOLE BLOCK
def run_stream(beats):
    """Input beats (tuser, tdata) to output beats (tuser, tdata) and own status bits."""
    input_side = InputSide()
    config = Config()
    outputs = []
    for tuser, tdata in beats:
        for word in input_side.accept(tuser, tdata):
            context = config.apply(word)
            if context is not None:
                outputs.append(demap_symbol(context))
    status = (int(config.lock) << STATUS_LOCK
              | int(config.config_error or input_side.config_error) << STATUS_CONFIG_ERROR
              | int(input_side.framing_error) << STATUS_FRAMING_ERROR
              | int(config.reload_pending) << STATUS_RELOAD_PENDING)
    return outputs, status


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def main(arguments):
    if len(arguments) != 2:
        print("usage: demap_model.py CASE_PREFIX  (reads CASE_PREFIX.in.hex, prints output beats)")
        return 2
    prefix = arguments[1]
    meta = read_hex(prefix + ".meta.hex")
    words = read_hex(prefix + ".in.hex")[:meta[0]]
    beats = [(word >> 32, word & 0xFFFFFFFF) for word in words]
    outputs, status = run_stream(beats)
    for tuser, tdata in outputs:
        print(f"{tuser:05b} {tdata:018x}")
    print(f"status {status:04b}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
