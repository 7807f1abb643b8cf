#!/usr/bin/env python3
# Reference model self-check

import cmath
import math
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import spc_model as spc  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect_failure(function):
    try:
        function()
    except AssertionError:
        return
    raise AssertionError("the check passed on a bad input")


def one_spur_model(order=4, freq_khz=392700, pll=0):
    config = gen_cases.Config()
    config.source(0, gen_cases.khz(freq_khz), order, order)
    config.pll_enable = pll
    model = spc.SpcModel()
    for address, data in gen_cases.setup_commands(config):
        if address < 0xFF0:
            model.apb_write(address, data)
    return model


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
def disabled_lanes_pass_input():
    config = gen_cases.base_config()
    config.lanes = 0
    model = spc.SpcModel()
    for address, data in gen_cases.setup_commands(config):
        if address < 0xFF0:
            model.apb_write(address, data)
    samples = [((37 * n) % 4096 - 2048, (91 * n) % 4096 - 2048)
               for n in range(300)]
    for frame in range(300 + spc.RING):
        sample = samples[frame] if frame < 300 else None
        output = model.step(sample, sample)
        if frame >= spc.RING:
            i, q = samples[frame - spc.RING]
            assert output == (1, i << 4, q << 4, 1, i << 4, q << 4)
    assert model.update_count == 0


@test
def loop_delay_two_blocks():
    model = one_spur_model()
    first_weight = None
    for frame in range(400):
        model.step((300, 0), (0, 0))
        if first_weight is None and model.slots[0].wi | model.slots[0].wq:
            first_weight = frame
    # First valid block is frames 256 to 271, handed off at 272
    assert first_weight == 272 + 2 * spc.BLOCK, first_weight
    # Blocks 16 to 23 are handed off by frame 399
    assert model.update_count == 8, model.update_count


@test
def rls_converges_to_one_percent():
    model = one_spur_model()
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


@test
def sticky_selection_and_fill():
    config = gen_cases.base_config(with_source1=True)
    model = spc.SpcModel()
    for address, data in gen_cases.setup_commands(config):
        if address < 0xFF0:
            model.apb_write(address, data)
    before = [model.apb_read(spc.ADDR_SLOT + 4 * spur) for spur in range(8)]

    # Retune source 1 out of band: source 3 takes the freed L1 slot
    model.retune(gen_cases.retune_word(1, 600000))
    after = [model.apb_read(spc.ADDR_SLOT + 4 * spur) for spur in range(8)]
    freed = [spur for spur in range(8) if before[spur] != after[spur]]
    assert len(freed) == 1, freed
    spur = freed[0]
    assert (after[spur] >> 28) & 3 == 3, hex(after[spur])
    assert after[spur] & 7 == (before[spur] & 7) + 1
    assert model.apb_read(spc.ADDR_STATUS) & 0xC0 == 0


@test
def third_set_dropped():
    model = one_spur_model()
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


@test
def retune_merged_flag():
    model = one_spur_model()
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
    model.step((0, 0), (0, 0), [retune(2, 9990), retune(0, 393300), retune(2, 10010)])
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


@test
def restart_at_the_marked_sample():
    model = one_spur_model()
    for frame in range(600):
        retunes = [gen_cases.retune_word(0, 393100)] if frame == 100 else []
        model.step((200, 0), (0, 0), retunes)
        if frame == 356:
            slot = model.slots[0]
            assert slot.phase == 0 and (slot.wi, slot.wq) == (0, 0)
            assert slot.freq == spc.candidate_word(
                0, 4, spc.L1, spc.khz_to_freq(393100), model.center[0],
                model.half_bw[0]) & spc.MASK32


def main():
    passed = failed = 0
    for function in TESTS:
        print("%s ..." % function.__name__, flush=True)
        try:
            function()
        except Exception:
            failed += 1
            traceback.print_exc()
            print("%s failed" % function.__name__, flush=True)
        else:
            passed += 1
            print("%s ok" % function.__name__, flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
