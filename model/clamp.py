"""Runs on the clamped-denominator bit of the report (bit 11 of beat 0).

Each run holds its own checks on the model's result, so that a run that no
longer drives the edge it was written for fails when it is generated.
"""

from . import datapath as dp
from . import sequencer
from .runs import announced, opening
from .scenario import Scenario

# a DELTA near the top of P's range drives d far above its upper bound
DELTA_HIGH = 0x7FFFFF
# LAMBDA under 0x8000 is outside the specification, and the only way below the
# lower bound while P is positive semi-definite
LAMBDA_LOW = 0x7000
DELTA_LOW = 0x001000
LAMBDA_FLOOR = 0x8000


def lambda_inv(lam):
    return round(2 ** 32 / lam)


def settings(sc, cycle, lam=dp.LAMBDA_RESET, delta=dp.DELTA_RESET):
    sc.config(cycle, 'lambda', lam)
    sc.config(cycle + 40, 'lambda_inv', lambda_inv(lam))
    sc.config(cycle + 80, 'delta', delta)


def silent(sc, start, words):
    """Zero samples in a burst, and in the word before it, so that s = 0."""
    sc.samples[start - 1:start + words] = 0


def first_regressor(sc, start, words):
    samples = sc.samples[start - 1:start + words]
    u_re, u_im = dp.regressors(samples, dp.FIRST_CAPTURE, 1)
    return [(int(a), int(b)) for a, b in zip(u_re[0, 0], u_im[0, 0])]


def exact_top(u):
    """DELTA and LAMBDA whose first update of a default context has d = 2^24 - 1 unclamped."""
    # s is near DELTA |u|^2 / 64, so the search starts just above the largest d wanted
    norm = sum(a * a + b * b for a, b in u)
    top = min(DELTA_HIGH, 4096 * (dp.D_HIGH - 16 * LAMBDA_FLOOR) // max(norm, 1) + 256)
    for delta in range(top, 0x100000, -1):
        pu = [(dp.sat(dp.rnd(delta * a, 6), 24), dp.sat(dp.rnd(delta * b, 6), 24)) for a, b in u]
        s = sum(a * c + b * e for (a, b), (c, e) in zip(u, pu))
        rest = dp.D_HIGH - dp.rnd(s, 6)
        if rest % 16 == 0 and LAMBDA_FLOOR <= rest // 16 <= 0xFFFF:
            return delta, rest // 16
    raise sequencer.ScenarioError('no DELTA gives d = 2^24 - 1 exactly')


# checks on the result, each naming the burst by its start cycle

def burst_at(result, start):
    for burst in result.bursts:
        if burst.start == start:
            return burst
    raise sequencer.ScenarioError('no burst starts at %d' % start)


def expect(sc, start, text, test):
    def check(result):
        burst = burst_at(result, start)
        if not test(burst):
            raise sequencer.ScenarioError('%s: burst at %d: %s does not hold' % (sc.name, start, text))
    sc.checks.append(check)


def expect_bit(sc, start, value):
    def test(burst):
        return burst.report is not None and (burst.report[0] >> 11 & 1) == value
    expect(sc, start, 'clamped bit %d' % value, test)


def committed(burst):
    return [u for u in burst.updates if u.committed]


def dropped(burst):
    return [u for u in burst.updates if not u.committed]


def bounds():
    sc = Scenario('bounds', 31)
    t = opening(sc, preamble=256)

    # above the upper bound, then updates inside the range
    settings(sc, t, delta=DELTA_HIGH)
    end = announced(sc, t + 160, 1, 600, 400)
    expect(sc, 600, 'the first update clamps at the top and later ones do not',
           lambda b: b.updates[0].committed and b.updates[0].d == dp.D_HIGH and b.updates[0].clamped
           and any(not u.clamped for u in committed(b)[1:]))
    expect_bit(sc, 600, 1)
    sc.note('onu 1 at 600 with DELTA 0x7fffff: update 0 clamps at 2^24 - 1, later ones do not')

    # a runt in the cycle after, read while the report of the burst before is built
    sc.burst(end, 5, 50)
    expect_bit(sc, end, 0)
    sc.note('five-word runt at %d, the cycle after the clamped burst ends' % end)

    # below the lower bound, unannounced
    settings(sc, 1100, lam=LAMBDA_LOW, delta=DELTA_LOW)
    sc.burst(1500, 300, 51)
    expect(sc, 1500, 'every committed update clamps at the bottom',
           lambda b: committed(b) and all(u.d == dp.D_LOW and u.clamped for u in committed(b)))
    expect_bit(sc, 1500, 1)
    sc.note('unannounced burst at 1500 with LAMBDA 0x%04x: d clamps at 2^19' % LAMBDA_LOW)

    # exactly the lower bound
    settings(sc, 1900, lam=LAMBDA_FLOOR)
    sc.burst(2300, 300, 52)
    silent(sc, 2300, 300)
    expect(sc, 2300, 'd equals 2^19 unclamped',
           lambda b: committed(b) and all(u.d == dp.D_LOW and not u.clamped for u in b.updates))
    expect_bit(sc, 2300, 0)
    sc.note('zero samples at 2300 with LAMBDA 0x8000: d is 2^19 exactly, not clamped')

    # exactly the upper bound in the one committed update; the second is dropped
    sc.burst(3100, 200, 53)
    delta, lam = exact_top(first_regressor(sc, 3100, 200))
    settings(sc, 2700, lam=lam, delta=delta)
    expect(sc, 3100, 'update 0 has d = 2^24 - 1 unclamped and commits, update 1 is dropped',
           lambda b: len(committed(b)) == 1 and b.updates[0].d == dp.D_HIGH
           and not b.updates[0].clamped and len(dropped(b)) == 1)
    expect_bit(sc, 3100, 0)
    sc.note('burst at 3100 with DELTA 0x%06x and LAMBDA 0x%04x: d is 2^24 - 1 exactly in its '
            'one committed update' % (delta, lam))
    return sc


def dropped_updates():
    sc = Scenario('dropped', 32)
    t = opening(sc, preamble=256)

    # the only update clamps and is dropped
    settings(sc, t, delta=DELTA_HIGH)
    end = announced(sc, t + 160, 2, 600, 100)
    expect(sc, 600, 'the one update clamps and is dropped',
           lambda b: not committed(b) and len(b.updates) == 1 and b.updates[0].clamped)
    expect_bit(sc, 600, 0)
    sc.note('onu 2 at 600, 100 words: update 0 clamps and is dropped')

    # the next burst's first update commits unclamped
    sc.config(605, 'delta', dp.DELTA_RESET)
    sc.burst(end, 300, 60)
    expect(sc, end, 'no update clamps',
           lambda b: committed(b) and not any(u.clamped for u in b.updates))
    expect_bit(sc, end, 0)
    sc.note('unannounced burst at %d right after it, first update unclamped' % end)

    # a committed clamp, then the burst cut by dsp_rst_n
    settings(sc, 1100, delta=DELTA_HIGH)
    sc.burst(1500, 230, 61)
    release = sc.reset('dsp', 1700, 20)
    expect(sc, 1500, 'cut after a clamped update commits',
           lambda b: b.cut is not None and b.updates[0].committed and b.updates[0].clamped)
    sc.note('dsp reset 1700 to %d cuts the burst at 1500 after its clamped update' % (release - 1))

    # after the reset, a runt and a burst of the reset settings
    sc.burst(release + 10, 8, 62)
    expect_bit(sc, release + 10, 0)
    sc.burst(release + 100, 300, 63)
    expect(sc, release + 100, 'no update clamps',
           lambda b: committed(b) and not any(u.clamped for u in b.updates))
    expect_bit(sc, release + 100, 0)
    sc.note('runt at %d and burst at %d after the reset' % (release + 10, release + 100))

    # an unclamped update commits, and the clamped one after it is dropped
    base = release + 600
    sc.align(base)
    settings(sc, base + 40, delta=DELTA_HIGH)
    sc.burst(base + 400, 200, 64)
    silent(sc, base + 400 + dp.FIRST_CAPTURE, 1)
    expect(sc, base + 400, 'update 0 commits unclamped, update 1 clamps and is dropped',
           lambda b: len(committed(b)) == 1 and not b.updates[0].clamped
           and len(dropped(b)) == 1 and b.updates[1].clamped)
    expect_bit(sc, base + 400, 0)
    sc.note('burst at %d: a zero regressor keeps update 0 unclamped, and the clamped update 1 '
            'is dropped' % (base + 400))

    # the runt bit beside the flag, on both sides of 16 words
    sc.burst(base + 700, 15, 65)
    sc.burst(base + 800, 16, 66)
    expect(sc, base + 700, 'a runt of 15 words', lambda b: b.report[0] >> 10 & 1 == 1)
    expect(sc, base + 800, 'no runt at 16 words', lambda b: b.report[0] >> 10 & 1 == 0)
    return sc


def full():
    sc = Scenario('full', 33)
    t = opening(sc, preamble=64)
    settings(sc, t, delta=DELTA_HIGH)

    # five runts fill the report fifo and the transmitter
    sc.tready_low(300, 2000)
    for n in range(5):
        sc.burst(400 + 40 * n, 6, 70 + n)
    sc.burst(700, 200, 75)
    expect(sc, 700, 'a clamped update commits and the report is dropped',
           lambda b: b.report is None and any(u.clamped for u in committed(b)))
    sc.note('m_axis_tready low from 300 to 2000: five runts held, the clamped burst at 700 dropped')

    # the next queued report covers only its own burst
    settings(sc, 1000)
    sc.burst(2200, 200, 76)
    expect(sc, 2200, 'no update clamps, one report dropped before',
           lambda b: not any(u.clamped for u in b.updates) and b.report[0] >> 24 == 1)
    expect_bit(sc, 2200, 0)

    # queued clamped reports behind a slow MAC
    settings(sc, 2500, delta=DELTA_HIGH)
    sc.tready_pattern(2900, 4200, 0.7)
    sc.burst(3000, 200, 77)
    sc.burst(3200, 10, 78)
    sc.burst(3300, 200, 79)
    expect_bit(sc, 3000, 1)
    expect_bit(sc, 3200, 0)
    expect_bit(sc, 3300, 1)
    sc.note('clamped, runt and clamped reports queued from 3000 with m_axis_tready low 70% of cycles')
    return sc


def shift():
    sc = Scenario('shift', 34)
    t = opening(sc, preamble=256)
    settings(sc, t, delta=DELTA_HIGH)
    sc.burst(600, 300, 80)
    expect_bit(sc, 600, 1)

    # the bench shifts here, then both resets follow
    sc.shifts = [(1200, 300)]
    release = sc.reset('both', 1550, 40)
    sc.note('scan shift from cycle 1200 for 300 cycles, both resets 1550 to %d' % (release - 1))

    t = opening(sc, preamble=256, at=release + 20)
    sc.burst(t + 200, 8, 81)
    expect_bit(sc, t + 200, 0)
    sc.burst(t + 300, 300, 82)
    expect(sc, t + 300, 'no update clamps',
           lambda b: committed(b) and not any(u.clamped for u in b.updates))
    expect_bit(sc, t + 300, 0)
    settings(sc, t + 400, delta=DELTA_HIGH)
    sc.burst(t + 800, 300, 83)
    expect_bit(sc, t + 800, 1)
    sc.note('runt, unclamped and clamped bursts after the shift and reset, from %d' % (t + 200))
    return sc


def last_commit():
    sc = Scenario('last', 35)
    t = opening(sc, preamble=256)
    settings(sc, t, delta=DELTA_HIGH)

    # zero windows keep updates 0 and 1 inside the bounds, and update 2 commits in the end word
    start = 600
    words = dp.FIRST_CAPTURE + 2 * 120 + 102 + 1
    end = sc.burst(start, words, 90)
    silent(sc, start + 18, 1)
    silent(sc, start + 138, 1)
    expect(sc, start, 'only the last update clamps, and it commits in the end word',
           lambda b: len(committed(b)) == 3 and not b.updates[0].clamped
           and not b.updates[1].clamped and b.updates[2].clamped)
    expect_bit(sc, start, 1)
    sc.note('burst at %d, %d words: only update 2 clamps, committed in the end word' % (start, words))

    # one word shorter, from the cycle after: update 2 clamps and is dropped
    second = sc.burst(end, words - 1, 91)
    silent(sc, end + 18, 1)
    silent(sc, end + 138, 1)
    expect(sc, end, 'update 2 clamps and is dropped',
           lambda b: len(committed(b)) == 2 and not any(u.clamped for u in committed(b))
           and len(dropped(b)) == 1 and dropped(b)[0].clamped)
    expect_bit(sc, end, 0)
    sc.note('burst at %d, one word shorter, in the cycle after: update 2 clamps and is dropped' % end)

    # a clamped burst, then one-word and two-word runts back to back
    third = sc.burst(second + 200, 200, 92)
    expect_bit(sc, second + 200, 1)
    fourth = sc.burst(third, 1, 93)
    expect_bit(sc, third, 0)
    expect(sc, third, 'a one-word runt', lambda b: b.report[0] >> 10 & 1 == 1 and b.report[1] >> 16 == 1)
    sc.burst(fourth, 2, 94)
    expect_bit(sc, fourth, 0)
    sc.note('clamped burst at %d, then runts of one and two words from %d, back to back'
            % (second + 200, third))
    return sc


RUNS = {
    'bounds': bounds,
    'dropped': dropped_updates,
    'full': full,
    'shift': shift,
    'last': last_commit,
}
