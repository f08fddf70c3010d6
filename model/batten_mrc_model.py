#!/usr/bin/env python3
import argparse
import os
import sys

WINDOW = 1024
BEATS_PER_WINDOW = 128
METRIC_SHIFT = 6
METRIC_MAX = 255
PM_BITS = 12
PM_MASK = (1 << PM_BITS) - 1
PM_HALF = 1 << (PM_BITS - 1)
DEPTHS = (16, 20, 24, 32)
MEAN_RECIPROCAL = (0, 256, 128, 85, 64, 51)
SCALE_LATENCY = 24
TENTATIVE_DEPTH = 8

# register fields: name, address, low bit, width, signed
FIELDS = (
    ("READ_EN", 0x03, 0, None, False),
    ("WINDOWS", 0x03, 8, 6, False),
    ("DEPTH_SEL", 0x03, 16, 2, False),
    ("TA_THR", 0x04, 0, 11, False),
    ("DROP_THR", 0x04, 16, 12, False),
    ("GUARD", 0x04, 28, 4, False),
    ("WSHIFT", 0x05, 0, 3, False),
    ("REL_SHIFT", 0x05, 8, 4, False),
    ("ERR_THR", 0x06, 0, 10, False),
    ("STEP_UP", 0x06, 12, 4, False),
    ("STEP_DOWN", 0x06, 16, 4, False),
    ("SCALE_INIT", 0x06, 24, 4, False),
    ("c0", 0x07, 0, 8, True),
    ("c1", 0x07, 8, 8, True),
    ("c2", 0x07, 16, 8, True),
    ("p0", 0x08, 0, 8, True),
    ("p1", 0x08, 8, 8, True),
    ("p2", 0x08, 16, 8, True),
    ("h0", 0x09, 0, 6, True),
    ("h1", 0x09, 8, 6, True),
    ("h2", 0x09, 16, 6, True),
    ("h3", 0x09, 24, 6, True),
    ("h4", 0x0A, 0, 6, True),
)
CONFIG_ADDRESSES = tuple(range(0x03, 0x0B))

# REL_LOW (WEIGHT bits 15:12) sets only the sector quality counts. The configuration writes of the
# cases leave those bits at 0, as release 1.0 wrote them, so every count check names its own REL_LOW.
ADDR_WEIGHT = 0x05
REL_LOW_BIT = 12
REL_LOW_RESET = 5
COUNT_BITS = 16
CLOSING_BEAT = (1, 0x00FF00)

# STATUS
ADDR_CONTROL = 0x01
ADDR_STATUS = 0x02
ERR_CONFIG = 1 << 20
ERR_ADDR = 1 << 21
STICKY = 0x3 << 8 | 0x3F << 16


def reset_config(n_reads=4):
    return {
        "READ_EN": (1 << n_reads) - 1, "WINDOWS": 36, "DEPTH_SEL": 3,
        "TA_THR": 512, "DROP_THR": 128, "GUARD": 4,
        "WSHIFT": 2, "REL_SHIFT": 5,
        "ERR_THR": 24, "STEP_UP": 4, "STEP_DOWN": 4, "SCALE_INIT": 8,
        "c0": 64, "c1": 0, "c2": 0,
        "p0": 8, "p1": 16, "p2": 8,
        "h0": 8, "h1": 16, "h2": 8, "h3": 0, "h4": 0,
    }


def _field_width(width, n_reads):
    return n_reads if width is None else width


def register_value(config, address, n_reads=4):
    value = 0
    for name, field_address, low, width, _ in FIELDS:
        if field_address == address:
            mask = (1 << _field_width(width, n_reads)) - 1
            value |= (config[name] & mask) << low
    return value


def register_writes(config, n_reads=4, base=None):
    # all configuration registers, or only those that differ from base
    writes = []
    for address in CONFIG_ADDRESSES:
        value = register_value(config, address, n_reads)
        if base is None or value != register_value(base, address, n_reads):
            writes.append((address, value))
    return writes


def apply_writes(config, writes, n_reads=4):
    config = dict(config)
    for address, data in writes:
        for name, field_address, low, width, signed in FIELDS:
            if field_address != address:
                continue
            width = _field_width(width, n_reads)
            value = (data >> low) & ((1 << width) - 1)
            if signed and value >> (width - 1):
                value -= 1 << width
            config[name] = value
    return config


def check_config(config, n_reads=4):
    limits = {"READ_EN": (1, (1 << n_reads) - 1), "WINDOWS": (1, 63)}
    for name, _, _, width, signed in FIELDS:
        width = _field_width(width, n_reads)
        low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
        low, high = limits.get(name, (low, high))
        if not low <= config[name] <= high:
            raise ValueError("%s = %d outside %d to %d" % (name, config[name], low, high))


def sat8(value):
    return -128 if value < -128 else 127 if value > 127 else value


def write_status(address, busy):
    # STATUS bits that a register write sets, leaving out ERR_START, which depends on the data
    if not 0 <= address <= 0xFF:
        raise ValueError("address 0x%x outside the register map" % address)
    if address in CONFIG_ADDRESSES:
        return ERR_CONFIG if busy else 0
    if address in (ADDR_CONTROL, ADDR_STATUS):
        return 0
    return ERR_ADDR


def sticky_after_write(sticky, address, data, busy):
    if address == ADDR_STATUS:
        sticky &= ~(data & STICKY)
    return sticky | write_status(address, busy)


# defect scan

def scan_read(samples, ta_thr, drop_thr):
    length = len(samples)
    baseline = 0
    envelope = 0
    ta_raw = [0] * length
    dr_raw = [0] * length
    for n in range(length):
        x = samples[n]
        baseline += x
        envelope += abs(x)
        if n >= 16:
            old = samples[n - 16]
            baseline -= old
            envelope -= abs(old)
        if n >= 15:
            ta_raw[n] = 1 if abs(baseline) > ta_thr else 0
            dr_raw[n] = 1 if envelope < drop_thr else 0
    return ta_raw, dr_raw


def widen(raw, guard):
    length = len(raw)
    count = [0] * (length + 1)
    for n in range(length):
        count[n + 1] = count[n] + raw[n]
    flags = [0] * length
    for n in range(length):
        low = max(0, n - guard)
        high = min(length, n + guard + 1)
        flags[n] = 1 if count[high] > count[low] else 0
    return flags


def count_guard_across(ta_raw, dr_raw, guard):
    # samples flagged only through raw flags of the next window
    count = 0
    for window_end in range(WINDOW, len(ta_raw), WINDOW):
        for n in range(window_end - guard, window_end):
            for raw in (ta_raw, dr_raw):
                inside = any(raw[max(0, n - guard):window_end])
                if not inside and any(raw[window_end:n + guard + 1]):
                    count += 1
    return count


# base weight

def base_weights(values, erased, wshift):
    unerased = [r for r in range(len(values)) if not erased[r]]
    weights = [0] * len(values)
    if not unerased:
        return weights, 0
    total = sum(values[r] for r in unerased)
    mean = (total * MEAN_RECIPROCAL[len(unerased)]) >> 8
    for r in unerased:
        weights[r] = 15 - min(15, abs(values[r] - mean) >> wshift)
    return weights, len(unerased)


# combiner

# magnitude bit that each division step brings down to its remainder, and the step's radix
DIVIDE_STEPS = ((5, 4), (3, 4), (1, 4), (0, 2))


def divide(product, weight_sum):
    # A negative product is divided in ones' complement, |P| - 1, and its rounding
    # threshold is one lower to make up for it. The bound on P keeps the remainder
    # below Q from the first step on, so every digit fits its radix.
    if weight_sum < 1 or not -128 * weight_sum <= product <= 127 * weight_sum:
        raise ValueError("product %d and weight sum %d give no weighted mean" % (product, weight_sum))
    negative = product < 0
    magnitude = -product - 1 if negative else product
    quotient = 0
    remainder = magnitude >> 7
    for low, radix in DIVIDE_STEPS:
        partial = remainder * radix + ((magnitude >> low) & (radix - 1))
        digit = partial // weight_sum
        quotient = quotient * radix + digit
        remainder = partial - digit * weight_sum
    rounding = 1 if remainder >= (weight_sum + 1) // 2 - negative else 0
    return -(quotient + rounding) if negative else quotient + rounding


def combine(values, effective, rel_shift):
    product = 0
    weight_sum = 0
    for x, weight in zip(values, effective):
        product += x * weight
        weight_sum += weight
    if weight_sum == 0:
        return 0, 0, 1
    y = divide(product, weight_sum)
    rel = min(15, max(1, weight_sum >> rel_shift))
    return y, rel, 0


def whiten(c, y0, y1, y2):
    return sat8((c[0] * y0 + c[1] * y1 + c[2] * y2 + 32) >> 6)


# detector

def branch_values(h):
    # value of the branch from state p with input b, indexed 2p+b
    values = []
    for p in range(16):
        for b in range(2):
            bits = (b, p & 1, (p >> 1) & 1, (p >> 2) & 1, (p >> 3) & 1)
            values.append(sum(tap * (2 * bit - 1) for tap, bit in zip(h, bits)))
    return values


def metric_offset(g, z):
    # brings g*z*z up to a multiple of 2^METRIC_SHIFT
    return (-g * z * z) % (1 << METRIC_SHIFT)


def branch_metrics(values, g, z):
    offset = metric_offset(g, z)
    return [min(METRIC_MAX, (g * (z - v) * (z - v) + offset) >> METRIC_SHIFT) for v in values]


def p1_wins(cand0, cand1):
    # minimum wins, tie to p0: p1 wins when cand1 - cand0 is negative as a PM_BITS-bit value
    difference = (cand1 - cand0) & PM_MASK
    return difference >= PM_HALF


class Result:
    pass


def run_sector(config, reads, n_reads=4, trace=False):
    check_config(config, n_reads)
    enabled = [r for r in range(n_reads) if (config["READ_EN"] >> r) & 1]
    length = config["WINDOWS"] * WINDOW
    for r in enabled:
        if len(reads[r]) != length:
            raise ValueError("read %d has %d samples, expected %d" % (r, len(reads[r]), length))
    depth = DEPTHS[config["DEPTH_SEL"]]
    depth_mask = (1 << depth) - 1
    fillers = depth - 1
    whitening = (config["c0"], config["c1"], config["c2"])
    target = (config["p0"], config["p1"], config["p2"])
    values = branch_values([config["h%d" % k] for k in range(5)])
    wshift = config["WSHIFT"]
    rel_shift = config["REL_SHIFT"]
    err_thr = config["ERR_THR"]
    step_up = config["STEP_UP"]
    step_down = config["STEP_DOWN"]

    # scan every enabled read over the whole sector
    ta = {}
    dr = {}
    guard = config["GUARD"]
    guard_across = 0
    for r in enabled:
        ta_raw, dr_raw = scan_read(reads[r], config["TA_THR"], config["DROP_THR"])
        ta[r] = widen(ta_raw, guard)
        dr[r] = widen(dr_raw, guard)
        guard_across += count_guard_across(ta_raw, dr_raw, guard)

    # per-sample state
    accumulator = {r: max(1, config["SCALE_INIT"]) * 64 for r in enabled}
    y_history = [0, 0]
    rel_history = [0, 0]
    path_metric = [0] * 16
    survivor = [0] * 16
    tentative = []
    decisions = []
    out_y = []
    out_rel = []
    out_erase = []
    metric_cache = {}
    coverage = {
        "samples": length, "fillers": fillers, "depth": depth,
        "rounding_ties": 0, "z_saturated_high": 0, "z_saturated_low": 0,
        "all_reads_erased": 0, "zero_weight_unerased": 0,
        "rel_clamp_low": 0, "rel_clamp_high": 0,
        "acs_ties_weighted": 0, "acs_wrap_compare": 0, "pm_additions_wrapped": 0, "metric_saturated": 0,
        "max_pm_spread": 0, "scale_at_min": 0, "scale_at_max": 0,
        "unerased_count": [0] * (n_reads + 1), "only_unerased": [0] * n_reads,
        "guard_across_window": guard_across,
    }
    rows = [] if trace else None

    def update_scales(j):
        a0 = tentative[j] * 2 - 1
        a1 = tentative[j - 1] * 2 - 1 if j >= 1 else -1
        a2 = tentative[j - 2] * 2 - 1 if j >= 2 else -1
        ideal = target[0] * a0 + target[1] * a1 + target[2] * a2
        for r in enabled:
            if ta[r][j] or dr[r][j]:
                continue
            if abs(reads[r][j] - ideal) <= err_thr:
                accumulator[r] = min(1023, accumulator[r] + step_up)
            else:
                accumulator[r] = max(64, accumulator[r] - step_down)

    for n in range(length + fillers):
        real = n < length
        j = n - SCALE_LATENCY
        if 0 <= j < length:
            update_scales(j)

        # combine
        if real:
            sample = [reads[r][n] for r in enabled]
            erased = [ta[r][n] | dr[r][n] for r in enabled]
            weights, unerased = base_weights(sample, erased, wshift)
            coverage["unerased_count"][unerased] += 1
            if unerased == 1:
                coverage["only_unerased"][enabled[erased.index(0)]] += 1
            scales = [accumulator[r] >> 6 for r in enabled]
            effective = [w * s for w, s in zip(weights, scales)]
            y, rel, erase = combine(sample, effective, rel_shift)
            weight_sum = sum(effective)
            if weight_sum:
                product = sum(x * e for x, e in zip(sample, effective))
                if (2 * abs(product)) % (2 * weight_sum) == weight_sum:
                    coverage["rounding_ties"] += 1
                if weight_sum >> rel_shift == 0:
                    coverage["rel_clamp_low"] += 1
                elif weight_sum >> rel_shift > 15:
                    coverage["rel_clamp_high"] += 1
            elif unerased:
                coverage["zero_weight_unerased"] += 1
            else:
                coverage["all_reads_erased"] += 1
            for r in enabled:
                if accumulator[r] == 64:
                    coverage["scale_at_min"] += 1
                elif accumulator[r] == 1023:
                    coverage["scale_at_max"] += 1
        else:
            y, rel, erase = 0, 0, 1
        out_y.append(y)
        out_rel.append(rel)
        out_erase.append(erase)

        # whitening and branch weight
        raw_z = (whitening[0] * y + whitening[1] * y_history[0] + whitening[2] * y_history[1] + 32) >> 6
        z = sat8(raw_z)
        if raw_z > 127:
            coverage["z_saturated_high"] += 1
        elif raw_z < -128:
            coverage["z_saturated_low"] += 1
        g = min(rel, rel_history[0], rel_history[1])
        y_history = [y, y_history[0]]
        rel_history = [rel, rel_history[0]]

        # add-compare-select
        key = (g << 8) | (z & 0xFF)
        entry = metric_cache.get(key)
        if entry is None:
            metrics = branch_metrics(values, g, z)
            offset = metric_offset(g, z)
            saturated = any((g * (z - v) * (z - v) + offset) >> METRIC_SHIFT > METRIC_MAX for v in values)
            entry = metric_cache[key] = (metrics, saturated)
        metrics, saturated = entry
        if saturated:
            coverage["metric_saturated"] += 1
        new_metric = [0] * 16
        new_survivor = [0] * 16
        for state in range(16):
            p0 = state >> 1
            p1 = p0 + 8
            b = state & 1
            sum0 = path_metric[p0] + metrics[2 * p0 + b]
            sum1 = path_metric[p1] + metrics[2 * p1 + b]
            if sum0 > PM_MASK or sum0 < 0 or sum1 > PM_MASK or sum1 < 0:
                coverage["pm_additions_wrapped"] += 1
            cand0 = sum0 & PM_MASK
            cand1 = sum1 & PM_MASK
            if cand0 == cand1 and g:
                coverage["acs_ties_weighted"] += 1
            if p1_wins(cand0, cand1):
                if cand0 < cand1:
                    coverage["acs_wrap_compare"] += 1
                new_metric[state] = cand1
                new_survivor[state] = ((survivor[p1] << 1) | b) & depth_mask
            else:
                if cand0 > cand1:
                    coverage["acs_wrap_compare"] += 1
                new_metric[state] = cand0
                new_survivor[state] = ((survivor[p0] << 1) | b) & depth_mask
        path_metric = new_metric
        survivor = new_survivor
        offsets = [((m - path_metric[0] + PM_HALF) & PM_MASK) - PM_HALF for m in path_metric]
        spread = max(offsets) - min(offsets)
        if spread > coverage["max_pm_spread"]:
            coverage["max_pm_spread"] = spread

        # decisions
        if n >= TENTATIVE_DEPTH:
            tentative.append((survivor[0] >> TENTATIVE_DEPTH) & 1)
        if n >= depth - 1:
            decisions.append((survivor[0] >> (depth - 1)) & 1)

        if trace:
            row = [n]
            for r in range(n_reads):
                if real and r in accumulator:
                    row.append((ta[r][n], dr[r][n], weights[enabled.index(r)], accumulator[r]))
                else:
                    row.append(None)
            row.extend((y, rel, erase, z, g))
            rows.append(row)

    # updates still pending at the end of the drain
    for j in range(max(0, length + fillers - SCALE_LATENCY), length):
        update_scales(j)

    result = Result()
    result.config = dict(config)
    result.enabled = enabled
    result.length = length
    result.depth = depth
    result.decisions = decisions[:length]
    result.tentative = tentative
    result.y = out_y
    result.rel = out_rel
    result.erase = out_erase
    result.accumulator = dict(accumulator)
    result.ta = ta
    result.dr = dr
    result.coverage = coverage
    result.rows = rows
    result.beats = pack_beats(result.decisions, out_erase[:length], out_rel[:length])
    return result


def pack_beats(decisions, erase, rel):
    beats = []
    count = len(decisions) // 8
    for k in range(count):
        data = 0
        for i in range(8):
            n = 8 * k + i
            data |= decisions[n] << i
            data |= erase[n] << (8 + i)
            data |= rel[n] << (16 + 4 * i)
        beats.append((1 if k == count - 1 else 0, data))
    return beats


# sector quality counts

def weight_register(config, rel_low):
    return register_value(config, ADDR_WEIGHT) | (rel_low & 0xF) << REL_LOW_BIT


def beat_quality(data, rel_low):
    erasures = 0
    low = 0
    for i in range(8):
        if (data >> (8 + i)) & 1:
            erasures += 1
        elif (data >> (16 + 4 * i)) & 0xF <= rel_low:
            low += 1
    return erasures, low


def quality_counts(beats, rel_low):
    # SECTOR_ERASURES and SECTOR_LOW_REL after the given beats, the first accepted after START
    erasures = 0
    low = 0
    for _, data in beats:
        beat_erasures, beat_low = beat_quality(data, rel_low)
        erasures += beat_erasures
        low += beat_low
    if erasures >> COUNT_BITS or low >> COUNT_BITS:
        raise ValueError("counts %d and %d do not fit %d bits" % (erasures, low, COUNT_BITS))
    return erasures, low


def aborted_beats(beats, accepted):
    # the beats that leave when ABORT is taken with beat `accepted` on offer
    if accepted + 1 >= len(beats):
        return list(beats)
    return list(beats[:accepted + 1]) + [CLOSING_BEAT]


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def beats_to_reads(beats, config, n_reads=4):
    # beats of one read arrive in sample order, so concatenation gives the sector
    length = config["WINDOWS"] * WINDOW
    reads = [None] * n_reads
    for r in range(n_reads):
        if (config["READ_EN"] >> r) & 1:
            reads[r] = []
    for word in beats:
        read = (word >> 64) & 7
        if read >= n_reads or reads[read] is None:
            raise ValueError("beat for disabled read %d" % read)
        tlast = (word >> 67) & 1
        expected_last = 1 if len(reads[read]) % WINDOW == WINDOW - 8 else 0
        if tlast != expected_last:
            raise ValueError("tlast %d on beat %d of read %d" % (tlast, len(reads[read]) // 8, read))
        for i in range(8):
            byte = (word >> (8 * i)) & 0xFF
            reads[read].append(byte - 256 if byte & 0x80 else byte)
    for r, samples in enumerate(reads):
        if samples is not None and len(samples) != length:
            raise ValueError("read %d has %d samples, expected %d" % (r, len(samples), length))
    return reads


def load_case(folder, sector=1, n_reads=4):
    suffix = "" if sector == 1 else str(sector)
    config = reset_config(n_reads)
    for index in range(1, sector + 1):
        part = "" if index == 1 else str(index)
        words = read_hex(os.path.join(folder, "config%s.hex" % part))
        config = apply_writes(config, [(w >> 32, w & 0xFFFFFFFF) for w in words], n_reads)
    beats = read_hex(os.path.join(folder, "input%s.hex" % suffix))
    expected = read_hex(os.path.join(folder, "expected%s.hex" % suffix))
    counts = read_hex(os.path.join(folder, "counts%s.hex" % suffix))
    return config, beats_to_reads(beats, config, n_reads), expected, counts


def load_quality(folder, sector=1):
    # REL_LOW of the check, SECTOR_ERASURES and SECTOR_LOW_REL after the sector's last beat
    suffix = "" if sector == 1 else str(sector)
    return tuple(read_hex(os.path.join(folder, "quality%s.hex" % suffix)))


def write_trace(result, path, n_reads=4):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    tentative = result.tentative
    header = ["n"]
    for r in range(n_reads):
        header.extend(["ta%d" % r, "dr%d" % r, "w%d" % r, "acc%d" % r, "s%d" % r])
    header.extend(["y", "rel", "erase", "z", "g", "dec", "tent"])
    with open(path, "w") as handle:
        handle.write("# " + " ".join(header) + "\n")
        for row in result.rows:
            n = row[0]
            fields = [str(n)]
            for item in row[1:1 + n_reads]:
                if item is None:
                    fields.extend(["-"] * 5)
                else:
                    flag_ta, flag_dr, weight, acc = item
                    fields.extend([str(flag_ta), str(flag_dr), str(weight), str(acc), str(acc >> 6)])
            fields.extend(str(v) for v in row[1 + n_reads:])
            fields.append(str(result.decisions[n]) if n < result.length else "-")
            fields.append(str(tentative[n]) if n < len(tentative) else "-")
            handle.write(" ".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Batten-MRC reference model on a test case")
    parser.add_argument("case", help="case folder, for example tests/cases/short")
    parser.add_argument("--sector", type=int, default=1, choices=(1, 2))
    parser.add_argument("--trace", nargs="?", const="", default=None,
                        help="write a per-sample trace (default build/model/CASE[_SECTOR].trace)")
    parser.add_argument("--reads", type=int, default=4, help="N_READS of the design")
    arguments = parser.parse_args()

    config, reads, expected, counts = load_case(arguments.case, arguments.sector, arguments.reads)
    result = run_sector(config, reads, arguments.reads, trace=arguments.trace is not None)
    if arguments.trace is not None:
        path = arguments.trace
        if not path:
            name = os.path.basename(os.path.normpath(arguments.case))
            if arguments.sector != 1:
                name += "_%d" % arguments.sector
            root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
            path = os.path.join(root, "build", "model", name + ".trace")
        write_trace(result, path, arguments.reads)
        print("trace written to %s" % path)

    words = [(tlast << 48) | data for tlast, data in result.beats]
    if counts[2] != len(expected) or words != expected:
        mismatch = next((k for k in range(min(len(words), len(expected))) if words[k] != expected[k]), None)
        print("FAIL: model gives %d beats, expected file has %d, first difference at beat %s"
              % (len(words), len(expected), mismatch))
        return 1
    print("PASS: %d beats match" % len(words))

    rel_low, erasures, low = load_quality(arguments.case, arguments.sector)
    if quality_counts(result.beats, rel_low) != (erasures, low):
        print("FAIL: model counts %d erasures and %d at or below REL_LOW %d, quality file %d and %d"
              % (quality_counts(result.beats, rel_low) + (rel_low, erasures, low)))
        return 1
    print("PASS: %d erasures and %d samples at or below REL_LOW %d match" % (erasures, low, rel_low))
    return 0


if __name__ == "__main__":
    sys.exit(main())
