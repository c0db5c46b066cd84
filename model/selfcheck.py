import os
import sys

import numpy as np

from . import casefiles
from . import datapath as dp
from . import sequencer
from . import stream


def check_prbs():
    bits = dp.prbs31(4000)
    reference = [1] * 31
    for m in range(31, 4000):
        reference.append(reference[m - 31] ^ reference[m - 28])
    assert list(bits) == reference, 'prbs31'


def check_filter():
    rng = np.random.default_rng(3)
    for _ in range(200):
        taps = tuple((int(a), int(b)) for a, b in rng.integers(-32768, 32768, size=(12, 2)))
        u = rng.integers(-64, 64, size=(6, 2))
        out = dp.filter_outputs(u[:, 0], u[:, 1], taps)
        for pol in (0, 1):
            acc = sum(complex(*taps[6 * pol + m]).conjugate() * complex(*u[m]) for m in range(6))
            real = dp.sat(dp.rnd(int(acc.real), 14), 8)
            imag = dp.sat(dp.rnd(int(acc.imag), 14), 8)
            assert (out[2 * pol], out[2 * pol + 1]) == (real, imag), 'filter'


def check_rls_against_float():
    rng = np.random.default_rng(5)
    p = dp.default_p(dp.DELTA_RESET)
    taps = dp.default_taps()
    pf = np.eye(6, dtype=complex)
    wf = np.zeros((2, 6), dtype=complex)
    wf[0, 1] = wf[1, 4] = 1
    lam = dp.LAMBDA_RESET / 65536
    for _ in range(30):
        u = rng.integers(-40, 40, size=(6, 2))
        e = rng.integers(-20, 20, size=4)
        p, taps, *_ = dp.rls_update(p, taps, [tuple(map(int, x)) for x in u],
                                   list(map(int, e[:2])), list(map(int, e[2:])),
                                   dp.LAMBDA_RESET, dp.LAMBDA_INV_RESET)
        uf = (u[:, 0] + 1j * u[:, 1]) / 64
        ef = np.array([e[0] + 1j * e[1], e[2] + 1j * e[3]]) / 64
        pu = pf @ uf
        k = pu / (lam + np.real(uf.conj() @ pu))
        wf = wf + np.outer(ef.conj(), k)
        pf = (pf - np.outer(k, pu.conj())) / lam
    fixed = np.array([complex(*t) for t in taps]).reshape(2, 6) / 16384
    assert np.max(np.abs(fixed - wf)) < 0.01, 'rls taps drift from floating point'


def check_case(folder):
    """Unit taps pass x(n-1) and y(n-1): every word of a burst filtered with
    the default taps must equal the samples one symbol earlier."""
    dsp = casefiles.read_lines(os.path.join(folder, 'dsp.hex'))
    sym = casefiles.read_lines(os.path.join(folder, 'sym.hex'))
    upd = casefiles.read_lines(os.path.join(folder, 'upd.hex'))
    meta = casefiles.read_lines(os.path.join(folder, 'meta.hex'))
    rep = casefiles.read_lines(os.path.join(folder, 'rep.hex'))
    assert meta == [len(dsp), len(sym), len(rep), len(upd)], 'meta'
    assert len(rep) % 4 == 0

    # first burst after the first reset runs on default taps until its first commit
    starts = [c for c, v in enumerate(dsp) if (v >> 224) & 3 == 3 and (v >> 227) & 1]
    first = starts[0]
    by_cycle = {v >> 264: v for v in sym}
    checked = 0
    for k in range(dp.FIRST_CAPTURE + dp.DELAY):
        word = by_cycle.get(first + k + dp.SYMBOL_LATENCY)
        if word is None:
            break
        now = casefiles.unpack_samples(dsp[first + k] & ((1 << 224) - 1))
        before = casefiles.unpack_samples(dsp[first + k - 1] & ((1 << 224) - 1))
        flat = np.concatenate([before, now])
        for lane in range(dp.LANES):
            expected = flat[dp.LANES + lane - 1]
            got = [dp.to_signed(word >> (32 * lane + 8 * part), 8) for part in range(4)]
            assert list(expected) == got, 'unit taps at word %d lane %d' % (k, lane)
        checked += 1

    # every word from the context load on shows the loaded taps, then each update's from b_j + D
    samples = np.array([casefiles.unpack_samples(v & ((1 << 224) - 1)) for v in dsp])
    starts = [v >> 264 for v in sym if (v >> 256) & 1]
    ends = [v >> 264 for v in sym if (v >> 257) & 1]
    words_of = {}
    for value in sym:
        words_of[value >> 264] = value & ((1 << 256) - 1)
    updates = {}
    for value in upd:
        before, after, lane, word, burst = casefiles.unpack_fields(value, (384, 384, 8, 16, 8))
        updates.setdefault(burst, []).append((word, unpack_taps(before), unpack_taps(after)))
    compared = 0
    high = 0
    low = 0
    for burst, items in updates.items():
        start = starts[burst] - dp.SYMBOL_LATENCY
        after_start = [e for e in ends if e >= starts[burst]]
        last = after_start[0] - starts[burst] if after_start else 1 << 20
        spans = [(dp.TAP_LOAD_CYCLE - 2, items[0][1])]
        spans += [(word + dp.DELAY, after) for word, _, after in items]
        for (first, taps), (limit, _) in zip(spans, spans[1:] + [(1 << 20, None)]):
            for k in range(first, min(limit, last + 1)):
                got = words_of.get(start + k + dp.SYMBOL_LATENCY)
                if got is None:
                    break
                window = np.concatenate([samples[start + k - 1], samples[start + k]])
                expected = [window[dp.LANES + lane - 2:dp.LANES + lane + 1][::-1] for lane in range(dp.LANES)]
                u = np.array(expected)
                u_re = np.concatenate([u[:, :, 0], u[:, :, 2]], axis=1)
                u_im = np.concatenate([u[:, :, 1], u[:, :, 3]], axis=1)
                sums = dp.filter_sums(u_re, u_im, taps)
                assert dp.pack_symbols(np.clip(sums, -128, 127)) == got, \
                    'burst %d word %d' % (burst, k)
                high += int((sums > 127).sum())
                low += int((sums < -128).sum())
                compared += 1

    # updates chain: taps after one update are the taps before the next in the burst
    previous = None
    for value in upd:
        before, after, lane, word, burst = casefiles.unpack_fields(value, (384, 384, 8, 16, 8))
        assert lane == ((word - dp.FIRST_CAPTURE) // dp.INTERVAL) % 8
        if previous is not None and previous[0] == burst:
            assert before == previous[1], 'update chain'
        previous = (burst, after)
    return checked, compared, high, low


def unpack_taps(value):
    return tuple((dp.to_signed(value >> (32 * t), 16), dp.to_signed(value >> (32 * t + 16), 16))
                 for t in range(12))


def main():
    check_prbs()
    check_filter()
    check_rls_against_float()
    print('prbs31, filter and rls checks passed')
    root = sys.argv[1] if len(sys.argv) > 1 else 'tests/cases'
    failed = 0
    for name in sorted(os.listdir(root)):
        folder = os.path.join(root, name)
        if not os.path.isdir(folder):
            continue
        try:
            words, compared, high, low = check_case(folder)
            print('%s: %d unit-tap words and %d words against the listed taps agree, '
                  'with %d components saturated at 127 and %d at -128' % (
                      name, words, compared, high, low))
        except AssertionError as error:
            print('%s: FAILED %s' % (name, error))
            failed += 1
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
