import numpy as np

from . import datapath as dp


class Channel:
    """One ONU's upstream path: rotation, mild ISI and noise on DP-QPSK at +-32."""

    def __init__(self, seed, gain=0.9, noise=1.5, mild=False):
        rng = np.random.default_rng(seed)
        if mild:
            theta = rng.uniform(0.05, 0.35)
            phase_a, phase_b, common = rng.uniform(-0.25, 0.25, 3)
        else:
            theta = rng.uniform(0.15, 1.4)
            phase_a, phase_b, common = rng.uniform(-np.pi, np.pi, 3)
        c = np.cos(theta)
        s = np.sin(theta)
        self.jones = np.exp(1j * common) * np.array(
            [[c * np.exp(1j * phase_a), -s * np.exp(-1j * phase_b)],
             [s * np.exp(1j * phase_b), c * np.exp(-1j * phase_a)]])
        pre = rng.uniform(0.02, 0.05) * np.exp(1j * rng.uniform(-np.pi, np.pi))
        post = rng.uniform(0.02, 0.06) * np.exp(1j * rng.uniform(-np.pi, np.pi))
        self.isi = (pre, 1.0, post)
        self.gain = gain
        self.noise = noise
        self.rng = rng
        self.theta = theta

    def burst(self, words, preamble, gain=None):
        count = 8 * words + 8
        bits = self.rng.integers(0, 2, size=(count, 4))
        pilot_words = min(preamble, words)
        if pilot_words > 0:
            bits[:8 * pilot_words] = dp.pilot_bits(pilot_words).reshape(-1, 4)
        components = 32 - 64 * bits
        symbols = np.stack([components[:, 0] + 1j * components[:, 1],
                            components[:, 2] + 1j * components[:, 3]], axis=-1)

        # sample m carries mostly symbol m + 1, so the centre tap lines up with the pilot
        padded = np.zeros((count + 20, 2), dtype=complex)
        padded[10:count + 10] = symbols
        m = np.arange(-8, 8 * words)
        pre, main, post = self.isi
        mixed = pre * padded[m + 12] + main * padded[m + 11] + post * padded[m + 10]
        received = (self.gain if gain is None else gain) * mixed @ self.jones.T
        received = received + self.noise * (self.rng.standard_normal(received.shape)
                                            + 1j * self.rng.standard_normal(received.shape))
        parts = np.stack([received[:, 0].real, received[:, 0].imag,
                          received[:, 1].real, received[:, 1].imag], axis=-1)
        quantized = np.clip(np.round(parts), -64, 63).astype(np.int64)
        samples = quantized.reshape(words + 1, dp.LANES, 4)
        sent = components[:8 * words].reshape(words, dp.LANES, 4)
        return samples, sent
