import numpy as np

from . import datapath as dp
from . import sequencer
from . import stream
from .channel import Channel

CAPACITY = 70000
CONFIG_ADDRESS = {'lambda': 0, 'lambda_inv': 1, 'delta': 2, 'preamble': 3}
# nominal acceptance of a beat after the cycle it is offered from
ACCEPT_NOMINAL = 3


class Scenario:
    """Stimulus of one run, written cycle by cycle as the MAC and the ONUs would send it."""

    def __init__(self, name, seed, reset_cycles=40, mac_offset=1_000_000, mild=True):
        self.name = name
        self.mild = mild
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.samples = np.zeros((CAPACITY, dp.LANES, 4), dtype=np.int64)
        self.valid = np.zeros(CAPACITY, dtype=bool)
        self.start = np.zeros(CAPACITY, dtype=bool)
        self.end = np.zeros(CAPACITY, dtype=bool)
        self.dsp_rst_n = np.ones(CAPACITY, dtype=bool)
        self.mac_rst_n = np.ones(CAPACITY, dtype=bool)
        self.m_ready = np.ones(CAPACITY, dtype=bool)
        self.beats = []
        self.channels = {}
        self.planned = []
        self.notes = []
        # checks on the model's result, and scan shift windows for the bench
        self.checks = []
        self.shifts = []
        self.mac_offset = mac_offset
        self.preamble = dp.PREAMBLE_RESET
        self.length = 0
        self.reset('both', 0, reset_cycles)

    def use(self, cycle):
        self.length = max(self.length, cycle + 1)

    # pins

    def reset(self, kind, at, length, mac_length=None):
        if kind in ('dsp', 'both'):
            self.dsp_rst_n[at:at + length] = False
            self.preamble = dp.PREAMBLE_RESET
        if kind in ('mac', 'both'):
            self.mac_rst_n[at:at + (mac_length or length)] = False
        self.use(at + max(length, mac_length or 0))
        return at + max(length, mac_length or 0)

    def tready_low(self, first, last):
        self.m_ready[first:last] = False
        self.use(last)

    def tready_pattern(self, first, last, probability):
        self.m_ready[first:last] = self.rng.random(last - first) >= probability
        self.use(last)

    # stream packets

    def beat(self, cycle, data, last=True):
        if self.beats and cycle < self.beats[-1][0]:
            raise sequencer.ScenarioError('beats out of order at %d' % cycle)
        self.beats.append((cycle, data, last))
        self.use(cycle)

    def packet(self, cycle, header, payload=()):
        self.beat(cycle, header, not payload)
        for n, data in enumerate(payload):
            self.beat(cycle, data, n == len(payload) - 1)

    def mac_time(self, cycle):
        return (cycle + self.mac_offset) & 0xFFFFFFFF

    def follow_counter(self, release):
        """Take the MAC's time from the counter that a dsp_rst_n released in
        cycle release has restarted, as if no alignment followed it."""
        self.mac_offset = -(release + sequencer.COUNTER_START) & 0xFFFFFFFF

    def align(self, cycle, offset=None):
        if offset is not None:
            self.mac_offset = offset
        time = self.mac_time(cycle + ACCEPT_NOMINAL)
        self.packet(cycle, stream.TYPE_ALIGN | (time << 32))

    def config(self, cycle, name, value, payload=()):
        self.packet(cycle, stream.TYPE_CONFIG | (CONFIG_ADDRESS[name] << 8) | (value << 32), payload)
        if name == 'preamble':
            self.preamble = value

    def descriptor(self, cycle, onu, start, margin=24, length=None):
        window = self.mac_time(start - margin)
        length = 2 * margin if length is None else length
        self.packet(cycle, stream.TYPE_DESCRIPTOR | (onu << 8) | (length << 16) | (window << 32))

    # sample port

    def channel(self, onu):
        if onu not in self.channels:
            self.channels[onu] = Channel(self.seed * 1000 + onu, mild=self.mild)
        return self.channels[onu]

    def burst(self, start, words, onu, preamble=None, gain=None):
        if preamble is None:
            preamble = self.preamble
        samples, sent = self.channel(onu).burst(words, preamble, gain)
        if self.valid[start:start + words].any():
            raise sequencer.ScenarioError('bursts overlap at %d' % start)
        if start > 0 and not self.valid[start - 1]:
            self.samples[start - 1] = samples[0]
        self.samples[start:start + words] = samples[1:]
        self.valid[start:start + words] = True
        self.start[start] = True
        self.end[start + words - 1] = True
        self.planned.append({'start': start, 'words': words, 'onu': onu, 'preamble': preamble,
                             'sent': sent})
        self.use(start + words)
        return start + words

    def stray(self, first, last, end_at=None, start_at=None):
        """Words outside any burst: valid noise, an end flag, a start without smp_valid."""
        if self.valid[first:last].any():
            raise sequencer.ScenarioError('stray words overlap a burst at %d' % first)
        self.samples[first:last] = self.rng.integers(-64, 64, size=(last - first, dp.LANES, 4))
        self.valid[first:last] = True
        if end_at is not None:
            self.end[end_at] = True
        if start_at is not None:
            self.start[start_at] = True
        self.use(last)

    def flag_start(self, cycle):
        self.start[cycle] = True

    def note(self, text):
        self.notes.append(text)

    def stimulus(self, tail=120):
        cycles = self.length + tail

        # receiver noise between bursts, so that a lane clocked there would show
        idle = ~self.samples[:cycles].any(axis=(1, 2)) & ~self.valid[:cycles]
        noise = np.random.default_rng(self.seed + 7919)
        self.samples[:cycles][idle] = noise.integers(-8, 8, size=(int(idle.sum()), dp.LANES, 4))
        return sequencer.Stimulus(cycles, self.samples[:cycles].copy(), self.valid[:cycles].copy(),
                                  self.start[:cycles].copy(), self.end[:cycles].copy(),
                                  self.dsp_rst_n[:cycles].copy(), self.mac_rst_n[:cycles].copy(),
                                  self.m_ready[:cycles].copy(), list(self.beats))


STEPS = ('reset', 'tready_low', 'tready_pattern', 'beat', 'packet', 'align', 'follow_counter',
         'config', 'descriptor', 'burst', 'stray', 'flag_start', 'note')


def from_description(description):
    """Scenario from a dict: name, seed, optional mild, and steps such as
    ["descriptor", 140, 3, 400] or ["burst", 400, 300, 3, {"preamble": 256}]."""
    sc = Scenario(description['name'], description.get('seed', 1),
                  mild=description.get('mild', True))
    for step in description['steps']:
        name, *arguments = step
        if name not in STEPS:
            raise sequencer.ScenarioError('unknown step %s' % name)
        options = arguments.pop() if arguments and isinstance(arguments[-1], dict) else {}
        getattr(sc, name)(*arguments, **options)
    return sc


# running and checking

def outcome(result):
    return (result.symbols, result.reports,
            [(u.burst, u.lane, u.word, u.taps_before, u.taps_after) for u in result.updates])


def run_checked(stimulus, timings):
    """Run under every timing; the outcome must not depend on any of them."""
    results = []
    reference = None
    for n, timing in enumerate(timings):
        result = sequencer.Model(stimulus, timing).run()
        key = outcome(result)
        if reference is None:
            reference = key
        elif key != reference:
            raise sequencer.ScenarioError(describe_difference(reference, key, n, results[0], result))
        results.append(result)
    return results[0]


def describe_difference(a, b, n, first, other):
    names = ('symbols', 'reports', 'updates')
    for name, x, y in zip(names, a, b):
        if x != y:
            text = 'timing set %d changes the %s' % (n, name)
            if name == 'reports':
                text += ': %s against %s' % ([['%08x' % v for v in r] for r in x],
                                             [['%08x' % v for v in r] for r in y])
            text += '\nnominal events: %s\nother events: %s' % (
                first.events[-40:], other.events[-40:])
            return text
    return 'timing set %d differs' % n


def burst_figures(scenario, result):
    """Convergence figures of every burst: update error, payload symbol errors."""
    lines = []
    plans = {p['start']: p for p in scenario.planned}
    for burst in result.bursts:
        plan = plans.get(burst.start)
        committed = [u for u in burst.updates if u.committed]
        pre = [u for u in committed if u.word < burst.config['preamble']]
        first = mean_square(pre[:2])
        last = mean_square(pre[-2:])
        symbol_errors = 0
        payload = 0
        if plan is not None and burst.symbols is not None:
            words = len(burst.symbols)
            low = min(burst.config['preamble'], words)
            if low < words:
                decided = dp.decisions(burst.symbols[low:])
                sent = plan['sent'][low:words]
                symbol_errors = int(np.any(decided != sent, axis=-1).sum())
                payload = decided.shape[0] * decided.shape[1]
        lines.append((burst, len(committed), first, last, symbol_errors, payload))
    return lines


def mean_square(updates):
    if not updates:
        return None
    return sum(sum(e * e for e in u.error) for u in updates) / (4 * len(updates))
