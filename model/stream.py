import math
import random
from dataclasses import dataclass, field

MAC_PERIOD = 2.572 / 0.941

TYPE_DESCRIPTOR = 1
TYPE_CONFIG = 2
TYPE_ALIGN = 3


@dataclass
class Timing:
    """Crossing latencies, in dsp_clk cycles, that the specification leaves free.

    Every case is run under the nominal set, both extremes and random mixes
    (timing_set), and must give the same outputs under each. The extremes are
    wider than any implementation should need: a descriptor reaches the head
    register 3 to 40 cycles after its beat is taken, a configuration write the
    shadow register 1 to 30 cycles after it (a busy crossing can stall the
    stream for 8 mac_clk cycles), an alignment loads the counter 3 to 9 cycles
    after it, and s_axis_tready rises 1 to 12 cycles after the later reset pin.
    The descriptor FIFO can look full to the stream side for up to 11 cycles
    (4 mac_clk cycles) after a descriptor has left it for the head register.
    Cases therefore offer a descriptor or configuration packet at least 200
    cycles before the burst that depends on it.
    """
    mac_phase: float = 0.5
    # s_axis_tready rises this long after the later of the two reset pins
    ready_delay: float = 6.0
    # a packet enters its crossing at the header (False) or at tlast (True)
    push_at_last: bool = False
    # accepted beat to the head register, to the shadow register, to the counter load
    descriptor_latency: int = 10
    config_latency: int = 4
    align_latency: int = 6
    # cycles before the next descriptor is at the head after one is removed
    refill: int = 1
    # report built to taken by the transmitter, and taken to slot free on dsp_clk
    report_pull: int = 6
    report_free: int = 3
    # mac_rst_n pin edges to the report fifo's dsp_clk side
    mac_reset_assert: int = 2
    mac_reset_release: int = 6
    # a departure from the descriptor fifo to the end of its full flag
    full_lag: int = 6

    def mac_edges_in(self, cycle):
        first = math.ceil((cycle - self.mac_phase) / MAC_PERIOD)
        edges = []
        n = max(first, 0)
        while True:
            t = self.mac_phase + n * MAC_PERIOD
            if t >= cycle + 1:
                return edges
            if t >= cycle:
                edges.append(t)
            n += 1


def timing_set(seed=1, count=6):
    """Nominal, both extremes and a few random mixes."""
    sets = [Timing(),
            Timing(mac_phase=0.0, ready_delay=1.0, push_at_last=False, descriptor_latency=3,
                   config_latency=1, align_latency=3, refill=1, report_pull=2, report_free=1,
                   mac_reset_assert=0, mac_reset_release=1, full_lag=0),
            Timing(mac_phase=2.7, ready_delay=12.0, push_at_last=True, descriptor_latency=40,
                   config_latency=30, align_latency=9, refill=4, report_pull=14, report_free=8,
                   mac_reset_assert=8, mac_reset_release=14, full_lag=11)]
    generator = random.Random(seed)
    for _ in range(count):
        sets.append(Timing(mac_phase=generator.uniform(0, MAC_PERIOD),
                           ready_delay=generator.uniform(1, 12),
                           push_at_last=generator.random() < 0.5,
                           descriptor_latency=generator.randint(3, 40),
                           config_latency=generator.randint(1, 30),
                           align_latency=generator.randint(3, 9),
                           refill=generator.randint(1, 4),
                           report_pull=generator.randint(2, 14),
                           report_free=generator.randint(1, 8),
                           mac_reset_assert=generator.randint(0, 8),
                           mac_reset_release=generator.randint(1, 14),
                           full_lag=generator.randint(0, 11)))
    return sets


@dataclass
class Packet:
    kind: int
    header: int
    accepted: float
    effect: int
    lost: bool = False
    fields: dict = field(default_factory=dict)
    # cycle in which the header leaves the input register for its crossing
    taken: int = 0
    dropped: bool = False


def decode(header):
    kind = header & 0xFF
    if kind == TYPE_DESCRIPTOR:
        return {'onu': (header >> 8) & 0xFF, 'length': (header >> 16) & 0xFFFF,
                'start': (header >> 32) & 0xFFFFFFFF}
    if kind == TYPE_CONFIG:
        return {'address': (header >> 8) & 0xFF, 'value': (header >> 32) & 0xFFFFFFFF}
    if kind == TYPE_ALIGN:
        return {'time': (header >> 32) & 0xFFFFFFFF}
    return {}


def stream_ready(stimulus, timing):
    """Cycle from which s_axis_tready is high, for every cycle, as a function."""
    both = stimulus.dsp_rst_n & stimulus.mac_rst_n
    release = [None] * stimulus.cycles
    last = None
    for c in range(stimulus.cycles):
        if both[c] and (c == 0 or not both[c - 1]):
            last = c
        release[c] = last if both[c] else None

    def ready(t):
        c = int(math.floor(t))
        if c >= stimulus.cycles:
            c = stimulus.cycles - 1
        if release[c] is None:
            return False
        return t >= release[c] + timing.ready_delay
    return ready


def accept_packets(stimulus, timing):
    """Acceptance time of every beat and the packets that they form."""
    ready = stream_ready(stimulus, timing)
    mac_resets = [c for c in range(1, stimulus.cycles)
                  if not stimulus.mac_rst_n[c] and stimulus.mac_rst_n[c - 1]]
    dsp_low = ~stimulus.dsp_rst_n
    mac_low = ~stimulus.mac_rst_n

    def edge_at_or_after(t):
        n = math.ceil((t - timing.mac_phase) / MAC_PERIOD - 1e-9)
        return timing.mac_phase + max(n, 0) * MAC_PERIOD

    accepted = []
    previous = None
    for cycle, data, last in stimulus.beats:
        presented = edge_at_or_after(cycle)
        if previous is not None and previous > presented:
            presented = previous
        t = presented + MAC_PERIOD
        while not ready(t):
            t += MAC_PERIOD
            if t > stimulus.cycles + 100:
                raise ValueError('beat offered at %d is never taken' % cycle)
        accepted.append(t)
        previous = t

    packets = []
    header = None
    for (cycle, data, last), t in zip(stimulus.beats, accepted):
        if header is not None and any(header[1] < r <= t for r in mac_resets):
            header = None
        if header is None:
            header = (data, t)
        if last:
            data0, t0 = header
            start = t if timing.push_at_last else t0
            kind = data0 & 0xFF
            latency = {TYPE_DESCRIPTOR: timing.descriptor_latency,
                       TYPE_CONFIG: timing.config_latency,
                       TYPE_ALIGN: timing.align_latency}.get(kind, 0)
            effect = int(math.ceil(start)) + latency
            window = slice(int(math.floor(start)), min(effect + 1, stimulus.cycles))
            lost = bool(dsp_low[window].any() or mac_low[window].any())
            packets.append(Packet(kind, data0, t, effect, lost, decode(data0),
                                  int(math.floor(t0 + MAC_PERIOD))))
            header = None
    return accepted, packets
