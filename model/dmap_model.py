"""Bit-exact reference model of the demapper, from cell beats to LLR beats."""

import os
import sys
from collections import namedtuple

CELLS_PER_WINDOW = 8100
ENHANCED_CODEWORD_CELLS = 2025
HEADER_CODE = 0xA5
TABLE_BEATS = 8
LEVELS = 32
BITS = 5
CORE_BIT = 4
LLR_LIMIT = 31
PRIOR_LIMIT = 7
ERASURE = -32
METRIC_SCALE = 1024

# A reset of either port, placed in a beat stream between beats
RESET = "reset"

Config = namedtuple("Config", "core_level gain passes table")
Cell = namedtuple("Cell", "i q rel")


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def clip(value, low, high):
    return max(low, min(high, value))


# Composite levels

def composite_levels(config):
    levels = []
    for l in range(LEVELS):
        core = -config.core_level if l >> CORE_BIT & 1 else config.core_level
        enhanced = (config.gain * config.table[l & 15] + 128) >> 8
        levels.append(clip(core + enhanced, -512, 511))
    return levels


# One dimension

def extrinsic(difference):
    return clip((difference + 512) >> 10, -LLR_LIMIT, LLR_LIMIT)


def dimension_llrs(y, rel, levels, priors):
    metrics = []
    for l, level in enumerate(levels):
        distance = y - level
        assert -1024 <= distance < 1024
        prior_term = -sum(priors[k] for k in range(BITS) if l >> k & 1)
        metric = METRIC_SCALE * prior_term - rel * distance * distance
        assert -(1 << 29) <= metric < (1 << 29)
        metrics.append(metric)

    llrs = []
    for k in range(BITS):
        best_zero = max(m for l, m in enumerate(metrics) if not l >> k & 1)
        best_one = max(m for l, m in enumerate(metrics) if l >> k & 1)
        llrs.append(extrinsic(best_zero - best_one - METRIC_SCALE * priors[k]))
    return llrs


# Decoder link fields

# A decoder writes -32, the one code outside -31..31, where it has no information.
def clip_prior(field):
    value = signed(field, 6)
    if value == ERASURE:
        return 0
    return clip(value, -PRIOR_LIMIT, PRIOR_LIMIT)


def unpack_priors(core_beat, enhanced_beat):
    """Priors P_0 to P_4 of I and of Q from one cell's extrinsic beats."""
    dimensions = []
    for dimension in range(2):
        priors = [clip_prior(enhanced_beat >> (24 * dimension + 6 * j)) for j in range(4)]
        priors.append(clip_prior(core_beat >> (6 * dimension)))
        dimensions.append(priors)
    return dimensions


def pack_llrs(i_llrs, q_llrs):
    core = (i_llrs[CORE_BIT] & 63) | (q_llrs[CORE_BIT] & 63) << 6
    enhanced = 0
    for j in range(4):
        enhanced |= (i_llrs[j] & 63) << (6 * j)
        enhanced |= (q_llrs[j] & 63) << (6 * j + 24)
    return core, enhanced


# One pass over a window

def window_pass(cells, levels, core_returned=None, enhanced_returned=None):
    """LLR beats (last, data) of both links; the returned beats of the previous pass give the priors."""
    zero = [[0] * BITS, [0] * BITS]
    core_beats = []
    enhanced_beats = []
    for index, cell in enumerate(cells):
        if core_returned is None:
            i_priors, q_priors = zero
        else:
            i_priors, q_priors = unpack_priors(core_returned[index], enhanced_returned[index])

        i_llrs = dimension_llrs(cell.i, cell.rel, levels, i_priors)
        q_llrs = dimension_llrs(cell.q, cell.rel, levels, q_priors)
        core, enhanced = pack_llrs(i_llrs, q_llrs)

        core_last = index == CELLS_PER_WINDOW - 1
        enhanced_last = index % ENHANCED_CODEWORD_CELLS == ENHANCED_CODEWORD_CELLS - 1
        core_beats.append((int(core_last), core))
        enhanced_beats.append((int(enhanced_last), enhanced))
    return core_beats, enhanced_beats


# Packet parser and window fill

def decode_packet(packet):
    header = packet[0]
    table = []
    for beat in packet[1:]:
        table.append(signed(beat, 10))
        table.append(signed(beat >> 10, 10))
    return Config(core_level=signed(header, 10),
                  gain=header >> 10 & 0xFF,
                  passes=(header >> 18 & 3) + 1,
                  table=tuple(table))


def parse_beats(beats):
    """Yield (config, cells) for every complete window of a beat stream.

    A beat is (cfg, data), or RESET for a reset of either port.
    """
    packet = None
    config = None
    window = []
    window_config = None
    for beat in beats:
        if beat == RESET:
            packet = None
            config = None
            window = []
            continue

        cfg, data = beat
        code = data >> 20 & 0xFF
        if cfg:
            if code == HEADER_CODE:
                packet = [data]
            elif packet is None:
                pass
            elif code != 0:
                packet = None
            else:
                packet.append(data)
                if len(packet) == 1 + TABLE_BEATS:
                    config = decode_packet(packet)
                    packet = None
            continue

        # A cell closes any open packet, then waits for a configuration
        packet = None
        if config is None:
            continue
        if not window:
            window_config = config
        window.append(Cell(i=signed(data, 10), q=signed(data >> 10, 10), rel=data >> 20 & 0xFF))
        if len(window) == CELLS_PER_WINDOW:
            yield window_config, window
            window = []


# Whole stream

def take(stream, count, name):
    beats = []
    for _ in range(count):
        beat = next(stream, None)
        if beat is None:
            raise ValueError(f"{name}: too few extrinsic beats")
        beats.append(beat)
    return beats


def run(beats, core_ext, enhanced_ext):
    """Expected LLR beats of both links, given the extrinsic beats the decoders return in order."""
    core_ext = iter(core_ext)
    enhanced_ext = iter(enhanced_ext)
    core_out = []
    enhanced_out = []
    for config, cells in parse_beats(beats):
        levels = composite_levels(config)
        core_returned = None
        enhanced_returned = None
        for _ in range(config.passes):
            core_beats, enhanced_beats = window_pass(cells, levels, core_returned, enhanced_returned)
            core_out.extend(core_beats)
            enhanced_out.extend(enhanced_beats)
            core_returned = take(core_ext, len(cells), "cdec")
            enhanced_returned = take(enhanced_ext, len(cells), "edec")

    if next(core_ext, None) is not None or next(enhanced_ext, None) is not None:
        raise ValueError("more extrinsic beats than LLR beats")
    return core_out, enhanced_out


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def llr_words(beats, width):
    return [last << width | data for last, data in beats]


def check_case(directory):
    """Compare a case's expected LLR files with the model; return the mismatch count."""
    stream = [(word >> 28 & 1, word & 0xFFFFFFF) for word in read_hex(os.path.join(directory, "beats.hex"))]
    core_ext = read_hex(os.path.join(directory, "cdec_ext.hex"))
    enhanced_ext = read_hex(os.path.join(directory, "edec_ext.hex"))
    core_beats, enhanced_beats = run(stream, core_ext, enhanced_ext)

    mismatches = 0
    for name, beats, width in (("cdec_llr", core_beats, 12), ("edec_llr", enhanced_beats, 48)):
        expected = read_hex(os.path.join(directory, name + ".hex"))
        model = llr_words(beats, width)
        if len(expected) != len(model):
            print(f"{name}: {len(expected)} beats in the case, {len(model)} from the model")
            mismatches += 1
            continue
        for index, (a, b) in enumerate(zip(expected, model)):
            if a != b:
                if mismatches < 10:
                    print(f"{name} beat {index}: case {a:x}, model {b:x}")
                mismatches += 1
    return mismatches


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: dmap_model.py CASE_DIRECTORY")
    count = check_case(sys.argv[1])
    print(f"{sys.argv[1]}: {count} mismatches")
    sys.exit(1 if count else 0)
