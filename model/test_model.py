#!/usr/bin/env python3
import os
import random
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import batten_mrc_model as model

L1 = model.WINDOW


def single_read_config(**fields):
    config = model.reset_config(4)
    config.update(READ_EN=0b0001, WINDOWS=1, GUARD=0, TA_THR=2047, DROP_THR=0)
    config.update(fields)
    return config


def one_read(samples):
    return [samples, None, None, None]


def test_rounding_ties_away_from_zero():
    # equal weights: P/Q is the plain average
    assert model.combine([1, 2], [10, 10], 5)[0] == 2
    assert model.combine([-1, -2], [10, 10], 5)[0] == -2
    assert model.combine([0, 1], [7, 7], 5)[0] == 1
    assert model.combine([0, -1], [7, 7], 5)[0] == -1
    assert model.combine([2, 3], [1, 1], 5)[0] == 3
    assert model.combine([-2, -3], [1, 1], 5)[0] == -3

    # no tie: 5/4 and 4/3 round down, 5/3 up
    assert model.combine([1, 2], [3, 1], 5)[0] == 1
    assert model.combine([1, 1, 2], [1, 1, 1], 5)[0] == 1
    assert model.combine([1, 2, 2], [1, 1, 1], 5)[0] == 2
    assert model.combine([-1, -2, -2], [1, 1, 1], 5)[0] == -2


def test_divider_against_exact_rounding():
    # every weight sum of up to five reads, with the ends of the range, each tie and
    # its neighbours, and a random sample of the rest
    generator = random.Random(0xD1B1DE)
    for q in range(1, 5 * 225 + 1):
        products = {-128 * q, -128 * q + 1, -1, 0, 1, 127 * q - 1, 127 * q}
        for m in range(128):
            for step in (-1, 0, 1):
                products.update((m * q + q // 2 + step, -(m * q + q // 2 + step)))
        products.update(generator.randint(-128 * q, 127 * q) for _ in range(64))
        for p in products:
            if -128 * q <= p <= 127 * q:
                quotient = (2 * abs(p) + q) // (2 * q)
                assert model.divide(p, q) == model.sat8(-quotient if p < 0 else quotient), (p, q)


def test_divider_refuses_no_mean():
    for p, q in ((0, 0), (127 * 5 + 1, 5), (-128 * 5 - 1, 5)):
        try:
            model.divide(p, q)
        except ValueError:
            continue
        raise AssertionError("divide(%d, %d) gave a value" % (p, q))


def test_reliability_and_zero_weight():
    assert model.combine([5, 6], [0, 0], 5) == (0, 0, 1)
    assert model.combine([5, 6], [15, 16], 5) == (6, 1, 0)
    assert model.combine([5, 6], [200, 225], 3) == (6, 15, 0)
    assert model.combine([5, 6], [64, 64], 5) == (6, 4, 0)


def test_saturation():
    # the combiner output is a weighted average, so only the filter can saturate
    assert model.combine([-128, -128, -128, -128], [225, 225, 225, 225], 5)[0] == -128
    assert model.combine([127, 127], [1, 225], 5)[0] == 127
    assert model.whiten((127, 0, 0), 127, 0, 0) == 127
    assert model.whiten((127, 0, 0), -128, 0, 0) == -128
    assert model.whiten((64, -16, 16), 120, -120, 120) == 127
    assert model.whiten((64, -16, 16), -120, 120, -120) == -128

    # rounding by +32 and an arithmetic shift
    assert model.whiten((1, 0, 0), -32, 0, 0) == 0
    assert model.whiten((1, 0, 0), -33, 0, 0) == -1
    assert model.whiten((1, 0, 0), 31, 0, 0) == 0
    assert model.whiten((32, 0, 0), 1, 0, 0) == 1
    assert model.whiten((32, 0, 0), -1, 0, 0) == 0
    assert all(model.whiten((64, 0, 0), y, 0, 0) == y for y in range(-128, 128))


def test_mean_and_base_weight():
    # (61 * 85) >>> 8 = 20 and (-61 * 85) >>> 8 = -21
    assert model.base_weights([10, 20, 31], [0, 0, 0], 0) == ([5, 15, 4], 3)
    assert model.base_weights([-10, -20, -31], [0, 0, 0], 0) == ([4, 14, 5], 3)
    assert model.base_weights([10, 20, 31, 99], [0, 0, 0, 1], 1) == ([10, 15, 10, 0], 3)
    assert model.base_weights([50, -70], [1, 1], 2) == ([0, 0], 0)
    assert model.base_weights([-70], [0], 2) == ([15], 1)
    assert model.base_weights([100, -100, 100, -100], [0, 0, 0, 0], 0) == ([0, 0, 0, 0], 4)


def test_scan_warm_up_and_sector_end():
    samples = [0] * L1
    samples[3] = 127
    samples[L1 - 2] = 127
    ta_raw, dr_raw = model.scan_read(samples, 100, 0)
    ta = model.widen(ta_raw, 2)
    expected = set(range(13, 21)) | set(range(L1 - 4, L1))
    assert {n for n in range(L1) if ta[n]} == expected
    assert not any(dr_raw)

    # an empty read is a dropout once the sums are full
    ta_raw, dr_raw = model.scan_read([0] * L1, 100, 1)
    assert dr_raw[:15] == [0] * 15 and all(dr_raw[15:])


def test_guard_across_window_boundary():
    samples = [0] * (2 * L1)
    samples[1030] = 127
    config = single_read_config(WINDOWS=2, TA_THR=100, GUARD=15)
    result = model.run_sector(config, one_read(samples))

    # raw flags at 1030 to 1045, widened by 15 into window 0
    erased = {n for n in range(2 * L1) if result.erase[n]}
    assert erased == set(range(1015, 1061))
    assert result.rel[1014] > 0 and result.rel[1015] == 0 and result.rel[1060] == 0 and result.rel[1061] > 0
    assert result.coverage["guard_across_window"] == 9


def test_modulo_compare():
    top = 1 << 12
    half = 1 << 11
    assert model.PM_BITS == 12
    assert not model.p1_wins(top - 5, 3)
    assert model.p1_wins(3, top - 5)
    assert not model.p1_wins(7, 7)
    assert model.p1_wins(half - 1, 0)
    # a difference of exactly half the range reads as negative either way
    assert model.p1_wins(half, 0)
    assert model.p1_wins(0, half)
    assert model.p1_wins(0, half + 1)


def test_antipodal_branches():
    h = (12, 21, 9, 3, 3)
    values = model.branch_values(h)
    for p in range(16):
        for b in range(2):
            assert values[2 * (p ^ 15) + (b ^ 1)] == -values[2 * p + b]
    assert values[2 * 15 + 1] == sum(h) and values[0] == -sum(h)
    # the expanded form: lead products z*L and trail terms z*z - 2*z*T, shared by antipodal branches
    saturated_at_one = 0
    for g in range(16):
        for z in range(-128, 128):
            metrics = model.branch_metrics(values, g, z)
            offset = model.metric_offset(g, z)
            common = -(-g * z * z // 64)
            assert 0 <= offset < 64 and (g * z * z + offset) == 64 * common
            for p in range(16):
                lead = h[0] + h[1] * (2 * (p & 1) - 1) + h[2] * (2 * ((p >> 1) & 1) - 1)
                trail = h[3] * (2 * ((p >> 2) & 1) - 1) + h[4] * (2 * ((p >> 3) & 1) - 1)
                v = lead + trail
                one = g * (v * v - 2 * z * lead + (z * z - 2 * z * trail))
                zero = g * (v * v + 2 * z * lead + (z * z + 2 * z * trail))
                assert one >= 0 and zero >= 0
                assert metrics[2 * p + 1] == min(255, (one + offset) >> 6)
                assert metrics[2 * (p ^ 15)] == min(255, (zero + offset) >> 6)

                # the same metric as the earlier expanded form plus its common term g*z*z, rounded up
                assert metrics[2 * p + 1] == min(255, ((g * (v * v - 2 * z * v)) >> 6) + common)

                # at the lowest weight a branch saturates only at a distance of 128 or more
                if g == 1:
                    assert (metrics[2 * p + 1] == 255) == (abs(z - v) >= 128)
                    assert (metrics[2 * (p ^ 15)] == 255) == (abs(z + v) >= 128)
                    saturated_at_one += metrics[2 * p + 1] == 255
    assert saturated_at_one > 0
    assert model.branch_metrics(values, 0, -128) == [0] * 32
    assert max(model.branch_metrics(values, 15, 127)) == 255


def test_metric_spread_bound():
    # a noiseless channel with widely spaced ideal values and the largest weight: a state whose
    # four newest bits are all wrong sits exactly four saturated metrics above the correct one
    bits = [(n * 2654435761 >> 11) & 1 for n in range(L1)]
    levels = [2 * b - 1 for b in bits]
    samples = [31 * sum(levels[n - k] if n >= k else -1 for k in range(4)) for n in range(L1)]
    config = single_read_config(REL_SHIFT=0, c0=64, c1=0, c2=0, h0=31, h1=31, h2=31, h3=31, h4=0)
    result = model.run_sector(config, one_read(samples))
    assert min(result.rel[:L1]) == 15
    assert result.decisions == bits
    assert result.coverage["metric_saturated"] > L1 // 2
    assert result.coverage["max_pm_spread"] == 4 * model.METRIC_MAX
    assert 5 * model.METRIC_MAX < model.PM_HALF


def test_adaptation_latency():
    # samples 0 to 14 are unerased and every update adds STEP_UP
    config = single_read_config(DROP_THR=1, ERR_THR=1023, STEP_UP=4, SCALE_INIT=8)
    result = model.run_sector(config, one_read([0] * L1), trace=True)
    used = [row[1][3] for row in result.rows[:L1]]
    assert used[:24] == [512] * 24
    assert used[24] == 516
    assert used[37] == 568 and used[38] == 572
    assert used[39:] == [572] * (L1 - 39)
    assert result.accumulator[0] == 572


def test_adaptation_limits():
    # unerased everywhere: errors above ERR_THR step down to 64, below it up to 1023
    samples = [0] * L1
    config = single_read_config(TA_THR=2047, ERR_THR=0, STEP_DOWN=15, SCALE_INIT=8, p0=40, p1=0, p2=0)
    result = model.run_sector(config, one_read(samples))
    assert result.accumulator[0] == 64
    config.update(ERR_THR=40, STEP_UP=15, SCALE_INIT=0)
    result = model.run_sector(config, one_read(samples))
    assert result.accumulator[0] == 1023


def test_clean_channel_detection():
    bits = [(n * 2654435761 >> 7) & 1 for n in range(L1)]
    levels = [2 * b - 1 for b in bits]
    h = (8, 16, 8)
    ideal = [h[0] * levels[n] + h[1] * (levels[n - 1] if n >= 1 else -1) + h[2] * (levels[n - 2] if n >= 2 else -1)
             for n in range(L1)]
    config = model.reset_config(4)
    config.update(WINDOWS=1, DEPTH_SEL=0, TA_THR=2047, DROP_THR=0, p0=8, p1=16, p2=8, h0=8, h1=16, h2=8, h3=0, h4=0)
    result = model.run_sector(config, [ideal] * 4)
    assert result.y == ideal + [0] * 15
    assert result.decisions == bits
    assert result.tentative[:L1] == bits
    assert result.coverage["max_pm_spread"] < model.PM_HALF


def test_all_erased_sector():
    config = single_read_config(DROP_THR=1, GUARD=15, DEPTH_SEL=2)
    result = model.run_sector(config, one_read([0] * L1))
    assert result.erase[:L1] == [1] * L1
    assert result.decisions == [0] * L1
    assert len(result.beats) == 128
    assert result.beats[-1] == (1, 0x00FF00)
    assert all(beat == (0, 0x00FF00) for beat in result.beats[:-1])


def test_beat_packing():
    decisions = [1, 0, 1, 1, 0, 0, 0, 1] * 2
    erase = [0, 1, 0, 0, 0, 0, 1, 0] * 2
    rel = [15, 0, 3, 4, 5, 6, 0, 8]
    beats = model.pack_beats(decisions, erase, rel + rel[::-1])
    assert beats[0] == (0, 0x8065430F_428D)
    assert beats[1] == (1, 0xF0345608_428D)


def test_register_fields():
    reset = model.reset_config(4)
    values = {address: model.register_value(reset, address) for address in model.CONFIG_ADDRESSES}
    assert values == {0x03: 0x0003240F, 0x04: 0x40800200, 0x05: 0x00000502, 0x06: 0x08044018,
                      0x07: 0x00000040, 0x08: 0x00081008, 0x09: 0x00081008, 0x0A: 0x00000000}
    config = dict(reset, c1=-16, h3=-3, p2=-128, GUARD=15)
    assert model.apply_writes(reset, model.register_writes(config)) == config
    assert model.register_writes(config, base=reset) == [(0x04, 0xF0800200), (0x07, 0x0000F040),
                                                        (0x08, 0x00801008), (0x09, 0x3D081008)]


def test_quality_counts():
    # lanes 0 to 7: erased, rel 3, rel 4, rel 5, erased, rel 15, rel 1, rel 6
    beat = model.pack_beats([0] * 8, [1, 0, 0, 0, 1, 0, 0, 0], [0, 3, 4, 5, 0, 15, 1, 6])[0]
    assert model.beat_quality(beat[1], 4) == (2, 3)
    assert model.beat_quality(beat[1], 5) == (2, 4)
    assert model.beat_quality(beat[1], 0) == (2, 0)
    assert model.beat_quality(beat[1], 15) == (2, 6)
    assert model.quality_counts([beat] * 3, 5) == (6, 12)
    assert model.quality_counts([], 5) == (0, 0)

    # an erased sample counts as an erasure only, whatever its reliability field holds
    assert model.beat_quality(0xFFFFFFFF_0100, 15) == (1, 7)
    assert model.beat_quality(model.CLOSING_BEAT[1], 15) == (8, 0)


def test_quality_after_abort():
    beats = [(0, 0x00000000_0300), (0, 0x11111111_0000), (0, 0x22222222_0000), (1, 0x33333333_0000)]
    assert model.aborted_beats(beats, 0) == [beats[0], model.CLOSING_BEAT]
    assert model.aborted_beats(beats, 1) == beats[:2] + [model.CLOSING_BEAT]
    assert model.aborted_beats(beats, 3) == beats
    assert model.quality_counts(model.aborted_beats(beats, 1), 1) == (10, 14)


def test_quality_width():
    # 63 windows and the closing beat fill at most 64,520 of the 65,536 values
    longest = [(0, 0x00FF00)] * (63 * 128) + [model.CLOSING_BEAT]
    assert model.quality_counts(longest, 15) == (64520, 0)
    assert model.quality_counts([(0, 0x11111111_0000)] * (63 * 128 + 1), 1) == (0, 64520)
    try:
        model.quality_counts([(0, 0x00FF00)] * 8192, 15)
    except ValueError:
        return
    raise AssertionError("a count of 65,536 was taken")


def test_quality_of_a_sector():
    samples = [0] * L1
    for n in range(300, 340):
        samples[n] = 127
    config = single_read_config(TA_THR=200, GUARD=2)
    result = model.run_sector(config, one_read(samples))
    erased = sum(result.erase[:L1])
    assert erased > 40
    for rel_low in range(16):
        low = sum(1 for n in range(L1) if not result.erase[n] and result.rel[n] <= rel_low)
        assert model.quality_counts(result.beats, rel_low) == (erased, low)
    assert model.quality_counts(result.beats, 0) == (erased, 0)
    assert model.quality_counts(result.beats, 15) == (erased, L1 - erased)


def test_weight_register_with_rel_low():
    reset = model.reset_config(4)
    assert model.weight_register(reset, model.REL_LOW_RESET) == 0x00005502
    assert model.weight_register(dict(reset, WSHIFT=7, REL_SHIFT=15), 15) == 0x0000FF07


def test_write_status():
    # every write to a register that cannot be written sets ERR_ADDR, whatever BUSY is
    refused = [0x00, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F, 0x10, 0x11, 0x12, 0x13, 0x14, 0x20, 0x80, 0xFF]
    for address in refused:
        assert model.write_status(address, 0) == 0x00200000, hex(address)
        assert model.write_status(address, 1) == 0x00200000, hex(address)
    for address in (0x01, 0x02):
        assert model.write_status(address, 0) == 0 and model.write_status(address, 1) == 0
    for address in range(0x03, 0x0B):
        assert model.write_status(address, 0) == 0
        assert model.write_status(address, 1) == 0x00100000
    assert sum(model.write_status(address, 0) != 0 for address in range(256)) == 246
    for address in (-1, 0x100):
        try:
            model.write_status(address, 0)
        except ValueError:
            continue
        raise AssertionError("write_status took address %d" % address)


def test_status_write_one_to_clear():
    sticky = 0x00300300
    assert model.sticky_after_write(sticky, 0x02, 0x00000000, 0) == sticky
    assert model.sticky_after_write(sticky, 0x02, 0x00200000, 0) == 0x00100300
    assert model.sticky_after_write(sticky, 0x02, 0xFFDFFFFF, 0) == 0x00200000
    assert model.sticky_after_write(sticky, 0x02, 0xFFFFFFFF, 1) == 0
    assert model.sticky_after_write(0, 0xFF, 0x00200000, 0) == 0x00200000
    assert model.sticky_after_write(0x00200000, 0x01, 0x00000001, 1) == 0x00200000
    assert model.sticky_after_write(0x00200000, 0x05, 0x00000502, 1) == 0x00300000


def five_read_config(**fields):
    config = model.reset_config(5)
    config.update(WINDOWS=1, GUARD=0, TA_THR=2047, DROP_THR=0)
    config.update(fields)
    return config


def test_five_read_registers():
    reset = model.reset_config(5)
    assert reset["READ_EN"] == 0b11111
    assert model.register_value(reset, 0x03, 5) == 0x0003241F
    config = model.apply_writes(reset, [(0x03, 0x0003_0110)], 5)
    assert config["READ_EN"] == 0b10000 and config["WINDOWS"] == 1
    model.check_config(config, 5)
    for read_en in (0, 32):
        try:
            model.check_config(dict(config, READ_EN=read_en), 5)
        except ValueError:
            continue
        raise AssertionError("READ_EN %d taken at five reads" % read_en)


def test_mean_of_five():
    # (150 * 51) >>> 8 = 29 and (-150 * 51) >>> 8 = -30
    assert model.base_weights([10, 20, 30, 40, 50], [0] * 5, 0) == ([0, 6, 14, 4, 0], 5)
    assert model.base_weights([-10, -20, -30, -40, -50], [0] * 5, 0) == ([0, 5, 15, 5, 0], 5)
    # read 4 erased leaves the mean of four
    assert model.base_weights([10, 20, 30, 40, 99], [0, 0, 0, 0, 1], 0) == ([0, 10, 10, 0, 0], 4)
    # read 4 alone unerased is its own mean
    assert model.base_weights([10, 20, 30, 40, -77], [1, 1, 1, 1, 0], 0) == ([0, 0, 0, 0, 15], 1)


def test_five_reads_at_full_weight():
    assert model.combine([-128] * 5, [225] * 5, 5) == (-128, 15, 0)
    assert model.combine([127, 127, 127, 127, -128], [225] * 5, 7) == (76, 8, 0)
    assert model.combine([0, 0, 0, 0, 9], [0, 0, 0, 0, 15], 4) == (9, 1, 0)


def test_read_4_alone_clean():
    # reads 0 to 3 carry a thermal asperity at samples 300 to 339, read 4 does not
    clean = [(n * 37) % 61 - 30 for n in range(L1)]
    damaged = list(clean)
    for n in range(300, 340):
        damaged[n] = 127
    config = five_read_config(TA_THR=500, REL_SHIFT=4, STEP_UP=0, STEP_DOWN=0)
    result = model.run_sector(config, [damaged] * 4 + [clean], 5)
    flagged = {n for n in range(L1) if result.ta[0][n]}
    assert flagged and not any(result.ta[4])
    for n in flagged:
        assert result.erase[n] == 0 and result.y[n] == clean[n]
        # Q = 15 x 8, shifted by 4
        assert result.rel[n] == 7
    assert result.coverage["only_unerased"] == [0, 0, 0, 0, len(flagged)]
    assert result.coverage["unerased_count"][1] == len(flagged)


def test_all_five_erased():
    config = five_read_config(DROP_THR=1, GUARD=15, DEPTH_SEL=2)
    result = model.run_sector(config, [[0] * L1] * 5, 5)
    assert result.erase[:L1] == [1] * L1
    assert result.coverage["all_reads_erased"] == L1
    assert result.beats[-1] == (1, 0x00FF00)


def test_read_4_alone_enabled():
    # only read 4 enabled: its scale adapts, and disabled reads have no samples and no accumulator
    samples = [0] * L1
    config = five_read_config(READ_EN=0b10000, ERR_THR=1023, STEP_UP=4, SCALE_INIT=8)
    result = model.run_sector(config, [None, None, None, None, samples], 5)
    assert result.enabled == [4]
    assert result.accumulator == {4: 1023}
    assert result.y[:L1] == samples
    assert model.register_writes(config, 5, base=model.reset_config(5))[0] == (0x03, 0x00030110)


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
