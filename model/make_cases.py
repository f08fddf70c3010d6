#!/usr/bin/env python3
import argparse
import filecmp
import os
import shutil
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import batten_mrc_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MASK64 = (1 << 64) - 1

# case folder of each read count; the five-read cases stand in their own folder below the four-read ones
CASE_SETS = {4: "", 5: "r5"}


class Generator:
    # splitmix64, so that the cases do not depend on the host's random module
    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def bits(self, count):
        out = []
        while len(out) < count:
            word = self.next()
            out.extend((word >> k) & 1 for k in range(64))
        return out[:count]

    def below(self, limit):
        return self.next() % limit

    def normal(self, sigma):
        # sum of twelve 16-bit uniforms: zero mean, standard deviation 65536
        total = 0
        for _ in range(3):
            word = self.next()
            total += (word & 0xFFFF) + ((word >> 16) & 0xFFFF) + ((word >> 32) & 0xFFFF) + (word >> 48)
        return ((total - 12 * 32768) * sigma) >> 16


# synthetic read channel, in units of 1/64 sample

def ideal_samples(bits, target):
    levels = [2 * b - 1 for b in bits]
    out = []
    for n in range(len(levels)):
        a1 = levels[n - 1] if n >= 1 else -1
        a2 = levels[n - 2] if n >= 2 else -1
        out.append(target[0] * levels[n] + target[1] * a1 + target[2] * a2)
    return out


# A defect is (kind, first sample, length, amplitude). A thermal asperity adds
# a decaying offset of the amplitude in samples, and a dropout scales the
# signal and noise by amplitude/64.
def read_channel(generator, ideal, gain, sigma, offset, defects):
    length = len(ideal)
    values = [gain * ideal[n] + generator.normal(sigma) + offset for n in range(length)]
    for kind, start, span, amplitude in defects:
        level = amplitude * 64
        for n in range(max(0, start), min(length, start + span)):
            if kind == "ta":
                values[n] += level
                level = level * 23 // 24
            else:
                values[n] = (values[n] * amplitude) >> 6
    return [max(-128, min(127, (v + 32) >> 6)) for v in values]


def alternating(length, start, span, level, phase):
    return [(n, level if (n + phase) % 2 == 0 else -level) for n in range(start, min(length, start + span))]


# stream order

def interleaved(reads, enabled, windows):
    beats = []
    for window in range(windows):
        for beat in range(model.BEATS_PER_WINDOW):
            for k in range(len(enabled)):
                r = enabled[(beat + window + k) % len(enabled)]
                beats.append(beat_word(reads[r], r, window, beat))
    return beats


def read_by_read(reads, enabled, windows):
    beats = []
    for window in range(windows):
        order = enabled if window % 2 == 0 else enabled[::-1]
        for r in order:
            for beat in range(model.BEATS_PER_WINDOW):
                beats.append(beat_word(reads[r], r, window, beat))
    return beats


def beat_word(samples, read, window, beat):
    first = window * model.WINDOW + 8 * beat
    data = 0
    for i in range(8):
        data |= (samples[first + i] & 0xFF) << (8 * i)
    last = 1 if beat == model.BEATS_PER_WINDOW - 1 else 0
    return (last << 67) | (read << 64) | data


# cases

# Each detector target is the partial-response target seen through the
# whitening filter, so that the detector matches the combined samples.
TAPS_A = {"p0": 12, "p1": 24, "p2": 12, "c0": 64, "c1": -16, "c2": 16,
          "h0": 12, "h1": 21, "h2": 9, "h3": 3, "h4": 3}
TAPS_B = {"p0": 12, "p1": 24, "p2": 12, "c0": 64, "c1": -16, "c2": 0,
          "h0": 12, "h1": 21, "h2": 6, "h3": -3, "h4": 0}
TAPS_SHORT = {"p0": 9, "p1": 18, "p2": 9, "c0": 64, "c1": -64, "c2": 0,
              "h0": 9, "h1": 9, "h2": -9, "h3": -9, "h4": 0}
TAPS_SHORT2 = {"p0": 16, "p1": 28, "p2": 12, "c0": 32, "c1": 0, "c2": 0,
               "h0": 8, "h1": 14, "h2": 6, "h3": 0, "h4": 0}
TAPS_PROBE = {"p0": 3, "p1": -2, "p2": 1, "c0": 64, "c1": -64, "c2": 0,
              "h0": 31, "h1": 0, "h2": 0, "h3": 0, "h4": 0}
SCAN_A = {"TA_THR": 900, "DROP_THR": 48}
ADAPT_A = {"ERR_THR": 10, "STEP_UP": 4, "STEP_DOWN": 8, "SCALE_INIT": 8}


CLEARANCE = 32


def make_config(reads, base, **fields):
    config = model.reset_config(reads)
    config.update(base)
    config.update(fields)
    return config


def workload_sector(reads=4):
    config = make_config(reads, TAPS_A, **SCAN_A, **ADAPT_A, WINDOWS=36, DEPTH_SEL=3, GUARD=6, WSHIFT=1, REL_SHIFT=6)
    length = config["WINDOWS"] * model.WINDOW
    generator = Generator(0x5EC7_0001)
    defects = {r: [] for r in range(reads)}
    fixed = [
        ("ta", 0, 1020, 70, 110), ("dr", 1, 3 * 1024 - 30, 50, 2), ("ta", 2, 5 * 1024 + 300, 70, 100),
        ("dr", 3, 7 * 1024, 40, 2), ("ta", 1, 9 * 1024 + 500, 60, 110), ("ta", 2, 9 * 1024 + 510, 60, 110),
        ("ta", 3, 15 * 1024 - 6, 70, 120), ("dr", 0, 18 * 1024 - 3, 45, 1), ("ta", 1, length - 40, 40, 110),
    ]
    if reads > 4:
        fixed += [("ta", 4, 4 * 1024 - 8, 60, 115), ("dr", 4, 21 * 1024 + 400, 50, 1), ("ta", 4, length - 12, 12, 120)]
    for r in range(reads):
        fixed.append(("ta", r, 12 * 1024 + 2, 60, 115))
        fixed.append(("dr", r, 24 * 1024 - 20, 40, 2))
    for kind, r, start, span, amplitude in fixed:
        defects[r].append((kind, start, span, amplitude))
    for _ in range(24):
        r = generator.below(reads)
        start = generator.below(length - 100)
        if generator.below(2):
            defects[r].append(("ta", start, 40 + generator.below(40), 90 + generator.below(37)))
        else:
            defects[r].append(("dr", start, 25 + generator.below(40), generator.below(3)))
    settings = [(64, 256, 0), (60, 320, 32), (68, 256, -32), (64, 1024, 0), (62, 384, 16)]
    channels = [(gain, sigma, offset, defects[r]) for r, (gain, sigma, offset) in enumerate(settings[:reads])]
    return sector(config, generator, channels, interleaved)


def tworead_sector(reads=4):
    config = make_config(reads, TAPS_A, **SCAN_A, **ADAPT_A, READ_EN=0b0101, WINDOWS=36, DEPTH_SEL=3, GUARD=4,
                         WSHIFT=1, REL_SHIFT=5)
    length = config["WINDOWS"] * model.WINDOW
    generator = Generator(0x5EC7_0002)
    defects = {0: [("ta", 700, 60, 110), ("dr", 2 * 1024 - 12, 40, 2), ("ta", 20 * 1024 + 5, 60, 115)],
               2: [("ta", 1024 + 200, 60, 120), ("ta", 3 * 1024 + 100, 50, 110), ("dr", 3 * 1024 + 600, 30, 1),
                   ("dr", 27 * 1024 - 16, 40, 2)]}
    for _ in range(12):
        r = 2 * generator.below(2)
        start = generator.below(length - 100)
        if generator.below(2):
            defects[r].append(("ta", start, 40 + generator.below(40), 90 + generator.below(37)))
        else:
            defects[r].append(("dr", start, 25 + generator.below(40), generator.below(3)))
    channels = [(64, 288, 0, defects[0]), None, (62, 320, 16, defects[2])] + [None] * (reads - 3)
    return sector(config, generator, channels, interleaved)


def boundary_sector(reads=4):
    config = make_config(reads, TAPS_B, **SCAN_A, **ADAPT_A, WINDOWS=3, DEPTH_SEL=1, GUARD=15, WSHIFT=2, REL_SHIFT=5)
    length = config["WINDOWS"] * model.WINDOW
    generator = Generator(0x5EC7_0003)
    channels = [(64, 256, 0, [("dr", 2 * 1024 - 2, 40, 1)]),
                (64, 288, 16, [("ta", 1024, 60, 127)]),
                (66, 256, 0, [("dr", 1024 - 40, 30, 2), ("ta", 2 * 1024 + 3, 50, 120)]),
                (62, 320, -16, [("ta", length - 10, 10, 127)])]
    if reads > 4:
        # a dropout from sample 0 of window 1 and one that runs into the sector's end
        channels.append((60, 256, 8, [("dr", 1024, 30, 0), ("dr", length - 20, 20, 1)]))
    return sector(config, generator, channels, read_by_read)


def erased_sector(reads=4):
    config = make_config(reads, TAPS_A, **SCAN_A, **ADAPT_A, WINDOWS=3, DEPTH_SEL=2, GUARD=3, WSHIFT=0, REL_SHIFT=4)
    length = config["WINDOWS"] * model.WINDOW
    generator = Generator(0x5EC7_0004)
    shared = [("ta", 300, 60, 120), ("dr", 1024 + 500, 50, 1), ("ta", 2 * 1024 + 800, 40, 110)]
    channels = [(64, 256, 0, shared)] * reads
    if reads > 4:
        # reads 0 to 3 drop out over most of window 1, where read 4 alone stays clean
        channels = [(64, 256, 0, shared + [("dr", 1024 + 40, 860, 0)])] * 4 + [(64, 256, 0, shared)]
    overrides = {r: [] for r in range(reads)}
    for r in range(reads):
        # reads in opposition: every residual is huge, no read is flagged
        overrides[r] += alternating(length, 700, 48, 100, r)
        overrides[r] += alternating(length, 1024 - 20, 40, 90, r)

        # full-scale burst on every read, which saturates the filter
        overrides[r] += alternating(length, 2 * 1024 + 200, 24, 120, 0)
    return sector(config, generator, channels, interleaved, overrides)


def short_sectors(reads=4):
    first = make_config(reads, TAPS_SHORT, WINDOWS=1)
    generator = Generator(0x5EC7_0005)
    channels = [(64, 192, 0, [("ta", 400, 50, 120)]), (64, 192, 0, []),
                (60, 224, 16, [("dr", 800, 40, 1)]), (66, 192, 0, [])]
    if reads > 4:
        channels.append((62, 224, -16, [("ta", 600, 40, 120)]))
    one = sector(first, generator, channels, interleaved, base=model.reset_config(reads))
    if reads > 4:
        return [one, last_read_alone_sector(reads)]
    second = make_config(reads, TAPS_SHORT2, WINDOWS=1, DEPTH_SEL=0, TA_THR=1100, DROP_THR=64, GUARD=0,
                         WSHIFT=3, REL_SHIFT=7, ERR_THR=16, STEP_UP=2, STEP_DOWN=3, SCALE_INIT=0)
    generator = Generator(0x5EC7_0006)
    channels = [(64, 256, 0, []), (64, 256, 0, [("ta", 100, 60, 120)]),
                (64, 256, 0, [("dr", 600, 40, 1)]), (64, 384, 0, [])]
    two = sector(second, generator, channels, interleaved)
    return [one, two]


# The highest read enabled alone, with the second short sector's taps and a scale that starts at 1
# and climbs, so that its reliability moves through the range and the read's own scale, defect map
# and weight bits carry the sector.
def last_read_alone_sector(reads):
    last = reads - 1
    config = make_config(reads, TAPS_SHORT2, READ_EN=1 << last, WINDOWS=2, DEPTH_SEL=0, TA_THR=1100, DROP_THR=64,
                         GUARD=2, WSHIFT=3, REL_SHIFT=4, ERR_THR=16, STEP_UP=2, STEP_DOWN=3, SCALE_INIT=0)
    generator = Generator(0x5EC7_0106)
    channels = [None] * last + [(64, 256, 0, [("ta", 100, 60, 120), ("dr", 1024 - 30, 50, 1)])]
    return sector(config, generator, channels, interleaved)


# Many short defects on every read, so that span edges fall on every lane of a word
# and near the window and sector ends.
def scattered_defects(generator, length, count):
    defects = []
    for _ in range(count):
        if generator.below(2):
            defects.append(("ta", generator.below(length), 12 + generator.below(29), 100 + generator.below(27)))
        else:
            defects.append(("dr", generator.below(length), 20 + generator.below(31), generator.below(3)))
    return defects


# Patterns whose 16-sample sums cross the thresholds of SCAN_A at exactly one sample, so
# that a lone raw flag is widened by the guard.
def lone_flag(kind):
    if kind == "dr":
        return [100, 2] + [3] * 15 + [100]
    pattern = [-60] + [56] * 15 + [61, -60]
    return pattern if kind == "ta" else [-value for value in pattern]


def guard_sectors(reads=4):
    sectors = []
    settings = [(0x5EC7_0007, TAPS_A, dict(DEPTH_SEL=2, GUARD=8, WSHIFT=1)),
                (0x5EC7_0008, TAPS_B, dict(DEPTH_SEL=1, GUARD=7, WSHIFT=2))]
    for seed, taps, fields in settings:
        config = make_config(reads, taps, **SCAN_A, **ADAPT_A, WINDOWS=2, REL_SHIFT=6, **fields)
        length = config["WINDOWS"] * model.WINDOW
        generator = Generator(seed)
        channels = []
        settings = [(64, 256, 0), (60, 288, 16), (66, 256, -16), (62, 320, 0), (64, 320, 8)]
        for r, (gain, sigma, offset) in enumerate(settings[:reads]):
            defects = scattered_defects(generator, length, 14)
            defects.append(("ta", model.WINDOW - 20 + 9 * r, 16 + 4 * r, 120))
            defects.append(("dr", length - 25 + 5 * r, 40, 1))
            channels.append((gain, sigma, offset, defects))
        overrides = {r: [] for r in range(reads)}
        for r in range(reads):
            # every kind of pattern puts its flag on every lane of a word once, at sample start + 16
            for k in range(24):
                start = 8 * generator.below(length // 8 - 4) + (k % 8)
                pattern = lone_flag(("ta", "dr", "ta_negative")[k % 3])
                overrides[r] += [(start + i, value) for i, value in enumerate(pattern)]
        sectors.append(sector(config, generator, channels, interleaved, overrides))
    return sectors


# The probe reads follow a walk that steps by 1 to 5 in the direction of each bit, drawn
# towards a triangle that sweeps the sample range once a window, with per-read deviations.
# The whitening filter takes the difference of successive combined samples and the target
# is memoryless, so every decision is the sign of y[n] - y[n-1], which a combiner error of
# one step can turn over. The second sector combines two reads with low weights and scales,
# so that the weight sums are small.
def probe_sector(seed, spreads, outlier=3, **fields):
    config = make_config(len(spreads), TAPS_PROBE, WINDOWS=2, TA_THR=2047, DROP_THR=0, GUARD=0, REL_SHIFT=6, SCALE_INIT=8,
                         **fields)
    length = config["WINDOWS"] * model.WINDOW
    generator = Generator(seed)
    bits = generator.bits(length)
    overrides = {r: [] for r in range(len(spreads))}
    level = 0
    for n in range(length):
        phase = n % model.WINDOW
        if phase < model.WINDOW // 2:
            target = phase * 448 // model.WINDOW - 112
        else:
            target = 336 - phase * 448 // model.WINDOW
        step = 1 + generator.below(3)
        if bits[n] == (target > level):
            step += 2
        level += step if bits[n] else -step
        if abs(level) > 120:
            level -= 2 * (step if bits[n] else -step)
        for r, spread in enumerate(spreads):
            if spread is None:
                continue
            value = level + generator.below(2 * spread + 1) - spread
            if r == outlier and generator.below(40) == 0:
                value += 60 if level < 0 else -60
            overrides[r].append((n, max(-128, min(127, value))))
    channels = [None if spread is None else (0, 0, 0, []) for spread in spreads]
    return sector(config, generator, channels, interleaved, overrides, bits=bits)


def probe_sectors(reads=4):
    if reads > 4:
        first = probe_sector(0x5EC7_0109, (1, 4, 9, 20, 6), DEPTH_SEL=0, WSHIFT=1, ERR_THR=80, STEP_UP=3,
                             STEP_DOWN=8)
        second = probe_sector(0x5EC7_010A, (None, 5, None, None, 12), outlier=4, READ_EN=0b10010, DEPTH_SEL=1,
                              WSHIFT=0, ERR_THR=30, STEP_UP=2, STEP_DOWN=10)
        return [first, second]
    first = probe_sector(0x5EC7_0009, (1, 4, 9, 20), DEPTH_SEL=0, WSHIFT=1, ERR_THR=80, STEP_UP=3,
                         STEP_DOWN=8)
    second = probe_sector(0x5EC7_000A, (None, 5, None, 12), READ_EN=0b1010, DEPTH_SEL=1, WSHIFT=0,
                          ERR_THR=30, STEP_UP=2, STEP_DOWN=10)
    return [first, second]


# The spread sectors follow their own five-tap target without the channel. In the first one the
# samples are noiseless and the taps large, so that a wrong branch saturates its metric and the two
# candidates of a compare can lie 5 x 255 apart, more than 11 bits of path metric can order. Its
# middle half is one run of ones, 5 above the target, which leaves the path metrics at 2,563 after
# the sector, in the upper half of their modulo range. The second one has two taps four samples
# apart and reads of low reliability, and its sample 2 is a one, so that an old path metric kept by
# one state at START would turn its first decisions. It puts lone flags five words apart on every
# lane of every read, under a guard of 4 alone.
TAPS_SPREAD = {"h0": 19, "h1": 22, "h2": 18, "h3": 17, "h4": 24}
TAPS_SPREAD2 = {"h0": 20, "h1": 0, "h2": 0, "h3": 0, "h4": 20}


def target_samples(bits, config):
    taps = [config["h%d" % k] for k in range(5)]
    out = []
    for n in range(len(bits)):
        levels = [2 * bits[n - k] - 1 if n >= k else -1 for k in range(5)]
        out.append(sum(tap * level for tap, level in zip(taps, levels)))
    return out


def spread_sectors(reads=4):
    first = make_config(reads, TAPS_SPREAD, WINDOWS=1, DEPTH_SEL=0, TA_THR=2047, DROP_THR=0, GUARD=0, REL_SHIFT=2)
    length = first["WINDOWS"] * model.WINDOW
    generator = Generator(0x5EC7_000B)
    bits = generator.bits(length)
    for n in range(length // 4, 3 * length // 4):
        bits[n] = 1
    ideal = target_samples(bits, first)
    for n in range(length // 4, 3 * length // 4):
        ideal[n] += 5
    overrides = {r: [(n, max(-128, min(127, value))) for n, value in enumerate(ideal)] for r in range(reads)}
    channels = [(0, 0, 0, [])] * reads
    one = sector(first, generator, channels, interleaved, overrides, bits=bits)

    second = make_config(reads, TAPS_SPREAD2, **SCAN_A, WINDOWS=1, DEPTH_SEL=1, GUARD=4, REL_SHIFT=7)
    generator = Generator(0x5EC7_000C)
    bits = generator.bits(length)
    bits[2] = 1
    ideal = target_samples(bits, second)
    overrides = {r: [] for r in range(reads)}
    for r in range(reads):
        overrides[r] += [(n, max(-128, min(127, (64 * value + generator.normal(128) + 32) >> 6)))
                         for n, value in enumerate(ideal)]
        for k in range(24):
            start = 8 * (2 + 5 * k + r) + (k % 8)
            pattern = lone_flag(("ta", "dr", "ta_negative")[k % 3])
            overrides[r] += [(start + i, value) for i, value in enumerate(pattern)]
    two = sector(second, generator, channels, interleaved, overrides, bits=bits)
    return [one, two]


def sector(config, generator, channels, order, overrides=None, base=None, bits=None):
    length = config["WINDOWS"] * model.WINDOW
    if bits is None:
        bits = generator.bits(length)
    ideal = ideal_samples(bits, (config["p0"], config["p1"], config["p2"]))
    count = len(channels)
    reads = [None] * count
    for r, channel in enumerate(channels):
        if channel is not None:
            gain, sigma, offset, defects = channel
            reads[r] = read_channel(generator, ideal, gain, sigma, offset, defects)
            for n, value in (overrides or {}).get(r, []):
                reads[r][n] = value
    enabled = [r for r in range(count) if (config["READ_EN"] >> r) & 1]
    result = model.run_sector(config, reads, count)

    # decision errors away from defects, overwritten spans and erasures
    disturbed = list(result.erase[:length])
    for values in (overrides or {}).values():
        for n, _ in values:
            disturbed[n] = 1
    for r in enabled:
        for _, start, span, _ in channels[r][3]:
            for n in range(max(0, start), min(length, start + span)):
                disturbed[n] = 1
    wrong = [n for n in range(length) if result.decisions[n] != bits[n]]
    clear = [n for n in wrong if not any(disturbed[max(0, n - CLEARANCE):n + CLEARANCE + 1])]

    # flags away from the injected defects
    false_flags = 0
    for r in enabled:
        near = [0] * length
        for _, start, span, _ in channels[r][3]:
            for n in range(max(0, start - CLEARANCE), min(length, start + span + CLEARANCE)):
                near[n] = 1
        false_flags += sum(1 for n in range(length) if (result.ta[r][n] or result.dr[r][n]) and not near[n])

    return {
        "config": config,
        "writes": model.register_writes(config, count, base),
        "beats": order(reads, enabled, config["WINDOWS"]),
        "result": result,
        "errors": len(wrong),
        "clear_errors": len(clear),
        "false_flags": false_flags,
    }


# REL_LOW of each sector's count check. The workload and the first short sector take the reset
# value, and the others a value inside their own range of reliabilities, so that samples fall on
# both sides of it and on it.
REL_LOW = {
    "workload": (model.REL_LOW_RESET,),
    "tworead": (11,),
    "boundary": (14,),
    "erased": (14,),
    "short": (model.REL_LOW_RESET, 4),
    "guard": (6, 7),
    "probe": (8, 2),
    "spread": (15, 2),
}

# Five reads raise every weight sum by about a quarter, so the values move up with the reliabilities.
REL_LOW_FIVE = {
    "workload": (model.REL_LOW_RESET,),
    "tworead": (11,),
    "boundary": (14,),
    "erased": (14,),
    "short": (model.REL_LOW_RESET, 8),
    "guard": (7, 8),
    "probe": (9, 2),
    "spread": (15, 2),
}


CASES = {
    "workload": lambda reads: [workload_sector(reads)],
    "tworead": lambda reads: [tworead_sector(reads)],
    "boundary": lambda reads: [boundary_sector(reads)],
    "erased": lambda reads: [erased_sector(reads)],
    "short": short_sectors,
    "guard": guard_sectors,
    "probe": probe_sectors,
    "spread": spread_sectors,
}


# files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(folder, sectors):
    os.makedirs(folder, exist_ok=True)
    for index, item in enumerate(sectors):
        rel_low = item["rel_low"]
        erasures, low = model.quality_counts(item["result"].beats, rel_low)
        write_lines(os.path.join(folder, "quality%s.hex" % ("" if index == 0 else str(index + 1))),
                    ["%08x" % rel_low, "%08x" % erasures, "%08x" % low])
        suffix = "" if index == 0 else str(index + 1)
        beats = item["result"].beats
        write_lines(os.path.join(folder, "config%s.hex" % suffix),
                    ["%02x%08x" % (address, data) for address, data in item["writes"]])
        write_lines(os.path.join(folder, "input%s.hex" % suffix), ["%017x" % word for word in item["beats"]])
        write_lines(os.path.join(folder, "expected%s.hex" % suffix),
                    ["%013x" % ((tlast << 48) | data) for tlast, data in beats])
        write_lines(os.path.join(folder, "counts%s.hex" % suffix),
                    ["%08x" % len(item["writes"]), "%08x" % len(item["beats"]), "%08x" % len(beats)])


COVERAGE_ROWS = (
    ("samples", "real samples"),
    ("depth", "survivor depth"),
    ("false_flags", "read-samples flagged away from defects"),
    ("errors", "decision errors"),
    ("clear_errors", "decision errors away from defects"),
    ("rounding_ties", "combiner rounding ties"),
    ("all_reads_erased", "samples with every enabled read erased"),
    ("zero_weight_unerased", "weight sum 0 with an unerased read"),
    ("single_read", "samples with one unerased read"),
    ("rel_clamp_low", "reliability raised to 1"),
    ("rel_clamp_high", "reliability limited to 15"),
    ("z_saturated", "filter outputs saturated (high, low)"),
    ("guard_across_window", "flags set from the next window"),
    ("scale_at_min", "read-samples with accumulator 64"),
    ("scale_at_max", "read-samples with accumulator 1023"),
    ("metric_saturated", "samples with a saturated branch metric"),
    ("acs_ties_weighted", "compare ties with weight above 0"),
    ("acs_wrap_compare", "compares decided across the wrap"),
    ("max_pm_spread", "largest path metric spread"),
)


def coverage_value(item, key):
    coverage = item["result"].coverage
    if key in ("errors", "clear_errors", "false_flags"):
        return str(item[key])
    if key == "single_read":
        return str(coverage["unerased_count"][1])
    if key == "z_saturated":
        return "%d, %d" % (coverage["z_saturated_high"], coverage["z_saturated_low"])
    return str(coverage[key])


def readme(cases, reads):
    columns = []
    for name, sectors in cases.items():
        for index, item in enumerate(sectors):
            columns.append((name if index == 0 else "%s (2)" % name, item))
    command = "model/make_cases.py" if reads == 4 else "``python3 model/make_cases.py --reads %d``" % reads
    lines = [
        "These files are generated by %s and must not be edited." % command,
        "",
        "Test cases",
        "==========",
        "",
        "Every case holds one sector, and ``short``, ``guard``, ``probe`` and ``spread`` hold a second one for a",
        "back-to-back run.",
        "The second sector's files carry the suffix 2. Every file is hexadecimal with one value a line.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Line",
        "   * - ``counts.hex``",
        "     - register writes, input beats, output beats (three lines)",
        "   * - ``config.hex``",
        "     - {address[7:0], data[31:0]}, written before START",
        "   * - ``input.hex``",
        "     - {tlast, tuser[2:0], tdata[63:0]}, in stream order",
        "   * - ``expected.hex``",
        "     - {tlast, tdata[47:0]}",
        "   * - ``quality.hex``",
        "     - REL_LOW of the count check, SECTOR_ERASURES and SECTOR_LOW_REL after the last beat (three lines)",
        "",
        "The configuration writes leave WEIGHT bits 15:12 at 0, so the testbench writes WEIGHT again with the",
        "REL_LOW of ``quality.hex`` before START, unless REL_LOW already holds it.",
        "",
        "The second sector's configuration writes every configuration register.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - READ_EN",
        "     - WINDOWS",
        "     - DEPTH_SEL",
        "     - Writes",
        "     - Input beats",
        "     - Output beats",
        "     - Input order",
        "     - REL_LOW",
        "     - Erasures",
        "     - Low reliability",
        "     - Purpose",
    ]
    orders = {"workload": "interleaved", "tworead": "interleaved", "boundary": "one read after another",
              "erased": "interleaved", "short": "interleaved", "guard": "interleaved", "probe": "interleaved",
              "spread": "interleaved"}
    purposes = {"workload": "power workload and throughput", "tworead": "two-read recovery",
                "boundary": "guard across windows and at the sector end",
                "erased": "erasures, zero weight sums, filter saturation", "short": "back-to-back sectors",
                "guard": "span edges on every lane for each guard stage",
                "probe": "combined samples seen through a differencing filter",
                "spread": "path metrics over their whole spread, lone flags under a guard of 4"}
    if reads > 4:
        purposes.update({
            "workload": "power workload and throughput with every read",
            "erased": "erasures on every read, and read %d alone clean over most of window 1" % (reads - 1),
            "short (2)": "read %d alone" % (reads - 1),
            "probe (2)": "two reads, read %d one of them" % (reads - 1)})
    for name, item in columns:
        config = item["config"]
        erasures, low = model.quality_counts(item["result"].beats, item["rel_low"])
        lines += [
            "   * - %s" % name,
            "     - %s" % format(config["READ_EN"], "0%db" % reads),
            "     - %d" % config["WINDOWS"],
            "     - %d" % config["DEPTH_SEL"],
            "     - %d" % len(item["writes"]),
            "     - %d" % len(item["beats"]),
            "     - %d" % len(item["result"].beats),
            "     - %s" % orders[name.split()[0]],
            "     - %d" % item["rel_low"],
            "     - %d" % erasures,
            "     - %d" % low,
            "     - %s" % purposes.get(name, purposes[name.split()[0]]),
        ]
    lines += [
        "",
        "Branches of the function reached by each sector, counted by the reference model:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Item",
    ]
    lines += ["     - %s" % name for name, _ in columns]
    for key, label in COVERAGE_ROWS:
        lines.append("   * - %s" % label)
        lines += ["     - %s" % coverage_value(item, key) for _, item in columns]
    return lines


def check_reach(cases):
    # every branch of the function must be reached somewhere
    def total(key):
        return sum(item["result"].coverage[key] for sectors in cases.values() for item in sectors)

    failures = []
    for key in ("rounding_ties", "all_reads_erased", "zero_weight_unerased", "rel_clamp_low", "rel_clamp_high",
                "z_saturated_high", "z_saturated_low", "guard_across_window", "scale_at_min", "scale_at_max",
                "metric_saturated", "acs_ties_weighted", "acs_wrap_compare", "pm_additions_wrapped"):
        if total(key) == 0:
            failures.append(key)
    depths = {item["result"].depth for sectors in cases.values() for item in sectors}
    if depths != set(model.DEPTHS):
        failures.append("depths %s" % sorted(depths))
    for name, sectors in cases.items():
        for item in sectors:
            if item["clear_errors"] > item["result"].length // 1000:
                failures.append("%s: %d decision errors away from defects" % (name, item["clear_errors"]))
            if item["result"].coverage["max_pm_spread"] > 4 * model.METRIC_MAX:
                failures.append("%s: path metric spread" % name)
    return failures


# what only a case set of more than four reads must reach
def check_reads(cases, reads):
    last = reads - 1
    every = (1 << reads) - 1
    items = [item for sectors in cases.values() for item in sectors]
    failures = []
    patterns = {item["config"]["READ_EN"] for item in items}
    if every not in patterns:
        failures.append("no sector with all %d reads" % reads)
    if 1 << last not in patterns:
        failures.append("no sector with read %d alone" % last)
    if not any(bin(pattern).count("1") == 2 and pattern >> last for pattern in patterns):
        failures.append("no two-read sector with read %d" % last)
    if not any(bin(pattern).count("1") == 2 and not pattern >> last for pattern in patterns):
        failures.append("no two-read sector without read %d" % last)
    full = [item for item in items if item["config"]["READ_EN"] == every]
    if not any(item["result"].coverage["all_reads_erased"] for item in full):
        failures.append("no sample with all %d reads erased" % reads)
    if not any(item["result"].coverage["only_unerased"][last] for item in full):
        failures.append("no sample with read %d alone unerased among %d" % (last, reads))
    lone = [item for item in items if item["config"]["READ_EN"] == 1 << last]
    if any(item["result"].accumulator[last] == 64 * max(1, item["config"]["SCALE_INIT"]) for item in lone):
        failures.append("read %d alone keeps its start scale" % last)
    return failures


def generate(folder, reads=4):
    cases = {name: build(reads) for name, build in CASES.items()}
    for name, sectors in cases.items():
        for item, rel_low in zip(sectors, (REL_LOW if reads == 4 else REL_LOW_FIVE)[name]):
            item["rel_low"] = rel_low
    failures = check_reach(cases)
    if reads > 4:
        failures += check_reads(cases, reads)
    if failures:
        raise SystemExit("cases do not reach: " + ", ".join(failures))
    os.makedirs(folder, exist_ok=True)
    for name, sectors in cases.items():
        write_case(os.path.join(folder, name), sectors)
    write_lines(os.path.join(folder, "README.rst"), readme(cases, reads))
    return cases


# the case folders of the other read counts, which a check of this one leaves alone
def other_sets(reads):
    return {folder for count, folder in CASE_SETS.items() if count != reads and folder}


def compare_trees(reference, fresh, skip=()):
    differences = []
    for directory, _, files in os.walk(fresh):
        for name in files:
            path = os.path.relpath(os.path.join(directory, name), fresh)
            other = os.path.join(reference, path)
            if not os.path.isfile(other):
                differences.append("missing: %s" % path)
            elif not filecmp.cmp(os.path.join(fresh, path), other, shallow=False):
                differences.append("differs: %s" % path)
    for directory, folders, files in os.walk(reference):
        if directory == reference:
            folders[:] = [folder for folder in folders if folder not in skip]
        for name in files:
            path = os.path.relpath(os.path.join(directory, name), reference)
            if not os.path.isfile(os.path.join(fresh, path)):
                differences.append("not generated: %s" % path)
    return differences


def main():
    parser = argparse.ArgumentParser(description="generate the Batten-MRC test cases")
    parser.add_argument("--reads", type=int, default=4, choices=sorted(CASE_SETS),
                        help="N_READS of the design; five reads go to the r5 folder")
    parser.add_argument("--out", help="case folder (default tests/cases, or tests/cases/r5 for five reads)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    arguments = parser.parse_args()
    if arguments.out is None:
        arguments.out = os.path.join(ROOT, "tests", "cases", CASE_SETS[arguments.reads])

    if not arguments.check:
        cases = generate(arguments.out, arguments.reads)
        for name, sectors in cases.items():
            sizes = ", ".join("%d beats in, %d out" % (len(item["beats"]), len(item["result"].beats))
                              for item in sectors)
            print("%-9s %s" % (name, sizes))
        return 0

    if not os.path.isdir(arguments.out):
        print("FAIL: %s does not exist" % arguments.out)
        return 1
    scratch = tempfile.mkdtemp(prefix="mrc_cases_")
    try:
        generate(scratch, arguments.reads)
        differences = compare_trees(arguments.out, scratch, other_sets(arguments.reads))
    finally:
        shutil.rmtree(scratch)
    for line in differences:
        print(line)
    if differences:
        print("FAIL: %d files differ from the generator" % len(differences))
        return 1
    print("PASS: test cases match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
