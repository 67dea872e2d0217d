# Stimulus scenarios

import numpy as np

import mismatch_source as source
import scioto_bmc_model as model

WORKLOAD_BINS = [131, 357, 590, 803, 1011]
WORKLOAD_AMPLITUDES = [380, 350, 330, 300, 280]
WORKLOAD_OFFSETS = np.array([3.2, -2.0, 0.6, -4.2, 2.6, -0.9, 4.5, -2.8]) / 100
NOMINAL_BANDWIDTH = 5.0e9

SINGLE_TONE_BIN = 1390
SINGLE_TONE_AMPLITUDE = 1800

# Half the lanes near 30 GHz and half near 0.3 GHz, so a tone near the Nyquist frequency
# needs second-derivative coefficients beyond the 10-bit range.
LIMIT_BANDWIDTHS = np.array([30.0, 30.0, 30.0, 30.0, 0.3, 0.3, 0.3, 0.3]) * 1e9
LIMIT_BIN = 4000
LIMIT_AMPLITUDE = 2040


def groups_for(updates, tail=64):
    return model.update_edges(updates)[-1] + tail


def workload(groups, seed=11):
    bandwidths = source.lane_bandwidths(NOMINAL_BANDWIDTH, WORKLOAD_OFFSETS)
    return source.multi_tone(groups, WORKLOAD_BINS, WORKLOAD_AMPLITUDES, bandwidths, seed=seed)


def single_tone(groups, seed=12):
    bandwidths = source.lane_bandwidths(NOMINAL_BANDWIDTH, WORKLOAD_OFFSETS)
    return source.single_tone(groups, SINGLE_TONE_BIN, SINGLE_TONE_AMPLITUDE, bandwidths,
                              seed=seed)


def two_tone(groups, seed=15):
    bandwidths = source.lane_bandwidths(NOMINAL_BANDWIDTH, WORKLOAD_OFFSETS)
    return source.multi_tone(groups, WORKLOAD_BINS[1:3], WORKLOAD_AMPLITUDES[1:3], bandwidths,
                             seed=seed)


def beyond_range(groups, seed=13):
    return source.single_tone(groups, LIMIT_BIN, LIMIT_AMPLITUDE, LIMIT_BANDWIDTHS, seed=seed)


def strong_mismatch(groups, seed=14):
    bandwidths = source.lane_bandwidths(1.0e9, WORKLOAD_OFFSETS * 5)
    return source.multi_tone(groups, [757, 1390], [1200, 1100], bandwidths, seed=seed)
