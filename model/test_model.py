#!/usr/bin/env python3
# Reference model self-check

import cmath
import math
import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import spc_model as spc  # noqa: E402

TESTS = []


def test(function):
    TESTS.append((function.__name__, function))
    return function


def test_lanes(function):
    # Run the test at every lane count
    for lanes in spc.LANE_COUNTS:
        def run(lanes=lanes):
            function(lanes)
        TESTS.append(("%s[lanes=%d]" % (function.__name__, lanes), run))
    return function


def expect_failure(function):
    try:
        function()
    except AssertionError:
        return
    raise AssertionError("the check passed on a bad input")


def expect_case_failure(case):
    try:
        gen_cases.build(case, lambda text: None)
    except RuntimeError as error:
        assert "case check failed" in str(error), error
        print("    refused: %s" % error)
        return
    raise AssertionError("case %s passed its checks" % case.name)


def configured_model(config):
    model = spc.SpcModel(config.lane_count)
    for address, data in gen_cases.setup_commands(config):
        if address < 0xFF0:
            model.apb_write(address, data)
    return model


def one_spur_model(lanes=spc.LANES, order=4, freq_khz=392700, pll=0):
    config = gen_cases.Config(lanes)
    config.source(0, gen_cases.khz(freq_khz), order, order)
    config.pll_enable = pll
    return configured_model(config)


def full_config(lanes):
    """An 8 MHz reference with seven in-band harmonics a band."""
    config = gen_cases.Config(lanes)
    config.half_bw = [gen_cases.khz(30000), gen_cases.khz(30000)]
    config.source(2, gen_cases.khz(8000), 140, 205)
    return config


def slot_reads(model):
    return [model.apb_read(spc.ADDR_SLOT + 4 * spur)
            for spur in range(model.slot_count)]


@test
def khz_conversion():
    assert spc.khz_to_freq(1575420) == 193325068318
    assert spc.khz_to_freq(1000) == 122713351
    assert spc.khz_to_freq(0) == 0
    assert spc.khz_to_freq((1 << 22) - 1) < 1 << 40
    for khz in (1, 10000, 1176450, (1 << 22) - 1):
        exact = khz * 2 ** 32 * 1000 / 35e6
        # Rounding the constant to 1/256 costs at most khz/512 units
        assert abs(spc.khz_to_freq(khz) - exact) < 1 + khz / 512


@test
def wrong_expected_value_fails():
    def check():
        assert spc.khz_to_freq(1000) == 122713352
    expect_failure(check)


@test
def candidate_word_by_hand():
    # 157 * 10 MHz against the L1 centre: diff = -665106463, in band
    word = spc.candidate_word(2, 157, spc.L1, 1227133515, 193325068318,
                              1227133515)
    assert word == 0xA9D00000D85B47E1, hex(word)
    word = spc.candidate_word(2, 159, spc.L1, 1227133515, 193325068318,
                              1227133515)
    assert not word >> 63, "order 159 lies outside the band"


@test
def sine_table_rounding():
    table = spc.sincos_table()
    assert table[0] == 0x00007530
    assert table[64] == 0x75300000
    assert table[128] == 0x00008AD0
    assert table[32] == (21213 << 16) | 21213


@test
def correction_never_wraps():
    table = spc.sincos_table()
    largest = 0
    for n in range(spc.TABLE_SIZE):
        sin = spc.sext(table[n] >> 16, 16)
        cos = spc.sext(table[n], 16)
        for u in range(1024):
            raw_c = cos - spc.correction(sin, u)
            raw_s = sin + spc.correction(cos, u)
            assert -32768 <= raw_c <= 32767 and -32768 <= raw_s <= 32767
            largest = max(largest, abs(spc.correction(sin, u)),
                          abs(spc.correction(cos, u)))
    assert largest <= 736, largest
    print("    largest correction %d" % largest)


@test
def reference_matches_phase():
    table = spc.sincos_table()
    for phi in (0, 0x3FFFFFFF, 0x40000000, 0x7FFFC000, 0xBFFFFFFF,
                0xC0000000, 0xFFFFFFFF, 0x12345678):
        ref_c, ref_s = spc.reference(table, phi)
        angle = 2 * math.pi * phi / 2 ** 32
        ideal = 30000 * cmath.exp(1j * angle)
        assert abs(complex(ref_c, ref_s) - ideal) < 12, (hex(phi), ref_c,
                                                         ref_s)


@test
def rls_first_update_by_hand():
    # p = 4.0, E = 1.676: t, d, r, g and p' worked out in full
    state = (0, 0, 65536, 0)
    w_i, w_q, p, c = spc.rls_update(state, 1000, -2000, (0, 0), 109863, 5,
                                    20, 0)
    assert p == 8770
    assert (w_i, w_q) == ((8505 * 1000) >> 14, (8505 * -2000) >> 14)
    assert c == 0
    gain = 4.0 / (1 + 4.0 * 109863 / 65536)
    assert abs(8505 / 16384 - gain) < 1 / 16384


@test
def phase_step_rounds_half_up():
    # Weight 1000 + 0j and g = 8505: err is 1000 * floor(8505 * cq / 2^14),
    # and the step at shift 20 is err * 2^6 / 2^20 rounded half up
    state = (1000, 0, 65536, 0)
    for cq, c in ((-1, 0), (1, 0), (-2000, -63), (2000, 63)):
        result = spc.rls_update(state, 0, cq, (1000, 0), 109863, 5, 20, 1)
        assert result[3] == c, (cq, result)

    assert [spc.round_shift(v, 2) for v in (-6, -5, -2, -1, 1, 2, 5, 6)] == [
        -1, -1, 0, 0, 0, 1, 1, 2]
    assert spc.round_shift(-8193, 14) == -1 and spc.round_shift(8192, 14) == 1
    assert spc.round_shift(-8192, 14) == 0 and spc.round_shift(8191, 14) == 0
    assert spc.round_shift(-7, 0) == -7


def phase_loop_run(config, blocks, amplitude, noise, tone_options=None):
    """Run tones and noise; return the model and each block's corrections."""
    model = configured_model(config)
    signal = gen_cases.Signal(random.Random(1), config, amplitude, noise,
                              tone_options)
    history = []
    for frame in range(spc.RING + blocks * spc.BLOCK):
        (l1, l5), _ = signal.sample(frame)
        model.step(l1, l5)
        if frame % spc.BLOCK == 0:
            history.append([slot.c for slot in model.slots])
    return model, history


@test_lanes
def phase_loop_holds_at_reset(lanes):
    # Tones of 40 to 80 LSB at the NCO frequencies. The weight's phase
    # swings by up to 0.5 rad while the RLS converges, which moves the
    # correction by |w|^2 * 0.5 / 2^14 at the reset shift, at most 239 units
    # for 80 LSB.
    if lanes == spc.LANES:
        config = gen_cases.base_config()
    else:
        config = gen_cases.wide_config()
    config.pll_enable = 1
    config.write_rls = False
    model, history = phase_loop_run(config, 5000, (40.0, 80.0), 12.0)
    assert model.apb_read(spc.ADDR_RLS_CFG) == spc.RESET_RLS_CFG
    peaks = [max(abs(row[spur]) for row in history)
             for spur in range(model.slot_count)]
    print("    largest correction by slot %s" % peaks)
    assert max(peaks) > 0, "the loop never stepped"
    assert max(peaks) < 250, peaks


@test_lanes
def phase_loop_pulls_in_at_reset(lanes):
    # 500 to 800 LSB tones offset by +-1500 units; the loop gain at reset
    # is 4.4e-4 to 1.1e-3 a block
    config = gen_cases.grid_config(lanes)
    config.pll_enable = 1
    config.write_rls = False
    options = {}
    offsets = {}
    for number, (source, order, band, _) in enumerate(
            gen_cases.Signal(None, config, None, 0.0).harmonics()):
        offset = 1500 if number % 2 == 0 else -1500
        options[source, order, band] = {"offset": offset}
        offsets[source, order, band] = offset
    model, history = phase_loop_run(config, 8000, (500.0, 800.0), 12.0,
                                    options)
    wanted = [offsets[slot.source, slot.order, slot.band]
              for slot in model.slots]
    assert all(slot.enable for slot in model.slots)

    # Within a third of the offset over the last 1000 blocks
    worst = max(abs(row[spur] - wanted[spur]) for row in history[-1000:]
                for spur in range(model.slot_count))
    print("    offsets %s" % wanted)
    print("    final corrections %s, worst error in the last 1000 blocks "
          "%d" % (history[-1], worst))
    assert worst < 500, worst


@test_lanes
def disabled_lanes_pass_input(lanes):
    if lanes == 2:
        config = gen_cases.base_config()
    else:
        config = gen_cases.wide_config()
    config.lane_enable = 0
    model = configured_model(config)
    samples = [((37 * n) % 4096 - 2048, (91 * n) % 4096 - 2048)
               for n in range(300)]
    for frame in range(300 + spc.RING):
        sample = samples[frame] if frame < 300 else None
        output = model.step(sample, sample)
        if frame >= spc.RING:
            i, q = samples[frame - spc.RING]
            assert output == (1, i << 4, q << 4, 1, i << 4, q << 4)
    assert model.update_count == 0


@test_lanes
def loop_delay_two_blocks(lanes):
    model = one_spur_model(lanes)
    first_weight = None
    for frame in range(400):
        model.step((300, 0), (0, 0))
        if first_weight is None and model.slots[0].wi | model.slots[0].wq:
            first_weight = frame
    # First valid block is frames 256 to 271, handed off at 272
    assert first_weight == 272 + 2 * spc.BLOCK, first_weight
    # Blocks 16 to 23 are handed off by frame 399
    assert model.update_count == 8, model.update_count


@test_lanes
def rls_converges_to_one_percent(lanes):
    model = one_spur_model(lanes)
    slot = model.slots[0]
    amplitude = 500.0
    phase = 0.7
    freq = spc.sext(slot.freq, 32)
    frames = spc.RING + 150 * spc.BLOCK
    for frame in range(frames):
        angle = phase + 2 * math.pi * ((freq * frame) & spc.MASK32) / 2 ** 32
        value = amplitude * cmath.exp(1j * angle)
        sample = (gen_cases.quantize(value.real),
                  gen_cases.quantize(value.imag))
        model.step(sample, (0, 0))
    # The subtractor meets input frame m - 256 at NCO phase f * m
    delay = 2 * math.pi * ((freq * spc.RING) & spc.MASK32) / 2 ** 32
    true = (16 * amplitude / 30000 * 2 ** 16) * cmath.exp(1j * (phase - delay))
    error = abs(complex(slot.wi, slot.wq) - true) / abs(true)
    print("    weight error %.4f%%" % (100 * error))
    assert error < 0.01, error


@test_lanes
def sticky_selection_and_fill(lanes):
    if lanes == 2:
        config = gen_cases.base_config(with_source1=True)
    else:
        config = gen_cases.wide_config(with_source1=True)
    model = configured_model(config)
    before = slot_reads(model)
    assert all(word >> 31 for word in before)

    # Retune source 1 out of band: source 3 takes the freed L1 slot
    model.retune(gen_cases.retune_word(1, 600000))
    after = slot_reads(model)
    freed = [spur for spur in range(model.slot_count)
             if before[spur] != after[spur]]
    assert len(freed) == 1, freed
    spur = freed[0]
    assert (after[spur] >> 28) & 3 == 3, hex(after[spur])
    assert after[spur] & 7 == (before[spur] & 7) + 1
    assert model.apb_read(spc.ADDR_STATUS) & 0xC0 == 0


@test_lanes
def third_set_dropped(lanes):
    model = one_spur_model(lanes)
    retune = gen_cases.retune_word
    for frame in range(300):
        retunes = []
        if frame in (10, 11, 12):
            retunes = [retune(0, 392700 + 100 * frame)]
        model.step((0, 0), (0, 0), retunes)
        if frame == 12:
            assert model.apb_read(spc.ADDR_STATUS) & 0xC2 == 0x82
    assert model.retunes_dropped == 1
    assert model.work_freq[0] == spc.khz_to_freq(392700 + 1100)
    assert model.apb_read(spc.ADDR_STATUS) & 0xC0 == 0


@test_lanes
def retune_merged_flag(lanes):
    model = one_spur_model(lanes)
    retune = gen_cases.retune_word
    merged = spc.STATUS_RETUNE_MERGED

    # Retunes before alignment each make a set of their own
    model.retune(retune(0, 392800))
    model.retune(retune(0, 392900))
    assert model.apb_read(spc.ADDR_STATUS) & merged == 0

    # One retune a source in a frame, and one source in two frames
    frames = {0: [retune(0, 393000), retune(1, 10000)], 1: [retune(0, 393100)]}
    for frame in range(300):
        model.step((0, 0), (0, 0), frames.get(frame, []))
        assert model.apb_read(spc.ADDR_STATUS) & merged == 0

    # Two retunes of one source in a frame; the later one wins
    model.step((0, 0), (0, 0),
               [retune(2, 9990), retune(0, 393300), retune(2, 10010)])
    assert model.apb_read(spc.ADDR_STATUS) & merged == merged
    assert model.work_freq[2] == spc.khz_to_freq(10010)

    # Only a write of 1 to bit 10 clears it
    model.apb_write(spc.ADDR_STATUS, ~merged & spc.MASK32)
    assert model.apb_read(spc.ADDR_STATUS) & merged == merged
    model.apb_write(spc.ADDR_STATUS, merged)
    assert model.apb_read(spc.ADDR_STATUS) & merged == 0

    # A dropped frame is flagged too
    model.step((0, 0), (0, 0), [retune(3, 19190)])
    assert model.apb_read(spc.ADDR_STATUS) & (merged | 0xC2) == 0x80
    model.step((0, 0), (0, 0), [retune(3, 19210), retune(3, 19230)])
    assert model.apb_read(spc.ADDR_STATUS) & (merged | 0xC2) == merged | 0x82
    assert model.retunes_dropped == 2


@test_lanes
def restart_at_the_marked_sample(lanes):
    model = one_spur_model(lanes)
    for frame in range(600):
        retunes = [gen_cases.retune_word(0, 393100)] if frame == 100 else []
        model.step((200, 0), (0, 0), retunes)
        if frame == 356:
            slot = model.slots[0]
            assert slot.phase == 0 and (slot.wi, slot.wq) == (0, 0)
            assert slot.freq == spc.candidate_word(
                0, 4, spc.L1, spc.khz_to_freq(393100), model.center[0],
                model.half_bw[0]) & spc.MASK32


@test_lanes
def identification_and_lane_enable(lanes):
    model = spc.SpcModel(lanes)
    assert model.apb_read(spc.ADDR_ID) == 0x53500000 | lanes
    model.apb_write(spc.ADDR_CTRL, spc.MASK32)
    assert model.apb_read(spc.ADDR_CTRL) == 0x100 | ((1 << lanes) - 1)
    last = 4 * (4 * lanes - 1)
    model.apb_read(spc.ADDR_SLOT + last)
    model.apb_read(spc.ADDR_SLOT_FREQ + last)

    # No SLOT register past the last slot
    try:
        model.apb_read(spc.ADDR_SLOT + last + 4)
    except ValueError:
        pass
    else:
        raise AssertionError("a SLOT register past slot %d" % (4 * lanes - 1))


@test_lanes
def slot_numbering(lanes):
    for band, first in ((spc.L1, 0), (spc.L5, 2)):
        slots = spc.band_slots(band, lanes)
        assert len(slots) == 2 * lanes, slots
        for n, spur in enumerate(slots):
            lane = n // 2
            assert spur == spc.slot_id(lane, first + n % 2), (band, slots)
            assert spc.slot_lane(spur) == lane
            assert spc.slot_band(spur) == band


@test
def issue_schedule():
    two = [spc.issue_cycle(spur, 2) for spur in range(8)]
    assert two == [8 * spur for spur in range(8)], two
    three = [spc.issue_cycle(spur, 3) for spur in range(12)]
    assert three == [0, 5, 10, 16, 21, 26, 32, 37, 42, 48, 53, 58], three
    gaps = [b - a for a, b in zip(three, three[1:] + [4 * spc.BLOCK])]
    assert gaps == [5, 5, 6] * 4, gaps


@test_lanes
def selection_takes_two_spurs_a_lane(lanes):
    model = configured_model(full_config(lanes))
    assert model.apb_read(spc.ADDR_CAND_COUNT) == 2 * (205 - 140 + 1)
    words = slot_reads(model)
    assert all(word >> 31 for word in words)

    # In-band orders in table order: 194 up in L1, 144 up in L5
    for band, lowest in ((spc.L1, 194), (spc.L5, 144)):
        for n, spur in enumerate(spc.band_slots(band, lanes)):
            assert (words[spur] >> 30) & 1 == band
            assert (words[spur] >> 20) & 0xFF == lowest + n, hex(words[spur])


def toggle_run(lanes, spans, frames):
    """Run the full configuration with the last lane off over spans."""
    config = full_config(lanes)
    model = configured_model(config)
    last = lanes - 1
    lane_slots = [spur for spur in range(model.slot_count)
                  if spc.slot_lane(spur) == last]
    off = config.ctrl_word(config.lane_enable & ~(1 << last))
    writes = {}
    for first, stop in spans:
        writes[first] = off
        writes[stop] = config.ctrl_word()
    for frame in range(frames):
        if frame in writes:
            model.apb_write(spc.ADDR_CTRL, writes[frame])
        model.step((200, -100), (-150, 50))
        for first, stop in spans:
            if first <= frame < stop:
                assert all(model.slots[spur].estimate == (0, 0)
                           for spur in lane_slots), frame
            if frame == stop:
                assert all(model.slots[spur].phase == 0
                           for spur in lane_slots), frame
    return model, lane_slots


def check_lane_blocks(lanes, spans, off_blocks, full_blocks):
    model, lane_slots = toggle_run(lanes, spans, 700)
    others = model.slot_count - 4
    for block in off_blocks:
        spurs = model.block_spurs[block]
        assert len(spurs) == others and not set(spurs) & set(lane_slots), (
            block, spurs)
    for block in full_blocks:
        assert len(model.block_spurs[block]) == model.slot_count, block


@test_lanes
def lane_enable_restarts_the_block(lanes):
    # Off in frame 5 of block 25, on in the first frame of block 28, then
    # off and on inside block 37
    check_lane_blocks(lanes, [(405, 448), (600, 603)],
                      (25, 26, 27, 28, 37), (24, 29, 36, 38))


@test_lanes
def lane_block_check_sees_an_early_enable(lanes):
    # On in the last frame of block 27 leaves block 28 whole
    def check():
        check_lane_blocks(lanes, [(405, 447)], (25, 26, 27, 28), (24, 29))
    expect_failure(check)


@test
def three_lane_case_checks_refuse_bad_cases():
    # A hop one frame late misses its issue phase
    case = gen_cases.case_retune_phase_lanes3()
    frame = sorted(case.retunes)[5]
    case.retunes[frame + 1] = case.retunes.pop(frame)
    expect_case_failure(case)

    # Without the first enable lane 2 stays off
    case = gen_cases.case_lane_toggle_lanes3()
    del case.writes[640]
    expect_case_failure(case)

    # A workload with lane 2 off hands off eight updates a block
    case = gen_cases.case_workload_lanes3()
    case.config.lane_enable = 0x3
    expect_case_failure(case)


@test
def phase_loop_case_checks_refuse_bad_cases():
    # A loop that is off pulls nothing in
    case = gen_cases.case_pll_pull()
    case.config.pll_enable = 0
    expect_case_failure(case)

    # Tones of 300 to 800 LSB kick the corrections past the hold bound
    case = gen_cases.case_pll_hold_lanes3()
    case.amplitude = (300.0, 800.0)
    expect_case_failure(case)


def main():
    passed = failed = 0
    for name, function in TESTS:
        print("%s ..." % name, flush=True)
        try:
            function()
        except Exception:
            failed += 1
            traceback.print_exc()
            print("%s failed" % name, flush=True)
        else:
            passed += 1
            print("%s ok" % name, flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
