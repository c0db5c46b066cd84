import os

import numpy as np

from . import datapath as dp


def sample_words(samples):
    """224-bit smp_data of every cycle."""
    fields = (samples & 0x7F).astype(object)
    words = []
    shifts = [28 * lane + 7 * part for lane in range(dp.LANES) for part in range(4)]
    for row in fields.reshape(len(samples), -1):
        value = 0
        for shift, part in zip(shifts, row):
            if part:
                value |= part << shift
        words.append(value)
    return words


def write_lines(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def write_case(folder, stimulus, result):
    os.makedirs(folder, exist_ok=True)
    s = stimulus

    # stimulus
    words = sample_words(s.samples)
    flags = (s.valid.astype(int) | (s.start.astype(int) << 1) | (s.end.astype(int) << 2)
             | (s.dsp_rst_n.astype(int) << 3) | (s.mac_rst_n.astype(int) << 4)
             | (s.m_ready.astype(int) << 5))
    write_lines(os.path.join(folder, 'dsp.hex'),
                (w | (int(f) << 224) for w, f in zip(words, flags)), 58)
    write_lines(os.path.join(folder, 'axis.hex'),
                (data | (int(last) << 64) | (cycle << 72) for cycle, data, last in s.beats), 26)

    # expected outputs
    write_lines(os.path.join(folder, 'sym.hex'),
                (data | (int(first) << 256) | (int(last) << 257) | (cycle << 264)
                 for cycle, data, first, last in result.symbols), 74)
    beats = [beat for report in result.reports for beat in report]
    write_lines(os.path.join(folder, 'rep.hex'), beats, 8)
    write_lines(os.path.join(folder, 'upd.hex'),
                (dp.pack_taps(u.taps_before) | (dp.pack_taps(u.taps_after) << 384)
                 | (u.lane << 768) | ((u.word & 0xFFFF) << 776) | ((u.burst & 0xFF) << 792)
                 for u in result.updates), 200)
    write_lines(os.path.join(folder, 'meta.hex'),
                [s.cycles, len(result.symbols), len(beats), len(result.updates)], 8)


def write_shifts(folder, shifts):
    """Scan shift windows of a run: first cycle in bits 31:0, length in cycles above."""
    write_lines(os.path.join(folder, 'shift.hex'), (first | (length << 32) for first, length in shifts), 16)


def folder_size(folder):
    return sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder))


def unpack_fields(value, widths):
    out = []
    for width in widths:
        out.append(value & ((1 << width) - 1))
        value >>= width
    return out


def read_lines(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def unpack_samples(word):
    parts = np.zeros((dp.LANES, 4), dtype=np.int64)
    for lane in range(dp.LANES):
        for part in range(4):
            parts[lane, part] = dp.to_signed(word >> (28 * lane + 7 * part), 7)
    return parts
