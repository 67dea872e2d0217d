# Interleaved ADC with bandwidth mismatch

import numpy as np

LANES = 8
SAMPLE_RATE = 9.0e9
FULL_SCALE = 2047
FFT_SAMPLES = 8192


def bin_frequency(index):
    return index * SAMPLE_RATE / FFT_SAMPLES


def lane_bandwidths(nominal, offsets):
    return nominal * (1.0 + np.asarray(offsets, dtype=float))


def first_order_response(frequency, bandwidth):
    return 1.0 / (1.0 + 1j * frequency / bandwidth)


def analog_samples(groups, tones, bandwidths, noise_rms=0.0, seed=0):
    # Each tone is (frequency in Hz, amplitude in LSB, phase in rad).
    count = groups * LANES
    m = np.arange(count)
    lane = m % LANES
    t = m / SAMPLE_RATE
    x = np.zeros(count)
    for frequency, amplitude, phase in tones:
        response = first_order_response(frequency, bandwidths[lane])
        x += amplitude * np.abs(response) * np.cos(2 * np.pi * frequency * t + phase
                                                  + np.angle(response))
    if noise_rms > 0:
        x += np.random.default_rng(seed).normal(0.0, noise_rms, count)
    return x


def quantize(x):
    return np.clip(np.round(x), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)


def multi_tone(groups, bins, amplitudes, bandwidths, noise_rms=0.5, seed=1):
    rng = np.random.default_rng(seed)
    phases = rng.uniform(0, 2 * np.pi, len(bins))
    tones = [(bin_frequency(b), a, p) for b, a, p in zip(bins, amplitudes, phases)]
    samples = quantize(analog_samples(groups, tones, bandwidths, noise_rms, seed + 1))
    return samples.reshape(groups, LANES)


def single_tone(groups, tone_bin, amplitude, bandwidths, noise_rms=0.5, seed=2):
    return multi_tone(groups, [tone_bin], [amplitude], bandwidths, noise_rms, seed)


def image_bins(tone_bins):
    images = set()
    for b in tone_bins:
        for k in range(1, LANES):
            for candidate in (k * FFT_SAMPLES // LANES + b, k * FFT_SAMPLES // LANES - b):
                folded = candidate % FFT_SAMPLES
                folded = min(folded, FFT_SAMPLES - folded)
                images.add(folded)
    return sorted(images - set(tone_bins))


def image_to_signal_db(samples, tone_bins):
    # Tones sit on FFT bins, so no window is needed and every image falls on one bin.
    flat = np.asarray(samples, dtype=float).reshape(-1)[:FFT_SAMPLES]
    spectrum = np.abs(np.fft.rfft(flat)) ** 2
    signal = spectrum[list(tone_bins)].sum()
    image = spectrum[image_bins(tone_bins)].sum()
    return 10 * np.log10(image / signal)
