"""Matched-filter output of beam-hopped QPSK bursts, two samples per word."""

import math
from fractions import Fraction

import numpy

from ptrk_model import BLOCK_SPACING, pilot_block, pilot_signs

ROLL_OFF = 0.2
PULSE_SPAN = 16
PRECEDING_SYMBOLS = 24
AMPLITUDE = 800


def raised_cosine(t):
    """raised-cosine pulse at t symbol periods"""
    t = numpy.asarray(t, dtype=float)
    edge = 1.0 / (2.0 * ROLL_OFF)
    near_edge = numpy.abs(numpy.abs(t) - edge) < 1e-9
    safe = numpy.where(near_edge, 0.0, t)
    pulse = numpy.sinc(safe) * numpy.cos(numpy.pi * ROLL_OFF * safe) / (1.0 - (2.0 * ROLL_OFF * safe) ** 2)
    return numpy.where(near_edge, numpy.pi / 4.0 * numpy.sinc(edge), pulse)


def root_raised_cosine(span=8, rate=2):
    """unit-energy root-raised-cosine taps at rate samples per symbol"""
    taps = []
    for n in range(-span * rate, span * rate + 1):
        t = n / rate
        if t == 0:
            value = 1.0 - ROLL_OFF + 4.0 * ROLL_OFF / math.pi
        elif abs(abs(t) - 1.0 / (4.0 * ROLL_OFF)) < 1e-9:
            value = ROLL_OFF / math.sqrt(2.0) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * ROLL_OFF))
                                                  + (1 - 2 / math.pi) * math.cos(math.pi / (4 * ROLL_OFF)))
        else:
            value = ((math.sin(math.pi * t * (1 - ROLL_OFF)) + 4 * ROLL_OFF * t * math.cos(math.pi * t * (1 + ROLL_OFF)))
                     / (math.pi * t * (1 - (4 * ROLL_OFF * t) ** 2)))
        taps.append(value)
    taps = numpy.array(taps)
    return taps / math.sqrt(numpy.sum(taps ** 2))


class Beam:
    """physical channel of one beam: carrier and symbol clock run on through dark time

    Times are in words (nominal symbol periods). The symbol clock has
    instants at clock_origin + m * period, period = 1 / (1 + ppm 1e-6).
    The carrier phase at time t is carrier_phase + carrier_freq * t cycles.
    Both are fixed by the beam's first burst, which starts with the carrier
    phase first_phase and symbol 0 at offset first_offset of its first word.
    The points sent in the last burst, from symbol 0 on, are kept in sent.
    """

    def __init__(self, beam_id, carrier_freq, first_phase, ppm=0, first_offset=0.75, snr_db=15.0):
        self.beam_id = beam_id
        self.carrier_freq = Fraction(carrier_freq)
        self.first_phase = Fraction(first_phase)
        self.carrier_phase = None
        self.period = 1 / (1 + Fraction(ppm, 1000000))
        self.first_offset = Fraction(first_offset)
        self.snr_db = snr_db
        self.clock_origin = None
        self.sent = None

    def first_instant(self, start_time):
        """first symbol instant after start_time - 1.5, with its clock number"""
        if self.clock_origin is None:
            self.clock_origin = start_time - Fraction(3, 2) + self.first_offset
            self.carrier_phase = self.first_phase - self.carrier_freq * start_time
        number = math.floor((start_time - Fraction(3, 2) - self.clock_origin) / self.period) + 1
        return number, self.clock_origin + number * self.period

    def offset_at(self, start_time):
        """true u1 of a burst starting at start_time, in words"""
        _, instant = self.first_instant(start_time)
        return instant - start_time + Fraction(3, 2)

    def samples(self, start_time, words, rng):
        """complex samples (2 per word) of a burst whose first word is at start_time"""
        _, instant = self.first_instant(start_time)
        delay = float(instant - start_time)
        period = float(self.period)
        count = int(math.ceil(words / period)) + PULSE_SPAN + 2
        symbol_index = numpy.arange(-PRECEDING_SYMBOLS, count)

        pilots = pilot_signs(64 + 32 * (count // BLOCK_SPACING + 1))
        values = numpy.empty(len(symbol_index), dtype=complex)
        pilot_number = 0
        for position, index in enumerate(symbol_index):
            if index >= 0 and pilot_block(int(index)) is not None:
                sign_i, sign_q = pilots[pilot_number]
                pilot_number += 1
            else:
                sign_i = 1 - 2 * rng.getrandbits(1)
                sign_q = 1 - 2 * rng.getrandbits(1)
            values[position] = complex(sign_i, sign_q)
        self.sent = values[PRECEDING_SYMBOLS:]

        # matched-filter output: raised-cosine pulses at the symbol instants
        times = numpy.arange(2 * words) / 2.0
        nearest = numpy.rint((times - delay) / period).astype(int)
        signal = numpy.zeros(2 * words, dtype=complex)
        for shift in range(-PULSE_SPAN, PULSE_SPAN + 1):
            index = nearest + shift
            inside = (index >= -PRECEDING_SYMBOLS) & (index < count)
            pulse = raised_cosine((times - delay - index * period) / period)
            signal += numpy.where(inside, values[numpy.clip(index + PRECEDING_SYMBOLS, 0, len(values) - 1)], 0) * pulse
        signal *= AMPLITUDE

        # carrier, phase taken exactly at the burst start
        start_phase = float((self.carrier_phase + self.carrier_freq * start_time) % 1)
        signal *= numpy.exp(2j * numpy.pi * (start_phase + float(self.carrier_freq) * times))

        # noise shaped by the matched filter
        sigma = AMPLITUDE / math.sqrt(10.0 ** (self.snr_db / 10.0))
        taps = root_raised_cosine()
        white = numpy.array([complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))
                             for _ in range(2 * words + len(taps) - 1)])
        signal += numpy.convolve(white, taps, mode="valid")
        return signal


def quantize(signal):
    """12-bit I and Q integers"""
    return (numpy.clip(numpy.rint(signal.real), -2048, 2047).astype(int),
            numpy.clip(numpy.rint(signal.imag), -2048, 2047).astype(int))


def pack_words(signal):
    """48-bit sample words, earlier sample in bits 23:0"""
    real, imag = quantize(signal)
    words = []
    for n in range(len(real) // 2):
        word = 0
        for slot, (i, q) in enumerate(((real[2 * n], imag[2 * n]), (real[2 * n + 1], imag[2 * n + 1]))):
            word |= ((int(i) & 0xFFF) | ((int(q) & 0xFFF) << 12)) << (24 * slot)
        words.append(word)
    return words
