import math

SECONDARY_CODE = (0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 0, 1, 0, 1, 0, 0, 1, 1, 1, 0)
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20)
CARRIER_AID_FACTOR = 840769410953908
CODE_AID_FACTOR = 467906454791740

TAP_EARLY = 0
TAP_PROMPT = 1
TAP_LATE = 2
TAP_NOISE = 3

KIND_CARRIER = 0
KIND_CODE = 1
KIND_CARRIER_AID = 2
KIND_CODE_AID = 3


# conventions

def asr(value, shift):
    return value >> shift


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def shift48(value, shift):
    return wrap(value << shift, 48)


# L5 code periods

class PilotState:
    def __init__(self, start_phase=0):
        self.last_tap = None
        self.count = 0
        self.epoch = 0
        self.chip = start_phase
        self.theta = 0
        self.first_written = [False] * 4

    @property
    def started(self):
        return self.last_tap is not None


class CodePeriodEvent:
    def __init__(self):
        self.accepted = True
        self.new_period = False
        self.epoch_end = False
        self.finished_epoch = None
        self.finished_has_prompt = False


def code_period(state, tap, length_field, bin_step):
    event = CodePeriodEvent()

    # first record after the start opens code period 0
    if state.last_tap is None:
        state.last_tap = tap
        return event

    if tap == state.last_tap:
        event.accepted = False
        return event

    if tap < state.last_tap:
        event.new_period = True
        state.count = (state.count + 1) & 0xFF
        state.chip = (state.chip + 1) % 20
        state.theta = wrap(state.theta + bin_step, 16)

        # n is 8 bits wide, so a length field of 0 ends the epoch after 256 periods
        if state.count == length_field:
            event.epoch_end = True
            event.finished_epoch = state.epoch
            event.finished_has_prompt = state.first_written[TAP_PROMPT]
            state.count = 0
            state.theta = 0
            state.epoch ^= 1
            state.first_written = [False] * 4

    state.last_tap = tap
    return event


def secondary_chip(phase):
    return SECONDARY_CODE[phase]


def wipe(i, q, chip):
    if chip:
        return -i, -q
    return i, q


# bin rotation

def sine_table():
    return tuple(math.floor(2047 * math.sin(2 * math.pi * j / 1024) + 0.5)
                 for j in range(257))


SINE_TABLE = sine_table()


def table_sine(index):
    quadrant = index >> 8
    offset = index & 0xFF
    if quadrant == 0:
        return SINE_TABLE[offset]
    if quadrant == 1:
        return SINE_TABLE[256 - offset]
    if quadrant == 2:
        return -SINE_TABLE[offset]
    return -SINE_TABLE[256 - offset]


def table_cosine(index):
    return table_sine((index + 256) % 1024)


def bin_phase(bin_index, theta):
    return wrap((2 * bin_index - 7) * theta, 16)


def rotator_index(phase):
    return unsigned(phase, 16) >> 6


def rotate(i5, q5, phase):
    index = rotator_index(phase)
    cosine = table_cosine(index)
    sine = table_sine(index)
    rotated_i = asr(i5 * cosine + q5 * sine + 1024, 11)
    rotated_q = asr(q5 * cosine - i5 * sine + 1024, 11)
    return rotated_i, rotated_q


# coherent accumulation

def bank_select(bin_index):
    return bin_index & 1


def bank_address(epoch, local_channel, bin_index, tap):
    return (epoch << 8) | (local_channel << 4) | ((bin_index >> 1) << 2) | tap


def accumulate(old, rotated, first):
    if first:
        return sat(rotated, 32)
    return sat(old + rotated, 32)


# arctangent

def cordic_phase(i, q):
    if i < 0:
        x, y, z = -i, -q, 32768
    else:
        x, y, z = i, q, 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + asr(y, step), y - asr(x, step), z + angle
        else:
            x, y, z = x - asr(y, step), y + asr(x, step), z - angle
        x = wrap(x, 26)
        y = wrap(y, 26)
        z = wrap(z, 16)
    return wrap(z, 16)


def fold(angle):
    return ((angle + 16384) % 32768) - 16384


def carrier_errors(phase, previous_phase):
    e_pll = fold(phase)
    e_fll = fold(wrap(phase - previous_phase, 16))
    return e_pll, e_fll


# magnitudes and divider

def magnitude(i, q):
    return abs(i) + abs(q)


def div14(numerator, denominator):
    if denominator == 0:
        return 0
    if abs(numerator) > denominator or denominator >= 1 << 40:
        raise ValueError(f"div14 operands out of range: {numerator}, {denominator}")

    # restoring division, one quotient bit per step
    remainder = abs(numerator)
    quotient = 0
    for _ in range(15):
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
        remainder <<= 1

    if numerator < 0:
        return -quotient
    return quotient


# loop filters

def carrier_filter(integrator, e_pll, e_fll, gains):
    integrator = wrap(integrator + shift48(e_pll, gains.ki) + shift48(e_fll, gains.kf), 48)
    word = wrap(integrator + shift48(e_pll, gains.kp), 48)
    return integrator, word


def smooth(average, tap_magnitude):
    return unsigned(average + asr((tap_magnitude >> 9) - average, 4), 16)


def dll_pair(pending, tap, tap_magnitude):
    other = TAP_LATE if tap == TAP_EARLY else TAP_EARLY
    if pending is not None and pending[0] == other:
        if tap == TAP_EARLY:
            return None, (tap_magnitude, pending[1])
        return None, (pending[1], tap_magnitude)
    return (tap, tap_magnitude), None


def dll_filter(integrator, early, late, gains):
    e_dll = div14(early - late, early + late)
    integrator = wrap(integrator + shift48(e_dll, gains.kc), 48)
    word = wrap(integrator + shift48(e_dll, gains.kd), 48)
    return e_dll, integrator, word


def l5_bin_magnitudes(prompt_bins):
    return [magnitude(i, q) for i, q in prompt_bins]


def l5_fll_error(prompt_bins):
    magnitudes = l5_bin_magnitudes(prompt_bins)
    low = sum(magnitudes[0:4])
    high = sum(magnitudes[4:8])
    return low, high, div14(high - low, high + low)


def l5_fll_filter(correction, e_l5, gains):
    return wrap(correction + shift48(e_l5, gains.k5), 48)


# aiding scaler

def carrier_aid(doppler):
    return asr(doppler * CARRIER_AID_FACTOR + (1 << 49), 50)


def code_aid(doppler):
    return asr(doppler * CODE_AID_FACTOR + (1 << 55), 56)


# order of output words

def nco_word(channel, band, kind, sequence, value):
    return ((channel << 58) | (band << 57) | (kind << 54)
            | (unsigned(sequence, 6) << 48) | unsigned(value, 48))


def carrier_bundle(channel, sequence, doppler):
    return [
        nco_word(channel, 1, KIND_CARRIER_AID, sequence, carrier_aid(doppler)),
        nco_word(channel, 1, KIND_CODE_AID, sequence, code_aid(doppler)),
        nco_word(channel, 0, KIND_CARRIER, sequence, doppler),
    ]


def split_nco_word(word):
    return {
        "channel": word >> 58,
        "band": (word >> 57) & 1,
        "kind": (word >> 54) & 7,
        "sequence": (word >> 48) & 0x3F,
        "value": wrap(word, 48),
    }


# dump records

def dump_record(channel, band, tap, i, q):
    return ((channel << 51) | (band << 50) | (tap << 48)
            | (unsigned(i, 24) << 24) | unsigned(q, 24))


def split_dump_record(record):
    return {
        "channel": (record >> 51) & 0x3F,
        "band": (record >> 50) & 1,
        "tap": (record >> 48) & 3,
        "i": wrap(record >> 24, 24),
        "q": wrap(record, 24),
    }


# state SRAM

STATE_WORDS = 16
MEASUREMENT_WORDS = range(2, 9)


def state_address(local_channel, word):
    return (local_channel << 4) | word


def join48(low_word, high_word):
    return wrap(((high_word & 0xFFFF) << 32) | low_word, 48)


def split48(value, upper_field):
    value = unsigned(value, 48)
    return value & 0xFFFFFFFF, (unsigned(upper_field, 16) << 16) | (value >> 32)


def status_word(noise, prompt):
    return (unsigned(noise, 16) << 16) | unsigned(prompt, 16)
