"""Tracking across ordinary dark times: error vector magnitude of restored bursts in the model."""

import argparse
import math
import random
import sys
from fractions import Fraction

import waveform
from gen_cases import Stimulus
from ptrk_model import BEAM_ENABLE_BASE, REGISTERS, PtrkModel
from waveform import Beam

BURST_WORDS = 2000
IDLE_CYCLES = 130
ROUNDS = 8
FIRST_ROUND = 3
DARK_WORDS = (20000, 60000)
MEASURED = range(700, 1900)
LIMIT = 0.3

# 15 LSB of noise against an amplitude of 700
SNR_DB = 20.0 * math.log10(700.0 / 15.0)

REGISTER_SETS = {
    "reset values": {},
    "low noise": {"CARRIER_Q_RATE": 1, "TIMING_Q_RATE": 1, "CARRIER_Q_PHASE": 0x10, "TIMING_Q_PHASE": 0x10,
                  "CARRIER_P22_ACQ": 500, "TIMING_P22_ACQ": 500, "CARRIER_R": 0x40, "TIMING_R": 0x40},
}


def writes(changes, beams):
    """register writes of a set, with every other register at its reset value"""
    values = {name: reset for name, _, reset in REGISTERS.values()}
    values.update(changes)
    result = [(address, values[name]) for address, (name, _, _) in sorted(REGISTERS.items())]
    enables = [0] * 8
    for beam in beams:
        enables[beam // 32] |= 1 << (beam % 32)
    return result + [(BEAM_ENABLE_BASE + 4 * group, word) for group, word in enumerate(enables)]


def play(seed):
    """eight rounds of three beams; returns the stimulus and the sent points of every burst"""
    beams = [
        Beam(11, Fraction(-25, 100000), Fraction(1, 7), first_offset=Fraction(17, 20), snr_db=SNR_DB),
        Beam(12, Fraction(35, 1000000), Fraction(-1, 5), first_offset=Fraction(3, 5), snr_db=SNR_DB),
        Beam(13, Fraction(25, 100000), Fraction(2, 5), first_offset=Fraction(3, 10), snr_db=SNR_DB),
    ]
    dark = random.Random("dark_evm/%d" % seed)
    stim = Stimulus("dark_evm/%d" % seed)
    sent = []
    time = 1000
    for _ in range(ROUNDS):
        for beam in beams:
            stim.idle(IDLE_CYCLES)
            stim.burst(beam, time, BURST_WORDS)
            sent.append(beam.sent)
            time += BURST_WORDS
        time += dark.randint(DARK_WORDS[0] - 2 * BURST_WORDS, DARK_WORDS[1] - 2 * BURST_WORDS)
    return stim, sent


def evm(burst, points):
    """rms error of the measured symbols against the sent points scaled by 700, relative to the points"""
    error = 0.0
    power = 0.0
    for symbol in burst["symbols"][MEASURED.start:MEASURED.stop]:
        target = 700.0 * points[symbol["index"]]
        error += abs(complex(symbol["i"], symbol["q"]) - target) ** 2
        power += abs(target) ** 2
    return math.sqrt(error / power)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=4)
    arguments = parser.parse_args()

    # the report's pulse and level
    waveform.ROLL_OFF = 0.35
    waveform.AMPLITUDE = 700

    worst = 0.0
    for seed in range(arguments.seeds):
        stim, sent = play(seed)
        for label, changes in REGISTER_SETS.items():
            result = PtrkModel(writes(changes, (11, 12, 13))).run(stim.lines)
            bursts = result["bursts"]
            values = [evm(burst, points) for burst, points in zip(bursts, sent)][3 * (FIRST_ROUND - 1):]
            darks = [burst["elapsed"] for burst in bursts if burst["elapsed"] is not None]
            worst = max(worst, max(values))
            print("seed %d, %s: EVM %.3f to %.3f, mean %.3f over %d bursts, dark times %d to %d words"
                  % (seed, label, min(values), max(values), sum(values) / len(values), len(values),
                     min(darks), max(darks)))
            for beam in (11, 12, 13):
                state = result["states"][beam]
                print("  beam %d final: freq %d rate %d carrier %s timing %s"
                      % (beam, state["freq"], state["rate"], state["carrier_cov"], state["timing_cov"]))
    print("worst EVM %.3f, limit %.2f: %s" % (worst, LIMIT, "PASS" if worst <= LIMIT else "FAIL"))
    return 0 if worst <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
