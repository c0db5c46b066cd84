from . import datapath as dp
from . import stream
from .scenario import Scenario

START = 40
FULL = dp.PREAMBLE_RESET + 300


def opening(sc, preamble=None, at=START + 20):
    sc.align(at)
    if preamble is not None:
        sc.config(at + 40, 'preamble', preamble)
    return at + 80


def announced(sc, offer, onu, start, words, **options):
    sc.descriptor(offer, onu, start)
    return sc.burst(start, words, onu, **options)


def workload():
    sc = Scenario('workload', 11, mild=False)
    t = opening(sc)
    onus = [5, 9, 5, 17]
    starts = []
    start = 500
    for n in range(len(onus)):
        if n == 3:
            start += 40
        starts.append(start)
        start += FULL
    for n, (onu, begin) in enumerate(zip(onus, starts)):
        sc.descriptor(t + 40 * n, onu, begin)
    for onu, begin in zip(onus, starts):
        sc.burst(begin, FULL, onu)
    sc.note('back-to-back bursts from %d to %d, then a 40-cycle gap' % (starts[0], starts[3] - 41))
    return sc


def idle():
    sc = Scenario('idle', 12)
    t = opening(sc, preamble=256)
    sc.descriptor(t, 3, 400)
    sc.descriptor(t + 40, 3, 5000)
    first_end = sc.burst(400, 600, 3)
    sc.burst(5000, 600, 3)
    sc.note('idle gap from cycle %d to %d: no burst, every gate closed, no report leaving'
            % (first_end + 100, 4999))
    return sc


def grants():
    sc = Scenario('grants', 13)
    t = opening(sc, preamble=256)
    words = 250

    # matched, then a grant whose burst never comes
    announced(sc, t, 1, 500, words)
    sc.descriptor(t + 40, 2, 1000)
    announced(sc, t + 80, 3, 1300, words)
    sc.note('onu 2 grant at 1000 is missed, counted in the report of the burst at 1300')

    # head waiting at a burst start, then its own burst
    sc.descriptor(1500, 4, 2100)
    sc.stray(1700, 1720, end_at=1710)
    sc.flag_start(1750)
    sc.note('valid words at 1700 to 1719 with an end flag, and a start flag without smp_valid at 1750')
    sc.burst(1800, words, 30)
    sc.burst(2100, words, 4)
    sc.note('burst at 1800 unannounced while the onu 4 descriptor waits at the head')

    # empty queue
    sc.burst(2500, words, 31)

    # descriptor for a burst that has already started
    sc.burst(2900, words, 5)
    sc.descriptor(2930, 5, 2900)
    sc.note('onu 5 descriptor offered 30 cycles after its burst started: expired on arrival')

    # window more than 2^24 cycles ahead
    ahead = sc.mac_time(3300) + (1 << 25)
    sc.packet(3300, stream.TYPE_DESCRIPTOR | (6 << 8) | (48 << 16) | ((ahead & 0xFFFFFFFF) << 32))
    announced(sc, 3340, 7, 3600, words)
    sc.note('onu 6 descriptor 2^25 cycles ahead is discarded')

    # two windows that both hold the counter
    sc.descriptor(3800, 8, 4000)
    sc.descriptor(3840, 9, 4000, margin=24, length=48 + 400)
    sc.burst(4000, words, 8)
    sc.burst(4400, words, 9)
    sc.note('onu 8 and 9 windows both hold cycle 4000; onu 9 takes the burst at 4400')

    # head waiting across a dsp reset, its window in the restarted time base
    sc.align(4700, offset=(1 << 32) - 7700)
    release = sc.reset('dsp', 4900, 20)
    sc.follow_counter(release)
    sc.descriptor(4740, 10, release + 430)
    sc.burst(release + 430, 100, 34)
    sc.note('onu 10 window lies 3,300 cycles ahead, across the counter wrap, when the dsp reset '
            'at 4900 flushes it; the burst at %d falls in that window of the restarted count '
            'and is unannounced' % (release + 430))

    # narrow windows in the exact counter, no alignment since the reset
    sc.descriptor(5400, 11, 5700, margin=8, length=8)
    sc.descriptor(5440, 12, 5900, margin=0, length=0)
    sc.descriptor(5480, 13, 6100, margin=5, length=0)
    sc.burst(5700, 100, 11)
    sc.burst(5900, 100, 12)
    sc.burst(6100, 100, 13)
    sc.note('window length 8 matched in its last cycle at 5700, length 0 matched at 5900, '
            'length 0 expired five cycles before the burst at 6100')
    return sc


def runt():
    sc = Scenario('runt', 14)
    t = opening(sc, preamble=256)
    sc.descriptor(t, 1, 400)
    sc.descriptor(t + 40, 1, 800)
    end = sc.burst(400, 400, 1)
    sc.burst(end, 1, 1)
    sc.note('one-word runt of onu 1 in the cycle after its full burst ends')

    sc.descriptor(700, 2, 1100)
    sc.descriptor(740, 3, 1500)
    end = sc.burst(1100, 400, 2)
    sc.burst(end, 10, 3)
    sc.note('ten-word runt of onu 3 right after a burst of onu 2')

    announced(sc, 1500, 1, 1800, 400)
    announced(sc, 2000, 3, 2300, 400)
    end = sc.burst(2800, 300, 32)
    sc.burst(end, 12, 33)
    sc.note('twelve-word unannounced runt right after an unannounced burst')

    # A burst of one or two words loads its context like any other, and the
    # load must reach the lanes although the burst ends before the load does.
    # Each follows a stored burst of another context, whose taps the lanes
    # still hold.
    announced(sc, 3150, 1, 3300, 300)
    sc.burst(3800, 1, 40)
    sc.burst(4000, 60, 41)
    announced(sc, 4000, 3, 4200, 300)
    sc.burst(4700, 2, 42)
    sc.burst(4900, 60, 43)
    sc.note('unannounced one-word burst at 3800 and two-word burst at 4700, each after '
            'a stored burst and followed by a 60-word burst 200 cycles later')
    return sc


def back_to_back():
    sc = Scenario('b2b', 15)
    t = opening(sc, preamble=128)
    plan = [(1, 300), (1, 300), (2, 250), (3, 420), (2, 130), (2, 121), (1, 300), (4, 300),
            (4, 200), (1, 300)]
    start = 500
    offer = t
    starts = []
    for n, (onu, words) in enumerate(plan):
        if n == 7:
            start += 60
        starts.append(start)
        start += words
    for n, ((onu, words), begin) in enumerate(zip(plan, starts)):
        offer = max(offer + 40, begin - 900)
        sc.descriptor(offer, onu, begin)
    for (onu, words), begin in zip(plan, starts):
        sc.burst(begin, words, onu)
    sc.flag_start(starts[3] + 200)
    sc.note('second start flag at %d inside the burst at %d' % (starts[3] + 200, starts[3]))
    return sc


def configuration():
    sc = Scenario('config', 16)
    t = opening(sc, preamble=200)
    sc.descriptor(t, 1, 400)
    sc.descriptor(t + 40, 2, 1100)
    sc.burst(400, 500, 1)

    # written during the first burst
    sc.config(600, 'lambda', 0xF800)
    sc.config(640, 'lambda_inv', round(2 ** 32 / 0xF800))
    sc.config(680, 'delta', 0x080000)
    sc.config(720, 'preamble', 160)
    sc.burst(1100, 500, 2)

    # lower limit of lambda, no preamble, stray writes
    sc.descriptor(1200, 1, 1800)
    sc.config(1300, 'lambda', 0x8000)
    sc.config(1340, 'lambda_inv', 0x20000)
    sc.config(1380, 'preamble', 0)
    sc.packet(1420, stream.TYPE_CONFIG | (7 << 8) | (5 << 32))
    sc.packet(1460, 0x09 | (0xFFFF << 16) | (3 << 32))
    sc.burst(1800, 500, 1)

    # only the low bits of a value are used
    sc.descriptor(1900, 2, 2500)
    sc.config(2000, 'lambda', 0xFFFF0000 | dp.LAMBDA_RESET)
    sc.config(2040, 'lambda_inv', 0xFFFC0000 | dp.LAMBDA_INV_RESET)
    sc.config(2080, 'delta', 0xFF200000)
    sc.config(2120, 'preamble', 0xFFFF0100)
    sc.burst(2500, 500, 2, preamble=0x100)
    sc.note('settings of the burst at 1100 written at 600 to 720, during the burst at 400')

    # power step of a new onu
    # the weak burst needs the delta of 2.0 still active from the write at 2080 to grow
    # its taps within its four updates
    sc.descriptor(2600, 3, 3100)
    sc.descriptor(2640, 3, 3640)
    sc.burst(3100, 500, 3, preamble=0x100, gain=0.3)
    sc.burst(3640, 360, 3, preamble=0x100, gain=1.8)
    sc.note('onu 3 arrives weak at 3100 and at full scale at 3640, where the loaded taps '
            'saturate the outputs until its updates pull them back')
    return sc


def backpressure():
    sc = Scenario('backpressure', 17)
    t = opening(sc, preamble=64)
    sc.tready_low(300, 2000)
    for n in range(4):
        sc.descriptor(t + 40 * n, n + 1, 400 + 200 * n)
    for n in range(8):
        sc.burst(400 + 200 * n, 150, n + 1)
    sc.note('m_axis_tready low from 300 to 2000: five reports held, three dropped')

    # nine waiting descriptors fill the queue, the next three are dropped
    for n in range(9):
        sc.descriptor(1050 + 40 * n, 20 + n, 2080 + 20 * n)
    for n in range(3):
        sc.descriptor(1500 + 82 * n, 29 + n, 2300)
    sc.note('descriptors of onus 20 to 28 fill the queue and expire from 2105 to 2265; '
            'onus 29 to 31 at 1500 to 1664 are dropped, counted in the report that leaves next')
    sc.burst(2300, 150, 9)
    sc.tready_pattern(2500, 3700, 0.5)
    for n in range(4):
        sc.burst(2600 + 250 * n, 150, 10 + n)
    return sc


def align():
    sc = Scenario('align', 18)
    t = opening(sc, preamble=128)
    announced(sc, t, 1, 400, 300)
    sc.align(500)
    sc.note('routine realignment at 500 during a burst')
    announced(sc, 560, 2, 900, 300)

    sc.align(1300, offset=6_000_000)
    sc.note('realignment at 1300 moves the time base by 5,000,000 cycles')
    announced(sc, 1360, 3, 1700, 300)
    sc.align(1800)

    sc.reset('dsp', 2200, 20)
    sc.descriptor(2300, 4, 2900)
    sc.descriptor(2340, 5, 3300)
    sc.align(2400)
    sc.config(2440, 'preamble', 128)
    sc.burst(2900, 300, 4)
    sc.burst(3300, 300, 5)
    sc.note('dsp reset at 2200; descriptors at 2300 and 2340 wait ahead of the alignment at 2400')
    return sc


def gatereset():
    sc = Scenario('gatereset', 19)
    t = opening(sc, preamble=128)
    announced(sc, t, 1, 400, 300)

    release = sc.reset('dsp', 900, 16)
    sc.burst(release + 9, 40, 2)
    sc.note('dsp reset 900 to %d; the burst start at %d is ignored' % (release - 1, release + 9))

    release = sc.reset('dsp', 1200, 16)
    first = release + 10
    sc.burst(first, 300, 3)
    sc.note('dsp reset 1200 to %d; burst at %d, the first cycle allowed' % (release - 1, first))

    t = opening(sc, preamble=128, at=1600)
    announced(sc, t, 1, 2000, 300)
    return sc


def resets():
    sc = Scenario('resets', 20)
    t = opening(sc, preamble=256)
    announced(sc, t, 3, 400, 400)

    # mac_rst_n alone across a burst end, with a packet cut by it
    sc.burst(1000, 500, 40)
    sc.config(1290, 'lambda', dp.LAMBDA_RESET, payload=(0, 0))
    release = sc.reset('mac', 1300, 300)
    sc.burst(release, 300, 41)
    sc.descriptor(release, 3, 2200)
    sc.note('mac reset 1300 to %d drops the report of the burst ending at 1499' % (release - 1))

    # dsp_rst_n alone inside a burst
    sc.burst(2200, 325, 3)
    release = sc.reset('dsp', 2500, 20)
    sc.align(release)
    sc.burst(release + 10, 300, 42)
    sc.note('dsp reset 2500 to %d cuts the burst at 2200' % (release - 1))

    # dsp_rst_n inside a multi-beat stream packet
    false_header = stream.TYPE_CONFIG | (3 << 8) | (7 << 32)
    sc.beat(3000, 0x00, last=False)
    sc.beat(3006, false_header, last=False)
    sc.beat(3006, false_header, last=True)
    release = sc.reset('dsp', 3007, 20)
    sc.align(3100)
    sc.burst(3200, 300, 43)
    sc.note('dsp reset 3007 to %d inside a three-beat packet' % (release - 1))

    # dsp_rst_n while a report leaves
    sc.tready_low(3600, 4100)
    sc.burst(3650, 100, 44)
    sc.burst(3800, 100, 45)
    release = sc.reset('dsp', 4000, 20)
    sc.burst(release + 10, 200, 46)
    sc.note('dsp reset 4000 to %d while the report of the burst at 3650 leaves' % (release - 1))
    return sc


def minreset():
    sc = Scenario('minreset', 21)
    t = opening(sc)
    announced(sc, t, 7, 400, 200)
    base = 800
    episodes = [('dsp', -1), ('mac', 0), ('both', -1), ('dsp', 1), ('mac', 2), ('both', 1),
                ('dsp', 3), ('mac', 4), ('both', 2), ('both', 5)]
    for kind, offset in episodes:
        sc.config(base, 'lambda', dp.LAMBDA_RESET)
        at = base + offset
        if kind == 'dsp':
            release = sc.reset('dsp', at, 16)
        elif kind == 'mac':
            release = sc.reset('mac', at, 22)
        else:
            release = sc.reset('both', at, 16, mac_length=22)
        sc.note('%s reset at %d, offset %d from the beat offered at %d' % (kind, at, offset, base))
        sc.align(release + 30)
        announced(sc, release + 70, 7, release + 300, 200)
        base = release + 600
    return sc


def count():
    # the bench holds 8,192 report beats, so 2,048 bursts is the most whose reports all fit
    sc = Scenario('count', 22)
    t = opening(sc, preamble=16)
    onu = 255
    bursts = 2048
    words = dp.SHORTEST_STORED
    first = 300
    # a descriptor 96 cycles ahead keeps about six of the nine queued, where the usual
    # 200 would overflow the queue at one burst every 16 cycles
    ahead = 96

    # windows of 7 either side stay clear of the neighbours' at 16 cycles apart
    for n in range(bursts):
        begin = first + words * n
        sc.descriptor(max(t, begin - ahead), onu, begin, margin=7)
    for n in range(bursts):
        sc.burst(first + words * n, words, onu)
    sc.note('onu %d stored %d times in back-to-back %d-word bursts from %d to %d' % (
        onu, bursts, words, first, first + words * bursts - 1))
    return sc


RUNS = {
    'workload': workload,
    'idle': idle,
    'grants': grants,
    'runt': runt,
    'b2b': back_to_back,
    'config': configuration,
    'backpressure': backpressure,
    'align': align,
    'gatereset': gatereset,
    'resets': resets,
    'minreset': minreset,
    'count': count,
}
