from . import rules
from .rules import TAP_LATE, TAP_NOISE, TAP_PROMPT

NUM_SLICES = 4
LOCAL_CHANNELS = 16
CHANNELS = NUM_SLICES * LOCAL_CHANNELS

# slice cfg addresses
CFG_CONTROL = 0x100
CFG_GAINS = 0x120
CFG_CAPTURE = 0x140
CFG_CAPTURE_BUFFER = 0x150
CFG_HOLDING = 0x160

# AHB addresses
AHB_ID = 0x0000
AHB_GAINS = 0x010C
AHB_SLICE_BASE = 0x4000
AHB_SLICE_END = 0x7FFF
IDENTIFICATION = 0x4E54524B


def slice_of(channel):
    return channel & 3


def local_of(channel):
    return channel >> 2


def global_channel(slice_index, local_channel):
    return (local_channel << 2) | slice_index


def slice_ahb_address(slice_index, cfg_address):
    return AHB_SLICE_BASE | (slice_index << 12) | (cfg_address << 2)


def control_ahb_address(channel):
    return slice_ahb_address(slice_of(channel), CFG_CONTROL + 2 * local_of(channel))


def state_ahb_address(channel, word):
    return slice_ahb_address(slice_of(channel), rules.state_address(local_of(channel), word))


class Gains:
    def __init__(self, word=0):
        self.word = word & 0x3FFFFFFF
        self.kp = word & 31
        self.ki = (word >> 5) & 31
        self.kf = (word >> 10) & 31
        self.kc = (word >> 15) & 31
        self.k5 = (word >> 20) & 31
        self.kd = (word >> 25) & 31

    @staticmethod
    def pack(kp=0, ki=0, kf=0, kc=0, k5=0, kd=0):
        return kp | (ki << 5) | (kf << 10) | (kc << 15) | (k5 << 20) | (kd << 25)


class ChannelControl:
    def __init__(self, word=0):
        self.word = word & 0xDFFFFFFF
        self.l1_enable = (word >> 31) & 1
        self.l5_enable = (word >> 30) & 1
        self.start_phase = (word >> 24) & 31
        self.length = (word >> 16) & 0xFF
        self.bin_step = word & 0xFFFF

    @staticmethod
    def pack(l1=0, l5=0, start_phase=0, length=20, bin_step=0):
        return ((l1 << 31) | (l5 << 30) | ((start_phase & 31) << 24)
                | ((length & 0xFF) << 16) | (bin_step & 0xFFFF))


class Channel:
    def __init__(self):
        self.control = ChannelControl()
        self.pilot = rules.PilotState()
        self.pending = None
        self.prompt_average = 0
        self.noise_average = 0
        self.status_written = (0, 0)
        self.seq_carrier = 0
        self.seq_dll = 0
        self.seq_l5 = 0

    def status(self):
        pilot = self.pilot
        word = (pilot.count << 16) | (pilot.chip << 8) | (pilot.epoch << 4)
        if self.pending is not None:
            word |= 1 << 3
            if self.pending[0] == TAP_LATE:
                word |= 1 << 2
        if pilot.started:
            word |= 1
        return word


class Slice:
    def __init__(self, index):
        self.index = index
        self.state = [0] * 256
        self.banks = ([(0, 0)] * 512, [(0, 0)] * 512)
        self.gains = Gains()
        self.holding = 0
        self.capture_buffer = [0] * 7
        self.channels = [Channel() for _ in range(LOCAL_CHANNELS)]

    # state SRAM

    def read_state(self, local, word):
        return self.state[rules.state_address(local, word)]

    def write_state(self, local, word, value):
        self.state[rules.state_address(local, word)] = rules.unsigned(value, 32)

    def read_pair(self, local, word):
        return rules.join48(self.read_state(local, word), self.read_state(local, word + 1))

    def write_pair(self, local, word, value, upper_field):
        low, high = rules.split48(value, upper_field)
        self.write_state(local, word, low)
        self.write_state(local, word + 1, high)

    def write_status(self, local):
        channel = self.channels[local]
        latest = (channel.noise_average, channel.prompt_average)
        if latest != channel.status_written:
            self.write_state(local, 8, rules.status_word(*latest))
            channel.status_written = latest

    def capture(self, local):
        self.capture_buffer = [self.read_state(local, word) for word in rules.MEASUREMENT_WORDS]
        return 0

    # cfg bus

    def cfg_write(self, address, data):
        data = rules.unsigned(data, 32)
        if address < 0x100:
            self.state[address] = data
        elif CFG_CONTROL <= address < CFG_CONTROL + 2 * LOCAL_CHANNELS and address % 2 == 0:
            self.write_control((address - CFG_CONTROL) // 2, data)
        elif address == CFG_GAINS:
            self.gains = Gains(data)

    def write_control(self, local, data):
        channel = self.channels[local]
        control = ChannelControl(data)
        # phases 20 to 31 are outside the specified range and are taken modulo 20
        if control.l5_enable and not channel.control.l5_enable:
            channel.pilot = rules.PilotState(control.start_phase % 20)
        channel.control = control

    def cfg_read(self, address):
        if address < 0x100:
            word = address & 15
            local = address >> 4
            if word in (0, 2, 4, 6):
                self.holding = self.read_state(local, word + 1)
                return self.read_state(local, word)
            if word in (1, 3, 5, 7):
                return self.holding
            return self.state[address]
        if CFG_CONTROL <= address < CFG_CONTROL + 2 * LOCAL_CHANNELS:
            local = (address - CFG_CONTROL) // 2
            if address % 2 == 0:
                return self.channels[local].control.word
            return self.channels[local].status()
        if address == CFG_GAINS:
            return self.gains.word
        if CFG_CAPTURE <= address < CFG_CAPTURE + LOCAL_CHANNELS:
            return self.capture(address - CFG_CAPTURE)
        if CFG_CAPTURE_BUFFER <= address < CFG_CAPTURE_BUFFER + 7:
            return self.capture_buffer[address - CFG_CAPTURE_BUFFER]
        if address == CFG_HOLDING:
            return self.holding
        return 0


class Tracker:
    def __init__(self):
        self.trace_channel = None
        self.trace = []
        self.records = 0
        self.reset()

    def reset(self):
        self.slices = [Slice(index) for index in range(NUM_SLICES)]
        self.snapshot_sequence = 0

    def channel(self, channel):
        return self.slices[slice_of(channel)].channels[local_of(channel)]

    def log(self, channel, text):
        if channel == self.trace_channel:
            self.trace.append(text)

    # AHB

    def ahb_write(self, address, data):
        if address == AHB_GAINS:
            for slice_unit in self.slices:
                slice_unit.cfg_write(CFG_GAINS, data)
        elif AHB_SLICE_BASE <= address <= AHB_SLICE_END:
            cfg_address = (address >> 2) & 0x3FF
            if CFG_CAPTURE <= cfg_address < 0x160:
                return False
            self.slices[(address >> 12) & 3].cfg_write(cfg_address, data)
        return True

    # None stands for an ERROR response
    def ahb_read(self, address):
        if address == AHB_ID:
            return IDENTIFICATION
        if address == AHB_GAINS:
            return self.slices[0].gains.word
        if AHB_SLICE_BASE <= address <= AHB_SLICE_END:
            cfg_address = (address >> 2) & 0x3FF
            if CFG_CAPTURE <= cfg_address < 0x160:
                return None
            return self.slices[(address >> 12) & 3].cfg_read(cfg_address)
        return None

    # measurement capture and snapshot

    def snapshot(self):
        self.snapshot_sequence = rules.unsigned(self.snapshot_sequence + 1, 32)
        buffer = [0] * 512
        for channel in range(CHANNELS):
            slice_unit = self.slices[slice_of(channel)]
            slice_unit.capture(local_of(channel))
            for index, word in enumerate(slice_unit.capture_buffer):
                buffer[channel * 8 + index] = word
            buffer[channel * 8 + 7] = self.snapshot_sequence
        return buffer

    def state_image(self):
        image = []
        for channel in range(CHANNELS):
            slice_unit = self.slices[slice_of(channel)]
            image += [slice_unit.read_state(local_of(channel), word)
                      for word in range(rules.STATE_WORDS)]
        return image

    def status_image(self):
        return [self.channel(channel).status() for channel in range(CHANNELS)]

    # dump records

    def dump(self, record):
        fields = rules.split_dump_record(record)
        channel = fields["channel"]
        slice_unit = self.slices[slice_of(channel)]
        local = local_of(channel)
        state = slice_unit.channels[local]
        self.records += 1
        self.log(channel, f"record {self.records - 1}: {record:015x} band {fields['band']}"
                 f" tap {fields['tap']} I {fields['i']} Q {fields['q']}")

        if fields["band"] == 0:
            if not state.control.l1_enable:
                self.log(channel, "  dropped, L1 disabled")
                return []
            return self.l1_record(slice_unit, local, fields)

        if not state.control.l5_enable:
            self.log(channel, "  dropped, L5 disabled")
            return []
        return self.pilot_record(slice_unit, local, fields)

    def l1_record(self, slice_unit, local, fields):
        tap = fields["tap"]
        if tap == TAP_PROMPT:
            return self.carrier_update(slice_unit, local, fields["i"], fields["q"])
        if tap == TAP_NOISE:
            self.noise_update(slice_unit, local, fields["i"], fields["q"])
            return []
        return self.dll_update(slice_unit, local, tap, fields["i"], fields["q"])

    def carrier_update(self, slice_unit, local, i, q):
        channel = global_channel(slice_unit.index, local)
        state = slice_unit.channels[local]
        gains = slice_unit.gains

        integrator = slice_unit.read_pair(local, 0)
        previous_phase = rules.wrap(slice_unit.read_state(local, 1) >> 16, 16)
        phase = rules.cordic_phase(i, q)
        e_pll, e_fll = rules.carrier_errors(phase, previous_phase)
        integrator, doppler = rules.carrier_filter(integrator, e_pll, e_fll, gains)
        state.seq_carrier = (state.seq_carrier + 1) % 64

        slice_unit.write_pair(local, 0, integrator, phase)
        slice_unit.write_pair(local, 2, doppler, state.seq_carrier)

        prompt_magnitude = rules.magnitude(i, q)
        state.prompt_average = rules.smooth(state.prompt_average, prompt_magnitude)
        slice_unit.write_status(local)

        words = rules.carrier_bundle(channel, state.seq_carrier, doppler)
        self.log(channel, f"  phase {phase} prev {previous_phase} e_pll {e_pll} e_fll {e_fll}")
        self.log(channel, f"  F {integrator} W {doppler} seq {state.seq_carrier}")
        self.log(channel, f"  carrier aid {rules.carrier_aid(doppler)} code aid {rules.code_aid(doppler)}")
        self.log(channel, f"  m {prompt_magnitude} P {state.prompt_average}")
        self.log(channel, "  out " + " ".join(f"{word:016x}" for word in words))
        return words

    def noise_update(self, slice_unit, local, i, q):
        state = slice_unit.channels[local]
        noise_magnitude = rules.magnitude(i, q)
        state.noise_average = rules.smooth(state.noise_average, noise_magnitude)
        slice_unit.write_status(local)
        channel = global_channel(slice_unit.index, local)
        self.log(channel, f"  m {noise_magnitude} N {state.noise_average}")

    def dll_update(self, slice_unit, local, tap, i, q):
        channel = global_channel(slice_unit.index, local)
        state = slice_unit.channels[local]
        tap_magnitude = rules.magnitude(i, q)
        state.pending, pair = rules.dll_pair(state.pending, tap, tap_magnitude)
        if pair is None:
            self.log(channel, f"  m {tap_magnitude} pending")
            return []

        early, late = pair
        integrator = slice_unit.read_pair(local, 4)
        e_dll, integrator, code_word = rules.dll_filter(integrator, early, late, slice_unit.gains)
        state.seq_dll = (state.seq_dll + 1) % 64
        slice_unit.write_pair(local, 4, integrator, state.seq_dll)

        word = rules.nco_word(channel, 0, rules.KIND_CODE, state.seq_dll, code_word)
        self.log(channel, f"  div14({early - late}, {early + late}) = {e_dll}")
        self.log(channel, f"  C {integrator} V {code_word} seq {state.seq_dll}")
        self.log(channel, f"  out {word:016x}")
        return [word]

    def pilot_record(self, slice_unit, local, fields):
        channel = global_channel(slice_unit.index, local)
        state = slice_unit.channels[local]
        pilot = state.pilot
        tap = fields["tap"]

        event = rules.code_period(pilot, tap, state.control.length, state.control.bin_step)
        if not event.accepted:
            self.log(channel, "  duplicate, dropped")
            return []
        if event.new_period:
            self.log(channel, f"  new code period n {pilot.count} k {pilot.chip} theta {pilot.theta}")

        words = []
        if event.epoch_end:
            self.log(channel, f"  epoch {event.finished_epoch} ends")
            if event.finished_has_prompt:
                words = self.l5_fll_update(slice_unit, local, event.finished_epoch)
            else:
                self.log(channel, "  no prompt in the finished epoch, no update")

        chip = rules.secondary_chip(pilot.chip)
        i5, q5 = rules.wipe(fields["i"], fields["q"], chip)
        first = not pilot.first_written[tap]
        sums = []
        for bin_index in range(8):
            phase = rules.bin_phase(bin_index, pilot.theta)
            rotated = rules.rotate(i5, q5, phase)
            bank = slice_unit.banks[rules.bank_select(bin_index)]
            address = rules.bank_address(pilot.epoch, local, bin_index, tap)
            old = bank[address]
            bank[address] = (rules.accumulate(old[0], rotated[0], first),
                             rules.accumulate(old[1], rotated[1], first))
            sums.append(bank[address])
        pilot.first_written[tap] = True

        self.log(channel, f"  chip {chip} wiped {i5} {q5} theta {pilot.theta} epoch {pilot.epoch}"
                 f" n {pilot.count}{' first' if first else ''}")
        self.log(channel, "  sums " + " ".join(f"({i},{q})" for i, q in sums))
        return words

    def l5_fll_update(self, slice_unit, local, epoch):
        channel = global_channel(slice_unit.index, local)
        state = slice_unit.channels[local]
        prompt_bins = []
        for bin_index in range(8):
            bank = slice_unit.banks[rules.bank_select(bin_index)]
            prompt_bins.append(bank[rules.bank_address(epoch, local, bin_index, TAP_PROMPT)])

        low, high, e_l5 = rules.l5_fll_error(prompt_bins)
        correction = slice_unit.read_pair(local, 6)
        correction = rules.l5_fll_filter(correction, e_l5, slice_unit.gains)
        state.seq_l5 = (state.seq_l5 + 1) % 64
        slice_unit.write_pair(local, 6, correction, state.seq_l5)

        word = rules.nco_word(channel, 1, rules.KIND_CARRIER, state.seq_l5, correction)
        self.log(channel, "  prompt bins " + " ".join(f"({i},{q})" for i, q in prompt_bins))
        self.log(channel, f"  lo {low} hi {high} div14({high - low}, {high + low}) = {e_l5}")
        self.log(channel, f"  G {correction} seq {state.seq_l5}")
        self.log(channel, f"  out {word:016x}")
        return [word]
