# Line engine unit-bench vectors
#
# Usage: python3 tests/unit/line_engine_vectors.py SEED OUTDIR
# Writes random cases of two lines each, with the expected fire and residual
# words from the reference model, for tests/unit/line_engine_tb.sv.
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import chinook_model

OUT = sys.argv[2] if len(sys.argv) > 2 else 'build/unit/vectors'


def make_map(rng, style):
    e = []
    for n in range(8192):
        if style == 'workload':
            if n % 4 == 0:
                kind, wg = 2, 0
            elif n % 4 == 2:
                kind, wg = 1, 32 + (n // 4) % 16
            else:
                kind, wg = 0, 0
            e.append((kind << 14) | (wg << 8) | (8 << 4) | 8)
            continue
        if style == 'good':
            e.append((rng.randrange(64) << 8) | (rng.randrange(16) << 4) | rng.randrange(16))
            continue
        kind = rng.choices([0, 1, 2, 3], [55, 25, 12, 8])[0]
        wg = rng.randrange(64)
        wl = rng.randrange(16)
        if rng.random() < 0.85:
            wr = min(15, rng.randrange(0, 17 - wl))
        else:
            wr = rng.randrange(16)
        e.append((kind << 14) | (wg << 8) | (wl << 4) | wr)
    if style in ('workload', 'good'):
        return e
    # runs of missing nozzles, some against the row ends
    for length in (1, 2, 3, 24) * 6:
        r = rng.randrange(4)
        where = rng.choice(['start', 'end', 'mid', 'mid'])
        if where == 'start':
            s = 2048 * r
        elif where == 'end':
            s = 2048 * r + 2048 - length
        else:
            s = 2048 * r + rng.randrange(1, 2048 - length - 1)
        for n in range(s, s + length):
            e[n] = (e[n] & 0x3fff) | (rng.choice([2, 3]) << 14)
    # weak and good neighbours at the very row ends
    for r in range(4):
        for n in (2048 * r, 2048 * r + 1, 2048 * r + 2046, 2048 * r + 2047):
            if rng.random() < 0.3:
                e[n] = (e[n] & 0x3fff) | (rng.choice([0, 1]) << 14)
    return e


def make_drops(rng, style):
    if style == 'full':
        return [3] * 8192
    if style == 'sparse':
        return [rng.choice([0, 0, 0, 1, 2, 3]) for _ in range(8192)]
    if style == 'front':
        return [3 if n % 2048 < 1024 else rng.randrange(4) for n in range(8192)]
    if style == 'rows01':
        return [rng.randrange(1, 4) if n < 4096 else 0 for n in range(8192)]
    return [rng.randrange(4) for _ in range(8192)]


# The last two cases follow the phase cap's check lines at LIMIT 300: a line
# with drops at every nozzle, whose removed density the next line reads in
# MODE 2, then a line with drops in rows 0 and 1 only, which keeps them all.
CASES = [
    # mode, gain, limit style, first of line 0, drops of both lines (drops1
    # for line 1 where it differs), map style, rate, reset before the case
    dict(mode=2, gain=128, limits='full', first=1, drops='random', map='random', rate=0),
    dict(mode=2, gain=255, limits='random', first=0, drops='random', map='random', rate=0),
    dict(mode=3, gain=None, limits='small', first=0, drops='full', map='random', rate=2),
    dict(mode=0, gain=200, limits='random', first=0, drops='random', map='random', rate=0),
    dict(mode=1, gain=128, limits='random', first=0, drops='front', map='random', rate=1),
    dict(mode=2, gain=0, limits='full', first=0, drops='random', map='random', rate=0, reset=1),
    dict(mode=2, gain=1, limits='over', first=0, drops='full', map='random', rate=2),
    dict(mode=2, gain=128, limits='workload', first=1, drops='full', map='workload', rate=0),
    dict(mode=3, gain=170, limits='random', first=0, drops='sparse', map='random', rate=1),
    dict(mode=2, gain=128, limits='small', first=0, drops='front', map='random', rate=1),
    dict(mode=2, gain=255, limits='random', first=0, drops='full', map='random', rate=2),
    dict(mode=1, gain=None, limits='over', first=1, drops='random', map='random', rate=0),
    dict(mode=2, gain=128, limits='line', first=0, drops='full', drops1='random', map='good', rate=0),
    dict(mode=2, gain=128, limits='line', first=1, drops='rows01', drops1='random', map='good', rate=0),
]


def limits_for(rng, style):
    if style == 'full':
        return [512] * 16
    if style == 'workload':
        return [384] * 16
    if style == 'line':
        return [300] * 16
    if style == 'small':
        return [rng.randrange(0, 120) for _ in range(16)]
    if style == 'over':
        return [rng.randrange(400, 1024) for _ in range(16)]
    return [rng.choice([0, 1, 5, 100, 255, 300, 511, 512, 513, 1023, rng.randrange(1024)]) for _ in range(16)]


def words(values, per, bits):
    out = []
    for w in range(len(values) // per):
        x = 0
        for k in range(per):
            x |= values[w * per + k] << (bits * k)
        out.append(x)
    return out


# drops that the cap removes from a line, decided by the model
def removed_drops(line):
    if line is None:
        return [0] * 8192
    fire = list(line['fire'])
    chinook_model.phase_cap(fire, [0] * 8192, line['stagger'], line['limits'], line['tick'])
    return [line['fire'][n] if fire[n] == 0 else 0 for n in range(8192)]


# uncapped fire and residual words of one line, as the lanes write them
def line_words(drops, resid, entries, case, gain, stagger):
    fire, res = chinook_model.compensate_line(drops, resid, entries, case['mode'], gain, stagger, [512] * 16)
    return fire, [min(x, 15) for x in res]


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    rng = random.Random(seed)
    os.makedirs(OUT, exist_ok=True)
    files = {k: open(os.path.join(OUT, k + '.hex'), 'w') for k in
             ('cfg', 'map', 'resid0', 'align', 'fire', 'resid')}
    previous = None
    carried_total = 0
    for c, case in enumerate(CASES):
        gain = case['gain'] if case['gain'] is not None else rng.randrange(256)
        limit_phase = limits_for(rng, case['limits'])
        stagger = list(range(16))
        if c % 3 != 0:
            rng.shuffle(stagger)
        slot = [limit_phase[stagger[j]] for j in range(16)]
        entries = make_map(rng, case['map'])
        resid = [rng.randrange(16) for _ in range(8192)]
        blanks = [[0] * 4, [0] * 4]
        if c % 4 == 1 and case['limits'] != 'line':
            blanks = [[int(rng.random() < 0.4) for _ in range(4)] for _ in range(2)]
        blank_bits = sum(blanks[line][r] << (4 * line + r) for line in range(2) for r in range(4))
        tick0 = 0 if case['first'] else rng.randrange(1, 250)
        if case.get('reset'):
            previous = None
        for w in words(entries, 4, 16):
            files['map'].write('%016x\n' % w)
        for w in words(resid, 16, 4):
            files['resid0'].write('%016x\n' % w)

        # Each line reads the stored residual plus the density that the cap
        # removed from the line before it, which may be the previous case's.
        firsts = [case['first'], 0]
        carried = [0, 0]
        removed_count = [0, 0]
        for line in range(2):
            style = case.get('drops1', case['drops']) if line == 1 else case['drops']
            drops = make_drops(rng, style)
            removed = removed_drops(previous)
            removed_count[line] = sum(1 for x in removed if x)
            skip = [firsts[line] or blanks[line][n >> 11] for n in range(8192)]
            model_resid = [0 if skip[n] else min(resid[n] + 4 * removed[n], 15) for n in range(8192)]
            plain_resid = [0 if skip[n] else resid[n] for n in range(8192)]
            model_drops = [0 if blanks[line][n >> 11] else drops[n] for n in range(8192)]
            fire, resid_out = line_words(model_drops, model_resid, entries, case, gain, stagger)

            # count the words that the removed density changes
            plain_fire, plain_out = line_words(model_drops, plain_resid, entries, case, gain, stagger)
            carried[line] = sum(1 for a, b in zip(words(fire, 32, 2), words(plain_fire, 32, 2)) if a != b)
            carried[line] += sum(1 for a, b in zip(words(resid_out, 16, 4), words(plain_out, 16, 4)) if a != b)
            carried_total += carried[line]

            for w in words(drops, 32, 2):
                files['align'].write('%016x\n' % w)
            for w in words(fire, 32, 2):
                files['fire'].write('%016x\n' % w)
            for w in words(resid_out, 16, 4):
                files['resid'].write('%016x\n' % w)
            previous = dict(fire=fire, stagger=stagger, limits=limit_phase, tick=tick0 + line)
            resid = resid_out

        # check that the cap check lines do what they are meant to
        if case['limits'] == 'line':
            if case['drops'] == 'full' and removed_count[1] != 16 * (512 - 300):
                raise SystemExit('case %d: the cap removed %d drops of a full line, not 16 x 212' % (c, removed_count[1]))
            if case['drops'] == 'full' and (case['mode'] < 2 or carried[1] == 0):
                raise SystemExit('case %d: the removed density of line 0 changes nothing in line 1' % c)
            if case['drops'] == 'rows01' and removed_count[1] != 0:
                raise SystemExit('case %d: the cap removed drops of a line under its limits' % c)

        cfg = [case['mode'], gain, case['first'], blank_bits, case['rate']] + slot
        cfg += [tick0, case.get('reset', 0), carried[0], carried[1]]
        for v in cfg:
            files['cfg'].write('%08x\n' % v)
        print('case %d: mode %d gain %d limits %s first %d tick %d blank %02x, removed drops before each line %d %d, '
              'words carrying them %d %d' % (c, case['mode'], gain, case['limits'], case['first'], tick0, blank_bits,
                                             removed_count[0], removed_count[1], carried[0], carried[1]))
    for fh in files.values():
        fh.close()
    if carried_total == 0:
        raise SystemExit('no word carries removed density')
    with open(os.path.join(OUT, 'cases.hex'), 'w') as fh:
        fh.write('%08x\n' % len(CASES))
    print('%d cases written to %s' % (len(CASES), OUT))


if __name__ == '__main__':
    main()
