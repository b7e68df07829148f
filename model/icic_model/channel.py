"""Doppler test channels, QAM symbols and received tones for the detector."""

import numpy as np

from . import formats

FFT_SIZE = 4096
SPACING = 30e3
SYMBOL_TIME = 1.0 / SPACING
SYMBOL_PERIOD = SYMBOL_TIME * (1.0 + 144.0 / 2048.0)   # useful time plus the normal cyclic prefix

# Six paths over about 1 us with a 300 ns exponential decay. A 3.5 GHz carrier
# and 280 km/h of closing speed give 907 Hz, so a normalized Doppler of 0.030.
DELAYS = (0.0, 110e-9, 250e-9, 420e-9, 640e-9, 950e-9)
DECAY = 300e-9
DOPPLER = 0.030
CHANNEL_POWER = 0.5                                   # mean |h|^2 on each antenna

# Estimation error, as a share of the noise variance
MEAN_ERROR = 0.1
SLOPE_ERROR = 1.2

BITS = (2, 4, 6, 8)


# QAM MAPPING (3GPP TS 38.211, clause 5.1)

def pam_levels(bits_per_axis):
    """Amplitude of every label of one axis, before normalization."""
    levels = np.zeros(1 << bits_per_axis)
    for label in range(1 << bits_per_axis):
        amplitude = 1.0
        for position in range(bits_per_axis - 1, 0, -1):
            sign = 1 - 2 * ((label >> position) & 1)
            amplitude = (1 << (bits_per_axis - position)) - sign * amplitude
        levels[label] = (1 - 2 * (label & 1)) * amplitude
    return levels


def axis_table(modulation):
    """Level of each axis label (axis bit j of the label in bit j) and the scale."""
    bits_per_axis = modulation + 1
    scale = {0: np.sqrt(2.0), 1: np.sqrt(10.0), 2: np.sqrt(42.0), 3: np.sqrt(170.0)}[modulation]
    return pam_levels(bits_per_axis) / scale


def qam_map(bits, modulation):
    """Complex symbols from label bits, shape (tones, 2 * (modulation + 1))."""
    bits = np.asarray(bits, dtype=np.int64)
    table = axis_table(modulation)
    weights = 1 << np.arange(modulation + 1)
    label_i = bits[:, 0::2] @ weights
    label_q = bits[:, 1::2] @ weights
    return table[label_i] + 1j * table[label_q]


def random_bits(rng, n_tones, modulation):
    return rng.integers(0, 2, size=(n_tones, BITS[modulation]))


# LEAKAGE OF THE LINEAR MODEL

def leakage(fft_size=FFT_SIZE):
    """Weight of tone j on tone j + d for a unit slope, indexed by d modulo the FFT size."""
    time = np.arange(fft_size) / fft_size - 0.5
    return np.fft.fft(time) / fft_size


def linear_fit(doppler, offset, fft_size=FFT_SIZE):
    """Mean and slope of exp(j 2 pi f t) over one useful symbol, fitted at the samples."""
    time = np.arange(fft_size) / fft_size - 0.5
    phase = np.exp(2j * np.pi * doppler[:, None] * (offset[:, None] + 0.5 + time[None, :]))
    basis = np.stack([np.ones(fft_size), time], axis=1)
    solution = np.linalg.lstsq(basis, phase.T, rcond=None)[0]
    return solution[0], solution[1]


# CHANNELS

class Channel:
    """A few-path channel to two antennas, fixed paths and Doppler shifts."""

    def __init__(self, rng, doppler=DOPPLER, delays=DELAYS, decay=DECAY):
        self.delays = np.asarray(delays)
        power = np.exp(-self.delays / decay)
        power *= CHANNEL_POWER / power.sum()
        paths = len(self.delays)
        gains = rng.standard_normal((formats.ANTENNAS, paths, 2)) @ np.array([1.0, 1j])
        self.gains = gains * np.sqrt(power / 2.0)
        angles = rng.uniform(0.0, 2.0 * np.pi, paths)
        self.doppler = doppler * np.cos(angles)

    def response(self, n_tones, index):
        """True mean and slope of every tone at symbol `index`, shape (antennas, tones)."""
        offset = np.full(len(self.delays), index * SYMBOL_PERIOD / SYMBOL_TIME)
        mean, slope = linear_fit(self.doppler, offset)
        tone = np.arange(n_tones) - n_tones // 2
        steering = np.exp(-2j * np.pi * SPACING * np.outer(self.delays, tone))
        h = (self.gains * mean) @ steering
        s = (self.gains * slope) @ steering
        return h, s


def receive(x, h, s, noise_var, rng):
    """Received tones of the linear model with ICI from every tone, shape (antennas, tones)."""
    n_tones = len(x)
    weights = np.fft.fft(leakage())
    y = np.empty_like(h)
    for antenna in range(h.shape[0]):
        grid = np.zeros(FFT_SIZE, dtype=complex)
        grid[:n_tones] = s[antenna] * x
        ici = np.fft.ifft(np.fft.fft(grid) * weights)[:n_tones]
        y[antenna] = h[antenna] * x + ici
    noise = rng.standard_normal(h.shape + (2,)) @ np.array([1.0, 1j])
    return y + noise * np.sqrt(noise_var / 2.0)


def estimate(h, s, noise_var, rng):
    """Channel estimates with an error that scales with the noise."""
    shape = h.shape + (2,)
    error_h = rng.standard_normal(shape) @ np.array([1.0, 1j])
    error_s = rng.standard_normal(shape) @ np.array([1.0, 1j])
    h_est = h + error_h * np.sqrt(MEAN_ERROR * noise_var / 2.0)
    s_est = s + error_s * np.sqrt(SLOPE_ERROR * noise_var / 2.0)
    return h_est, s_est


# QUANTIZATION TO THE PORT FORMATS

def quantize(values, bits, frac):
    high = (1 << (bits - 1)) - 1
    scaled = np.rint(np.asarray(values) * (1 << frac))
    return np.clip(scaled, -high - 1, high).astype(np.int64)


def tone_list(y):
    """Port tones, tones[k] = [(re, im)] * antennas, from y of shape (antennas, tones)."""
    re = quantize(y.real, formats.Y_W, formats.Y_FRAC)
    im = quantize(y.imag, formats.Y_W, formats.Y_FRAC)
    return [[(int(re[a, k]), int(im[a, k])) for a in range(y.shape[0])] for k in range(y.shape[1])]


def chest_list(h, s):
    """Port estimates, chest[k] = (h, s) with h and s as [(re, im)] * antennas."""
    parts = [quantize(part, formats.CH_W, formats.CH_FRAC) for part in (h.real, h.imag, s.real, s.imag)]
    chest = []
    for k in range(h.shape[1]):
        mean = [(int(parts[0][a, k]), int(parts[1][a, k])) for a in range(h.shape[0])]
        slope = [(int(parts[2][a, k]), int(parts[3][a, k])) for a in range(h.shape[0])]
        chest.append((mean, slope))
    return chest


def noise_for_snr(snr_db):
    """Noise variance for a mean signal power of CHANNEL_POWER on each antenna."""
    return CHANNEL_POWER * 10.0 ** (-snr_db / 10.0)


def noise_register(noise_var):
    """NOISE register value (frac 16) closest to a noise variance."""
    return int(min(0xFFFF, max(1, round(noise_var * (1 << formats.NOISE_FRAC)))))


def make_symbol(rng, channel, index, n_tones, modulation, noise_var):
    """One symbol through `channel`: bits, symbols, true and port values."""
    bits = random_bits(rng, n_tones, modulation)
    x = qam_map(bits, modulation)
    h, s = channel.response(n_tones, index)
    y = receive(x, h, s, noise_var, rng)
    h_est, s_est = estimate(h, s, noise_var, rng)
    return {
        "bits": bits,
        "x": x,
        "h": h,
        "s": s,
        "y": y,
        "tones": tone_list(y),
        "chest": chest_list(h_est, s_est),
    }


def make_band_symbol(rng, n_tones, modulation, noise_var, q=1, slope=0.7):
    """A symbol through independent Rayleigh taps with strong slopes and ICI only within Q.

    Pass 1 leaves much of this ICI in place, so the channel shows what pass 2 can
    cancel where the banded model holds exactly.
    """
    shape = (formats.ANTENNAS, n_tones, 2)
    limit = 1.99
    h = np.clip(rng.standard_normal(shape) * np.sqrt(CHANNEL_POWER / 2.0), -limit, limit) @ np.array([1.0, 1j])
    s = np.clip(rng.standard_normal(shape) * slope, -limit, limit) @ np.array([1.0, 1j])
    bits = random_bits(rng, n_tones, modulation)
    x = qam_map(bits, modulation)
    chest = chest_list(h, s)
    h = np.array([[complex(*pair) for pair in mean] for mean, _ in chest]).T / float(1 << formats.CH_FRAC)
    s = np.array([[complex(*pair) for pair in slope] for _, slope in chest]).T / float(1 << formats.CH_FRAC)
    y = h * x
    for d in range(1, q + 1):
        weight = 1j / (2.0 * np.pi * d)
        y[:, d:] += weight * s[:, :-d] * x[:-d]
        y[:, :-d] -= weight * s[:, d:] * x[d:]
    noise = rng.standard_normal(h.shape + (2,)) @ np.array([1.0, 1j])
    y = y + noise * np.sqrt(noise_var / 2.0)
    return {"bits": bits, "x": x, "h": h, "s": s, "y": y, "tones": tone_list(y), "chest": chest}


# DEEP FADES

# A faded tone has zero means on both antennas and slopes whose leakage taps are 0.02 at one tone
# and 0.01 at two tones (2 pi x 0.02). The tone above it has unit means.
FADE_FIRST = 112
FADE_SLOPE = 0.04 * np.pi


def fade_tones(n_tones):
    """Faded tones of a symbol, one in the middle of each window's delivered tones."""
    return list(range(FADE_FIRST, n_tones - 1, formats.STEP))


def make_fade_symbol(rng, channel, index, n_tones, modulation, noise_var):
    """make_symbol with a deep-fade tone beside a unit-mean tone once a window; their estimates are exact."""
    bits = random_bits(rng, n_tones, modulation)
    x = qam_map(bits, modulation)
    h, s = channel.response(n_tones, index)
    faded = fade_tones(n_tones)
    above = [tone + 1 for tone in faded]
    phase = np.exp(2j * np.pi * rng.uniform(0.0, 1.0, (h.shape[0], len(faded))))
    h[:, faded] = 0.0
    s[:, faded] = FADE_SLOPE * phase
    h[:, above] = 1.0
    y = receive(x, h, s, noise_var, rng)
    h_est, s_est = estimate(h, s, noise_var, rng)
    for tone in faded + above:
        h_est[:, tone] = h[:, tone]
        s_est[:, tone] = s[:, tone]
    return {
        "bits": bits,
        "x": x,
        "h": h,
        "s": s,
        "y": y,
        "faded": faded,
        "tones": tone_list(y),
        "chest": chest_list(h_est, s_est),
    }
