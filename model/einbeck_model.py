PIXELS = 720
PAIRS = 360
LINE_BYTES = 1440
BLOCKS = 90
CLASSES = 8
VX_LIMIT = 64
VY_LIMIT = 8


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate(vector):
    vx, vy = vector
    return clamp(vx, -VX_LIMIT, VX_LIMIT), clamp(vy, -VY_LIMIT, VY_LIMIT)


# WEIGHT TABLE

def reset_weights(candidates):
    table = []
    for c in range(CLASSES):
        kinds = [8 - c, 2, 2, 1 + c, 1, 1, c // 2, c // 2][: candidates // 2]
        table.append(kinds + kinds)
    return table


def weight_registers(table, candidates):
    registers = {}
    for c in range(CLASSES):
        for j in range((candidates + 3) // 4):
            value = 0
            for i, weight in enumerate(table[c][4 * j : 4 * j + 4]):
                value |= weight << (4 * i)
            registers[0x10 + 4 * c + j] = value
    return registers


# WEIGHT CLASS

def inconsistency(vectors):
    rows = len(vectors)
    result = []
    for k in range(rows):
        row = []
        for b in range(BLOCKS):
            vx, vy = vectors[k][b]
            total = 0
            for dk in (-1, 0, 1):
                for db in (-1, 0, 1):
                    if 0 <= k + dk < rows and 0 <= b + db < BLOCKS:
                        other_x, other_y = vectors[k + dk][b + db]
                        total += abs(vx - other_x) + abs(vy - other_y)
            row.append(total)
        result.append(row)
    return result


def weight_classes(vectors, weight_shift):
    return [[min(CLASSES - 1, d >> weight_shift) for d in row] for row in inconsistency(vectors)]


# CANDIDATES

def candidate_positions(x, y, vector, sign, lines, count):
    vx, vy = vector
    last = lines - 1
    centre = clamp(y + sign * vy, 0, last)
    above = clamp(y + sign * vy - 1, 0, last)
    below = clamp(y + sign * vy + 1, 0, last)
    shifted = clamp(x + sign * vx, 0, PIXELS - 1)
    shifted_pair = shifted // 2
    pair = x // 2

    positions = [
        (centre, shifted, shifted_pair),
        (above, shifted, shifted_pair),
        (below, shifted, shifted_pair),
        (y, x, pair),
        (centre, clamp(shifted - 1, 0, PIXELS - 1), clamp(shifted_pair - 1, 0, PAIRS - 1)),
        (centre, clamp(shifted + 1, 0, PIXELS - 1), clamp(shifted_pair + 1, 0, PAIRS - 1)),
        (y, clamp(x - 1, 0, PIXELS - 1), clamp(pair - 1, 0, PAIRS - 1)),
        (y, clamp(x + 1, 0, PIXELS - 1), clamp(pair + 1, 0, PAIRS - 1)),
    ]
    return positions[:count]


def candidate_banks(y, vector, lines):
    banks = []
    for field, sign in ((0, -1), (1, 1)):
        for line, _, _ in candidate_positions(0, y, saturate(vector), sign, lines, 4):
            banks.append(4 * field + line % 4)
    return banks


# WEIGHTED MEDIAN

def weighted_median(values, weights):
    total = sum(weights)
    running = 0
    for value, weight in sorted(zip(values, weights)):
        running += weight
        if 2 * running >= total:
            return value


# OUTPUT FIELDS

def interpolate_line(prev_field, next_field, vectors, classes, table, y, candidates):
    lines = len(prev_field)
    count = candidates // 2
    vector_row = vectors[y // 4]
    class_row = classes[y // 4]
    line = bytearray(LINE_BYTES)

    for x in range(PIXELS):
        vector = vector_row[x // 8]
        weights = table[class_row[x // 8]]
        chroma_offset = 0 if x % 2 == 0 else 2
        luma = []
        chroma = []
        for field, sign in ((prev_field, -1), (next_field, 1)):
            for row, pixel, pair in candidate_positions(x, y, vector, sign, lines, count):
                luma.append(field[row][2 * pixel + 1])
                chroma.append(field[row][4 * pair + chroma_offset])
        line[2 * x] = weighted_median(chroma, weights)
        line[2 * x + 1] = weighted_median(luma, weights)

    return bytes(line)


def interpolate_field(prev_field, next_field, vectors, table, weight_shift, candidates):
    lines = len(prev_field)
    if len(next_field) != lines or len(vectors) != lines // 4:
        raise ValueError("fields and vector rows do not match FIELD_LINES")
    if candidates % 2 or not 8 <= candidates <= 16:
        raise ValueError(f"CANDIDATES {candidates} is not an even number from 8 to 16")

    saturated = [[saturate(vector) for vector in row] for row in vectors]
    classes = weight_classes(saturated, weight_shift)
    return [interpolate_line(prev_field, next_field, saturated, classes, table, y, candidates) for y in range(lines)]


def original_field(prev_field, next_field, show_next):
    return list(next_field if show_next else prev_field)


def output_field(prev_field, next_field, vectors, interp, show_next, table, weight_shift, candidates):
    if interp:
        return interpolate_field(prev_field, next_field, vectors, table, weight_shift, candidates)
    return original_field(prev_field, next_field, show_next)
