import numpy as np

TAPS = 3
ORDER = 2 * TAPS
INTERVAL = 120
FIRST_CAPTURE = 18
DELAY = INTERVAL - 18
LANE_LATENCY = 8
SYMBOL_LATENCY = 12
TAP_LOAD_CYCLE = 5
COMMIT_OFFSET = DELAY + 2
SHORTEST_STORED = 16
UNIT_TAP = 1 << 14
LANES = 8

LAMBDA_RESET = 0xFC00
LAMBDA_INV_RESET = 0x10410
DELTA_RESET = 0x100000
PREAMBLE_RESET = 2048

# bounds of the denominator d
D_LOW = 1 << 19
D_HIGH = (1 << 24) - 1


def rnd(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if x < low else high if x > high else x


def clamp(x, low, high):
    return low if x < low else high if x > high else x


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# pilot sequence

_prbs = np.ones(31, dtype=np.uint8)


def prbs31(count):
    global _prbs
    if len(_prbs) < count:
        grown = np.ones(max(count, 2 * len(_prbs)), dtype=np.uint8)
        grown[:len(_prbs)] = _prbs
        m = len(_prbs)
        while m < len(grown):
            # the recurrence reaches back 28 bits, so blocks of 28 are independent
            step = min(28, len(grown) - m)
            grown[m:m + step] = grown[m - 31:m - 31 + step] ^ grown[m - 28:m - 28 + step]
            m += step
        _prbs = grown
    return _prbs[:count]


def pilot_bits(words):
    return prbs31(32 * words).reshape(words, LANES, 4)


def pilot_reference(words):
    return 32 - 64 * pilot_bits(words).astype(np.int64)


# taps

def default_taps():
    taps = [(0, 0)] * 12
    taps[1] = (UNIT_TAP, 0)
    taps[6 + 4] = (UNIT_TAP, 0)
    return tuple(taps)


def taps_arrays(taps):
    real = np.array([t[0] for t in taps], dtype=np.int64).reshape(2, ORDER)
    imag = np.array([t[1] for t in taps], dtype=np.int64).reshape(2, ORDER)
    return real, imag


def pack_taps(taps):
    value = 0
    for t, (real, imag) in enumerate(taps):
        value |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * t)
    return value


# lane filter

def regressors(samples, first, count):
    """Regressors of words first..first+count-1.

    samples has shape (words + 1, 8, 4): the word at the port one cycle
    before word 0, then the burst words. Returns re, im of shape
    (count, 8, 6)."""
    flat = samples.reshape(-1, 4)
    n = 8 * (first + 1) + np.arange(8 * count)
    parts = []
    for column in (0, 1, 2, 3):
        parts.append(np.stack([flat[n, column], flat[n - 1, column], flat[n - 2, column]], axis=-1))
    real = np.concatenate([parts[0], parts[2]], axis=-1).reshape(count, LANES, ORDER)
    imag = np.concatenate([parts[1], parts[3]], axis=-1).reshape(count, LANES, ORDER)
    return real.astype(np.int64), imag.astype(np.int64)


def filter_sums(u_real, u_imag, taps):
    """rnd(acc, 14) of XI, XQ, YI, YQ for regressors of shape (..., 6), before saturation."""
    w_real, w_imag = taps_arrays(taps)
    out = []
    for pol in (0, 1):
        acc_real = u_real @ w_real[pol] + u_imag @ w_imag[pol]
        acc_imag = u_imag @ w_real[pol] - u_real @ w_imag[pol]
        out.append((acc_real + 8192) >> 14)
        out.append((acc_imag + 8192) >> 14)
    return np.stack(out, axis=-1)


def filter_outputs(u_real, u_imag, taps):
    return np.clip(filter_sums(u_real, u_imag, taps), -128, 127)


def decisions(symbols):
    return np.where(symbols >= 0, 32, -32)


def pack_symbols(symbols):
    """Eight lanes of four 8-bit components into a 256-bit word."""
    value = 0
    flat = (np.asarray(symbols).reshape(-1) & 0xFF).tolist()
    for position, part in enumerate(flat):
        value |= part << (8 * position)
    return value


# rls update

def default_p(delta):
    return [[(delta if i == m else 0, 0) for m in range(ORDER)] for i in range(ORDER)]


def rls_update(p, taps, u, error_x, error_y, lam, lam_inv):
    """One update with exact integers. p is the upper triangle (p[i][m], m >= i).
    Returns P, taps, d, r and d before its clamp."""
    def entry(i, m):
        if i <= m:
            return p[i][m]
        real, imag = p[m][i]
        return real, -imag

    pu = []
    for i in range(ORDER):
        acc_real = 0
        acc_imag = 0
        for m in range(ORDER):
            a, b = entry(i, m)
            c, d = u[m]
            acc_real += a * c - b * d
            acc_imag += a * d + b * c
        pu.append((sat(rnd(acc_real, 6), 24), sat(rnd(acc_imag, 6), 24)))

    s = sum(u[i][0] * pu[i][0] + u[i][1] * pu[i][1] for i in range(ORDER))
    raw = 16 * lam + rnd(s, 6)
    d = clamp(raw, D_LOW, D_HIGH)
    r = (1 << 40) // d
    gain = [(sat(rnd(a * r, 20), 24), sat(rnd(b * r, 20), 24)) for a, b in pu]

    new_taps = list(taps)
    for pol, (e_i, e_q) in enumerate((error_x, error_y)):
        for i in range(ORDER):
            k_re, k_im = gain[i]
            w_re, w_im = taps[6 * pol + i]
            new_taps[6 * pol + i] = (sat(w_re + rnd(k_re * e_i + k_im * e_q, 12), 16),
                                     sat(w_im + rnd(k_im * e_i - k_re * e_q, 12), 16))

    new_p = [[None] * ORDER for _ in range(ORDER)]
    for i in range(ORDER):
        k_re, k_im = gain[i]
        for m in range(i, ORDER):
            pu_re, pu_im = pu[m]
            t_re = p[i][m][0] - rnd(k_re * pu_re + k_im * pu_im, 20)
            t_im = p[i][m][1] - rnd(k_im * pu_re - k_re * pu_im, 20)
            real = sat(rnd(t_re * lam_inv, 16), 24)
            imag = 0 if i == m else sat(rnd(t_im * lam_inv, 16), 24)
            new_p[i][m] = (real, imag)
    return new_p, tuple(new_taps), d, r, raw
