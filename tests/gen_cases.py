#!/usr/bin/env python3
import argparse
import importlib.util
import os
from collections import defaultdict

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

TAPS = 9
D_REF = TAPS // 2
LATENCY_EXTRA = 12 + D_REF
NODE_ID = 1

# REGISTERS
ID, CTRL, CHIRP_LEN, XFADE, MU_SHIFT, POWER_FLOOR, CLIP_THRESHOLD = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06
NOMINAL_GAIN_I, NOMINAL_GAIN_Q, SEQ_LEN = 0x07, 0x08, 0x09
PROFILE_SEQ = [0x0A, 0x0B, 0x0C, 0x0D]
TAP_ADDR, TAP_WDATA_I, TAP_WDATA_Q, TAP_CMD, TAP_STATUS, TAP_RDATA_I, TAP_RDATA_Q = range(0x10, 0x17)
CH_HG_CLIPS = [0x20, 0x22]
CH_LG_CLIPS = [0x21, 0x23]
PATH_STATUS = 0x24
CH_SUBST = [0x25, 0x26]
RESET_VALUES = {CTRL: 0x0003, CHIRP_LEN: 1024, XFADE: 0x000E, MU_SHIFT: 4, POWER_FLOOR: 1024,
                CLIP_THRESHOLD: 0, NOMINAL_GAIN_I: 16229, NOMINAL_GAIN_Q: 0, SEQ_LEN: 0,
                0x0A: 0, 0x0B: 0, 0x0C: 0, 0x0D: 0}
CONFIG_REGISTERS = range(0x01, 0x0E)

# RING OPERATIONS
OP_FRAME, OP_POLL, OP_RESET, OP_WAIT_EDGES, OP_SYNC, OP_WORD, OP_IDLE = 1, 2, 3, 4, 5, 6, 7
READ, WRITE = 1, 2
TAP_WRITE, TAP_READ = 1, 2

# TIMING, IN core_clk CYCLES OF 10 ns
# The ring runs at 40 ns with its first rising edge at 13 ns, the core's at 5 ns.
PERIOD_PS = 10000
FIRST_EDGE_PS = 5000
RING_PERIOD_PS = 40000
RING_FIRST_EDGE_PS = 13000
MIN_RESET_PS = 8 * RING_PERIOD_PS
FRAME_CYCLES = 16
CONFIG_LAG = 60          # a write's frame start to the latest core capture
TAP_LAG = 40             # a TAP_CMD frame start to its arrival at the core, as told to the model
POLL_LAG = 120           # a TAP_CMD frame start to the first poll of TAP_STATUS
READY_LAG = 40           # core reset release to the configuration's arrival
FIRST_CHIRP_LAG = 250    # core reset release to the first chirp start that must be taken


def load_model():
    path = os.path.join(ROOT, "model", "rxc_model.py")
    spec = importlib.util.spec_from_file_location("rxc_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.RxcModel


def posedge_ps(cycle):
    return FIRST_EDGE_PS + PERIOD_PS * cycle


def cycle_at(time_ps):
    """The core cycle that contains a time (a cycle starts at its rising edge)."""
    return (time_ps - FIRST_EDGE_PS) // PERIOD_PS


def clamp_length(value):
    return min(max(value & 0x7FF, 64), 1024)


class Op:
    def __init__(self, code, not_before, flags=0):
        self.code = code
        self.not_before = not_before
        self.deadline = 0
        self.flags = flags
        self.head = self.address = self.data = 0
        self.exp_head = self.exp_data = 0
        self.exp_mask = 0xFFFF
        self.arg = self.arg2 = 0

    def words(self):
        return [(self.code << 24) | (self.flags << 16), self.not_before, self.deadline,
                (self.head << 16) | self.address, (self.data << 16) | self.exp_head,
                (self.exp_data << 16) | self.exp_mask, self.arg & 0xFFFFFFFF, self.arg2 & 0xFFFFFFFF]


class Stimulus:
    """ADC pins of both channels, one row per core cycle."""

    FIELDS = ("hg_i", "hg_q", "hg_v", "hg_o", "lg_i", "lg_q", "lg_v", "lg_o")

    def __init__(self, cycles, seed):
        self.cycles = cycles
        self.rng = np.random.default_rng(seed)
        self.chirp_start = np.zeros(cycles, dtype=np.int64)
        self.pins = [{name: np.zeros(cycles, dtype=np.int64) for name in self.FIELDS} for _ in range(2)]

    def chirp_marker(self, start):
        self.chirp_start[start] = 1

    def tones(self, channel, start, length, tones, noise=2.0, gain=1.03, phase_deg=4.0, delay=0.3,
              sweep=0.0, ratio=15.85, valid=True):
        """Sum of complex tones (amplitude in HG LSBs, cycles per sample, phase) with optional linear sweep."""
        n = np.arange(length, dtype=np.float64)
        hg = np.zeros(length, dtype=np.complex128)
        lg = np.zeros(length, dtype=np.complex128)
        for amplitude, frequency, phase in tones:
            hg += amplitude * np.exp(1j * (2 * np.pi * (frequency * n + 0.5 * sweep * n * n) + phase))
            late = n - delay
            lg += amplitude * np.exp(1j * (2 * np.pi * (frequency * late + 0.5 * sweep * late * late) + phase))
        lg *= gain * np.exp(1j * np.deg2rad(phase_deg)) / ratio
        hg += self.rng.normal(0.0, noise, length) + 1j * self.rng.normal(0.0, noise, length)
        lg += self.rng.normal(0.0, noise, length) + 1j * self.rng.normal(0.0, noise, length)
        self.place(channel, start, hg, lg, valid)

    def place(self, channel, start, hg, lg, valid=True):
        stop = start + len(hg)
        pins = self.pins[channel]
        for path, values in (("hg", hg), ("lg", lg)):
            real = np.round(values.real).astype(np.int64)
            imag = np.round(values.imag).astype(np.int64)
            over = (real > 2047) | (real < -2048) | (imag > 2047) | (imag < -2048)
            pins[path + "_i"][start:stop] = np.clip(real, -2048, 2047)
            pins[path + "_q"][start:stop] = np.clip(imag, -2048, 2047)
            pins[path + "_o"][start:stop] = over.astype(np.int64)
            pins[path + "_v"][start:stop] = 1 if valid else 0

    def both(self, start, length, tones0, tones1, **options):
        self.chirp_marker(start)
        self.tones(0, start, length, tones0, **options)
        self.tones(1, start, length, tones1, **options)

    def sample(self, cycle):
        channels = []
        for pins in self.pins:
            channels.append({"hg": (int(pins["hg_i"][cycle]), int(pins["hg_q"][cycle]),
                                    int(pins["hg_v"][cycle]), int(pins["hg_o"][cycle])),
                             "lg": (int(pins["lg_i"][cycle]), int(pins["lg_q"][cycle]),
                                    int(pins["lg_v"][cycle]), int(pins["lg_o"][cycle]))})
        return {"chirp_start": int(self.chirp_start[cycle]), "ch": channels}

    def row(self, cycle):
        word = int(self.chirp_start[cycle]) << 104
        for channel, pins in enumerate(self.pins):
            field = ((pins["hg_i"][cycle] & 0xFFF) | (pins["hg_q"][cycle] & 0xFFF) << 12
                     | pins["hg_v"][cycle] << 24 | pins["hg_o"][cycle] << 25
                     | (pins["lg_i"][cycle] & 0xFFF) << 26 | (pins["lg_q"][cycle] & 0xFFF) << 38
                     | pins["lg_v"][cycle] << 50 | pins["lg_o"][cycle] << 51)
            word |= int(field) << (52 * channel)
        return word


def random_tones(rng, count, amplitude, spread=0.6):
    """Beat tones of a few radar targets at distinct frequencies."""
    result = []
    for _ in range(count):
        result.append((amplitude * rng.uniform(1.0 - spread, 1.0) / count,
                       rng.uniform(-0.45, 0.45), rng.uniform(0, 2 * np.pi)))
    return result


class Run:
    def __init__(self, name, cycles, seed, measure_rate=False):
        self.name = name
        self.cycles = cycles
        self.stim = Stimulus(cycles, seed)
        self.rng = np.random.default_rng(seed + 1000)
        self.measure_rate = measure_rate
        self.ring_pulse = True           # the ring reset pulses with the core reset before the first edge
        self.actions = defaultdict(list)
        self.ops = []
        self.ring_free = 0
        self.tag = 0
        self.nocheck = [[], []]
        self.quiet = []
        self.core_epoch = 0
        self.ring_epoch = 0
        self.registers = dict(RESET_VALUES)
        self.delivered = None
        self.current_length = 0
        self.notes = []

    # MODEL ACTIONS
    def at(self, cycle, action):
        if cycle < 0 or cycle >= self.cycles:
            raise ValueError(f"{self.name}: action at cycle {cycle} outside the run")
        self.actions[cycle].append(action)

    def add_op(self, op):
        if self.ops and op.not_before < self.ops[-1].not_before:
            raise ValueError(f"{self.name}: operation at {op.not_before} before the previous one")
        self.ops.append(op)
        return op

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    def ring_slot(self, cycle, length=FRAME_CYCLES):
        start = max(cycle, self.ring_free)
        self.ring_free = start + length
        return start

    def deliver_config(self, model, core_epoch, ring_epoch):
        if core_epoch == self.core_epoch and ring_epoch == self.ring_epoch:
            model.deliver_config()
            self.delivered = dict(self.registers)

    # RING FRAMES
    def frame(self, cycle, operation, address, data=0, node=NODE_ID, status_in=0, action=None,
              gap=True, deadline=None):
        start = self.ring_slot(cycle, FRAME_CYCLES if gap else 12)
        op = self.add_op(Op(OP_FRAME, start, 0 if gap else 1))
        op.head = (node << 12) | (operation << 10) | (status_in << 8) | self.next_tag()
        op.address = address
        op.data = data
        op.exp_head = op.head
        op.exp_data = data
        op.deadline = start + 200 if deadline is None else deadline
        if action is not None:
            self.at(start, lambda model: action(model, op))
        return op

    def write(self, cycle, address, value, **options):
        def action(model, op):
            status = model.write_reg(address, value)
            op.exp_head = op.head | (status << 8)
            op.exp_data = value
            if status == 1 and address in CONFIG_REGISTERS:
                self.registers[address] = value & 0xFFFF
                core_epoch, ring_epoch = self.core_epoch, self.ring_epoch
                self.at(op.not_before + CONFIG_LAG,
                        lambda m: self.deliver_config(m, core_epoch, ring_epoch))
            if status == 1 and address == TAP_CMD:
                core_epoch, ring_epoch = self.core_epoch, self.ring_epoch
                self.at(op.not_before + TAP_LAG,
                        lambda m: m.deliver_tap_command() if (core_epoch, ring_epoch)
                        == (self.core_epoch, self.ring_epoch) else None)
        op = self.frame(cycle, WRITE, address, value & 0xFFFF, action=action, **options)
        if address in CONFIG_REGISTERS:
            self.quiet.append((op.not_before, op.not_before + CONFIG_LAG + 2, f"write {address:#x}"))
        return op

    def read(self, cycle, address, refresh=False, **options):
        def action(model, op):
            if refresh:
                model.refresh_status()
            status, value = model.read_reg(address)
            op.exp_head = op.head | (status << 8)
            op.exp_data = value & 0xFFFF
        return self.frame(cycle, READ, address, 0, action=action, **options)

    def passing(self, cycle, operation, address, data, node=NODE_ID, status_in=0, **options):
        """A frame that the node must pass unchanged."""
        return self.frame(cycle, operation, address, data, node=node, status_in=status_in, **options)

    def poll(self, cycle, address, mask, value, tries=40, action=None):
        start = self.ring_slot(cycle, FRAME_CYCLES * 3)
        op = self.add_op(Op(OP_POLL, start))
        op.head = (NODE_ID << 12) | (READ << 10) | self.next_tag()
        op.address = address
        op.exp_head = op.head | (1 << 8)
        op.arg = (mask << 16) | value
        op.arg2 = tries
        op.deadline = start + 400
        if action is not None:
            self.at(start, action)
        return op

    def poll_ready(self, cycle):
        def action(model):
            model.refresh_status()
            status, value = model.read_reg(PATH_STATUS)
            if status != 1 or not value & 4:
                self.notes.append(f"model not ready at cycle {cycle}: status {status} value {value:#x}")
        return self.poll(cycle, PATH_STATUS, 4, 4, tries=60, action=action)

    def tap_command(self, cycle, channel, profile, slot, command, real=0, imag=0, check_status=True):
        self.write(cycle, TAP_ADDR, (channel << 8) | (profile << 4) | slot)
        if command == TAP_WRITE:
            self.write(cycle, TAP_WDATA_I, real & 0xFFFF)
            self.write(cycle, TAP_WDATA_Q, imag & 0xFFFF)
        issued = self.write(cycle, TAP_CMD, command).not_before

        def action(model):
            model.refresh_status()
            status, value = model.read_reg(TAP_STATUS)
            if status != 1 or value & 1:
                self.notes.append(f"model tap command of cycle {issued} still busy at {issued + POLL_LAG}")
        self.poll(issued + POLL_LAG, TAP_STATUS, 1, 0, action=action)
        if check_status:
            self.read(issued, TAP_STATUS, refresh=True)
        if command == TAP_READ:
            self.read(issued, TAP_RDATA_I, refresh=True)
            self.read(issued, TAP_RDATA_Q, refresh=True)
        return issued

    def sync(self, cycle):
        start = self.ring_slot(cycle, 8)
        return self.add_op(Op(OP_SYNC, start))

    def word(self, cycle, value, expected=None, mask=0xFFFF, gap=True):
        start = self.ring_slot(cycle, 8 if gap else 4)
        op = self.add_op(Op(OP_WORD, start, 0 if gap else 1))
        op.head = value
        op.exp_head = value if expected is None else expected
        op.exp_mask = mask
        return op

    def idle(self, cycle, ring_cycles):
        start = self.ring_slot(cycle, 4 * ring_cycles)
        op = self.add_op(Op(OP_IDLE, start))
        op.arg = ring_cycles
        return op

    def wait_edges(self, cycle, core, ring, edges):
        start = self.ring_slot(cycle, 4 * edges + 4)
        op = self.add_op(Op(OP_WAIT_EDGES, start, (1 if core else 0) | (2 if ring else 0)))
        op.arg = edges
        return op

    # RESETS
    def reset(self, cycle, core, ring, offset_ps=6300, length_ps=MIN_RESET_PS, blocking=True):
        """Asserts resets at a rising edge of core_clk plus an offset and plans the model's view of both:
        the model's core is held in reset up to the second rising edge after the release, where the
        core's synchronizer lets go."""
        if self.ring_free > cycle or offset_ps < 5500:
            raise ValueError(f"{self.name}: reset at {cycle} while the ring program runs to {self.ring_free}")
        op = self.add_op(Op(OP_RESET, cycle, (1 if core else 0) | (2 if ring else 0) | (4 if blocking else 0)))
        assert_ps = posedge_ps(cycle) + offset_ps
        op.arg = offset_ps
        op.arg2 = length_ps
        first = cycle_at(assert_ps)
        if assert_ps - posedge_ps(first) >= PERIOD_PS // 2:
            first += 1
        release_ps = assert_ps + length_ps
        if ((release_ps - FIRST_EDGE_PS) % (PERIOD_PS // 2) == 0
                or (release_ps - RING_FIRST_EDGE_PS) % (RING_PERIOD_PS // 2) == 0):
            raise ValueError(f"{self.name}: reset release on a clock edge")
        running = cycle_at(release_ps) + 2
        if core:
            for c in range(first, running + 1):
                self.at(c, self.core_reset_action)
            self.at(running + READY_LAG, self.deliver_after_reset)
            self.quiet.append((running + 2, running + FIRST_CHIRP_LAG - 2, "core reset"))
        if ring:
            self.at(first, self.ring_reset_action)
        if blocking:
            self.ring_free = max(self.ring_free, cycle_at(release_ps) + 1)
        return first, running, release_ps

    def write_with_reset(self, cycle, address, value, delay_ps, core, ring, length_ps=MIN_RESET_PS):
        """A register write, and a reset asserted delay_ps after its data word reached the node."""
        start = max(cycle, self.ring_free)
        offset = self.data_arrival_ps(start) + delay_ps - posedge_ps(start)
        result = self.reset(start, core, ring, offset_ps=offset, length_ps=length_ps, blocking=False)
        self.write(start, address, value, deadline=start)
        self.ring_free = max(self.ring_free, cycle_at(result[2]) + 1)
        self.wait_edges(self.ring_free, core=core, ring=ring, edges=2 if ring else 0)
        return result

    def core_reset_action(self, model):
        model.core_reset()
        self.core_epoch += 1
        self.current_length = 0

    def ring_reset_action(self, model):
        model.ring_reset()
        self.ring_epoch += 1
        self.registers = dict(RESET_VALUES)

    def deliver_after_reset(self, model):
        model.deliver_config()
        self.delivered = dict(self.registers)

    def data_arrival_ps(self, start):
        """When the data word of a frame that starts on time at a cycle reaches the node."""
        ready_ps = posedge_ps(start) + PERIOD_PS // 2
        fall0 = RING_FIRST_EDGE_PS + RING_PERIOD_PS // 2
        count = -(-(ready_ps - fall0) // RING_PERIOD_PS)
        header_drive = fall0 + RING_PERIOD_PS * max(count, 0)
        if header_drive <= ready_ps:
            header_drive += RING_PERIOD_PS
        return header_drive + 2 * RING_PERIOD_PS + RING_PERIOD_PS // 2

    def no_check(self, channel, first, last):
        for c in ([0, 1] if channel is None else [channel]):
            self.nocheck[c].append((first, last))

    def power_up(self, registers, cycle=2, core_hold_ps=None):
        """Both resets at power-up; the registers are written while the core is still held, so the
        first configuration that reaches the core holds them."""
        if core_hold_ps is None:
            core_hold_ps = MIN_RESET_PS + 80000 + len(registers) * FRAME_CYCLES * PERIOD_PS + 200000
        self.reset(cycle, core=True, ring=False, length_ps=core_hold_ps, blocking=False)
        self.reset(cycle, core=False, ring=True)
        self.wait_edges(cycle, core=False, ring=True, edges=2)
        for address, value in registers:
            self.write(cycle, address, value)
        self.sync(cycle)
        release_ps = posedge_ps(cycle) + 6300 + core_hold_ps
        if self.ring_free >= cycle_at(release_ps) - 4:
            raise ValueError(f"{self.name}: power-up writes overrun the core reset")
        running = cycle_at(release_ps) + 2
        self.ring_free = max(self.ring_free, running)
        self.poll_ready(running + 120)
        return running

    # SIMULATION
    def simulate(self, Model):
        model = Model(taps=TAPS)
        cycles = self.cycles
        out = np.zeros((2, 5, cycles), dtype=np.int64)
        length_of = np.zeros(cycles, dtype=np.int64)
        starts = []
        for cycle in range(cycles):
            for action in self.actions.get(cycle, []):
                action(model)
            sample = self.stim.sample(cycle)
            if sample["chirp_start"] and model.ready and self.delivered is not None:
                self.current_length = clamp_length(self.delivered[CHIRP_LEN])
                starts.append((cycle, self.current_length))
            length_of[cycle] = self.current_length
            result = model.step(sample)
            for channel in range(2):
                pins = result["ch"][channel]
                out[channel, 0, cycle] = int(pins["i"]) & 0xFFFF
                out[channel, 1, cycle] = int(pins["q"]) & 0xFFFF
                out[channel, 2, cycle] = int(pins["valid"]) & 1
                out[channel, 3, cycle] = int(pins["chirp_start"]) & 1
                out[channel, 4, cycle] = int(pins["path"]) & 1
        self.out = out
        self.length_of = length_of
        self.starts = starts
        self.latency_marks()

    def latency_marks(self):
        """Marks each input sample that the model sends out, L + C cycles after its pin cycle. Samples that
        a change of L drops (n + B_old >= s) are left unmarked, so their output slots pair with the new chirp."""
        dropped = np.zeros(self.cycles, dtype=bool)
        for (previous, old), (start, new) in zip(self.starts, self.starts[1:]):
            if new != old:
                delay = old if old % 2 else old - 1
                first = max(0, start - delay)
                dropped[first:start] |= self.length_of[first:start] == old
        self.marks = np.zeros((2, self.cycles), dtype=np.int64)
        for channel in range(2):
            valid = self.out[channel, 2]
            hits = np.zeros(self.cycles, dtype=np.int64)
            for cycle in range(self.cycles):
                length = self.length_of[cycle]
                if length == 0 or dropped[cycle]:
                    continue
                target = cycle + length + LATENCY_EXTRA
                if target < self.cycles and valid[target]:
                    self.marks[channel, cycle] = 1
                    hits[target] += 1
            if (hits > 1).any():
                raise RuntimeError(f"{self.name}: ch{channel} output cycle {np.argmax(hits > 1)} pairs twice")
            unpaired = np.nonzero(valid & (hits == 0))[0]
            if len(unpaired):
                raise RuntimeError(f"{self.name}: ch{channel} model output at cycle {unpaired[0]} pairs with no "
                                   f"input at L + {LATENCY_EXTRA} ({len(unpaired)} such outputs)")

    def check_quiet(self):
        """No chirp start may fall where the core's capture of a configuration is not yet certain."""
        starts = np.nonzero(self.stim.chirp_start)[0]
        for first, last, what in self.quiet:
            inside = starts[(starts >= first) & (starts <= last)]
            if len(inside):
                raise ValueError(f"{self.name}: chirp start at {inside[0]} inside the window of {what} "
                                 f"({first}..{last})")

    # FILES
    def write_files(self):
        os.makedirs(CASES, exist_ok=True)
        header = "// generated by tests/gen_cases.py\n"
        skip = np.zeros((2, self.cycles), dtype=np.int64)
        for channel in range(2):
            for first, last in self.nocheck[channel]:
                skip[channel, max(first, 0):min(last + 1, self.cycles)] = 1
        with open(os.path.join(CASES, self.name + ".hdr.hex"), "w") as f:
            f.write(header)
            f.write(f"{self.cycles:x}\n{len(self.ops):x}\n{int(self.measure_rate):x}\n{int(not self.ring_pulse):x}\n")
        with open(os.path.join(CASES, self.name + ".adc.hex"), "w") as f:
            f.write(header)
            lines = []
            for cycle in range(self.cycles):
                word = self.stim.row(cycle)
                word |= int(self.marks[0, cycle]) << 115 | int(self.marks[1, cycle]) << 116
                if self.marks[:, cycle].any():
                    word |= int(self.length_of[cycle]) << 117
                lines.append(f"{word:x}")
            f.write("\n".join(lines) + "\n")
        with open(os.path.join(CASES, self.name + ".exp.hex"), "w") as f:
            f.write(header)
            lines = []
            for cycle in range(self.cycles):
                word = 0
                for channel in range(2):
                    o = self.out[channel, :, cycle]
                    field = (int(o[0]) | int(o[1]) << 16 | int(o[2]) << 32 | int(o[3]) << 33
                             | int(o[4]) << 34 | int(skip[channel, cycle]) << 35)
                    word |= field << (36 * channel)
                lines.append(f"{word:x}")
            f.write("\n".join(lines) + "\n")
        with open(os.path.join(CASES, self.name + ".ops.hex"), "w") as f:
            f.write(header)
            for op in self.ops:
                f.write(" ".join(f"{w & 0xFFFFFFFF:x}" for w in op.words()) + "\n")

    def summary(self):
        valid = self.out[:, 2].sum(axis=1)
        lg = (self.out[:, 2] & self.out[:, 4]).sum(axis=1)
        return (f"{self.name}: {self.cycles} cycles, {len(self.ops)} ring operations, "
                f"outputs ch0 {valid[0]} ({lg[0]} on LG), ch1 {valid[1]} ({lg[1]} on LG)")


RUNS = {}


def run(function):
    RUNS[function.__name__] = function
    return function


# SCENARIOS
# LG follows HG / 15.85 with a small gain, phase and delay mismatch of its own in each channel.
MISMATCH = [dict(gain=1.03, phase_deg=4.0, delay=0.3), dict(gain=0.97, phase_deg=-3.0, delay=-0.2)]
NORMAL = 1500            # peak HG amplitude that stays in range
STRONG = 4200            # peak HG amplitude that clips HG
PROFILE_SEQ0 = PROFILE_SEQ[0]


def chirp(r, start, length, amplitudes=(NORMAL, NORMAL), count=3, sweep=0.0, marker=True, valid=True):
    if marker:
        r.stim.chirp_marker(start)
    for channel in range(2):
        amplitude = amplitudes[channel]
        if amplitude:
            tones = (random_tones(r.rng, 2, amplitude, spread=0.2) if amplitude >= STRONG
                     else random_tones(r.rng, count, amplitude))
            r.stim.tones(channel, start, length, tones, sweep=sweep, valid=valid, **MISMATCH[channel])


def clip_hg(r, channel, cycles):
    """Forces HG overrange on chosen samples (the converter flags them, the data saturate)."""
    pins = r.stim.pins[channel]
    for cycle in cycles:
        pins["hg_o"][cycle] = 1
        pins["hg_i"][cycle] = 2047 if pins["hg_i"][cycle] >= 0 else -2048


def drained(start, length, chirp_length):
    return start + length + chirp_length + LATENCY_EXTRA + 10


def read_status(r, cycle):
    for address in (CH_HG_CLIPS[0], CH_LG_CLIPS[0], CH_HG_CLIPS[1], CH_LG_CLIPS[1], PATH_STATUS):
        r.read(cycle, address, refresh=True)


def read_substitutions(r, cycle):
    for address in CH_SUBST:
        r.read(cycle, address, refresh=True)


def finish(r, tail=40):
    """Cuts the run to its last activity plus the time to drain it."""
    stim = r.stim
    active = stim.chirp_start.copy()
    for pins in stim.pins:
        active |= pins["hg_v"] | pins["lg_v"]
    last = int(np.nonzero(active)[0][-1]) if active.any() else 0
    needed = max(last + 1024 + LATENCY_EXTRA + 60, r.ring_free + tail, max(r.actions) + 2)
    if needed > r.cycles:
        raise ValueError(f"{r.name}: needs {needed} cycles, has {r.cycles}")
    r.cycles = needed
    stim.cycles = needed
    stim.chirp_start = stim.chirp_start[:needed]
    for pins in stim.pins:
        for name in pins:
            pins[name] = pins[name][:needed]
    return r


@run
def workload():
    """Continuous chirps at the longest length on both channels, adapting, with alternating profiles and
    some clipped chirps, which gives the power activity and the sustained rate."""
    r = Run("workload", 16200, seed=11, measure_rate=True)
    t = r.power_up([(CHIRP_LEN, 1024), (SEQ_LEN, 1), (PROFILE_SEQ0, 0x10)])
    start = t + FIRST_CHIRP_LAG
    strong = [{3, 4, 8}, {5, 9, 10}]
    for k in range(12):
        chirp(r, start + 1024 * k, 1024,
              amplitudes=tuple(STRONG if k in strong[c] else NORMAL - 100 * c for c in range(2)),
              sweep=2e-6 * (k % 3))
    tail = drained(start, 12 * 1024, 1024)
    read_status(r, tail)
    read_substitutions(r, tail)
    for channel in range(2):
        for profile in (0, 1):
            r.tap_command(tail, channel, profile, D_REF, TAP_READ)
    return finish(r)


@run
def resets_core():
    """Core reset alone in mid-traffic, accesses in the first ring cycle after it, a chirp start right
    after its release, and profile numbering across it."""
    r = Run("resets_core", 12000, seed=21)
    t = r.power_up([(CHIRP_LEN, 512), (SEQ_LEN, 1), (PROFILE_SEQ0, 0x10)])
    start = t + FIRST_CHIRP_LAG
    for k in range(5):
        chirp(r, start + 512 * k, 512, amplitudes=(NORMAL, STRONG if k == 2 else NORMAL - 100))
    read_status(r, start + 512 * 4 + 120)

    # reset in the fifth chirp, while the fourth is still coming out
    at = start + 512 * 4 + 300
    first, running, release_ps = r.reset(at, core=True, ring=False, offset_ps=7300)
    # The core needs the configuration transfer before it is up again, so only the first two frames
    # are sure to be refused.
    r.wait_edges(r.ring_free, core=True, ring=False, edges=0)
    r.read(r.ring_free, PATH_STATUS)
    r.write(r.ring_free, TAP_CMD, TAP_READ)
    r.read(r.ring_free, TAP_STATUS)
    r.read(r.ring_free, ID)
    r.write(r.ring_free, CTRL, 0x0003)

    # a chirp start in the first cycle after the pin rises is ignored, with its samples
    ignored = cycle_at(release_ps) + 1
    chirp(r, ignored, 512, amplitudes=(STRONG, STRONG))
    r.poll_ready(running + 120)
    read_status(r, r.ring_free)
    for channel in range(2):
        for profile in (0, 1):
            r.tap_command(r.ring_free, channel, profile, D_REF, TAP_READ)
    again = max(r.ring_free + 20, running + FIRST_CHIRP_LAG)
    for k in range(6):
        chirp(r, again + 512 * k, 512, amplitudes=(STRONG if k == 1 else NORMAL, NORMAL))
    tail = drained(again, 512 * 6, 512)
    read_status(r, tail)
    for channel in range(2):
        for profile in (0, 1):
            r.tap_command(r.ring_free, channel, profile, D_REF - 1, TAP_READ)

    # a long reset with chirps running through it
    at = r.ring_free + 20
    chirp(r, at - 100, 512)
    first, running, release_ps = r.reset(at, core=True, ring=False, offset_ps=8100, length_ps=2_000_000 + 3300)
    r.poll_ready(running + 120)
    chirp(r, running + FIRST_CHIRP_LAG, 512, amplitudes=(NORMAL, STRONG))
    return finish(r)


@run
def resets_ring():
    """Ring reset alone in mid-traffic while the core keeps running on its configuration, the first frame
    the node takes after it, a word it drops, and the ring framing rules."""
    r = Run("resets_ring", 9000, seed=31)
    t = r.power_up([(CHIRP_LEN, 200), (CTRL, 0x0003 | (2 << 4)), (XFADE, 0x0B)])
    start = t + FIRST_CHIRP_LAG
    for k in range(20):
        chirp(r, start + 300 * k, 256, amplitudes=(STRONG if k % 4 == 1 else NORMAL, NORMAL))

    # framing and status rules
    at = start + 100
    r.read(at, ID)
    for address in list(RESET_VALUES) + [TAP_ADDR, TAP_WDATA_I, TAP_WDATA_Q, TAP_CMD, TAP_STATUS]:
        r.read(r.ring_free, address)
    r.passing(r.ring_free, READ, CTRL, 0x1234, node=2)
    r.passing(r.ring_free, WRITE, CTRL, 0x0000, node=0)
    r.passing(r.ring_free, READ, CTRL, 0xBEEF, status_in=1)
    r.passing(r.ring_free, WRITE, CTRL, 0x0000, status_in=3)
    r.passing(r.ring_free, 0, CTRL, 0x5555)
    r.frame(r.ring_free, 3, CTRL, 0x0001, action=lambda m, op: setattr(op, "exp_head", op.head | (2 << 8)))
    r.read(r.ring_free, 0x0E)
    r.read(r.ring_free, 0x17)
    r.read(r.ring_free, 0x27)
    r.write(r.ring_free, ID, 0x1111)
    r.write(r.ring_free, TAP_STATUS, 1)
    r.write(r.ring_free, PATH_STATUS, 1)
    r.write(r.ring_free, 0x30, 7)
    r.read(r.ring_free, CTRL, gap=False)
    r.read(r.ring_free, CHIRP_LEN, gap=False)
    r.read(r.ring_free, XFADE)
    r.word(r.ring_free, 0x1401)
    r.word(r.ring_free, 0x1402, gap=False)
    r.word(r.ring_free, 0x0002)
    r.sync(r.ring_free)
    read_status(r, start + 300 * 3 + 10)

    # ring reset in mid-traffic; the core keeps its chirp length of 200 and forced LG on ch1
    at = start + 300 * 6 + 130
    r.reset(at, core=False, ring=True, offset_ps=9900)
    r.wait_edges(r.ring_free, core=False, ring=True, edges=2)
    r.read(r.ring_free, CTRL)
    r.read(r.ring_free, CHIRP_LEN)
    r.poll_ready(r.ring_free + 40)
    read_status(r, start + 300 * 8 + 10)

    # a word at the first edge after the release is dropped
    at = start + 300 * 10 + 130
    r.reset(at, core=False, ring=True, offset_ps=11700)
    r.word(r.ring_free, 0x1401)
    r.wait_edges(r.ring_free, core=False, ring=True, edges=4)
    r.read(r.ring_free, CHIRP_LEN)

    # new configuration after the ring reset
    at = start + 300 * 13 + 20
    r.write(at, CHIRP_LEN, 256)
    r.write(r.ring_free, CTRL, 0x0003)
    read_status(r, start + 300 * 15 + 10)
    return finish(r)


@run
def resets_sweep():
    """Both resets at their minimum length from a random start, then each reset alone and both together
    asserted in every core cycle of a configuration transfer and of a tap command."""
    r = Run("resets_sweep", 131000, seed=41)
    r.reset(2, core=True, ring=True, blocking=True)
    running = cycle_at(posedge_ps(2) + 6300 + MIN_RESET_PS) + 2
    r.wait_edges(r.ring_free, core=False, ring=True, edges=2)
    r.read(r.ring_free, CTRL)
    r.poll_ready(running + 120)
    for address, value in ((CHIRP_LEN, 64), (CTRL, 0x0003 | (2 << 2)), (CLIP_THRESHOLD, 2)):
        r.write(r.ring_free, address, value)
    cursor = r.ring_free + CONFIG_LAG + 20
    mode = 2

    def verify(cursor, amplitudes):
        chirp(r, cursor, 64, amplitudes=amplitudes)
        clip_hg(r, 0, range(cursor + 5, cursor + 9))
        tail = drained(cursor, 64, 64)
        read_status(r, tail)
        return r.ring_free + 20

    cursor = verify(cursor, (NORMAL, NORMAL))
    for kind in ("core", "ring", "both"):
        for step in range(40):
            delay = 10000 * step + 3700
            core, ring = kind in ("core", "both"), kind in ("ring", "both")
            if kind == "core":
                mode = 1 if mode == 2 else 2
                value = 0x0003 | (mode << 2)
            else:
                value = 0x0003 | (mode << 2)
            first, running, release_ps = r.write_with_reset(cursor, CTRL, value, delay, core, ring)
            if ring:
                r.read(r.ring_free, CTRL)
            if core:
                r.poll_ready(running + 120)
            if kind == "ring":
                cursor = verify(max(r.ring_free + 20, running + 20), (NORMAL, NORMAL))
            if ring:
                for address, value in ((CHIRP_LEN, 64), (CTRL, 0x0003 | (mode << 2)), (CLIP_THRESHOLD, 2)):
                    r.write(r.ring_free, address, value)
            start = max(r.ring_free + CONFIG_LAG + 4, running + FIRST_CHIRP_LAG)
            cursor = verify(start, (NORMAL, NORMAL))

    # tap command transfers: the value written is the default, so the outcome does not depend on
    # whether the command landed before the reset
    for kind in ("core", "ring"):
        for step in range(0, 40, 2):
            delay = 10000 * step + 1900
            core, ring = kind == "core", kind == "ring"
            profile = 3 + step % 8
            r.write(cursor, TAP_ADDR, (profile << 4) | D_REF)
            r.write(r.ring_free, TAP_WDATA_I, RESET_VALUES[NOMINAL_GAIN_I])
            r.write(r.ring_free, TAP_WDATA_Q, 0)
            first, running, release_ps = r.write_with_reset(r.ring_free, TAP_CMD, TAP_WRITE, delay, core, ring)
            if core:
                r.poll_ready(running + 120)
            else:
                r.poll_ready(r.ring_free + 20)
                for address, value in ((CHIRP_LEN, 64), (CTRL, 0x0003 | (mode << 2)), (CLIP_THRESHOLD, 2)):
                    r.write(r.ring_free, address, value)
            r.read(r.ring_free, TAP_STATUS)
            r.tap_command(r.ring_free, 0, profile, D_REF, TAP_READ)
            r.tap_command(r.ring_free, 0, profile, D_REF + 1, TAP_READ)
            start = max(r.ring_free + CONFIG_LAG + 4, running + FIRST_CHIRP_LAG)
            cursor = verify(start, (NORMAL, NORMAL))
    return finish(r)


@run
def chirp_length():
    """Changes of L both ways with and without the idle gap, and L 512 to 256 with chirps 400 apart
    whose first decision is stale."""
    r = Run("chirp_length", 17000, seed=51)
    t = r.power_up([(CHIRP_LEN, 1024)])
    s = t + FIRST_CHIRP_LAG

    # 1024 to 512 without a gap, then back to 1024 without a gap
    chirp(r, s, 1100, amplitudes=(NORMAL, STRONG))
    r.write(s + 300, CHIRP_LEN, 512)
    chirp(r, s + 1100, 600, amplitudes=(STRONG, NORMAL))
    r.write(s + 1300, CHIRP_LEN, 1024)
    chirp(r, s + 1700, 1024)
    s += 1700 + 1024

    # 1024 to 512 and back with the gap of L + 18
    r.write(s - 600, CHIRP_LEN, 512)
    s += 1024 + 18 + 30
    chirp(r, s, 512, amplitudes=(STRONG, NORMAL))
    r.write(s + 100, CHIRP_LEN, 1024)
    s += 512 + 512 + 18 + 30
    chirp(r, s, 1024, amplitudes=(NORMAL, STRONG))
    s += 1024 + 1024 + 50

    # odd lengths and the clamp at both ends
    r.write(s - 500, CHIRP_LEN, 77)
    chirp(r, s + 10, 77)
    chirp(r, s + 10 + 77, 77, amplitudes=(STRONG, NORMAL))
    r.write(s + 200, CHIRP_LEN, 10)
    chirp(r, s + 300, 64)
    chirp(r, s + 364, 64)
    r.write(s + 500, CHIRP_LEN, 0x7FF)
    chirp(r, s + 600, 1024, amplitudes=(NORMAL, STRONG))
    s += 600 + 1024

    # L 512 to 256 with chirps 400 apart; the first chirp clips and is dropped whole, so its decision
    # must not reach the second
    r.write(s - 500, CHIRP_LEN, 512)
    s += 1024 + 50
    chirp(r, s, 400, amplitudes=(STRONG, STRONG))
    r.write(s + 100, CHIRP_LEN, 256)
    chirp(r, s + 400, 256)
    chirp(r, s + 700, 256, amplitudes=(NORMAL, STRONG))
    tail = drained(s + 700, 256, 256)
    read_status(r, tail)
    return finish(r)


@run
def clipping():
    """Clipped HG in the crossfade window and beyond L, a late chirp start, the clip threshold, forced
    paths, crossfade settings, a strong burst that the power-doubling check must discard, and path hold
    from a core reset, after each kind of decision and left for the other modes."""
    r = Run("clipping", 16000, seed=61)
    t = r.power_up([(CHIRP_LEN, 256)])
    s = t + FIRST_CHIRP_LAG

    # HG to LG with HG clipping from the first sample, inside the crossfade window
    chirp(r, s, 300)
    chirp(r, s + 300, 300)
    clip_hg(r, 0, range(s + 300, s + 340, 3))
    clip_hg(r, 1, [s + 300])
    clip_hg(r, 1, range(s + 330, s + 360))
    # back to HG, with clipping beyond L and in the crossfade window
    chirp(r, s + 600, 300)
    clip_hg(r, 0, [s + 600 + 270, s + 600 + 299])
    clip_hg(r, 1, [s + 600 + 256, s + 600 + 257])
    read_status(r, s + 600 + 256 + 120)
    # a late chirp start: valid samples run on 150 cycles past L, some clipped
    chirp(r, s + 900, 256 + 150)
    clip_hg(r, 0, range(s + 900 + 256, s + 900 + 400, 7))
    chirp(r, s + 1306, 256)
    s += 1306 + 300

    # clip threshold
    r.write(s - 200, CLIP_THRESHOLD, 5)
    chirp(r, s, 256)
    clip_hg(r, 0, range(s + 3, s + 9))
    clip_hg(r, 1, [s + 20, s + 40, s + 200])
    chirp(r, s + 300, 256)
    clip_hg(r, 0, [s + 300, s + 320, s + 363])
    clip_hg(r, 1, range(s + 300, s + 312, 2))
    read_status(r, s + 300 + 256 + 120)
    s += 700

    # crossfade widths: 1, 8, 64 (the value 7 is used as 6) and off, across path changes
    steps = ((0x8, 2, 1), (0xB, 1, 2), (0xF, 2, 1), (0x3, 1, 2), (0xC, 0, 0))
    for k, (xfade, mode0, mode1) in enumerate(steps):
        r.write(s - 150, XFADE, xfade)
        r.write(r.ring_free, CTRL, 0x0003 | (mode0 << 2) | (mode1 << 4))
        chirp(r, s, 256, amplitudes=(NORMAL, STRONG if k % 2 else NORMAL))
        clip_hg(r, 0, [s + 2, s + 100])
        s += 400

    # a strong burst: the window power jumps far beyond twice within a chirp
    r.write(s - 150, CTRL, 0x0003)
    r.write(r.ring_free, CLIP_THRESHOLD, 0)
    for k in range(4):
        base = s + 256 * k
        r.stim.chirp_marker(base)
        for channel in range(2):
            r.stim.tones(channel, base, 128, random_tones(r.rng, 2, 60), **MISMATCH[channel])
            r.stim.tones(channel, base + 128, 128, random_tones(r.rng, 2, 1800 if k % 2 else 900),
                         **MISMATCH[channel])
    s += 1024 + 300
    read_status(r, s - 200)

    # HG never valid in a stretch: nothing goes out, nothing adapts
    chirp(r, s, 256)
    r.stim.pins[0]["hg_v"][s + 50:s + 90] = 0
    r.stim.pins[1]["lg_v"][s + 100:s + 140] = 0
    r.stim.pins[1]["lg_o"][s + 180:s + 184] = 1
    tail = drained(s, 256, 256)
    read_status(r, tail)
    read_substitutions(r, tail)

    # path hold from reset: ch0 decides LG, then a core reset with ch0 set to hold
    s = r.ring_free + 150
    r.write(s - 150, CLIP_THRESHOLD, 3)
    chirp(r, s, 256)
    clip_hg(r, 0, range(s + 10, s + 70, 10))
    r.write(s + 20, CTRL, 0x0003 | (3 << 2) | (2 << 4))
    read_status(r, s + 256 + 100)
    first, running, release_ps = r.reset(drained(s, 256, 256), core=True, ring=False, offset_ps=7100)
    r.poll_ready(running + 120)
    r.read(r.ring_free, ID)

    # path modes and HG clips of both channels, chirp by chirp
    plan = [
        (3, 2, 8, 0),       # ch0 holds HG from reset over the threshold, ch1 forced LG
        (3, 3, 5, 0),       # ch0 holds HG, ch1 holds LG after a forced decision
        (0, 3, 4, 2),       # ch0 automatic to LG, ch1 holds LG under the threshold
        (3, 1, 0, 7),       # ch0 holds LG after an automatic decision, ch1 forced HG
        (1, 3, 0, 9),       # ch0 forced HG, ch1 holds HG after a forced decision
        (3, 0, 6, 5),       # ch0 holds HG after a forced decision, ch1 automatic to LG
        (2, 3, 0, 0),       # ch0 forced LG, ch1 holds LG after an automatic decision
        (0, 0, 0, 0),       # both automatic to HG
        (3, 1, 7, 0),       # ch0 holds HG after an automatic decision, ch1 forced HG
    ]
    s = max(r.ring_free + 20, running + FIRST_CHIRP_LAG)
    for k, (mode0, mode1, clips0, clips1) in enumerate(plan):
        base = s + 300 * k
        chirp(r, base, 256)
        clip_hg(r, 0, range(base + 3, base + 3 + 20 * clips0, 20))
        clip_hg(r, 1, range(base + 7, base + 7 + 20 * clips1, 20))
        r.stim.pins[k % 2]["lg_o"][base + 100:base + 102] = 1
        if k + 1 < len(plan):
            next0, next1 = plan[k + 1][:2]
            r.write(base + 20, CTRL, 0x0003 | (next0 << 2) | (next1 << 4))
        read_status(r, base + 256 + 100)
    read_substitutions(r, r.ring_free)
    return finish(r)


@run
def taps():
    """Alternating profiles with updates in flight at each swap, taps read back after every write-back,
    ring access to the active and the prefetched set in mid-chirp, a first write to one slot of an
    unsaved profile, and a sequence change after a prefetch."""
    r = Run("taps", 24000, seed=71)
    t = r.power_up([(CHIRP_LEN, 1024), (SEQ_LEN, 1), (PROFILE_SEQ0, 0x10), (MU_SHIFT, 3)])
    s = t + FIRST_CHIRP_LAG

    # profiles 0 and 1 alternate on back-to-back chirps; after each swap the drained profile is saved
    # and prefetched again for the next chirp, where the ring reads it
    for k in range(6):
        base = s + 1024 * k
        chirp(r, base, 1024, amplitudes=(NORMAL, NORMAL - 200), sweep=1e-6 * k)
        if k >= 1:
            at = base + 150
            for slot in (D_REF, D_REF + 1):
                r.tap_command(at, 0, (k + 1) % 2, slot, TAP_READ)
            r.tap_command(r.ring_free, 1, (k + 1) % 2, D_REF, TAP_READ)
    s += 1024 * 6

    # stop adapting ch1, write its active tap in mid-chirp and read it back; the output for the
    # samples around the write depends on the cycle the command lands, so it is not compared
    r.write(s - 300, CTRL, 0x0001)
    chirp(r, s, 1024, amplitudes=(NORMAL, STRONG))
    issued = r.tap_command(s + 200, 1, 0, D_REF, TAP_WRITE, real=15000, imag=1200)
    r.no_check(1, issued + 1024 + LATENCY_EXTRA - 10, issued + 1024 + LATENCY_EXTRA + 130)
    r.tap_command(r.ring_free, 1, 0, D_REF, TAP_READ)
    # write ch0's prefetched set (profile 1, for the next chirp) and read it back
    r.tap_command(r.ring_free, 0, 1, D_REF + 1, TAP_WRITE, real=-900, imag=700)
    r.tap_command(r.ring_free, 0, 1, D_REF + 1, TAP_READ)
    # first write to one slot of profile 5, never saved: the other slots take the default set
    r.tap_command(r.ring_free, 0, 5, 2, TAP_WRITE, real=1000, imag=-2000)
    for slot in (2, D_REF, 9, 15):
        r.tap_command(r.ring_free, 0, 5, slot, TAP_READ)
    # sequence change in the next chirp, after its prefetch: the chirp after it keeps the profile fixed
    # then, and the new sequence (5, 2) runs from the next prefetch on
    r.write(r.ring_free, PROFILE_SEQ0, 0x25)
    r.write(r.ring_free, CTRL, 0x0003)
    for k in range(1, 6):
        chirp(r, s + 1024 * k, 1024, amplitudes=(NORMAL, NORMAL - 300))
    tail = drained(s + 1024 * 5, 1024, 1024)
    for profile in (0, 1, 2, 5):
        for channel in range(2):
            r.tap_command(tail, channel, profile, 2, TAP_READ)
            r.tap_command(tail, channel, profile, D_REF, TAP_READ)
    # TAP_CMD twice in a row: the second is busy; an unknown command is refused
    r.write(r.ring_free, TAP_ADDR, 0x0013)
    r.write(r.ring_free, TAP_CMD, TAP_READ, gap=False)
    r.write(r.ring_free, TAP_CMD, TAP_READ)
    r.poll(r.ring_free + 100, TAP_STATUS, 1, 0, action=lambda m: m.refresh_status())
    r.write(r.ring_free, TAP_CMD, 3)
    r.read(r.ring_free + 100, TAP_STATUS, refresh=True)
    return finish(r)


@run
def short_chirps():
    """The shortest chirps at the closest spacing, with three profiles in turn, and chirps closer than
    L so that several decisions wait in the queue."""
    r = Run("short_chirps", 9000, seed=81)
    t = r.power_up([(CHIRP_LEN, 64), (SEQ_LEN, 2), (PROFILE_SEQ0, 0x210)])
    s = t + FIRST_CHIRP_LAG
    for k in range(24):
        chirp(r, s + 64 * k, 64, amplitudes=(STRONG if k % 5 in (1, 2) else NORMAL,
                                             STRONG if k % 7 == 3 else NORMAL), count=2)
    s += 64 * 24
    tail = drained(s - 64, 64, 64)
    for channel in range(2):
        for profile in (0, 1, 2):
            r.tap_command(tail, channel, profile, D_REF, TAP_READ)

    # L 256 with chirps 64 to 100 apart: each decision window is cut by the next start
    s = r.ring_free + 300
    r.write(s - 250, CHIRP_LEN, 256)
    offsets = [0, 64, 150, 214, 300, 400, 464, 528, 620]
    for k, offset in enumerate(offsets):
        length = (offsets[k + 1] - offset) if k + 1 < len(offsets) else 256
        chirp(r, s + offset, length, amplitudes=(STRONG if k in (1, 4) else NORMAL,
                                                 STRONG if k in (2, 3, 7) else NORMAL))
    s += 620 + 256 + 300

    # L 1024 with starts 500 apart: two decisions pending
    r.write(s - 250, CHIRP_LEN, 1024)
    for k in range(4):
        chirp(r, s + 500 * k, 500, amplitudes=(STRONG if k == 1 else NORMAL, STRONG if k == 2 else NORMAL))
    tail = drained(s + 1500, 500, 1024)
    read_status(r, tail)
    return finish(r)


def arrival_cycle(r, start):
    """Core cycle in which the data word of a frame that starts at a cycle reaches the node."""
    return cycle_at(r.data_arrival_ps(start))


def command_start(r, cycle, residue, frames=3):
    """The first cycle from which a tap command, sent after a number of frames, has its TAP_CMD data
    word arrive in a cycle of a given residue modulo TAPS."""
    start = max(cycle, r.ring_free)
    while arrival_cycle(r, start + frames * FRAME_CYCLES) % TAPS != residue:
        start += 1
    return start


def quiet_phase(r, channel, start, length, running, amplitude=900):
    """LG of constant magnitude and random phase, zero at the pin cycles whose sample the NLMS update
    would take as its regressor entry, so every update adds exactly zero. HG is random and in range."""
    n = np.arange(start, start + length)
    rng = r.rng
    lg = amplitude * np.exp(2j * np.pi * rng.uniform(0, 1, length))
    lg[(n - (running - 1)) % TAPS == 0] = 0
    hg = rng.integers(-1500, 1500, length) + 1j * rng.integers(-1500, 1500, length)
    r.stim.place(channel, start, hg, lg)


@run
def saturation():
    """Taps driven beyond +32 and -32 in both components on both channels, then ring writes to a tap of
    the active set at every phase of the round robin while every update adds zero, so that one write
    meets an update on the same tap in the same cycle whichever cycle the command lands in."""
    r = Run("saturation", 30000, seed=91)
    length = 512
    t = r.power_up([(CHIRP_LEN, length), (MU_SHIFT, 0), (POWER_FLOOR, 64), (XFADE, 0),
                    (CTRL, 0x0003 | (2 << 2) | (2 << 4)), (SEQ_LEN, 1), (PROFILE_SEQ0, 0x20)])
    s = t + FIRST_CHIRP_LAG

    # white LG with HG at 64 times it and 45 degrees off, so each component of the tap wants about 45
    for k in range(2):
        base = s + length * k
        r.stim.chirp_marker(base)
        for channel in range(2):
            weight = 45.0 * (1 + 1j) * (1 if (k + channel) % 2 == 0 else -1)
            lg = r.rng.integers(-20, 21, length) + 1j * r.rng.integers(-20, 21, length)
            r.stim.place(channel, base, weight * lg, lg)
        if k == 0:
            # profile 1 from the third chirp on, with a unit default tap
            r.write(base + 100, NOMINAL_GAIN_I, 1024)
            r.write(r.ring_free, SEQ_LEN, 0)
            r.write(r.ring_free, PROFILE_SEQ0, 0x0001)
        # the drained profile is read back from the store while the next one adapts
        for channel in range(2):
            r.tap_command(base + length + 100, channel, 2 * k, D_REF, TAP_READ)
    s += 2 * length

    # ring writes meeting updates; the output around each landing is not compared
    cursor = s + 40
    slot = 2
    for residue in range(2 * TAPS):
        channel = residue // TAPS
        # keep each command clear of the chirp starts, where the store is busy with the prefetch check
        while True:
            cursor = command_start(r, cursor, residue % TAPS)
            offset = (cursor + 3 * FRAME_CYCLES - s) % length
            if 30 < offset < length - 120:
                break
            cursor += 20
        real, imag = (int(v) for v in r.rng.integers(-1024, 1024, 2))
        issued = r.tap_command(cursor, channel, 1, slot, TAP_WRITE, real=real, imag=imag, check_status=False)
        r.no_check(channel, issued + length + LATENCY_EXTRA - 10, issued + length + LATENCY_EXTRA + 100)
        r.tap_command(r.ring_free, channel, 1, slot, TAP_READ)
        cursor = r.ring_free
    chirps = (r.ring_free - s) // length + 2
    for k in range(chirps):
        r.stim.chirp_marker(s + length * k)
        for channel in range(2):
            quiet_phase(r, channel, s + length * k, length, t)
    tail = drained(s + length * (chirps - 1), length, length)
    for channel in range(2):
        for profile in (0, 2):
            r.tap_command(tail, channel, profile, D_REF, TAP_READ)
        r.tap_command(r.ring_free, channel, 1, slot, TAP_READ)
    return finish(r)


@run
def profiles():
    """All sixteen sequence entries with repeats, so that a write-back is not followed by a prefetch, both
    channels adapting with channel 1's write-backs read back, and a sequence, clip threshold and default
    gain changed just after a chirp start, which must wait for the next chirp start."""
    r = Run("profiles", 20000, seed=101)
    length = 256
    sequence = [0, 1, 1, 2, 3, 3, 3, 4, 8, 9, 9, 10, 11, 12, 12, 13]
    words = [sum(sequence[4 * n + j] << (4 * j) for j in range(4)) for n in range(4)]
    t = r.power_up([(CHIRP_LEN, length), (MU_SHIFT, 3), (CLIP_THRESHOLD, 5), (SEQ_LEN, 15),
                    (CTRL, 0x0003 | (2 << 2))] + [(PROFILE_SEQ[n], words[n]) for n in range(4)])
    for address in [SEQ_LEN] + PROFILE_SEQ:
        r.read(r.ring_free, address)
    s = t + FIRST_CHIRP_LAG
    chirps = 32
    # entry 4 becomes 5 in the fourth chirp, which shows from the second pass on
    changed = list(sequence)
    changed[4] = 5
    used = [(sequence if k < 16 else changed)[k % 16] for k in range(chirps)]

    def write_now(cycle, address, value):
        if r.ring_free > cycle:
            raise ValueError(f"profiles: ring busy at {cycle}")
        r.write(cycle, address, value, deadline=cycle + 1)

    # Each change below reaches the core after the chirp start whatever the crossing takes, so it waits
    # for the next start. With the crossing as built it lands before the prefetch of the next profile,
    # which follows the first write-back of profile 1, and before the decision window closes.
    for k in range(chirps):
        base = s + length * k
        chirp(r, base, length, amplitudes=(NORMAL, STRONG if k % 4 == 2 else NORMAL))
        if k == 3:
            write_now(base + 1, PROFILE_SEQ[1], sum(changed[4 + j] << (4 * j) for j in range(4)))
            r.read(r.ring_free, PROFILE_SEQ[1])
        elif k == 7:
            # three clips on channel 1 against a threshold of 5, lowered to 1 after the start
            clip_hg(r, 1, [base + 10, base + 60, base + 200])
            write_now(base + 1, CLIP_THRESHOLD, 1)
        elif k == 9:
            write_now(base + 1, NOMINAL_GAIN_I, 12000)
            r.tap_command(r.ring_free, 0, 15, D_REF, TAP_READ)
        elif k == 12:
            read_status(r, base + 1)
        elif k + 1 not in (3, 7, 9, 12) and r.ring_free <= base + 60:
            # a profile of channel 1 that is not active in this chirp
            others = [p for p in used[max(0, k - 4):k] if p != used[k]]
            if others:
                r.tap_command(base + 60, 1, others[-1], D_REF if k % 2 else (k % TAPS), TAP_READ)
    tail = drained(s + length * (chirps - 1), length, length)
    read_status(r, tail)
    for channel in range(2):
        for profile in sorted(set(used)):
            r.tap_command(r.ring_free, channel, profile, D_REF, TAP_READ)
    return finish(r)


@run
def multipliers():
    """Random taps written over the ring into four profiles, each pair bit for bit complementary, and
    full-scale random LG sent out on LG with adaptation off, so every FIR multiplier sees every Booth digit
    of the sample against both values of every tap bit."""
    r = Run("multipliers", 40000, seed=111)
    length = 256
    t = r.power_up([(CHIRP_LEN, length), (CTRL, 2 << 2), (CLIP_THRESHOLD, 0), (SEQ_LEN, 3),
                    (PROFILE_SEQ0, 0x4321)])
    cursor = t + 20
    for channel in range(2):
        for pair in range(2):
            exponents = r.rng.permutation(np.arange(7, 7 + TAPS))
            taps = [(int(r.rng.integers(-(1 << e), 1 << e)), int(r.rng.integers(-(1 << e), 1 << e)))
                    for e in exponents]
            for complement in range(2):
                profile = 1 + 2 * pair + complement
                for slot, (real, imag) in enumerate(taps):
                    if complement:
                        real, imag = ~real, ~imag
                    r.tap_command(cursor, channel, profile, slot, TAP_WRITE, real=real, imag=imag,
                                  check_status=False)
                    cursor = r.ring_free
    for profile in range(1, 5):
        r.tap_command(cursor, 1, profile, 3, TAP_READ)
        cursor = r.ring_free

    # channel 1 is automatic and goes to LG on clips at the start of every chirp
    s = cursor + 100
    chirps = 8
    for k in range(chirps):
        base = s + length * k
        r.stim.chirp_marker(base)
        for channel in range(2):
            lg = r.rng.integers(-2048, 2048, length) + 1j * r.rng.integers(-2048, 2048, length)
            hg = r.rng.integers(-2048, 2048, length) + 1j * r.rng.integers(-2048, 2048, length)
            r.stim.place(channel, base, hg, lg)
        clip_hg(r, 1, range(base, base + 3))
    tail = drained(s + length * (chirps - 1), length, length)
    read_status(r, tail)
    read_substitutions(r, tail)
    return finish(r)


@run
def resets_alone():
    """The ring domain runs from its start state until the ring reset alone, while the core, reset only at
    power-on, may take whatever the ring sends; the core reset alone then leaves both domains defined.
    Then each reset alone again in mid-traffic."""
    r = Run("resets_alone", 20000, seed=121)
    r.ring_pulse = False
    r.reset(2, core=False, ring=True)
    r.wait_edges(r.ring_free, core=False, ring=True, edges=2)
    for address in (ID, CTRL, CHIRP_LEN, SEQ_LEN):
        r.read(r.ring_free, address)
    for address, value in ((CHIRP_LEN, 256), (SEQ_LEN, 1), (PROFILE_SEQ0, 0x10), (CLIP_THRESHOLD, 1)):
        r.write(r.ring_free, address, value)
    first, running, release_ps = r.reset(r.ring_free + 20, core=True, ring=False, offset_ps=7700)
    r.poll_ready(running + 120)
    read_status(r, r.ring_free)
    s = max(r.ring_free + 20, running + FIRST_CHIRP_LAG)
    for k in range(6):
        chirp(r, s + 256 * k, 256, amplitudes=(STRONG if k == 2 else NORMAL, STRONG if k == 4 else NORMAL))
    # each read is of the profile that the chirp has just drained
    r.tap_command(s + 256 * 3 + 20, 0, 0, D_REF, TAP_READ)
    r.tap_command(max(r.ring_free, s + 256 * 4 + 20), 1, 1, D_REF, TAP_READ)

    # ring reset in the fifth chirp; the core keeps its configuration
    at = max(r.ring_free, s + 256 * 4 + 60)
    r.reset(at, core=False, ring=True, offset_ps=8900)
    r.wait_edges(r.ring_free, core=False, ring=True, edges=2)
    r.read(r.ring_free, CHIRP_LEN)
    r.poll_ready(r.ring_free + 40)
    tail = drained(s + 256 * 5, 256, 256)
    read_status(r, tail)

    # core reset in mid-chirp with the reset values in the register file
    s = r.ring_free + 100
    chirp(r, s, 512)
    first, running, release_ps = r.reset(s + 300, core=True, ring=False, offset_ps=6900)
    r.poll_ready(running + 120)
    again = max(r.ring_free + 20, running + FIRST_CHIRP_LAG)
    chirp(r, again, 1024, amplitudes=(NORMAL, STRONG))
    read_status(r, drained(again, 1024, 1024))
    return finish(r)


def main():
    parser = argparse.ArgumentParser(description="Writes the case files of the testbench's runs.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    Model = load_model()
    names = args.runs or list(RUNS)
    for name in names:
        r = RUNS[name]()
        r.check_quiet()
        r.simulate(Model)
        r.write_files()
        print(r.summary())
        for note in r.notes:
            print("  note:", note)


if __name__ == "__main__":
    main()
