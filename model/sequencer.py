import bisect
from dataclasses import dataclass, field

import numpy as np

from . import datapath as dp
from . import stream

# a dsp_rst_n pin that falls in cycle r resets the top's registers from r + 3,
# because the synchronizer asserts at once and two pipeline stages follow it
RESET_ASSERT_LATENCY = 3
# the synchronizer releases two cycles after the pin rises, and burst starts in
# the next eight cycles are ignored
RESET_RELEASE_LATENCY = 2
IGNORED_AFTER_RELEASE = 8
# the counter holds 0 in cycle c + 4, where dsp_rst_n is first high at the pin in cycle c
COUNTER_START = 4
# the transmitter holds the report that is leaving, so five fit while m_axis_tready is low
REPORT_FIFO_DEPTH = 4
# the head register holds a ninth descriptor beside the fifo
DESCRIPTOR_FIFO_DEPTH = 8
DESCRIPTORS_HELD = DESCRIPTOR_FIFO_DEPTH + 1

CONFIG_WIDTHS = {0: 16, 1: 18, 2: 24, 3: 16}
CONFIG_NAMES = {0: 'lambda', 1: 'lambda_inv', 2: 'delta', 3: 'preamble'}


class ScenarioError(Exception):
    pass


def reset_config():
    return {'lambda': dp.LAMBDA_RESET, 'lambda_inv': dp.LAMBDA_INV_RESET,
            'delta': dp.DELTA_RESET, 'preamble': dp.PREAMBLE_RESET}


@dataclass
class Stimulus:
    cycles: int
    samples: np.ndarray
    valid: np.ndarray
    start: np.ndarray
    end: np.ndarray
    dsp_rst_n: np.ndarray
    mac_rst_n: np.ndarray
    m_ready: np.ndarray
    beats: list


@dataclass
class Context:
    p: list
    taps: tuple
    count: int


@dataclass
class Update:
    burst: int
    index: int
    lane: int
    word: int
    taps_before: tuple
    taps_after: tuple
    error: tuple
    committed: bool
    d: int
    r: int
    clamped: bool


@dataclass
class Burst:
    number: int
    start: int
    onu: int
    matched: bool
    config: dict
    context: Context
    end: int = None
    cut: int = None
    updates: list = field(default_factory=list)
    symbols: np.ndarray = None
    clipped: np.ndarray = None
    symbol_cycles: np.ndarray = None
    stored: bool = False
    report: tuple = None
    energy: int = 0
    final: Context = None


@dataclass
class Result:
    bursts: list
    symbols: list
    reports: list
    updates: list
    events: list


class TapTimeline:
    def __init__(self):
        self.cycles = [-1]
        self.taps = [dp.default_taps()]

    def add(self, cycle, taps):
        position = bisect.bisect_right(self.cycles, cycle)
        self.cycles.insert(position, cycle)
        self.taps.insert(position, taps)

    def at(self, cycle):
        return self.taps[bisect.bisect_right(self.cycles, cycle) - 1]

    def changes(self, first, last):
        low = bisect.bisect_right(self.cycles, first)
        high = bisect.bisect_right(self.cycles, last)
        return list(zip(self.cycles[low:high], self.taps[low:high]))


class Model:
    def __init__(self, stimulus, timing=None):
        self.stimulus = stimulus
        self.timing = timing or stream.Timing()

    # reset state

    def clear_dsp(self):
        self.shadow = reset_config()
        self.memory = {}
        self.queue = []
        self.head_ready = 0
        self.counter = 0
        self.count_from = None
        self.missed = 0
        self.dropped = 0
        self.fifo = []
        self.pending_report = None
        self.align_load = None
        self.clear_descriptor_fifo()

    def clear_descriptor_fifo(self):
        self.fifo_writes = 0
        self.fifo_reads = []

    def run(self):
        s = self.stimulus
        timing = self.timing
        self.clear_dsp()
        self.timeline = TapTimeline()
        self.bursts = []
        self.updates = []
        self.events = []
        self.open = None
        self.accept_from = None
        self.in_reset = True
        self.reset_cycles = []
        self.mac_fifo_reset = []
        self.pulled = []
        self.transmitter = None
        self.sent = []
        self.descriptor_drops = 0

        if s.dsp_rst_n[:32].any() or s.mac_rst_n[:32].any():
            raise ScenarioError('both resets must be low for the first 32 cycles')

        _, packets = stream.accept_packets(s, timing)
        by_cycle = {}
        taken = {}
        for packet in packets:
            if packet.kind == stream.TYPE_DESCRIPTOR:
                taken.setdefault(packet.taken, []).append(packet)
            if packet.lost:
                self.events.append((packet.effect, 'lost packet type %d' % packet.kind))
                continue
            by_cycle.setdefault(packet.effect, []).append(packet)

        for c in range(s.cycles):
            # mac_clk reset
            if not s.mac_rst_n[c] and (c == 0 or s.mac_rst_n[c - 1]):
                self.mac_reset(c)
            if s.mac_rst_n[c] and c > 0 and not s.mac_rst_n[c - 1]:
                if self.mac_fifo_reset:
                    low, _ = self.mac_fifo_reset[-1]
                    self.mac_fifo_reset[-1] = (low, c + timing.mac_reset_release)

            # descriptors written into their fifo or dropped
            for packet in taken.get(c, []):
                self.take_descriptor(c, packet)

            # dsp_clk reset
            if not s.dsp_rst_n[c]:
                if not self.in_reset:
                    self.dsp_reset(c)
                self.in_reset = True
                for packet in by_cycle.get(c, []):
                    raise ScenarioError('packet effect during reset at %d' % c)
                self.transmit(c)
                continue
            if self.in_reset:
                self.in_reset = False
                self.accept_from = c + RESET_RELEASE_LATENCY + IGNORED_AFTER_RELEASE
                self.count_from = c + COUNTER_START
                self.counter = 0

            # packets leaving their crossings
            for packet in by_cycle.get(c, []):
                self.apply_packet(c, packet)

            # report of the burst that ended last cycle
            if self.pending_report is not None and self.pending_report[0] == c:
                self.build_report(c, self.pending_report[1])
                self.pending_report = None

            # descriptor head
            head_class = self.classify(c)

            # sample port
            self.sample_port(c, head_class)

            # counter
            if self.align_load is not None:
                self.counter = (self.align_load + 6) & 0xFFFFFFFF
                self.align_load = None
                self.events.append((c, 'counter loaded'))
            elif c >= self.count_from:
                self.counter = (self.counter + 1) & 0xFFFFFFFF

            self.transmit(c)

        if self.open is not None:
            raise ScenarioError('burst open at the end of the run')
        if self.transmitter is not None or self.fifo:
            raise ScenarioError('reports still leaving at the end of the run')
        return self.result()

    # resets

    def dsp_reset(self, c):
        self.reset_cycles.append(c)
        self.events.append((c, 'dsp reset'))
        if self.open is not None:
            self.close_burst(self.open, None, cut=c)
            self.open = None
        if self.pending_report is not None:
            raise ScenarioError('dsp reset at %d while a report is built' % c)
        self.clear_dsp()
        self.timeline.add(c, dp.default_taps())

    def mac_reset(self, c):
        if c > 0:
            self.events.append((c, 'mac reset'))
        if self.transmitter is not None or self.fifo:
            raise ScenarioError('mac reset at %d cuts a report' % c)
        if self.queue:
            raise ScenarioError('mac reset at %d with descriptors queued' % c)
        self.mac_fifo_reset.append((c + self.timing.mac_reset_assert, None))
        self.clear_descriptor_fifo()
        self.descriptor_drops = 0

    def fifo_in_reset(self, c):
        for low, high in self.mac_fifo_reset:
            if c >= low and (high is None or c <= high):
                return True
        return False

    # stream packets

    def take_descriptor(self, c, packet):
        # a departure frees its entry only once the stream side has seen it
        seen = sum(1 for read in self.fifo_reads if read + self.timing.full_lag <= c)
        if self.fifo_writes - seen >= DESCRIPTOR_FIFO_DEPTH:
            packet.dropped = True
            self.descriptor_drops += 1
            self.events.append((c, 'descriptor onu %d dropped' % packet.fields['onu']))
        else:
            self.fifo_writes += 1

    def apply_packet(self, c, packet):
        f = packet.fields
        if packet.kind == stream.TYPE_DESCRIPTOR:
            if packet.dropped:
                return
            if len(self.queue) >= DESCRIPTORS_HELD:
                raise ScenarioError('descriptor queue overflows at %d' % c)
            self.queue.append(dict(f, arrived=c))
            self.events.append((c, 'descriptor onu %d' % f['onu']))
        elif packet.kind == stream.TYPE_CONFIG:
            name = CONFIG_NAMES.get(f['address'])
            if name is not None:
                self.shadow[name] = f['value'] & ((1 << CONFIG_WIDTHS[f['address']]) - 1)
                self.events.append((c, 'config %s' % name))
        elif packet.kind == stream.TYPE_ALIGN:
            self.align_load = f['time']

    # descriptors

    def classify(self, c):
        if not self.queue:
            return None
        head = self.queue[0]
        if c < max(head['arrived'], self.head_ready):
            return None
        if 'read' not in head:
            head['read'] = c
            self.fifo_reads.append(c)
        d = (self.counter - head['start']) & 0xFFFFFFFF
        if d <= head['length']:
            return 'current'
        if d < (1 << 31) or (1 << 32) - d > (1 << 24):
            self.queue.pop(0)
            self.head_ready = c + self.timing.refill
            self.missed += 1
            self.events.append((c, 'descriptor onu %d discarded' % head['onu']))
            return 'discarded'
        return 'waiting'

    # bursts

    def sample_port(self, c, head_class):
        s = self.stimulus
        if self.open is None:
            if not (s.valid[c] and s.start[c]) or c < self.accept_from:
                return
            matched = head_class == 'current'
            config = dict(self.shadow)
            if matched:
                onu = self.queue.pop(0)['onu']
                self.head_ready = c + self.timing.refill
                if onu in self.memory:
                    context = self.memory[onu]
                else:
                    context = Context(dp.default_p(config['delta']), dp.default_taps(), 0)
            else:
                onu = 0
                context = Context(dp.default_p(config['delta']), dp.default_taps(), 0)
            burst = Burst(len(self.bursts), c, onu, matched, config, context)
            self.bursts.append(burst)
            self.events.append((c, 'burst %d start onu %d %s' % (
                burst.number, onu, 'matched' if matched else 'unannounced')))
            self.open = burst
        elif not s.valid[c]:
            raise ScenarioError('smp_valid low inside burst %d at %d' % (self.open.number, c))
        if s.end[c]:
            burst = self.open
            self.open = None
            self.close_burst(burst, c)

    def close_burst(self, burst, end, cut=None):
        s = self.stimulus
        start = burst.start
        if cut is None:
            last_word = end - start
        else:
            last_word = cut - start - 1
        burst.end = end
        burst.cut = cut
        words = last_word + 1
        samples = np.zeros((words + 1, dp.LANES, 4), dtype=np.int64)
        if start > 0:
            samples[0] = s.samples[start - 1]
        samples[1:] = s.samples[start:start + words]
        config = burst.config
        preamble = config['preamble']

        if cut is not None and cut < start + dp.TAP_LOAD_CYCLE + 3:
            raise ScenarioError('reset at %d cuts the load of burst %d' % (cut, burst.number))

        # context load, which runs to the tap load even when the burst has ended
        self.timeline.add(start + dp.TAP_LOAD_CYCLE, burst.context.taps)
        p = burst.context.p
        taps = burst.context.taps

        # updates
        pilot = dp.pilot_reference(words)
        j = 0
        energy = 0
        while True:
            word = dp.FIRST_CAPTURE + j * dp.INTERVAL
            if word > last_word:
                break
            lane = j % dp.LANES
            u_re, u_im = dp.regressors(samples, word, 1)
            u_re = u_re[0, lane]
            u_im = u_im[0, lane]
            active = self.timeline.at(start + word + 2)
            out = dp.filter_outputs(u_re, u_im, active)
            reference = pilot[word, lane] if word < preamble else dp.decisions(out)
            error = [int(x) for x in reference - out]
            u = [(int(a), int(b)) for a, b in zip(u_re, u_im)]
            new_p, new_taps, d, r, raw = dp.rls_update(p, active, u, error[0:2], error[2:4],
                                                       config['lambda'], config['lambda_inv'])
            commit = start + word + dp.COMMIT_OFFSET
            # committed when the first word filtered with the new taps is in the burst
            if cut is None:
                committed = start + word + dp.DELAY <= end
            else:
                committed = commit <= cut - 1
            if cut is not None and abs(commit - cut) <= 4:
                raise ScenarioError('commit at %d too close to the reset at %d' % (commit, cut))
            update = Update(burst.number, j, lane, word, active, new_taps, tuple(error), committed, d, r,
                            raw != d)
            burst.updates.append(update)
            if not committed:
                break
            self.updates.append(update)
            self.timeline.add(commit, new_taps)
            energy += sum(e * e for e in error)
            p = new_p
            taps = new_taps
            j += 1
        burst.energy = energy
        burst.final = Context(p, taps, burst.context.count)

        # symbols, and the components that saturate (+1 above 127, -1 below -128)
        symbols = np.zeros((words, dp.LANES, 4), dtype=np.int64)
        clipped = np.zeros((words, dp.LANES, 4), dtype=np.int64)
        u_re, u_im = dp.regressors(samples, 0, words)
        first = start + 2
        boundaries = [0]
        segment_taps = [self.timeline.at(first)]
        for cycle, t in self.timeline.changes(first, start + last_word + 2):
            boundaries.append(cycle - first)
            segment_taps.append(t)
        boundaries.append(words)
        for low, high, t in zip(boundaries[:-1], boundaries[1:], segment_taps):
            if high > low:
                sums = dp.filter_sums(u_re[low:high], u_im[low:high], t)
                symbols[low:high] = np.clip(sums, -128, 127)
                clipped[low:high] = (sums > 127).astype(np.int64) - (sums < -128)
        cycles = start + np.arange(words) + dp.SYMBOL_LATENCY
        if cut is not None:
            keep = cycles < cut + RESET_ASSERT_LATENCY
            symbols = symbols[keep]
            clipped = clipped[keep]
            cycles = cycles[keep]
        burst.symbols = symbols
        burst.clipped = clipped
        burst.symbol_cycles = cycles

        if cut is not None:
            self.events.append((cut, 'burst %d cut' % burst.number))
            return

        # store
        length = end - start + 1
        if burst.matched and length >= dp.SHORTEST_STORED:
            count = min(burst.context.count + 1, 0xFFFF)
            self.memory[burst.onu] = Context(p, taps, count)
            burst.stored = True
            burst.final = Context(p, taps, count)
        self.events.append((end, 'burst %d end%s' % (burst.number, ' stored' if burst.stored else '')))

        # report fields, queued next cycle
        count_after = burst.final.count
        committed = sum(1 for x in burst.updates if x.committed)
        clamped = any(x.clamped for x in burst.updates if x.committed)
        beat0 = (burst.onu & 0xFF) | (burst.matched << 8) | (burst.stored << 9) | \
            ((length < dp.SHORTEST_STORED) << 10) | (clamped << 11)
        beat1 = (committed & 0xFFFF) | (min(length, 0xFFFF) << 16)
        beat2 = min(energy, 0xFFFFFFFF)
        beat3 = count_after & 0xFFFF
        self.pending_report = (end + 1, (burst, [beat0, beat1, beat2, beat3]))

    # reports

    def build_report(self, c, item):
        burst, beats = item
        occupancy = len(self.fifo) + sum(1 for t in self.pulled if t + self.timing.report_free > c)
        if self.fifo_in_reset(c) or occupancy >= REPORT_FIFO_DEPTH:
            self.dropped += 1
            self.events.append((c, 'report of burst %d dropped' % burst.number))
            return
        beats = list(beats)
        beats[0] |= (min(self.missed, 255) << 16) | (min(self.dropped, 255) << 24)
        self.missed = 0
        self.dropped = 0
        burst.report = tuple(beats)
        self.fifo.append((c, burst))
        self.events.append((c, 'report of burst %d queued' % burst.number))

    def transmit(self, c):
        s = self.stimulus
        for t in self.timing.mac_edges_in(c):
            if not s.mac_rst_n[c]:
                continue
            if self.transmitter is not None:
                if s.m_ready[c]:
                    burst, beat = self.transmitter
                    beat += 1
                    self.transmitter = (burst, beat) if beat < 4 else None
                    if beat == 4:
                        self.events.append((c, 'report of burst %d left' % burst.number))
            elif self.fifo and self.fifo[0][0] + self.timing.report_pull <= t:
                built, burst = self.fifo.pop(0)
                report = list(burst.report)
                report[3] |= min(self.descriptor_drops, 255) << 16
                self.descriptor_drops = 0
                burst.report = tuple(report)
                self.sent.append(burst)
                self.pulled.append(c)
                self.transmitter = (burst, 0)

    def result(self):
        symbols = []
        for burst in self.bursts:
            if burst.symbols is None:
                continue
            last = burst.end - burst.start if burst.cut is None else None
            for k, cycle in enumerate(burst.symbol_cycles):
                # words still in the pipeline when a later reset is asserted never leave
                if any(burst.start < r and cycle >= r + RESET_ASSERT_LATENCY for r in self.reset_cycles):
                    continue
                symbols.append((int(cycle), dp.pack_symbols(burst.symbols[k]), k == 0, k == last))
        symbols.sort()
        reports = [b.report for b in self.sent]
        return Result(self.bursts, symbols, reports, list(self.updates), self.events)
