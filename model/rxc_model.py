from collections import deque

# CONSTANTS
LOOP_DELAY = 8
RECIP_LAG = 4
MIN_CHIRP_LEN = 64
MAX_CHIRP_LEN = 1024
REVISION = 2
PART_CODES = {1024: 0x52, 512: 0x53}    # ID bits 15:8 by longest chirp
PROFILES = 16
SLOTS = 16
RECIPROCAL_CORRECTION = (14, 33, 42, 44, 40, 33, 22, 8)
HG, LG = 0, 1

# frame status
DONE, ERROR, BUSY = 1, 2, 3

# register addresses
ID = 0x00
CTRL = 0x01
CHIRP_LEN = 0x02
XFADE = 0x03
MU_SHIFT = 0x04
POWER_FLOOR = 0x05
CLIP_THRESHOLD = 0x06
NOMINAL_GAIN_I = 0x07
NOMINAL_GAIN_Q = 0x08
SEQ_LEN = 0x09
PROFILE_SEQ0 = 0x0A
TAP_ADDR = 0x10
TAP_WDATA_I = 0x11
TAP_WDATA_Q = 0x12
TAP_CMD = 0x13
TAP_STATUS = 0x14
TAP_RDATA_I = 0x15
TAP_RDATA_Q = 0x16
CH0_HG_CLIPS = 0x20
CH0_LG_CLIPS = 0x21
CH1_HG_CLIPS = 0x22
CH1_LG_CLIPS = 0x23
PATH_STATUS = 0x24
CH0_SUBST = 0x25
CH1_SUBST = 0x26

# writable registers with their reset value and field mask
WRITABLE = {
    CTRL: (0x0003, 0x003F),
    CHIRP_LEN: (1024, 0x07FF),
    XFADE: (0x000E, 0x000F),
    MU_SHIFT: (4, 0x000F),
    POWER_FLOOR: (1024, 0xFFFF),
    CLIP_THRESHOLD: (0, 0x07FF),
    NOMINAL_GAIN_I: (16229, 0xFFFF),
    NOMINAL_GAIN_Q: (0, 0xFFFF),
    SEQ_LEN: (0, 0x000F),
    PROFILE_SEQ0: (0, 0xFFFF),
    PROFILE_SEQ0 + 1: (0, 0xFFFF),
    PROFILE_SEQ0 + 2: (0, 0xFFFF),
    PROFILE_SEQ0 + 3: (0, 0xFFFF),
    TAP_ADDR: (0, 0x01FF),
    TAP_WDATA_I: (0, 0xFFFF),
    TAP_WDATA_Q: (0, 0xFFFF),
}
CONFIG_REGISTERS = range(CTRL, PROFILE_SEQ0 + 4)
STATUS_REGISTERS = range(CH0_HG_CLIPS, CH1_SUBST + 1)

ZERO_OUTPUT = (0, 0, 0, 0, 0)


# ARITHMETIC
def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def sat24(value):
    if value > 8388607:
        return 8388607
    if value < -8388608:
        return -8388608
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_tap(accumulator):
    return sat16((accumulator + 128) >> 8)


def reciprocal(power):
    """Leading-one position E and mantissa q9, with 1/power ~ q9 * 2**-(E+9)."""
    if power <= 0:
        exponent = 0
        mantissa = 0
    else:
        exponent = power.bit_length() - 1
        if exponent >= 8:
            mantissa = (power >> (exponent - 8)) & 0xFF
        else:
            mantissa = (power << (8 - exponent)) & 0xFF
    return exponent, 512 - mantissa - RECIPROCAL_CORRECTION[mantissa >> 5]


def step_floor(taps):
    return 1 if taps <= 5 else 0


def buffer_delay(length):
    return length if length & 1 else length - 1


def clamp_length(value, longest=MAX_CHIRP_LEN):
    return min(max(value & 0x7FF, MIN_CHIRP_LEN), longest)


# CONFIGURATION
class Config:
    __slots__ = ("adapt", "path_mode", "length", "delay", "fade_enable",
                 "fade_log2", "mu_shift", "power_floor", "clip_threshold",
                 "gain", "sequence_last", "sequence")

    def __init__(self, registers, longest=MAX_CHIRP_LEN):
        ctrl = registers[CTRL]
        self.adapt = (ctrl & 1, (ctrl >> 1) & 1)
        self.path_mode = ((ctrl >> 2) & 3, (ctrl >> 4) & 3)
        self.length = clamp_length(registers[CHIRP_LEN], longest)
        self.delay = buffer_delay(self.length)
        fade = registers[XFADE]
        self.fade_enable = (fade >> 3) & 1
        self.fade_log2 = min(fade & 7, 6)
        self.mu_shift = registers[MU_SHIFT] & 0xF
        self.power_floor = registers[POWER_FLOOR] & 0xFFFF
        self.clip_threshold = registers[CLIP_THRESHOLD] & 0x7FF
        self.gain = (signed(registers[NOMINAL_GAIN_I], 16),
                     signed(registers[NOMINAL_GAIN_Q], 16))
        self.sequence_last = registers[SEQ_LEN] & 0xF
        self.sequence = tuple(
            (registers[PROFILE_SEQ0 + entry // 4] >> (4 * (entry % 4))) & 0xF
            for entry in range(16))


class TapCommand:
    __slots__ = ("ident", "op", "channel", "profile", "slot", "data",
                 "started", "fill")

    def __init__(self, ident, op, address, data_i, data_q):
        self.ident = ident
        self.op = op
        self.channel = (address >> 8) & 1
        self.profile = (address >> 4) & 0xF
        self.slot = address & 0xF
        self.data = (signed(data_i, 16), signed(data_q, 16))
        self.started = False
        self.fill = None


class StoreJob:
    """Write-back and prefetch that follow one chirp's swap point."""
    __slots__ = ("start", "blocks_from", "swapped", "drained", "profile",
                 "phase", "slot", "target", "load_profile")

    def __init__(self, start, blocks_from, swapped, drained, profile):
        self.start = start
        self.blocks_from = blocks_from
        self.swapped = swapped
        self.drained = drained
        self.profile = profile
        self.phase = 0
        self.slot = 0
        self.target = 0
        self.load_profile = 0


# CHANNEL
class Channel:
    def __init__(self, model, index):
        self.model = model
        self.index = index
        self.store = [(0, 0)] * (PROFILES * SLOTS)
        self.reset()

    def reset(self):
        taps = self.model.taps_count
        depth = self.model.reference_delay + 1

        # regressor and power
        self.regressor_i = [0] * taps
        self.regressor_q = [0] * taps
        self.power = 0
        self.bad_bits = (1 << taps) - 1
        self.start_bits = 0
        self.power_history = [(0,) + reciprocal(0)] * RECIP_LAG
        self.power_index = 0
        self.hg_line = deque([(0, 0, 0, 0, 0)] * depth, maxlen=depth)

        # tap sets
        self.accumulator_i = [[0] * taps, [0] * taps]
        self.accumulator_q = [[0] * taps, [0] * taps]
        self.weight_i = [[0] * taps, [0] * taps]
        self.weight_q = [[0] * taps, [0] * taps]
        self.set_profile = [0, 0]
        self.set_valid = [False, False]
        self.set_adapted = [False, False]
        self.active_set = 0
        self.updates = deque()
        self.ring_written = None

        # tap store
        self.saved = [False] * PROFILES
        self.jobs = deque()
        self.command = None

        # decision and status
        self.window_hg = 0
        self.window_lg = 0
        self.hg_clips = 0
        self.lg_clips = 0
        self.path = 0
        self.subst = 0
        self.decisions = deque()

        # buffer and selector
        self.words = deque()
        self.outputs = deque([ZERO_OUTPUT] * 4)
        self.chirp_path = HG
        self.previous_path = HG
        self.fade = False
        self.fade_log2 = 0
        self.chirp_cycle = 0

    # TEST ACCESS
    def taps(self, set_index):
        return list(zip(self.accumulator_i[set_index],
                        self.accumulator_q[set_index]))

    def profile_of(self, set_index):
        return self.set_profile[set_index] if self.set_valid[set_index] else None

    def set_state(self, set_index):
        return {"profile": self.set_profile[set_index],
                "valid": self.set_valid[set_index],
                "adapted": self.set_adapted[set_index]}

    def store_word(self, profile, slot):
        return self.store[profile * SLOTS + slot]

    # TAP SET ACCESS
    def write_tap(self, set_index, tap, value_i, value_q):
        self.accumulator_i[set_index][tap] = value_i
        self.accumulator_q[set_index][tap] = value_q
        self.weight_i[set_index][tap] = value_i >> 8
        self.weight_q[set_index][tap] = value_q >> 8

    def default_word(self, slot):
        if slot == self.model.reference_delay:
            return self.model.cfg.gain
        return (0, 0)

    def load_default(self, set_index, profile):
        for tap in range(self.model.taps_count):
            value_i, value_q = self.default_word(tap)
            self.write_tap(set_index, tap, value_i * 256, value_q * 256)
        self.set_profile[set_index] = profile
        self.set_valid[set_index] = True
        self.set_adapted[set_index] = False

    def holding_set(self, profile):
        for set_index in (self.active_set, 1 - self.active_set):
            if self.set_valid[set_index] and self.set_profile[set_index] == profile:
                return set_index
        return None

    # SWAP POINT
    def swap_point(self, cycle, profile):
        drained = self.active_set
        swapped = profile != self.set_profile[drained] or not self.set_valid[drained]
        if swapped:
            self.active_set = 1 - drained
        start = cycle + LOOP_DELAY
        self.jobs.append(StoreJob(start, cycle if swapped else start,
                                  swapped, drained, profile))

    # TAP STORE CYCLE
    def store_cycle(self, cycle):
        self.ring_written = None
        command = self.command
        if command is not None and command.started:
            self.command_access()
            return
        while self.jobs and cycle >= self.jobs[0].start:
            if self.job_access():
                return
        if command is not None:
            if self.jobs and cycle >= self.jobs[0].blocks_from:
                return
            command.started = True
            self.command_access()

    def job_access(self):
        """One cycle of write-back or prefetch; False when the job ended without an access."""
        job = self.jobs[0]
        taps = self.model.taps_count
        while True:
            if job.phase == 0:
                if job.swapped and self.set_adapted[job.drained]:
                    job.phase = 1
                    job.slot = 0
                else:
                    if job.swapped:
                        self.set_valid[job.drained] = False
                    job.phase = 2
                continue

            if job.phase == 1:
                drained = job.drained
                profile = self.set_profile[drained]
                slot = job.slot
                self.store[profile * SLOTS + slot] = (
                    round_tap(self.accumulator_i[drained][slot]),
                    round_tap(self.accumulator_q[drained][slot]))
                job.slot += 1
                if job.slot == taps:
                    self.saved[profile] = True
                    self.set_valid[drained] = False
                    job.phase = 2
                return True

            if job.phase == 2:
                upcoming = self.model.next_profile
                if upcoming == job.profile:
                    self.jobs.popleft()
                    return False
                target = 1 - self.active_set
                self.set_profile[target] = upcoming
                self.set_valid[target] = False
                self.set_adapted[target] = False
                if not self.saved[upcoming]:
                    self.load_default(target, upcoming)
                    self.jobs.popleft()
                    return True
                job.phase = 3
                job.slot = 0
                job.target = target
                job.load_profile = upcoming
                continue

            slot = job.slot
            value_i, value_q = self.store[job.load_profile * SLOTS + slot]
            self.write_tap(job.target, slot, value_i * 256, value_q * 256)
            job.slot += 1
            if job.slot == taps:
                self.set_valid[job.target] = True
                self.jobs.popleft()
            return True

    def command_access(self):
        command = self.command
        model = self.model
        taps = model.taps_count
        profile = command.profile
        slot = command.slot
        address = profile * SLOTS + slot

        # read
        if command.op == 2:
            holder = self.holding_set(profile)
            if holder is not None and slot < taps:
                value = (round_tap(self.accumulator_i[holder][slot]),
                         round_tap(self.accumulator_q[holder][slot]))
            elif self.saved[profile]:
                value = self.store[address]
            else:
                value = self.default_word(slot)
            model.tap_rdata = value
            self.finish_command()
            return

        # default fill ahead of the first write to an unsaved profile
        if command.fill is None:
            command.fill = deque() if self.saved[profile] else deque(
                other for other in range(SLOTS) if other != slot)
        if command.fill:
            other = command.fill.popleft()
            self.store[profile * SLOTS + other] = self.default_word(other)
            return

        # write
        self.store[address] = command.data
        self.saved[profile] = True
        holder = self.holding_set(profile)
        if holder is not None and slot < taps:
            self.write_tap(holder, slot, command.data[0] * 256, command.data[1] * 256)
            self.ring_written = (holder, slot)
        self.finish_command()

    def finish_command(self):
        self.model.done_ident = self.command.ident
        self.command = None

    # UPDATE LANDING
    def land_updates(self, cycle):
        updates = self.updates
        while updates and updates[0][0] == cycle:
            _, set_index, tap, delta_i, delta_q = updates.popleft()
            self.set_adapted[set_index] = True
            if self.ring_written == (set_index, tap):
                continue
            value_i = sat24(self.accumulator_i[set_index][tap] + delta_i)
            value_q = sat24(self.accumulator_q[set_index][tap] + delta_q)
            self.accumulator_i[set_index][tap] = value_i
            self.accumulator_q[set_index][tap] = value_q
            self.weight_i[set_index][tap] = value_i >> 8
            self.weight_q[set_index][tap] = value_q >> 8

    # DECISION
    def close_window(self, cfg):
        mode = cfg.path_mode[self.index]
        if mode == 1:
            path = HG
        elif mode == 2:
            path = LG
        elif mode == 3:
            path = self.path
        else:
            path = LG if self.window_hg > cfg.clip_threshold else HG
        self.decisions.append((path, cfg.fade_enable, cfg.fade_log2))
        self.hg_clips = self.window_hg
        self.lg_clips = self.window_lg
        self.path = path

    # FIR AND NLMS
    def datapath(self, cycle, lg_sample, hg_sample, chirp_start, cfg, tap_index,
                 info, drop_before):
        model = self.model
        lg_i, lg_q, lg_valid, lg_over = lg_sample

        # regressor
        regressor_i = self.regressor_i
        regressor_q = self.regressor_q
        old_i = regressor_i.pop()
        old_q = regressor_q.pop()
        regressor_i.insert(0, lg_i)
        regressor_q.insert(0, lg_q)
        self.power += lg_i * lg_i + lg_q * lg_q - old_i * old_i - old_q * old_q
        bad = 0 if lg_valid and not lg_over else 1
        self.bad_bits = ((self.bad_bits << 1) | bad) & model.window_mask
        self.start_bits = ((self.start_bits << 1) | chirp_start) & model.start_mask

        # power floor and lagging reciprocal
        power = self.power + (cfg.power_floor if cfg is not None else 0)
        index = self.power_index
        old_power, exponent, q9 = self.power_history[index]
        self.power_history[index] = (power,) + reciprocal(power)
        self.power_index = (index + 1) & 3

        # FIR
        active = self.active_set
        sum_i = 0
        sum_q = 0
        for x_i, x_q, w_i, w_q in zip(regressor_i, regressor_q,
                                      self.weight_i[active], self.weight_q[active]):
            sum_i += x_i * w_i - x_q * w_q
            sum_q += x_i * w_q + x_q * w_i
        y_i = sat16((sum_i + 512) >> 10)
        y_q = sat16((sum_q + 512) >> 10)

        # desired HG
        hg_line = self.hg_line
        hg_line.append(hg_sample)
        d_i, d_q, d_valid, d_over, d_lg_valid = hg_line[0]

        # update
        if (cfg is not None and cfg.adapt[self.index] and d_valid and not d_over
                and not self.bad_bits and not self.start_bits
                and power <= 2 * old_power):
            error_i = sat16(d_i - y_i)
            error_q = sat16(d_q - y_q)
            x_i = regressor_i[tap_index]
            x_q = regressor_q[tap_index]
            gradient_i = x_i * q9
            gradient_q = -x_q * q9
            product_i = error_i * gradient_i - error_q * gradient_q
            product_q = error_i * gradient_q + error_q * gradient_i
            shift = exponent + max(cfg.mu_shift, model.step_floor) - 9
            if shift < 0:
                shift = 0
            self.updates.append((cycle + 7, active, tap_index,
                                 product_i >> shift, product_q >> shift))

        # buffer write of the pin cycle that pairs with y
        start, length, delay, pin = info
        valid = d_valid and d_lg_valid
        if (valid or start) and pin >= drop_before:
            self.words.append((pin + length + model.latency_extra, pin, delay,
                               d_i, d_q, valid, d_over, start, y_i, y_q))

    # CHIRP BUFFER CLEAR
    def trim(self, start_pin):
        words = self.words
        while words and words[-1][1] + words[-1][2] >= start_pin:
            words.pop()

    # SELECTOR
    def select(self, out_cycle):
        words = self.words
        if not words or words[0][0] != out_cycle:
            self.outputs.append(ZERO_OUTPUT)
            return
        _, _, _, hg_i, hg_q, valid, hg_over, start, lg_i, lg_q = words.popleft()

        if start:
            if self.decisions:
                path, fade_enable, fade_log2 = self.decisions.popleft()
            else:
                path, fade_enable, fade_log2 = HG, 0, 0
            self.previous_path = self.chirp_path
            self.chirp_path = path
            self.fade = bool(fade_enable) and path != self.previous_path
            self.fade_log2 = fade_log2
            self.chirp_cycle = out_cycle

        if not valid:
            self.outputs.append((0, 0, 0, start, 0))
            return

        path = self.chirp_path
        index = out_cycle - self.chirp_cycle
        if hg_over:
            out_i, out_q = lg_i, lg_q
            if path == HG and self.subst < 0xFFFF:
                self.subst += 1
        elif self.fade and index < (1 << self.fade_log2):
            if path == LG:
                old_i, old_q, new_i, new_q = hg_i, hg_q, lg_i, lg_q
            else:
                old_i, old_q, new_i, new_q = lg_i, lg_q, hg_i, hg_q
            log2 = self.fade_log2
            half = (1 << log2) >> 1
            out_i = old_i + (((new_i - old_i) * (index + 1) + half) >> log2)
            out_q = old_q + (((new_q - old_q) * (index + 1) + half) >> log2)
        elif path == LG:
            out_i, out_q = lg_i, lg_q
        else:
            out_i, out_q = hg_i, hg_q
        self.outputs.append((out_i, out_q, 1, start, path))


# MODEL
class RxcModel:
    def __init__(self, taps: int = 8, max_chirp_len: int = MAX_CHIRP_LEN):
        if not 4 <= taps <= 10:
            raise ValueError("TAPS must be 4 to 10")
        if max_chirp_len not in PART_CODES:
            raise ValueError("the longest chirp is 512 or 1024")
        self.max_chirp_len = max_chirp_len
        self.taps_count = taps
        self.reference_delay = taps // 2
        self.latency_extra = 12 + self.reference_delay
        self.step_floor = step_floor(taps)
        self.window_mask = (1 << taps) - 1
        self.start_mask = (1 << (taps - 1)) - 1
        self.identity = (PART_CODES[max_chirp_len] << 8) | (taps << 4) | REVISION
        self.cycle = 0

        # ring side
        self.reset_values = {address: reset for address, (reset, _) in WRITABLE.items()}
        self.reset_values[CHIRP_LEN] = max_chirp_len
        self.registers = dict(self.reset_values)
        self.core_up = False
        self.status_copy = {address: 0 for address in STATUS_REGISTERS}
        self.tap_busy = False
        self.tap_refused = False
        self.tap_rdata_copy = (0, 0)
        self.command_ident = 0
        self.issued_ident = None
        self.issued_read = False
        self.ring_command = None

        # crossing
        self.config_delivery = None
        self.command_delivery = None

        self.channels = [Channel(self, 0), Channel(self, 1)]
        self.core_clear()

    # CORE STATE
    def core_clear(self):
        depth = self.reference_delay + 1
        self.cfg = None
        self.pending_cfg = None
        self.core_ready = False
        self.accepting = False
        self.tap_counter = 1 % self.taps_count  # k of the first FIR cycle after reset
        self.sequence_position = 0
        self.next_profile = 0
        self.window_open = False
        self.window_count = 0
        self.window_length = 0
        self.window_cfg = None
        self.buffer_length = None
        self.buffer_delay = None
        self.drop_before = -1 << 62
        self.pin_info = deque([(0, 0, 0, -1)] * depth, maxlen=depth)
        self.swaps = deque()
        self.sequence_reads = deque()
        self.flushes = deque()
        self.tap_rdata = (0, 0)
        self.done_ident = None
        for channel in self.channels:
            channel.reset()

    @property
    def ready(self) -> bool:
        return self.core_ready

    def core_status(self):
        status = {"ready": self.core_ready, "tap_done": self.done_ident,
                  "tap_rdata": self.tap_rdata}
        for channel in self.channels:
            status["ch%d" % channel.index] = {
                "hg_clips": channel.hg_clips, "lg_clips": channel.lg_clips,
                "path": channel.path, "subst": channel.subst}
        return status

    # REGISTER FILE
    def core_resource(self, address):
        return address == TAP_CMD or address >= CH0_HG_CLIPS

    def write_reg(self, address: int, value: int) -> int:
        value &= 0xFFFF
        if address in WRITABLE:
            self.registers[address] = value & WRITABLE[address][1]
            return DONE
        if address != TAP_CMD:
            return ERROR

        # tap command
        if not self.core_up:
            self.tap_refused = True
            return ERROR
        if self.tap_busy:
            self.tap_refused = True
            return BUSY
        op = value & 3
        if op not in (1, 2):
            self.tap_refused = True
            return DONE
        self.command_ident += 1
        self.ring_command = TapCommand(
            self.command_ident, op, self.registers[TAP_ADDR],
            self.registers[TAP_WDATA_I], self.registers[TAP_WDATA_Q])
        self.issued_ident = self.command_ident
        self.issued_read = op == 2
        self.tap_busy = True
        self.tap_refused = False
        return DONE

    def read_reg(self, address: int) -> tuple[int, int]:
        if self.core_resource(address) and not self.core_up:
            return ERROR, 0
        if address == ID:
            return DONE, self.identity
        if address in WRITABLE:
            return DONE, self.registers[address]
        if address == TAP_CMD:
            return DONE, 0
        if address == TAP_STATUS:
            return DONE, int(self.tap_busy) | (int(self.tap_refused) << 1)
        if address == TAP_RDATA_I:
            return DONE, self.tap_rdata_copy[0] & 0xFFFF
        if address == TAP_RDATA_Q:
            return DONE, self.tap_rdata_copy[1] & 0xFFFF
        if address in self.status_copy:
            return DONE, self.status_copy[address]
        return ERROR, 0

    # CROSSING
    def deliver_config(self) -> None:
        self.config_delivery = Config(self.registers, self.max_chirp_len)

    def deliver_tap_command(self) -> None:
        if self.ring_command is not None:
            self.command_delivery = self.ring_command
            self.ring_command = None

    def refresh_status(self) -> None:
        channel0, channel1 = self.channels
        copy = self.status_copy
        copy[CH0_HG_CLIPS] = channel0.hg_clips
        copy[CH0_LG_CLIPS] = channel0.lg_clips
        copy[CH1_HG_CLIPS] = channel1.hg_clips
        copy[CH1_LG_CLIPS] = channel1.lg_clips
        copy[PATH_STATUS] = channel0.path | (channel1.path << 1) | (int(self.core_ready) << 2)
        copy[CH0_SUBST] = channel0.subst
        copy[CH1_SUBST] = channel1.subst
        if self.core_ready:
            self.core_up = True
        if (self.tap_busy and self.done_ident is not None
                and self.issued_ident is not None
                and self.done_ident >= self.issued_ident):
            self.tap_busy = False
            # TAP_RDATA is a ring register, loaded only as a read command completes
            if self.issued_read:
                self.tap_rdata_copy = self.tap_rdata

    # RESETS
    def core_reset(self) -> None:
        self.core_clear()
        self.config_delivery = None
        self.command_delivery = None
        self.core_up = False
        for address in self.status_copy:
            self.status_copy[address] = 0
        self.tap_busy = False
        self.ring_command = None

    def ring_reset(self) -> None:
        self.registers = dict(self.reset_values)
        for address in self.status_copy:
            self.status_copy[address] = 0
        self.tap_busy = False
        self.tap_refused = False
        self.tap_rdata_copy = (0, 0)
        self.issued_ident = None
        self.ring_command = None

    # CORE CYCLE
    def step(self, adc: dict) -> dict:
        cycle = self.cycle
        channels = self.channels
        ready_now = self.core_ready

        # configuration capture
        if self.config_delivery is not None:
            delivered = self.config_delivery
            self.config_delivery = None
            if self.cfg is None:
                self.cfg = delivered
                self.buffer_length = delivered.length
                self.buffer_delay = delivered.delay
                self.sequence_position = 0
                self.next_profile = delivered.sequence[0]
                for channel in channels:
                    channel.load_default(0, self.next_profile)
                    channel.active_set = 0
                self.core_ready = True
            else:
                self.pending_cfg = delivered

        # tap command capture
        if self.command_delivery is not None:
            command = self.command_delivery
            self.command_delivery = None
            if self.cfg is not None:
                channels[command.channel].command = command

        # profile of the next chirp
        while self.sequence_reads and self.sequence_reads[0] <= cycle:
            self.sequence_reads.popleft()
            cfg = self.cfg
            position = self.sequence_position
            position = position + 1 if position < cfg.sequence_last else 0
            self.sequence_position = position
            self.next_profile = cfg.sequence[position]

        # store, update landing, swap
        for channel in channels:
            channel.store_cycle(cycle)
            if channel.updates:
                channel.land_updates(cycle)
        while self.swaps and self.swaps[0][0] <= cycle:
            _, profile = self.swaps.popleft()
            for channel in channels:
                channel.swap_point(cycle + 1, profile)

        # INPUT STAGE
        chirp_pin = 1 if adc.get("chirp_start") else 0
        accepted = 1 if chirp_pin and (self.accepting or ready_now) else 0
        if accepted:
            self.accepting = True
        pins = adc["ch"]
        # Ignored samples enter the input registers as zero, data and flags alike.
        if self.accepting:
            samples = []
            for channel_pins in pins:
                hg = channel_pins["hg"]
                lg = channel_pins["lg"]
                samples.append((
                    (signed(hg[0], 12), signed(hg[1], 12), 1 if hg[2] else 0, 1 if hg[3] else 0),
                    (signed(lg[0], 12), signed(lg[1], 12), 1 if lg[2] else 0, 1 if lg[3] else 0)))
        else:
            samples = [((0, 0, 0, 0), (0, 0, 0, 0))] * 2
            accepted = 0

        # decision window close
        if self.window_open and (accepted or self.window_count >= self.window_length):
            self.window_open = False
            for channel in channels:
                channel.close_window(self.window_cfg)

        # chirp start
        if accepted:
            if self.pending_cfg is not None:
                self.cfg = self.pending_cfg
                self.pending_cfg = None
            cfg = self.cfg
            if cfg.length != self.buffer_length:
                for channel in channels:
                    channel.trim(cycle)
                self.drop_before = cycle
                # flush when the first word masked by this clear reaches the selector
                self.flushes.append(cycle + self.reference_delay + 8 + (cfg.length - cfg.delay))
                self.buffer_length = cfg.length
                self.buffer_delay = cfg.delay
            self.window_open = True
            self.window_count = 0
            self.window_length = cfg.length
            self.window_cfg = cfg
            for channel in channels:
                channel.window_hg = 0
                channel.window_lg = 0
            self.swaps.append((cycle + self.reference_delay, self.next_profile))
            self.sequence_reads.append(cycle + self.reference_delay + 9)

        # clip counts
        if self.window_open:
            self.window_count += 1
            for channel, (hg, lg) in zip(channels, samples):
                if hg[2] and hg[3]:
                    channel.window_hg += 1
                if lg[2] and lg[3]:
                    channel.window_lg += 1

        # DATAPATH
        # The pins of this cycle are the input register of the next one, so the FIR
        # computed here is that of cycle + 1, and the buffer word is D_REF pins older.
        self.pin_info.append((accepted, self.buffer_length, self.buffer_delay, cycle))
        info = self.pin_info[0]
        tap_index = self.tap_counter
        self.tap_counter = tap_index + 1 if tap_index + 1 < self.taps_count else 0
        cfg = self.cfg
        for channel, (hg, lg) in zip(channels, samples):
            channel.datapath(cycle + 1, lg, (hg[0], hg[1], hg[2], hg[3], lg[2]),
                             accepted, cfg, tap_index, info, self.drop_before)

        # SELECTOR
        # The selector pops its decision four cycles ahead of the pins, before a flush
        # from a buffer write in the same cycle.
        for channel in channels:
            channel.select(cycle + 4)
        while self.flushes and self.flushes[0] <= cycle:
            self.flushes.popleft()
            for channel in channels:
                channel.decisions.clear()

        # OUTPUT
        result = []
        for channel in channels:
            out_i, out_q, valid, start, path = channel.outputs.popleft()
            result.append({"i": out_i, "q": out_q, "valid": valid,
                           "chirp_start": start, "path": path})
        self.cycle = cycle + 1
        return {"ch": result}
