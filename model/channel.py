"""Symbols through a short T/2 channel, a phase turn and noise, as 8-bit samples."""

import numpy as np

from eq_model import QAM16_LEVELS, QAM64_LEVELS


def random_symbols(rng, count, qam16):
    levels = QAM16_LEVELS if qam16 else QAM64_LEVELS
    index_i = rng.integers(0, len(levels), count)
    index_q = rng.integers(0, len(levels), count)
    return index_i, index_q


def symbol_values(index_i, index_q, qam16):
    levels = np.array(QAM16_LEVELS if qam16 else QAM64_LEVELS)
    return levels[index_i] + 1j * levels[index_q]


def centre_slot(num_taps):
    """The slot of the pair (0 earlier, 1 later) that the centre tap sees."""
    return 1 if (num_taps // 2) % 2 == 0 else 0


def through_channel(rng, symbols, response, phase_deg, snr_db, qam16, slot=1, turns_per_symbol=0.0):
    """Samples s0, s1 of each symbol as int arrays of shape (count, 2, 2).

    The symbol sits in the given slot of its pair, and response is a list of
    complex T/2 taps starting at that slot. The carrier turns by
    turns_per_symbol from one symbol to the next. The noise is complex white
    Gaussian with its power per sample set against the mean symbol power.
    """
    count = len(symbols)
    upsampled = np.zeros(2 * count, dtype=complex)
    upsampled[slot::2] = symbols
    received = np.convolve(upsampled, np.asarray(response, dtype=complex))[: 2 * count]
    half_symbols = np.arange(2 * count)
    received *= np.exp(1j * (np.deg2rad(phase_deg) + np.pi * turns_per_symbol * half_symbols))

    levels = np.array(QAM16_LEVELS if qam16 else QAM64_LEVELS)
    symbol_power = 2.0 * np.mean(levels.astype(float) ** 2)
    sigma = np.sqrt(symbol_power / 10.0 ** (snr_db / 10.0) / 2.0)
    received += sigma * (rng.standard_normal(2 * count) + 1j * rng.standard_normal(2 * count))

    rails = np.stack([np.round(received.real), np.round(received.imag)], axis=-1)
    rails = np.clip(rails, -128, 127).astype(int)
    return rails.reshape(count, 2, 2)


def as_stream(samples):
    return [((int(p[0][0]), int(p[0][1])), (int(p[1][0]), int(p[1][1]))) for p in samples]


def pack_word(sample):
    (s0_i, s0_q), (s1_i, s1_q) = sample
    return (s0_i & 0xFF) | (s0_q & 0xFF) << 8 | (s1_i & 0xFF) << 16 | (s1_q & 0xFF) << 24
