#!/usr/bin/env python3
"""Generate the test cases in tests/cases from the reference model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import rules  # noqa: E402
from model.stimulus import dump_line, run_stimulus, write_case  # noqa: E402
from model.tracker import (AHB_GAINS, CFG_GAINS, CHANNELS, ChannelControl, Gains,  # noqa: E402
                           Tracker, control_ahb_address, slice_ahb_address,
                           state_ahb_address)

SAMPLE_MAX = (1 << 23) - 1
SAMPLE_MIN = -(1 << 23)


class Stimulus:
    def __init__(self):
        self.operations = []

    def write(self, address, data):
        self.operations.append(("w", address, data & 0xFFFFFFFF))

    def control(self, channel, **fields):
        self.write(control_ahb_address(channel), ChannelControl.pack(**fields))

    def gains(self, **fields):
        self.write(AHB_GAINS, Gains.pack(**fields))

    def slice_gains(self, slice_index, **fields):
        self.write(slice_ahb_address(slice_index, CFG_GAINS), Gains.pack(**fields))

    def state(self, channel, word, value):
        self.write(state_ahb_address(channel, word), value)

    def state48(self, channel, word, value, upper_field=0):
        low, high = rules.split48(value, upper_field)
        self.state(channel, word, low)
        self.state(channel, word + 1, high)

    def record(self, channel, band, tap, sample, gap=0):
        record = rules.dump_record(channel, band, tap, *sample)
        self.operations.append(("d", dump_line(record, gap)))

    def quiesce(self):
        self.operations.append(("q",))


def clamp(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


class Signal:
    def __init__(self, rng, amplitude, doppler, offset=0, noise=0, band=0, start_phase=0,
                 bit_periods=20):
        self.rng = rng
        self.amplitude = amplitude
        self.doppler = doppler
        self.offset = offset
        self.noise = noise
        self.band = band
        self.start_phase = start_phase
        self.phase = rng.randrange(65536)
        self.bit_periods = bit_periods
        self.bit = 1

    def taps(self, period):
        if self.band == 0 and period % self.bit_periods == 0:
            self.bit = self.rng.choice((1, -1))
        sign = self.bit
        if self.band == 1 and rules.secondary_chip((self.start_phase + period) % 20):
            sign = -sign

        index = rules.rotator_index(self.phase + self.doppler * period)
        cosine = rules.table_cosine(index)
        sine = rules.table_sine(index)
        gains = (512 + self.offset, 1024, 512 - self.offset, 0)
        samples = []
        for gain in gains:
            scale = sign * gain * self.amplitude
            i = (scale * cosine >> 21) + self.rng.randint(-self.noise, self.noise)
            q = (scale * sine >> 21) + self.rng.randint(-self.noise, self.noise)
            samples.append((clamp(i), clamp(q)))
        return samples


def ordinary_signals(rng, l5_start_phase=0):
    l1 = Signal(rng, amplitude=rng.randrange(1 << 18, 1 << 21), doppler=rng.randrange(-400, 400),
                offset=rng.randrange(-200, 200), noise=rng.randrange(1 << 12, 1 << 16))
    l5 = Signal(rng, amplitude=rng.randrange(1 << 14, 1 << 17), doppler=rng.randrange(-300, 300),
                offset=rng.randrange(-200, 200), noise=rng.randrange(1 << 14, 1 << 17), band=1,
                start_phase=l5_start_phase)
    return l1, l5


def interleave(rng, streams):
    streams = [list(stream) for stream in streams if stream]
    merged = []
    while streams:
        stream = rng.choice(streams)
        merged.append(stream.pop(0))
        if not stream:
            streams.remove(stream)
    return merged


# cases

def case_short():
    rng = random.Random(101)
    stimulus = Stimulus()
    stimulus.gains(kp=12, ki=6, kf=10, kc=14, k5=12)
    signals = {}
    for channel in range(5):
        # channels 0 and 2 write their start phase plus 20, which the wipe takes modulo 20
        start = rng.randrange(12) if channel % 2 == 0 else rng.randrange(20)
        phase = start + 20 if channel % 2 == 0 else start
        stimulus.control(channel, l1=1, l5=int(channel < 4), start_phase=phase, length=20,
                         bin_step=rng.randrange(1, 1 << 11))
        signals[channel] = ordinary_signals(rng, start)

    # channel 4 has no L5 and channel 5 is not enabled, so their records are dropped
    signals[5] = ordinary_signals(rng)

    for period in range(21):
        samples = {channel: (l1.taps(period), l5.taps(period))
                   for channel, (l1, l5) in signals.items()}
        for tap in range(4):
            for channel, (l1, l5) in samples.items():
                stimulus.record(channel, 0, tap, l1[tap])
                stimulus.record(channel, 1, tap, l5[tap])
    return stimulus


def case_latency():
    rng = random.Random(102)
    stimulus = Stimulus()
    stimulus.gains(kp=11, ki=5, kf=9, kc=13, k5=11)
    signals = {}
    for channel in range(8):
        start = rng.randrange(20)
        stimulus.control(channel, l1=1, l5=1, start_phase=start, length=20,
                         bin_step=rng.randrange(1, 1 << 11))
        signals[channel] = ordinary_signals(rng, start)

    # The channel's own pilot records come ahead of its L1 early and prompt. The
    # gap lets the previous channel's words and pilot work finish, so that no
    # other update contends with the prompt.
    for period in range(12):
        for channel, (l1, l5) in signals.items():
            pilot = l5.taps(period)
            for tap in range(4):
                stimulus.record(channel, 1, tap, pilot[tap], gap=100 if tap == 0 else 0)
            samples = l1.taps(period)
            for tap in range(4):
                stimulus.record(channel, 0, tap, samples[tap])
    return stimulus


def case_invariant():
    rng = random.Random(103)
    stimulus = Stimulus()
    stimulus.slice_gains(0, kp=0, ki=4, kf=0, kc=10)
    stimulus.slice_gains(1, kp=2, ki=3, kf=1, kc=10)
    stimulus.slice_gains(2, kp=29, ki=31, kf=30, kc=31)
    stimulus.slice_gains(3, kp=31, ki=27, kf=31, kc=31)

    # carrier integrators start a few updates short of a carry through bit 31, 32 or 47
    crossings = [(0x000100000000, 1), (0x000100000000, -1), (0, 1), (0, -1),
                 (0x800000000000, 1), (0x800000000000, -1), (0x000080000000, 1),
                 (0xFFFF00000000, 1)]
    signals = {}
    angles = {}
    for channel in range(16):
        stimulus.control(channel, l1=1, length=20)
        signals[channel] = Signal(rng, amplitude=rng.randrange(1 << 19, 1 << 22), doppler=0,
                                  offset=rng.randrange(-100, 100), noise=1 << 10,
                                  bit_periods=1 << 30)

        # slices 0 and 1 step slowly across a carry, slices 2 and 3 jump over the range
        if channel % 4 < 2:
            boundary, direction = crossings[(channel // 4) * 2 + channel % 2]
            stimulus.state48(channel, 0, rules.wrap(boundary - direction * 0x4000, 48))
            angles[channel] = direction * rng.randrange(100, 200)

    # spread the records so that periodic snapshots and register reads meet the carries
    for period in range(24):
        for channel, signal in signals.items():
            signal.phase = angles.get(channel, rng.randrange(65536))
            samples = signal.taps(period)
            for tap in range(4):
                stimulus.record(channel, 0, tap, samples[tap], gap=12)
    return stimulus


def case_backpressure():
    rng = random.Random(110)
    stimulus = Stimulus()
    stimulus.gains(kp=12, ki=6, kf=10, kc=14, k5=12)
    signals = {}
    for channel in range(16):
        start = rng.randrange(20)
        stimulus.control(channel, l1=1, l5=1, start_phase=start, length=20,
                         bin_step=rng.randrange(1, 1 << 11))
        signals[channel] = ordinary_signals(rng, start)

    # slice by slice, so that one slice's queues fill while the others drain
    order = sorted(signals, key=lambda channel: (channel % 4, channel))
    for period in range(24):
        for channel in order:
            l1, l5 = signals[channel]
            pilot = l5.taps(period)
            samples = l1.taps(period)
            for tap in range(4):
                stimulus.record(channel, 1, tap, pilot[tap])
            for tap in range(4):
                stimulus.record(channel, 0, tap, samples[tap])
    return stimulus


def case_taps():
    rng = random.Random(104)
    stimulus = Stimulus()
    stimulus.gains(kp=12, ki=6, kf=10, kc=14, k5=12)
    signals = {}
    lengths = {}
    for channel in range(8):
        start = rng.randrange(20)
        lengths[channel] = 20 if channel % 2 == 0 else 21
        stimulus.control(channel, l1=1, l5=1, start_phase=start, length=lengths[channel],
                         bin_step=rng.randrange(1, 1 << 11))
        signals[channel] = ordinary_signals(rng, start)

    for period in range(48):
        streams = []
        for channel, (l1, l5) in signals.items():
            records = []

            # L1 taps in any order, some dropped, some repeated
            samples = l1.taps(period)
            taps = [0, 1, 2, 3]
            rng.shuffle(taps)
            for tap in taps:
                draw = rng.random()
                if draw < 0.1:
                    continue
                records.append((channel, 0, tap, samples[tap]))
                if draw > 0.9:
                    records.append((channel, 0, tap, samples[tap]))

            # pilot taps in tap order, with duplicates, gaps and swaps
            pilot = l5.taps(period)
            draw = rng.random()
            if draw < 0.05:
                taps = []
            elif draw < 0.12:
                taps = [1]
            elif draw < 0.18:
                taps = [0, 2, 1, 3]
            else:
                taps = [tap for tap in range(4) if rng.random() > 0.08]
            for tap in taps:
                records.append((channel, 1, tap, pilot[tap]))
                if rng.random() < 0.08:
                    records.append((channel, 1, tap, pilot[tap]))
            streams.append(records)

        # two periods of channel 3 that each bring only its prompt
        if period in (30, 31):
            streams[3] = [record for record in streams[3] if record[1] == 0]
            streams[3].append((3, 1, 1, signals[3][1].taps(period)[1]))

        for record in interleave(rng, streams):
            stimulus.record(*record)
    return stimulus


def case_epochs():
    rng = random.Random(105)
    stimulus = Stimulus()
    stimulus.gains(kp=12, ki=6, kf=10, kc=14, k5=14)
    setups = [
        (0, 20, 0x0200),
        (1, 21, 0xFF00),
        (2, 37, 0x1234),
        (3, 160, 0x0040),
        (4, 0, 0x0123),
        (5, 0, 0x0123),
        (6, 20, 0x0100),
        (7, 20, 0x0300),
    ]
    signals = {}
    starts = {}
    for channel, length, step in setups:
        start = rng.randrange(20)
        stimulus.control(channel, l1=int(channel == 0), l5=1, start_phase=start,
                         length=length, bin_step=step)
        l1, l5 = ordinary_signals(rng, start)
        starts[channel] = start

        # put the pilot near one bin so that the L5 discriminator sees a tilt
        l5.doppler = step * rng.choice((-3, -1, 1, 5)) // 2 + rng.randrange(-40, 40)
        signals[channel] = (l1, l5)

    for period in range(260):
        streams = []
        for channel, _, step in setups:
            l1, l5 = signals[channel]
            records = []
            if channel == 0:
                samples = l1.taps(period)
                records += [(channel, 0, tap, samples[tap]) for tap in range(4)]
            if channel in (4, 5):
                records += saturating_taps(channel, step, starts[channel], period,
                                           positive_i=channel == 4)
            else:
                pilot = l5.taps(period)
                taps = (0, 2, 3) if channel == 7 else (0, 1, 2, 3)
                records += [(channel, 1, tap, pilot[tap]) for tap in taps]
            streams.append(records)
        for record in interleave(rng, streams):
            stimulus.record(*record)
    return stimulus


# Full-scale pilot dumps that follow the phase of bin 7. Saturation needs at
# least 182 such dumps, so these channels run with a length field of 0 (256).
def saturating_taps(channel, step, start_phase, period, positive_i):
    period_in_epoch = period % 256
    theta = rules.wrap(step * period_in_epoch, 16)
    phase = rules.bin_phase(7, theta)
    if not positive_i:
        phase = rules.wrap(phase - 16384, 16)
    index = rules.rotator_index(phase)
    cosine = rules.table_cosine(index)
    sine = rules.table_sine(index)

    # scale the unit vector onto the edge of the 24-bit square
    largest = max(abs(cosine), abs(sine))
    i = clamp(cosine * SAMPLE_MAX // largest)
    q = clamp(sine * SAMPLE_MAX // largest)
    if rules.secondary_chip((start_phase + period) % 20):
        i, q = -i, -q
    return [(channel, 1, tap, (i, q)) for tap in range(4)]


def case_restart():
    rng = random.Random(106)
    stimulus = Stimulus()
    stimulus.gains(kp=12, ki=6, kf=10, kc=14, k5=12)
    signals = {}
    for channel in range(4):
        stimulus.control(channel, l1=1, l5=1, start_phase=0, length=20, bin_step=0x0180)
        signals[channel] = ordinary_signals(rng, 0)

    def periods(first, count):
        for period in range(first, first + count):
            samples = {channel: (l1.taps(period), l5.taps(period))
                       for channel, (l1, l5) in signals.items()}
            for tap in range(4):
                for channel, (l1, l5) in samples.items():
                    stimulus.record(channel, 0, tap, l1[tap])
                    stimulus.record(channel, 1, tap, l5[tap])

    periods(0, 25)

    # pilot off on channel 0, length and step changed on channel 1 while enabled
    stimulus.quiesce()
    stimulus.control(0, l1=1, l5=0, start_phase=0, length=20, bin_step=0x0180)
    stimulus.control(1, l1=1, l5=1, start_phase=9, length=25, bin_step=0x0210)
    stimulus.control(2, l1=0, l5=1, start_phase=0, length=20, bin_step=0x0180)
    stimulus.gains(kp=10, ki=4, kf=8, kc=12, k5=10)
    periods(25, 3)

    # restart channel 0 at the code phase of period 28, preset channel 3
    stimulus.quiesce()
    stimulus.control(0, l1=1, l5=1, start_phase=8, length=20, bin_step=0x0180)
    stimulus.control(2, l1=1, l5=1, start_phase=0, length=20, bin_step=0x0180)
    stimulus.state48(3, 0, 0x000123456789, upper_field=0x4000)
    stimulus.state48(3, 4, 0xFFFF00000000)
    stimulus.state48(3, 6, 0x7FFFFFFFFF00)
    periods(28, 25)
    return stimulus


def case_presets():
    rng = random.Random(107)
    stimulus = Stimulus()
    for slice_index in range(4):
        stimulus.slice_gains(slice_index, kp=10 + slice_index, ki=4 + slice_index,
                             kf=8 + slice_index, kc=12 + slice_index, k5=10 + slice_index)

    for channel in range(16):
        stimulus.state48(channel, 0, rng.getrandbits(48), upper_field=rng.getrandbits(16))
        stimulus.state48(channel, 2, rng.getrandbits(48), upper_field=rng.getrandbits(6))
        stimulus.state48(channel, 4, rng.getrandbits(48))
        stimulus.state48(channel, 6, rng.getrandbits(48))
        stimulus.state(channel, 8, rng.getrandbits(32))
        for word in range(9, 16):
            stimulus.state(channel, word, rng.getrandbits(32))

    # channels 8 to 15 stay idle and keep what was written
    tap_sets = [(0, 1, 2, 3), (1,), (3,), (0, 2), (0, 1, 2, 3), (1, 3), (0, 1), (2,)]
    signals = {}
    for channel in range(8):
        start = rng.randrange(20)
        stimulus.control(channel, l1=1, l5=int(channel >= 4), start_phase=start, length=20,
                         bin_step=rng.randrange(1, 1 << 11))
        signals[channel] = ordinary_signals(rng, start)

    for period in range(22):
        for channel, (l1, l5) in signals.items():
            samples = l1.taps(period)
            for tap in tap_sets[channel]:
                stimulus.record(channel, 0, tap, samples[tap])
            pilot = l5.taps(period)
            for tap in range(4):
                stimulus.record(channel, 1, tap, pilot[tap])
    return stimulus


def case_workload():
    rng = random.Random(109)
    stimulus = Stimulus()
    stimulus.gains(kp=12, ki=6, kf=10, kc=14, k5=12)
    signals = []
    for channel in range(CHANNELS):
        start = rng.randrange(20)
        stimulus.control(channel, l1=1, l5=1, start_phase=start, length=20,
                         bin_step=rng.randrange(1, 1 << 11))
        signals.append(ordinary_signals(rng, start))

    # tap by tap in channel order, so consecutive records go to consecutive slices
    for period in range(32):
        samples = [(l1.taps(period), l5.taps(period)) for l1, l5 in signals]
        for tap in range(4):
            for channel in range(CHANNELS):
                stimulus.record(channel, 0, tap, samples[channel][0][tap])
                stimulus.record(channel, 1, tap, samples[channel][1][tap])
    return stimulus


CASES = {
    "short": case_short,
    "latency": case_latency,
    "invariant": case_invariant,
    "backpressure": case_backpressure,
    "taps": case_taps,
    "epochs": case_epochs,
    "presets": case_presets,
    "restart": case_restart,
    "workload": case_workload,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases",
                        help="folder that receives one subfolder per case")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="generate only this case (repeatable)")
    parser.add_argument("--trace", nargs=2, metavar=("CASE", "CHANNEL"),
                        help="print one channel of a case with intermediate values")
    args = parser.parse_args()

    if args.trace:
        name, channel = args.trace
        if name not in CASES:
            sys.exit(f"unknown case {name}, choose from {', '.join(sorted(CASES))}")
        tracker = Tracker()
        tracker.trace_channel = int(channel, 0)
        run_stimulus(CASES[name]().operations, tracker)
        print("\n".join(tracker.trace))
        return

    for name in args.case or CASES:
        records, words = write_case(args.out / name, CASES[name]().operations)
        print(f"{name:12} {records:6} records {words:6} words")


if __name__ == "__main__":
    main()
