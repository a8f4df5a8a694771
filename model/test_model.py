"""Hand-worked checks of the reference model."""

import os
import sys
import traceback

import dmap_model as model
from dmap_model import Cell, Config, RESET

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FAR = -400


class Mismatch(Exception):
    pass


def expect(actual, wanted, label):
    if actual != wanted:
        raise Mismatch(f"{label}: got {actual}, want {wanted}")


def two_levels(near, far_label, far_level=116):
    """Level 0 at `near`, level `far_label` at `far_level`, the other 30 far away."""
    levels = [FAR] * model.LEVELS
    levels[0] = near
    levels[far_label] = far_level
    return levels


# Composite levels

def test_composite_table_by_hand():
    # C = 400, g = 128 (one half), T[e] = 64 e - 480, so the enhanced term is 32 e - 240
    config = Config(400, 128, 1, tuple(64 * e - 480 for e in range(16)))
    core_zero = [160, 192, 224, 256, 288, 320, 352, 384, 416, 448, 480, 511, 511, 511, 511, 511]
    core_one = [-512, -512, -512, -512, -512, -480, -448, -416, -384, -352, -320, -288, -256, -224, -192, -160]
    expect(model.composite_levels(config), core_zero + core_one, "levels")


def test_composite_rounding():
    # (g T + 128) >>> 8 rounds halves up, also below zero
    table = (-1, 1, -512, 511, -128, -129, 127, 128) + (0,) * 8
    levels = model.composite_levels(Config(0, 255, 1, table))
    expect(levels[0:4], [-1, 1, -510, 509], "gain 255")
    levels = model.composite_levels(Config(0, 1, 1, table))
    expect(levels[4:8], [0, -1, 0, 1], "gain 1")


def test_composite_negated_core_minimum():
    # -C for C = -512 is +512 before the clip, not a wrapped -512
    table = (-1, 1, -512, 511) + (0,) * 12
    levels = model.composite_levels(Config(-512, 255, 1, table))
    expect(levels[0:5], [-512, -511, -512, -3, -512], "core bit 0")
    expect(levels[16:21], [511, 511, 2, 511, 511], "core bit 1")


# One dimension

def test_llr_two_competing_levels():
    # rel d^2 is 64 x 16 = 1024 at level 0 and 64 x 144 = 9216 at level 1, so D_0 = 8192
    llrs = model.dimension_llrs(104, 64, two_levels(100, 1), [0] * 5)
    expect(llrs, [8, 31, 31, 31, 31], "y = 104")

    # D_0 = 0 - 16384, and (-16384 + 512) >>> 10 is -15.5 rounded down
    llrs = model.dimension_llrs(116, 64, two_levels(100, 1), [0] * 5)
    expect(llrs, [-16, 31, 31, 31, 31], "y = 116")


def test_llr_own_prior_cancels():
    for prior in (-7, 7):
        llrs = model.dimension_llrs(104, 64, two_levels(100, 1), [prior, 0, 0, 0, 0])
        expect(llrs[0], 8, f"P_0 = {prior}")


def test_llr_other_priors_flip():
    # Level 7 differs from level 0 in bits 0 to 2. P_1 = P_2 = -7 adds 14 x 1024 to M(7).
    levels = two_levels(100, 7)
    expect(model.dimension_llrs(104, 64, levels, [0] * 5), [8, 8, 8, 31, 31], "no priors")
    expect(model.dimension_llrs(104, 64, levels, [0, -7, -7, 0, 0]), [-6, 1, 1, 31, 31], "priors")


def test_llr_zero_reliability():
    priors = [3, -2, 0, 7, -7]
    expect(model.dimension_llrs(511, 0, two_levels(100, 1), priors), [0] * 5, "rel = 0")


def test_llr_clip_at_extremes():
    # d = -1023 at rel = 255 is the largest metric magnitude
    levels = [511] * model.LEVELS
    levels[1] = -512
    expect(model.dimension_llrs(-512, 255, levels, [0] * 5), [-31, 31, 31, 31, 31], "y = -512")
    expect(model.dimension_llrs(511, 255, levels, [0] * 5), [0, 0, 0, 0, 0], "y = 511")


def test_extrinsic_rounding_and_clip():
    cases = {511: 0, 512: 1, -512: 0, -513: -1, 31 * 1024 - 512: 31, 31 * 1024 - 513: 30,
             32 * 1024: 31, -32 * 1024 - 512: -31, 10 ** 9: 31, -10 ** 9: -31}
    for difference, wanted in cases.items():
        expect(model.extrinsic(difference), wanted, f"D = {difference}")


# Decoder link fields

def test_prior_clip():
    cases = {0x00: 0, 0x07: 7, 0x08: 7, 0x1F: 7, 0x21: -7, 0x38: -7, 0x39: -7, 0x3A: -6, 0x3F: -1}
    for field, wanted in cases.items():
        expect(model.clip_prior(field), wanted, f"field {field:02x}")


def test_prior_erasure():
    expect(model.clip_prior(0x20), 0, "field 20")
    expect(model.clip_prior(0xFE0), 0, "field 20 above other bits")

    # every field of both beats erased gives the first pass's zero priors
    core = 0x20 << 6 | 0x20
    enhanced = sum(0x20 << (6 * f) for f in range(8))
    expect(model.unpack_priors(core, enhanced), [[0] * 5, [0] * 5], "all erased")

    # one erased field among its neighbours -31 and 31
    core = 0x21 << 6 | 0x1F
    enhanced = 0x1F << 42 | 0x20 << 36 | 0x21 << 30 | 0x20 << 24 | 0x21 << 18 | 0x20 << 6 | 0x1F
    i_priors, q_priors = model.unpack_priors(core, enhanced)
    expect(i_priors, [7, 0, 0, -7, 7], "I")
    expect(q_priors, [0, -7, 0, 7, -7], "Q")


def test_pass_with_erased_priors():
    # Priors that would flip the LLRs of level 7 against level 0 are erased, so the pass gives the
    # LLRs of zero priors. With -32 read as -7 it would give [-6, 1, 1, 31, 31].
    cells = [Cell(104, 104, 64)]
    levels = two_levels(100, 7)
    core_beats, enhanced_beats = model.window_pass(cells, levels, [0x000], [0x20 << 12 | 0x20 << 6])
    erased = model.pack_llrs([8, 8, 8, 31, 31], [8, 8, 8, 31, 31])
    expect(core_beats, [(0, erased[0])], "core")
    expect(enhanced_beats, [(0, erased[1])], "enhanced")


def test_prior_fields():
    core = 0x3A << 6 | 0x05
    i_fields = 0x04 << 18 | 0x03 << 12 | 0x02 << 6 | 0x01
    q_fields = 0x3C << 18 | 0x3D << 12 | 0x3E << 6 | 0x3F
    enhanced = q_fields << 24 | i_fields
    i_priors, q_priors = model.unpack_priors(core, enhanced)
    expect(i_priors, [1, 2, 3, 4, 5], "I")
    expect(q_priors, [-1, -2, -3, -4, -6], "Q")


def test_llr_fields():
    core, enhanced = model.pack_llrs([1, 2, 3, 4, 5], [-1, -2, -3, -4, -31])
    expect(core, 0x845, "core")
    expect(enhanced, 0xF3DFBF103081, "enhanced")


def test_pass_uses_returned_priors():
    cells = [Cell(104, 104, 64)]
    levels = two_levels(100, 7)
    core_beats, enhanced_beats = model.window_pass(cells, levels, [0x000], [0x39 << 12 | 0x39 << 6])
    # I: [-6, 1, 1, 31, 31], Q: [8, 8, 8, 31, 31]
    expect(core_beats, [(0, 0x7DF)], "core")
    expect(enhanced_beats, [(0, 0x7C8208_7C107A)], "enhanced")


def test_last_flags():
    cells = [Cell(0, 0, 1)] * model.CELLS_PER_WINDOW
    core_beats, enhanced_beats = model.window_pass(cells, [0] * model.LEVELS)
    expect([n for n, beat in enumerate(core_beats) if beat[0]], [8099], "cdec_llr_last")
    expect([n for n, beat in enumerate(enhanced_beats) if beat[0]], [2024, 4049, 6074, 8099], "edec_llr_last")


# Packet parser

def header(core_level=0, gain=0, passes=1):
    return (1, model.HEADER_CODE << 20 | (passes - 1) << 18 | gain << 10 | core_level & 0x3FF)


def table_beat(code=0):
    return (1, code << 20)


def packet(core_level=0, gain=0, passes=1):
    return [header(core_level, gain, passes)] + [table_beat()] * model.TABLE_BEATS


def cells(first, count=model.CELLS_PER_WINDOW):
    return [(0, n) for n in range(first, first + count)]


def number(cell):
    return (cell.i & 0x3FF) | (cell.q & 0x3FF) << 10


def windows(beats):
    return [(config.core_level, number(window[0]), len(window)) for config, window in model.parse_beats(beats)]


def test_packet_fields():
    beats = [header(-3, 200, 4)]
    for k in range(model.TABLE_BEATS):
        beats.append((1, ((2 * k - 511) & 0x3FF) << 10 | (511 - 2 * k)))
    (config, window), = model.parse_beats(beats + cells(0))
    expect((config.core_level, config.gain, config.passes), (-3, 200, 4), "header")
    expect(config.table[0:4], (511, -511, 509, -509), "table")
    expect(config.table[14:16], (497, -497), "table end")


def test_hunt_after_power_up():
    expect(windows(cells(20000, 5) + packet(1) + cells(0)), [(1, 0, 8100)], "windows")


def test_cell_inside_packet_drops_it():
    beats = packet(1) + [header(2)] + [table_beat()] * 3 + cells(0) + [table_beat()] * 5 + cells(10000)
    expect(windows(beats), [(1, 0, 8100), (1, 10000, 8100)], "windows")


def test_header_restarts_packet():
    beats = [header(1)] + [table_beat()] * 4 + packet(2) + cells(0)
    expect(windows(beats), [(2, 0, 8100)], "windows")


def test_idle_table_beats_dropped():
    beats = [table_beat()] * model.TABLE_BEATS + cells(0)
    expect(windows(beats), [], "no header")


def test_bad_table_code_drops_packet():
    beats = [header(1)] + [table_beat()] * 3 + [table_beat(0x5A)] + [table_beat()] * 5 + cells(0)
    expect(windows(beats), [], "bad code")


def test_hunt_after_reset():
    beats = packet(1) + cells(20000, 4000) + [RESET] + cells(30000, 100) + packet(2) + cells(0)
    expect(windows(beats), [(2, 0, 8100)], "reset mid-window")
    beats = [header(1)] + [table_beat()] * 4 + [RESET] + [table_beat()] * 4 + cells(0)
    expect(windows(beats), [], "reset mid-packet")


def test_packet_timing():
    beats = packet(1) + cells(0, 4000) + packet(2) + cells(4000, 4100) + cells(10000)
    expect(windows(beats), [(1, 0, 8100), (2, 10000, 8100)], "mid-window packet")
    expect(windows(packet(1) + packet(2) + cells(0)), [(2, 0, 8100)], "two packets")
    expect(windows(packet(1) + cells(0) + cells(10000)), [(1, 0, 8100), (1, 10000, 8100)], "kept")
    expect(windows(packet(1) + cells(0, 8099)), [], "partial window")


# Whole stream

def test_extrinsic_count():
    try:
        model.run(packet(0, 0, 1) + cells(0), [0] * 8099, [0] * 8100)
    except ValueError:
        return
    raise Mismatch("short extrinsic stream accepted")


def test_committed_case():
    directory = os.path.join(ROOT, "tests", "cases", "window_two_pass")
    expect(model.check_case(directory), 0, "mismatches")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error}")
            if not isinstance(error, Mismatch):
                traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
