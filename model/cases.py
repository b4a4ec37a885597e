# Chinook-NCS test cases

import random

from chinook_model import (NOZZLES, PHASES, REG_GAIN, REG_LIMIT, REG_MODE, REG_OFFSETS, REG_STAGGER,
                           ROW_NOZZLES, drops_to_payload, encode_offsets, encode_stagger, entries_to_map,
                           make_entry)

FULL_LINE = [0xFFFF] * 1024


def stagger_writes(table):
    return [(REG_STAGGER + q, value) for q, value in enumerate(encode_stagger(table))]


def limit_writes(limits):
    return [(REG_LIMIT + p, value) for p, value in enumerate(limits)]


# random nozzle maps
def weights(rng):
    pick = rng.random()
    if pick < 0.15:
        return 0, 0
    if pick < 0.35:
        return rng.randrange(9, 16), rng.randrange(9, 16)
    if pick < 0.5:
        return 8, 8
    if pick < 0.6:
        left = rng.randrange(1, 16)
        return left, 16 - left
    return rng.randrange(16), rng.randrange(16)


def random_map(rng, missing, weak):
    entries = []
    for _ in range(NOZZLES):
        draw = rng.random()
        if draw < missing:
            left, right = weights(rng)
            entries.append(make_entry(rng.choice((2, 3)), rng.randrange(64), left, right))
        elif draw < missing + weak:
            left, right = weights(rng)
            entries.append(make_entry(1, rng.randrange(64), left, right))
        else:
            entries.append(rng.randrange(1 << 14))
    return entries


# random images, one density level per row stretch
def random_line(rng):
    drops = []
    while len(drops) < NOZZLES:
        length = rng.randrange(16, 400)
        level = rng.random()
        for _ in range(length):
            if rng.random() < level:
                drops.append(rng.choice((1, 2, 3, 3)))
            else:
                drops.append(0)
    return drops_to_payload(drops[:NOZZLES])


def workload_map():
    entries = []
    for n in range(NOZZLES):
        if n % 4 == 0:
            entries.append(make_entry(2 + ((n >> 2) & 1), 0, 8, 8))
        elif n % 4 == 2:
            entries.append(make_entry(1, 32 + ((n >> 2) & 15), 8, 8))
        else:
            entries.append(0)
    return entries


def workload(rng):
    regs = [(REG_MODE, 2), (REG_GAIN, 128), (REG_OFFSETS, encode_offsets([0, 1, 0, 3]))]
    regs += limit_writes([384] * PHASES)
    return [
        {"map": entries_to_map(workload_map()), "regs": regs, "lines": [FULL_LINE] * 4},
        {"map": None, "regs": [(REG_MODE, 2)], "lines": [FULL_LINE] * 4},
    ]


def map_reload(rng):
    first = entries_to_map(random_map(rng, 0.08, 0.12))
    second = entries_to_map(random_map(rng, 0.15, 0.2))
    regs = [(REG_MODE, 2), (REG_OFFSETS, encode_offsets([1, 0, 2, 1]))]
    return [
        {"map": first, "regs": regs, "lines": [random_line(rng) for _ in range(3)]},
        {"map": second, "regs": [(REG_MODE, 2), (REG_GAIN, 171)], "lines": [random_line(rng) for _ in range(3)]},
    ]


# one full row over light drops elsewhere
def row_line(rng, row):
    drops = []
    for n in range(NOZZLES):
        if n // ROW_NOZZLES == row:
            drops.append(3)
        elif rng.random() < 0.1:
            drops.append(rng.choice((1, 2, 3)))
        else:
            drops.append(0)
    return drops_to_payload(drops)


def phase_cap(rng):
    limits = [384, 300, 200, 100, 0, 511, 256, 450, 50, 1, 128, 333, 480, 64, 10, 500]
    regs = [(REG_MODE, 2), (REG_GAIN, 128)] + limit_writes(limits)
    cap_map = entries_to_map(random_map(rng, 0.05, 0.1))

    # Lines with one full row over light drops make the cap bind in the phases with the
    # lower limits, and the full lines at the end bind in every phase under 512. The
    # removals spread along the whole line, so the light rows lose drops as well.
    lines = [row_line(rng, row) for row in (3, 2, 1, 0)] + [FULL_LINE] * 2
    return [{"map": cap_map, "regs": regs, "lines": lines}]


def phase_fit(rng):
    regs = [(REG_MODE, 0), (REG_GAIN, 128), (REG_OFFSETS, 0)]
    regs += stagger_writes(list(range(PHASES))) + limit_writes([300] * PHASES)

    # fill rows 0 and 1 of line A, every row of line B
    line_a = [rng.choice((1, 2, 3)) if n < 2 * ROW_NOZZLES else 0 for n in range(NOZZLES)]
    line_b = [rng.choice((1, 2, 3)) for _ in range(NOZZLES)]
    lines = [drops_to_payload(line_a), drops_to_payload(line_b)]
    return [{"map": entries_to_map([0] * NOZZLES), "regs": regs, "lines": lines}]


# line A fits every limit, line B holds 212 drops a phase too many
def phase_spread(rng):
    regs = [(REG_MODE, 0), (REG_GAIN, 128), (REG_OFFSETS, 0)]
    regs += stagger_writes(list(range(PHASES))) + limit_writes([300] * PHASES)
    line_a = drops_to_payload([rng.choice((1, 2, 3)) if n < 2 * ROW_NOZZLES else 0 for n in range(NOZZLES)])
    line_b = drops_to_payload([rng.choice((1, 2, 3)) for _ in range(NOZZLES)])

    # DR-2 at full density, with the removed density coming back as residual
    table = [0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15]
    regs_full = [(REG_MODE, 2), (REG_GAIN, 128), (REG_OFFSETS, 0)]
    regs_full += stagger_writes(table) + limit_writes([384] * PHASES)
    return [
        {"map": entries_to_map([0] * NOZZLES), "regs": regs, "lines": [line_a, line_b, line_a, line_b]},
        {"map": None, "regs": regs_full, "lines": [FULL_LINE] * 4},
    ]


# nine equal lines, rows 0 to 2 full: T = 384 a position against LIMIT 300 at ticks 0 to 8
def phase_start(rng):
    regs = [(REG_MODE, 0), (REG_GAIN, 128), (REG_OFFSETS, 0)]
    regs += stagger_writes(list(range(PHASES))) + limit_writes([300] * PHASES)
    line = drops_to_payload([3 if n < 3 * ROW_NOZZLES else 0 for n in range(NOZZLES)])
    return [{"map": entries_to_map([0] * NOZZLES), "regs": regs, "lines": [line] * 9}]


def missing_runs_map(rng):
    entries = [rng.randrange(1 << 14) for _ in range(NOZZLES)]
    runs = [
        (0, 100, 1), (0, 300, 2), (0, 500, 3), (0, 700, 4), (0, 1000, 24), (0, 0, 3), (0, 2046, 2),
        (1, 0, 24), (1, 2044, 4), (1, 1023, 1), (1, 1500, 2), (1, 1800, 3),
        (2, 0, 1), (2, 2047, 1), (2, 1024, 24), (2, 400, 4), (2, 405, 1),
        (3, 0, 4), (3, 2024, 24), (3, 600, 1), (3, 602, 2), (3, 900, 3), (3, 1200, 4),
    ]
    weak_next = [(0, 300, 2), (0, 700, 4), (1, 1500, 2), (2, 400, 4), (3, 900, 3), (3, 0, 4)]
    spread = [(8, 8), (16, 0), (0, 16), (4, 4), (12, 12), (0, 0), (15, 15), (3, 13)]
    for index, (row, start, length) in enumerate(runs):
        left, right = spread[index % len(spread)]
        for i in range(length):
            n = row * ROW_NOZZLES + start + i
            entries[n] = make_entry(2 + (i & 1), rng.randrange(64), left, right)
    for row, start, length in weak_next:
        for n in (start - 1, start + length):
            if 0 <= n < ROW_NOZZLES:
                entries[row * ROW_NOZZLES + n] = make_entry(1, rng.randrange(16, 48), rng.randrange(16), rng.randrange(16))
    return entries


def missing_runs(rng):
    regs = [(REG_MODE, 2), (REG_GAIN, 128), (REG_OFFSETS, 0)]
    lines = [random_line(rng), FULL_LINE, random_line(rng)]
    return [{"map": entries_to_map(missing_runs_map(rng)), "regs": regs, "lines": lines}]


def stagger(rng):
    first = list(range(PHASES))
    rng.shuffle(first)
    second = [(5 * i + 3) % PHASES for i in range(PHASES)]
    limits_first = [rng.randrange(100, 512) for _ in range(PHASES)]
    limits_first[3] = 700
    limits_first[9] = 0x8000 | 200
    limits_second = [rng.choice((0, 64, 256, 400, 511, 512, 1023)) for _ in range(PHASES)]
    regs_first = [(REG_MODE, 0), (REG_GAIN, 255)] + stagger_writes(first) + limit_writes(limits_first)
    regs_second = [(REG_MODE, 3), (REG_GAIN, 128)] + stagger_writes(second) + limit_writes(limits_second)
    return [
        {"map": entries_to_map(random_map(rng, 0.06, 0.1)), "regs": regs_first,
         "lines": [FULL_LINE, random_line(rng), FULL_LINE]},
        {"map": None, "regs": regs_second, "lines": [random_line(rng), FULL_LINE, random_line(rng)]},
    ]


def offsets_case(rng):
    regs = [(REG_MODE, 2), (REG_GAIN, 128), (REG_OFFSETS, encode_offsets([0, 0, 1, 3]))]
    regs += limit_writes([rng.choice((300, 400, 512)) for _ in range(PHASES)])
    during = [(REG_OFFSETS, 0), (REG_MODE, 0), (REG_GAIN, 50), (REG_LIMIT + 2, 0)]
    lines = [random_line(rng) for _ in range(5)] + [FULL_LINE]
    rng.shuffle(lines)
    return [{"map": entries_to_map(random_map(rng, 0.1, 0.1)), "regs": regs, "lines": lines, "during": during}]


def first_lines(rng):
    return [
        {"map": entries_to_map(random_map(rng, 0.08, 0.12)),
         "regs": [(REG_MODE, 1), (REG_GAIN, 200), (REG_OFFSETS, encode_offsets([0, 0, 0, 0]))],
         "lines": [random_line(rng) for _ in range(3)]},
        {"map": None,
         "regs": [(REG_MODE, 2), (REG_GAIN, 160), (REG_OFFSETS, encode_offsets([0, 2, 1, 1]))],
         "lines": [random_line(rng) for _ in range(3)]},
    ]


def errors(rng):
    table = [(3 * i + 1) % PHASES for i in range(PHASES)]
    illegal = list(table)
    illegal[5] = illegal[4]
    regs_first = [(REG_MODE, 2), (REG_GAIN, 128), (REG_OFFSETS, encode_offsets([0, 1, 0, 1]))] + stagger_writes(table)
    regs_second = [stagger_writes(illegal)[1], (REG_GAIN, 96), (REG_LIMIT + 5, 200)]
    return [
        {"map": entries_to_map(random_map(rng, 0.08, 0.12)), "regs": regs_first,
         "lines": [random_line(rng) for _ in range(3)], "corrupt": 1},
        {"map": None, "regs": regs_second, "lines": [random_line(rng) for _ in range(3)]},
    ]


def basic(rng):
    return [{"map": entries_to_map(random_map(rng, 0.08, 0.12)), "regs": [(REG_MODE, 2)],
             "lines": [random_line(rng) for _ in range(2)]}]


def all_cases():
    builders = [
        ("workload", workload, 1),
        ("map_reload", map_reload, 2),
        ("phase_cap", phase_cap, 3),
        ("missing_runs", missing_runs, 4),
        ("stagger", stagger, 5),
        ("offsets", offsets_case, 6),
        ("first_lines", first_lines, 7),
        ("errors", errors, 8),
        ("basic", basic, 9),
        ("phase_fit", phase_fit, 10),
        ("phase_spread", phase_spread, 11),
        ("phase_start", phase_start, 12),
    ]
    return [(name, build(random.Random(seed))) for name, build, seed in builders]
