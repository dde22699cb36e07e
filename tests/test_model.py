import cmath
import decimal
import filecmp
import math
import pathlib
import random
import re
import subprocess
import sys
from fractions import Fraction

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import rules  # noqa: E402
from model.stimulus import read_case, read_hex, run_stimulus  # noqa: E402
from model.tracker import (AHB_GAINS, ChannelControl, Gains, Tracker,  # noqa: E402
                           control_ahb_address, state_ahb_address)

CASES = ROOT / "tests" / "cases"
PACKAGE = ROOT / "rtl" / "trk_pkg.sv"
HALF_RANGE = 1 << 47


def package_constant(name):
    text = PACKAGE.read_text()
    match = re.search(rf"localparam\s+logic\s*\[\d+:0\]\s*{name}\s*=\s*\d+'([bd])([0-9_]+)\s*;", text)
    assert match, f"{name} not found in {PACKAGE}"
    base = 2 if match.group(1) == "b" else 10
    return int(match.group(2).replace("_", ""), base)


# aiding scaler

def doppler_values():
    rng = random.Random(1)
    values = [-HALF_RANGE, -HALF_RANGE + 1, -1, 0, 1, 77, -77, 154 * 1000 + 77,
              HALF_RANGE - 1, HALF_RANGE - 2, (1 << 32) - 1, 1 << 32, -(1 << 32),
              (1 << 31) - 1, -(1 << 31)]
    values += [rng.randrange(-HALF_RANGE, HALF_RANGE) for _ in range(20000)]
    values += [154 * rng.randrange(-(HALF_RANGE // 154), HALF_RANGE // 154) + offset
               for offset in (76, 77, 78) for _ in range(200)]
    return values


def test_aid_constants():
    assert rules.CARRIER_AID_FACTOR == round(Fraction(115 * 2**50, 154))
    assert rules.CODE_AID_FACTOR == round(Fraction(2**56, 154))
    assert package_constant("CarrierAidFactor") == rules.CARRIER_AID_FACTOR
    assert package_constant("CodeAidFactor") == rules.CODE_AID_FACTOR


def test_aid_words_within_bound():
    bound = Fraction(57, 100)
    worst_carrier = worst_code = Fraction(0)
    for doppler in doppler_values():
        carrier = rules.carrier_aid(doppler)
        code = rules.code_aid(doppler)
        carrier_error = abs(carrier - Fraction(doppler * 115, 154))
        code_error = abs(code - Fraction(doppler, 154))
        assert carrier_error <= bound, (doppler, carrier)
        assert code_error <= bound, (doppler, code)
        assert rules.wrap(carrier, 48) == carrier
        worst_carrier = max(worst_carrier, carrier_error)
        worst_code = max(worst_code, code_error)

    # the random set reaches the rounding half-step, so the bound is not vacuous
    assert worst_carrier > Fraction(49, 100)
    assert worst_code > Fraction(49, 100)


# arctangent

def atan2_units(i, q):
    return math.atan2(q, i) * 65536 / (2 * math.pi)


def angle_error(phase, i, q):
    return (phase - atan2_units(i, q) + 32768) % 65536 - 32768


def test_cordic_against_atan2():
    rng = random.Random(2)
    vectors = [(1 << 20, 0), (0, 1 << 20), (-(1 << 20), 0), (0, -(1 << 20)),
               (-(1 << 23), -(1 << 23)), ((1 << 23) - 1, -(1 << 23)),
               (-(1 << 23), (1 << 23) - 1), ((1 << 23) - 1, (1 << 23) - 1), (-(1 << 23), 1)]
    while len(vectors) < 20000:
        i = rng.randrange(-(1 << 23), 1 << 23)
        q = rng.randrange(-(1 << 23), 1 << 23)
        shift = rng.randrange(0, 9)
        i, q = i >> shift, q >> shift
        if math.hypot(i, q) >= 1 << 14:
            vectors.append((i, q))
    for i, q in vectors:
        phase = rules.cordic_phase(i, q)
        assert -32768 <= phase < 32768
        # ten iterations leave at most atan(2^-9) (20.4 units) plus the
        # rounding of the ten table angles
        assert abs(angle_error(phase, i, q)) <= 26, (i, q, phase)


def test_fold_and_errors():
    assert rules.fold(16383) == 16383
    assert rules.fold(16384) == -16384
    assert rules.fold(-32768) == 0
    assert rules.fold(20000) == 20000 - 32768

    # a data bit transition between prompts does not count as frequency
    assert rules.carrier_errors(rules.wrap(100 + 32768, 16), 90) == (100, 10)
    assert rules.carrier_errors(-32000, 32000) == (768, 1536)


# bin rotation

# sine series to 40 digits, independent of the float library
def precise_sine(numerator, denominator):
    decimal.getcontext().prec = 40
    pi = decimal.Decimal("3.141592653589793238462643383279502884197")
    x = 2 * pi * numerator / denominator
    term = x
    total = x
    for n in range(1, 40):
        term = -term * x * x / ((2 * n) * (2 * n + 1))
        total += term
    return total


def test_sine_table():
    expected = []
    for j in range(257):
        value = 2047 * precise_sine(j, 1024) + decimal.Decimal("0.5")
        expected.append(int(value.to_integral_value(rounding=decimal.ROUND_FLOOR)))
        assert abs(value - round(value)) > decimal.Decimal("1e-6") or j in (0, 256)
    assert list(rules.SINE_TABLE) == expected
    assert rules.SINE_TABLE[128] == 1447 and rules.SINE_TABLE[256] == 2047

    # the quadrant rule rebuilds a whole period of sine and cosine
    for index in range(1024):
        angle = 2 * math.pi * index / 1024
        assert abs(rules.table_sine(index) - 2047 * math.sin(angle)) <= 0.5
        assert abs(rules.table_cosine(index) - 2047 * math.cos(angle)) <= 0.5


def test_rotation_against_complex_product():
    rng = random.Random(3)
    for _ in range(5000):
        i5 = rng.randrange(-(1 << 23), (1 << 23) + 1)
        q5 = rng.randrange(-(1 << 23), (1 << 23) + 1)
        phase = rng.randrange(-32768, 32768)
        rotated = rules.rotate(i5, q5, phase)
        truncated = (rules.unsigned(phase, 16) >> 6) * 64
        exact = complex(i5, q5) * cmath.exp(-2j * math.pi * truncated / 65536) * 2047 / 2048
        tolerance = 1 + 0.5 * (abs(i5) + abs(q5)) / 2048
        assert abs(rotated[0] - exact.real) <= tolerance
        assert abs(rotated[1] - exact.imag) <= tolerance
    assert [rules.bin_phase(b, 1000) for b in range(8)] == [-7000, -5000, -3000, -1000,
                                                           1000, 3000, 5000, 7000]
    assert rules.bin_phase(0, 10000) == rules.wrap(-70000, 16)


# secondary code

def test_secondary_code():
    published = "0 0 0 0 0 1 0 0 1 1 0 1 0 1 0 0 1 1 1 0".split()
    assert rules.SECONDARY_CODE == tuple(int(chip) for chip in published)
    packed = package_constant("SecondaryCode")
    assert tuple((packed >> chip) & 1 for chip in range(20)) == rules.SECONDARY_CODE
    assert rules.wipe(-(1 << 23), 5, 1) == (1 << 23, -5)
    assert rules.wipe(7, -9, 0) == (7, -9)


# code-period rules

def pilot_tracker(length=20, start_phase=0, bin_step=0x0300):
    tracker = Tracker()
    tracker.ahb_write(AHB_GAINS, Gains.pack(k5=10))
    tracker.ahb_write(control_ahb_address(0), ChannelControl.pack(
        l5=1, start_phase=start_phase, length=length, bin_step=bin_step))
    return tracker


def pilot(tracker, tap, i=1000, q=-2000):
    return tracker.dump(rules.dump_record(0, 1, tap, i, q))


def pilot_snapshot(tracker):
    state = tracker.channel(0).pilot
    return (state.count, state.chip, state.theta, state.epoch, state.last_tap,
            list(tracker.slices[0].banks[0]), list(tracker.slices[0].banks[1]))


def test_duplicate_pilot_record_is_dropped():
    tracker = pilot_tracker()
    for tap in (0, 1, 2, 3, 0, 1):
        pilot(tracker, tap, i=100 * tap + 7)
    before = pilot_snapshot(tracker)
    assert pilot(tracker, 1, i=5555) == []
    assert pilot_snapshot(tracker) == before
    assert tracker.channel(0).pilot.count == 1


def test_dropped_pilot_tap_changes_nothing_else():
    full = pilot_tracker()
    gap = pilot_tracker()
    for period in range(5):
        for tap in range(4):
            pilot(full, tap, i=period * 10 + tap, q=tap - period)
            if not (period == 2 and tap == 2):
                pilot(gap, tap, i=period * 10 + tap, q=tap - period)

    for bank in range(2):
        for address in range(512):
            if address & 3 != 2:
                assert full.slices[0].banks[bank][address] == gap.slices[0].banks[bank][address]
    assert full.channel(0).status() == gap.channel(0).status()
    assert full.slices[0].banks[0][2] != gap.slices[0].banks[0][2]


def test_first_record_opens_period_and_single_taps_merge():
    tracker = pilot_tracker(start_phase=19)
    pilot(tracker, 2)
    assert tracker.channel(0).status() == (19 << 8) | 1
    pilot(tracker, 3)
    pilot(tracker, 1)
    assert tracker.channel(0).pilot.count == 1
    assert tracker.channel(0).pilot.chip == 0

    # two periods that each bring only the prompt are one period
    pilot(tracker, 1)
    assert tracker.channel(0).pilot.count == 1


@pytest.mark.parametrize("length,periods", [(20, 65), (21, 64), (0, 260)])
def test_epoch_ends_every_length_periods(length, periods):
    tracker = pilot_tracker(length=length)
    words = []
    for period in range(periods):
        for tap in range(4):
            words += pilot(tracker, tap)
    effective = length or 256
    assert len(words) == (periods - 1) // effective
    assert [rules.split_nco_word(word)["sequence"] for word in words] == \
        list(range(1, len(words) + 1))
    state = tracker.channel(0).pilot
    assert state.count == (periods - 1) % effective
    assert state.epoch == ((periods - 1) // effective) % 2
    assert state.chip == (periods - 1) % 20


def test_epoch_without_prompt_makes_no_update():
    tracker = pilot_tracker()
    words = []
    for period in range(41):
        for tap in (0, 2, 3) if period < 20 else range(4):
            words += pilot(tracker, tap)
    assert len(words) == 1


def test_l5_start_only_from_disabled():
    tracker = pilot_tracker(start_phase=4)
    for tap in (0, 1, 2, 3, 0):
        pilot(tracker, tap)
    tracker.ahb_write(control_ahb_address(0), ChannelControl.pack(l5=1, start_phase=9, length=20))
    assert tracker.channel(0).pilot.chip == 5
    tracker.ahb_write(control_ahb_address(0), ChannelControl.pack(l5=0, start_phase=9, length=20))
    assert pilot(tracker, 1) == [] and tracker.channel(0).pilot.chip == 5
    tracker.ahb_write(control_ahb_address(0), ChannelControl.pack(l5=1, start_phase=9, length=20))
    assert tracker.channel(0).status() == 9 << 8


def test_accumulator_saturates():
    top = (1 << 31) - 1
    assert rules.accumulate(top - 5, 10, False) == top
    assert rules.accumulate(-top, -10, False) == -(1 << 31)
    assert rules.accumulate(123456, -7, True) == -7
    assert rules.bank_address(1, 15, 7, 3) == 0x1FF
    assert rules.bank_select(5) == 1


# magnitudes and divider

def reference_div14(numerator, denominator):
    if denominator == 0:
        return 0
    quotient = math.floor(Fraction(abs(numerator) * 16384, denominator))
    return quotient if numerator >= 0 else -quotient


def test_divider_against_fraction():
    rng = random.Random(4)
    pairs = [(0, 0), (5, 0), (0, 1), (1, 1), (-1, 1), (3, 3), (-3, 3),
             ((1 << 40) - 1, (1 << 40) - 1), (-((1 << 40) - 2), (1 << 40) - 1), (1, (1 << 40) - 1)]
    for _ in range(20000):
        denominator = rng.randrange(1, 1 << rng.randrange(1, 41))
        pairs.append((rng.randrange(-denominator, denominator + 1), denominator))
    for numerator, denominator in pairs:
        assert rules.div14(numerator, denominator) == reference_div14(numerator, denominator)
    with pytest.raises(ValueError):
        rules.div14(8, 7)


def test_dll_pairing():
    assert rules.dll_pair(None, rules.TAP_EARLY, 10) == ((rules.TAP_EARLY, 10), None)
    assert rules.dll_pair((rules.TAP_EARLY, 10), rules.TAP_EARLY, 12) == ((rules.TAP_EARLY, 12), None)
    assert rules.dll_pair((rules.TAP_EARLY, 12), rules.TAP_LATE, 30) == (None, (12, 30))
    assert rules.dll_pair((rules.TAP_LATE, 30), rules.TAP_EARLY, 12) == (None, (12, 30))


# output order and state words

def prompt_stream(rng, prompts):
    tracker = Tracker()
    tracker.ahb_write(AHB_GAINS, Gains.pack(kp=20, ki=14, kf=18, kc=16))
    for channel in (0, 5, 62):
        tracker.ahb_write(control_ahb_address(channel), ChannelControl.pack(l1=1))
    records = []
    for _ in range(prompts):
        channel = rng.choice((0, 5, 62))
        tap = rng.randrange(4)
        records.append(rules.dump_record(channel, 0, tap, rng.randrange(-(1 << 23), 1 << 23),
                                         rng.randrange(-(1 << 23), 1 << 23)))
    return tracker, records


def test_output_order_per_prompt():
    rng = random.Random(5)
    tracker, records = prompt_stream(rng, 900)
    carrier_count = {}
    dll_count = {}
    for record in records:
        fields = rules.split_dump_record(record)
        channel = fields["channel"]
        words = [rules.split_nco_word(word) for word in tracker.dump(record)]
        if fields["tap"] == rules.TAP_PROMPT:
            carrier_count[channel] = carrier_count.get(channel, 0) + 1
            sequence = carrier_count[channel] % 64
            assert [(word["band"], word["kind"]) for word in words] == [(1, 2), (1, 3), (0, 0)]
            assert all(word["channel"] == channel and word["sequence"] == sequence
                       for word in words)
            doppler = words[2]["value"]
            assert words[0]["value"] == rules.carrier_aid(doppler)
            assert words[1]["value"] == rules.code_aid(doppler)
        elif words:
            dll_count[channel] = dll_count.get(channel, 0) + 1
            assert [(word["band"], word["kind"]) for word in words] == [(0, 1)]
            assert words[0]["sequence"] == dll_count[channel] % 64
    assert max(carrier_count.values()) > 64


def test_state_words_follow_updates():
    tracker = Tracker()
    tracker.ahb_write(AHB_GAINS, Gains.pack(kp=30, ki=28, kc=31))
    tracker.ahb_write(control_ahb_address(6), ChannelControl.pack(l1=1))
    tracker.ahb_write(state_ahb_address(6, 0), 0xFFFFFFF0)
    tracker.ahb_write(state_ahb_address(6, 1), 0x00000000)
    words = tracker.dump(rules.dump_record(6, 0, 1, 1 << 20, 1 << 19))
    doppler = rules.split_nco_word(words[2])["value"]
    phase = rules.cordic_phase(1 << 20, 1 << 19)
    state = tracker.state_image()[6 * 16:7 * 16]
    assert state[2] == rules.unsigned(doppler, 48) & 0xFFFFFFFF
    assert state[3] == (1 << 16) | (rules.unsigned(doppler, 48) >> 32)
    assert state[1] >> 16 == rules.unsigned(phase, 16)
    assert rules.join48(state[0], state[1]) == rules.wrap(0xFFFFFFF0 + (phase << 28) + phase, 48)
    assert state[8] == rules.smooth(0, rules.magnitude(1 << 20, 1 << 19))

    # a 48-bit value reads low half first through the holding register
    assert tracker.ahb_read(state_ahb_address(6, 2)) == state[2]
    assert tracker.ahb_read(state_ahb_address(6, 3)) == state[3]
    assert tracker.ahb_read(0x4000 | (2 << 12) | (0x140 << 2)) is None


def test_record_and_word_fields():
    record = rules.dump_record(45, 1, 2, -(1 << 23), (1 << 23) - 1)
    assert rules.split_dump_record(record) == {
        "channel": 45, "band": 1, "tap": 2, "i": -(1 << 23), "q": (1 << 23) - 1}
    assert record >> 57 == 0
    word = rules.nco_word(63, 1, 3, 65, -1)
    assert word == 0xFEC1FFFFFFFFFFFF
    assert rules.split_nco_word(word)["value"] == -1


# generated cases

def generate(folder):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_cases.py"),
                             "--out", str(folder)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return result.stdout


def assert_same_tree(left, right):
    left_names = sorted(path.relative_to(left) for path in left.rglob("*") if path.is_file()
                        and path.name != "README.rst")
    right_names = sorted(path.relative_to(right) for path in right.rglob("*") if path.is_file()
                         and path.name != "README.rst")
    assert left_names == right_names
    assert left_names, f"no case files in {left}"
    for name in left_names:
        assert filecmp.cmp(left / name, right / name, shallow=False), f"{name} differs"


@pytest.fixture(scope="module")
def fresh_cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    return folder, generate(folder)


def test_generation_is_deterministic(fresh_cases, tmp_path):
    folder, listing = fresh_cases
    assert generate(tmp_path) == listing
    assert_same_tree(folder, tmp_path)


def test_committed_cases_are_current(fresh_cases):
    folder, _ = fresh_cases
    assert_same_tree(folder, CASES)


def test_readme_lists_every_case(fresh_cases):
    _, listing = fresh_cases
    generated = {}
    for line in listing.splitlines():
        name, records, _, words, _ = line.split()
        generated[name] = (int(records), int(words))
    documented = {}
    for line in (CASES / "README.rst").read_text().splitlines():
        match = re.match(r"^(\w+)\s+(\d+)\s+(\d+)\s", line)
        if match and match.group(1) in generated:
            documented[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    assert documented == generated


@pytest.mark.parametrize("name", ["short", "restart"])
def test_case_files_replay(name):
    tracker, words = run_stimulus(read_case(CASES / name))
    assert words and words == read_hex(CASES / name / "expect.hex")
    snapshot = tracker.snapshot()
    measurements = read_hex(CASES / name / "meas.hex")
    for channel in range(64):
        assert snapshot[channel * 8:channel * 8 + 7] == measurements[channel * 7:channel * 7 + 7]
        assert snapshot[channel * 8 + 7] == 1


def test_case_layout():
    folders = sorted(path for path in CASES.iterdir() if path.is_dir())
    assert folders
    for folder in folders:
        expect = read_hex(folder / "expect.hex")
        assert len(read_hex(folder / "meas.hex")) == 448
        assert 0 < len(expect) <= 65536
        if (folder / "stimulus.txt").exists():
            assert not (folder / "counts.hex").exists()
            continue
        counts = read_hex(folder / "counts.hex")
        setup = read_hex(folder / "setup.hex")
        dumps = read_hex(folder / "dumps.hex")
        assert counts == [len(setup), len(dumps), len(expect), 448]
        assert len(setup) <= 4096 and 0 < len(dumps) <= 32768
        assert all(word >> 48 == 0 for word in setup)
        assert all(word >> 64 == 0 for word in dumps + expect)


# code loop

def code_loop_error(kc, kd, periods=600, old_rule=False):
    """Largest code phase error (chips) over the last 100 periods of a
    closed code loop: a signal 0.2 chip ahead of the replica at a code
    Doppler of 3 Hz / 1540, records of amplitude 2^20 with the carrier
    aligned, and each period's code word acting on the next period."""
    gains = Gains(Gains.pack(kc=kc, kd=kd))
    period = 1e-3
    doppler = 3.0 / 1540
    tau = 0.2
    integrator = 0
    word = 0
    errors = []
    for _ in range(periods):
        early = round(2**20 * max(0.0, 1 - abs(tau - 0.5)))
        late = round(2**20 * max(0.0, 1 - abs(tau + 0.5)))
        _, integrator, word = rules.dll_filter(integrator, early, late, gains)
        if old_rule:
            word = integrator
        rate = (word - (1 << 48) if word >= 1 << 47 else word) * 2.0**-32
        tau += (doppler - rate) * period
        errors.append(abs(tau))
    return max(errors[-100:])


def test_code_loop_settles():
    assert code_loop_error(kc=19, kd=24) < 0.001
    assert code_loop_error(kc=16, kd=22) < 0.001


def test_code_loop_without_proportional_path_does_not_settle():
    # the word sent is the integrator alone: two integrators, no zero
    for kc in range(14, 29, 2):
        assert code_loop_error(kc=kc, kd=24, old_rule=True) > 0.02
