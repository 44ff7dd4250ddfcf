#!/usr/bin/env python3
import copy
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import mrx_model as model
from mrx_model import MASK32

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FIRST_LINE = "// Made by model/gen_cases.py. Remake with: python3 model/gen_cases.py"

ITERATIONS = 12                 # CORDIC iterations of mrx_core
SMP_PERIOD_NS = 8.51
HOST_PERIOD_NS = 20.0
CASE_MAGIC = 0x4D525443
POINT_WORDS = 48
POINT_RECORD = 32

# Schedule options, as the testbench reads them
OPTION_PREDICT = 1 << 16
OPTION_HOLD = 1 << 17
OPTION_STARTED = 1 << 18
OPTION_ALT_WORDS = 1 << 19

VARIANT_OTHER = 1
VARIANT_HELD = 2
VARIANT_AFTER_HELD = 3

SOURCE_VALUE = 0
SOURCE_DROPPED = 1
SOURCE_HELD = 2

COMMAND_SEND = 0x01
COMMAND_WAIT_HOST = 0x02
COMMAND_WAIT_SMP = 0x03
COMMAND_WAIT_STROBE = 0x04
COMMAND_WAIT_RECORD = 0x05
COMMAND_READY = 0x06
COMMAND_SMP_RESET = 0x07
COMMAND_HOST_RESET = 0x08
COMMAND_SYNC = 0x09
COMMAND_WAIT_REPLY = 0x0A
COMMAND_WAIT_WORD = 0x0B
COMMAND_ACK_PULSE = 0x0D
COMMAND_WAIT_IDLE = 0x0E
COMMAND_STOPPED = 0x0F
COMMAND_SCAN_MODE = 0x10
COMMAND_RESET_PULSE = 0x11
COMMAND_END = 0xFF

SEND_NO_WAIT = 1 << 23

UNITY_GAIN = 1 << 30
NO_LOCK_LOSS = (1, 0)

# Test signal: x(t) = dc + (amplitude * SINE[phase(t) >> 22]) >> 14, saturated to 14 bits
SINE = [math.floor(16384 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(1024)]


def sample(generator, t):
    dc, amplitude, phase, step = generator
    index = ((phase + step * t) & MASK32) >> 22
    value = dc + ((amplitude * SINE[index]) >> 14)
    return max(-8192, min(8191, value))


def turns(fraction):
    """A phase in 32-bit units, on the sine table's grid."""
    return (round(fraction * 1024) % 1024) << 22


def tone_generators(settings, amplitudes, phases, dc=(0, 0, 0, 0)):
    steps = [settings.f, settings.f, settings.step, settings.step]
    return [(dc[channel], amplitudes[channel], phases[channel] & MASK32, steps[channel]) for channel in range(4)]


def dc_generators(values):
    return [(value, 0, 0, 0) for value in values]


class Explicit:
    """Dwell samples given one by one for each channel, zero outside the dwell."""

    def __init__(self, channels):
        self.channels = [list(samples) for samples in channels]


def point_samples(generators, dwell):
    if isinstance(generators, Explicit):
        for samples in generators.channels:
            if len(samples) != dwell:
                raise ValueError(f"{len(samples)} explicit samples for a dwell of {dwell}")
        return generators.channels
    return [[sample(generators[channel], t) for t in range(dwell)] for channel in range(4)]


class Point:
    def __init__(self, key, settings, generators, options, acks, lock):
        self.key = key                       # (segment, sweep, index)
        self.settings = settings
        self.generators = generators
        self.options = options
        self.acks = acks
        self.lock = lock
        self.record = None
        self.alt_words = None
        self.samples_address = 0

    def words(self):
        segment, sweep, index = self.key
        settings = self.settings
        words = [0] * POINT_WORDS
        words[0] = segment << 24 | sweep
        words[1] = index | self.options
        words[2] = settings.f
        words[3] = settings.lo
        words[4] = settings.n
        words[5] = settings.m
        words[6] = settings.settle
        words[7] = settings.dwell
        words[8] = self.acks[0]
        words[9] = self.acks[1]
        words[10] = self.lock[0] & MASK32
        words[11] = self.lock[1] & MASK32
        if not isinstance(self.generators, Explicit):
            for channel, (dc, amplitude, phase, step) in enumerate(self.generators):
                words[12 + channel] = dc & MASK32
                words[16 + channel] = amplitude
                words[20 + channel] = phase
                words[24 + channel] = step
        if self.alt_words:
            words[28], words[29] = self.alt_words
        words[30] = self.samples_address
        words[POINT_RECORD:POINT_RECORD + 11] = self.record
        return words


class Case:
    def __init__(self, name, figure=False):
        self.name = name
        self.figure = figure
        self.commands = []
        self.points = []
        self.variants = []
        self.replies = []
        self.reads = []
        self.segment = 0
        self.receiver = model.Receiver(iterations=ITERATIONS)
        self.step_count = 0
        self.pending_acks = []
        self.estimate_ns = 2000.0

    # BENCH COMMANDS

    def command(self, operation, argument=0, data=()):
        if not 0 <= argument < 1 << 24:
            raise ValueError(f"command argument {argument} out of range")
        self.commands.append(operation << 24 | argument)
        self.commands.extend(word & MASK32 for word in data)

    def wait_host(self, cycles):
        self.command(COMMAND_WAIT_HOST, cycles)
        self.estimate_ns += cycles * HOST_PERIOD_NS

    def wait_smp(self, cycles):
        self.command(COMMAND_WAIT_SMP, cycles)
        self.estimate_ns += cycles * SMP_PERIOD_NS

    def wait_strobe(self, position):
        self.command(COMMAND_WAIT_STROBE, position)

    def wait_record(self, position):
        self.command(COMMAND_WAIT_RECORD, position)
        self.estimate_ns += 2000.0

    def wait_word(self, word):
        self.command(COMMAND_WAIT_WORD, word)

    def wait_idle(self, cycles):
        self.command(COMMAND_WAIT_IDLE, cycles)
        self.estimate_ns += cycles * HOST_PERIOD_NS + 1000.0

    def wait_replies(self):
        self.command(COMMAND_WAIT_REPLY, len(self.replies) + len(self.reads))
        self.estimate_ns += 1000.0

    def ready(self, value):
        self.command(COMMAND_READY, int(value))

    def ack_pulse(self):
        self.command(COMMAND_ACK_PULSE)

    def sync(self):
        self.command(COMMAND_SYNC, len(self.points))

    def stopped(self):
        """From here until the next sync, a strobe fails the run."""
        self.command(COMMAND_STOPPED)

    def scan_mode(self, value):
        self.command(COMMAND_SCAN_MODE, int(value))

    # PACKETS

    def send(self, words, wait=True, model_words=True):
        """Send packet words; the model applies them now unless they belong to a sweep."""
        words = [word & MASK32 for word in words]
        self.command(COMMAND_SEND, len(words) | (0 if wait else SEND_NO_WAIT), words)
        self.estimate_ns += len(words) * HOST_PERIOD_NS + 200.0
        if model_words:
            self.collect(self.receiver.feed(words))

    def read(self, register, mask=MASK32, source=SOURCE_VALUE, model_words=True):
        words = model.packet_reg_read(register)
        self.reads.append((mask, source))
        self.send(words, model_words=model_words)
        return words

    def collect(self, replies):
        for reply in replies:
            mask, source = self.reads.pop(0)
            register = (reply[0] >> 11) & 0x1FF
            self.replies.append((register, reply[1], mask, source))

    def expect_reply(self, register, value, mask=MASK32):
        """The reply to a read sent with model_words=False, at a moment that the model does not hold."""
        self.replies.append((register, value & mask, mask, SOURCE_VALUE))

    def write_register(self, register, value, model_words=True):
        words = model.packet_reg_write(register, value)
        self.send(words, model_words=model_words)
        return words

    def load_entry(self, entry, f, lo, n, m, settle, dwell, corrections):
        words = model.packet_plan(entry, f, lo) + model.packet_counts(entry, n, m, settle, dwell)
        for channel, (offset, gain) in enumerate(corrections):
            words += model.packet_corr(channel, entry, offset, gain)
        self.send(words)

    def start(self, continuous=False):
        self.write_register(model.REGISTER_CONTROL, model.CONTROL_RUN | (model.CONTROL_CONTINUOUS if continuous else 0))

    # RESETS

    def smp_reset(self, host_cycles=20):
        """Pulse rst_smp_n. The next command runs in the first host cycle after release."""
        self.command(COMMAND_SMP_RESET, 0)
        self.wait_host(host_cycles)
        self.command(COMMAND_SMP_RESET, 1)
        self.segment += 1
        self.receiver.reset()
        self.step_count = 0
        self.pending_acks = []
        self.estimate_ns += 1000.0

    def reset_pulse(self, host, width_ps):
        """A reset pulse that falls between two rising edges of clk_host."""
        self.command(COMMAND_RESET_PULSE, width_ps << 8 | int(host))
        self.wait_host(2)
        if host:
            self.receiver.packet = []
        else:
            self.segment += 1
            self.receiver.reset()
            self.step_count = 0
            self.pending_acks = []

    def host_reset(self, host_cycles=20):
        self.command(COMMAND_HOST_RESET, 0)
        self.wait_host(host_cycles)
        self.command(COMMAND_HOST_RESET, 1)
        self.receiver.packet = []
        self.estimate_ns += 500.0

    # SEQUENCER FLAGS

    def step_flags(self, settings_list, acks, started):
        """STEP_LATE per point from the strobe count, with edges counted from the first advance."""
        if started:
            self.step_count = max(0, self.step_count - len(self.pending_acks))
            self.pending_acks = []
            self.edge = 0
        late = []
        for settings, point_acks in zip(settings_list, acks):
            advance = self.edge
            strobe = advance + 2
            for delay in point_acks:
                if delay:
                    self.pending_acks.append(strobe + delay)
            self.pending_acks.sort()
            if advance in self.pending_acks and self.step_count == 0:
                raise ValueError("an acknowledge on the advance edge with no strobe outstanding is ambiguous")
            while self.pending_acks and self.pending_acks[0] < advance:
                self.pending_acks.pop(0)
                self.step_count = max(0, self.step_count - 1)
            self.step_count += 1
            while self.pending_acks and self.pending_acks[0] <= advance + settings.settle:
                self.pending_acks.pop(0)
                self.step_count = max(0, self.step_count - 1)
            late.append(self.step_count > 0)
            self.edge = advance + settings.settle + settings.dwell
        return late

    # SWEEPS

    def measure(self, receiver, profile, flags, writes):
        settings_list = []
        generators_list = []

        def samples(index, settings):
            settings_list.append(settings)
            generators = profile(receiver.sweeps_started - 1, index, settings)
            generators_list.append(generators)
            return point_samples(generators, settings.dwell)

        records = receiver.sweep(samples, flags=flags, writes=writes)
        return records, settings_list, generators_list

    def sweep(self, profile, started, acks=None, lock=None, events=None, writes=None, alternate=None,
              hold=False, abort_at=None, abort_delay=0, abort_exact=False):
        """Run one sweep in the model and schedule it for the bench.

        profile(sweep, index, settings) gives the four channel generators. acks(index, settings) gives the
        acknowledge delays after the strobe, lock(index, settings) the dwell samples with lo_lock low.
        events[index] are bench commands issued once the point's strobe is seen, and writes[index] the packet
        words that the model applies during that point. alternate holds the other placement of racing
        writes: (writes, points that may differ, points whose plan word is the new one in the first placement).
        An abort is sent abort_delay clk_smp cycles after the strobe of point abort_at. With abort_exact it must
        stop the sweep after that point, otherwise after that point or the next.
        """
        events = dict(events or {})
        writes = dict(writes or {})
        acks = acks or (lambda index, settings: (1, 0))
        lock = lock or (lambda index, settings: NO_LOCK_LOSS)
        snapshot = copy.deepcopy(self.receiver)
        sweep_number = snapshot.next_sweep[0] if snapshot.next_sweep else snapshot.sweeps_started & 0xFFFF

        # An abort stops the sweep after the point in which it is taken, which near a point's end can be the next
        late_abort = writes
        if abort_at is not None:
            stop_words = model.packet_reg_write(model.REGISTER_CONTROL, 0)
            late_abort = dict(writes)
            writes[abort_at] = writes.get(abort_at, []) + stop_words
            if abort_exact:
                late_abort = writes
            else:
                late_abort[abort_at + 1] = late_abort.get(abort_at + 1, []) + stop_words

            def send_abort():
                if abort_delay:
                    self.wait_smp(abort_delay)
                self.write_register(model.REGISTER_CONTROL, 0, model_words=False)

            events.setdefault(abort_at, []).append(send_abort)

        # Settings first, because the flags depend on them
        _, settings_list, _ = self.measure(copy.deepcopy(snapshot), profile, None, late_abort)
        ack_list = [acks(index, settings) for index, settings in enumerate(settings_list)]
        lock_list = [lock(index, settings) for index, settings in enumerate(settings_list)]
        late = self.step_flags(settings_list, ack_list, started)
        flags = {}
        for index, settings in enumerate(settings_list):
            bits = model.STEP_LATE if late[index] else 0
            first, last = lock_list[index]
            if max(first, 0) <= min(last, settings.dwell - 1):
                bits |= model.LOCK_LOST
            flags[index] = bits

        records, settings_list, generators_list = self.measure(self.receiver, profile, flags, writes)
        aborted = []
        if abort_at is not None:
            aborted = records
            records, settings_list, generators_list = self.measure(copy.deepcopy(snapshot), profile, flags,
                                                                   late_abort)
            records = aborted + records[len(aborted):]
        base = len(self.points)
        for index, record in enumerate(records):
            settings = settings_list[index]
            options = 0
            if started and index == 0:
                options |= OPTION_STARTED
                if settings.settle < 2 and (isinstance(generators_list[0], Explicit)
                                            or any(generator[1] for generator in generators_list[0])):
                    raise ValueError(f"{self.name}: a started point at settle {settings.settle} needs DC samples")
            elif settings.settle < 2:
                options |= OPTION_PREDICT
            if isinstance(generators_list[index], Explicit) and settings.settle < 2:
                raise ValueError(f"{self.name}: explicit samples need settle 2 or more")
            if hold:
                options |= OPTION_HOLD
                if settings.settle < 2 or any(delay > settings.settle - 2 for delay in ack_list[index]):
                    raise ValueError(f"{self.name}: hold needs settle 2 or more and acknowledges within it")
            first, last = lock_list[index]
            if first <= last and not options & OPTION_PREDICT and first < 2 - settings.settle:
                raise ValueError(f"{self.name}: lock loss before the strobe can be seen")
            point = Point((self.segment, sweep_number, index), settings, generators_list[index], options,
                          ack_list[index], lock_list[index])
            point.record = record
            self.points.append(point)

        # The point measured when the abort arrives may end the sweep with or without drift correction
        if abort_at is not None:
            late_records, _, _ = self.measure(copy.deepcopy(snapshot), profile, flags, late_abort)
            for index, record in enumerate(aborted):
                if late_records[index] != record:
                    if index != abort_at:
                        raise ValueError(f"{self.name}: the abort changes point {index}")
                    self.variants.append((base + index, VARIANT_OTHER, late_records[index]))

        # Racing writes
        if alternate:
            alt_writes, racing, new_plan_in_base = alternate
            alt_records, alt_settings, _ = self.measure(copy.deepcopy(snapshot), profile, flags, alt_writes)
            for index, record in enumerate(alt_records):
                point = self.points[base + index]
                if record == point.record and alt_settings[index] == point.settings:
                    continue
                if index not in racing:
                    raise ValueError(f"{self.name}: racing writes change point {index}, which is not listed")
                if index in new_plan_in_base:
                    # The bench tells the outcomes apart by the LO words, so variant 1 is the new plan word
                    point.alt_words = (point.settings.f, point.settings.lo)
                    point.options |= OPTION_ALT_WORDS
                    self.variants.append((base + index, VARIANT_OTHER, point.record))
                    point.settings = alt_settings[index]
                    point.record = record
                else:
                    self.variants.append((base + index, VARIANT_OTHER, record))

        # Held advances
        if hold:
            for held_index in range(len(records)):
                trial = copy.deepcopy(snapshot)
                held_flags = dict(flags)
                held_flags[held_index] = flags[held_index] | model.HELD
                held_records, _, _ = self.measure(trial, profile, held_flags, writes)
                self.variants.append((base + held_index, VARIANT_HELD, held_records[held_index]))
                if held_index + 1 < len(records):
                    self.variants.append((base + held_index + 1, VARIANT_AFTER_HELD, held_records[held_index + 1]))

        # Bench commands during the sweep
        for index in sorted(events):
            self.wait_strobe(base + index)
            for action in events[index]:
                action()
        for index in range(len(records)):
            self.estimate_ns += settings_list[index].settle * SMP_PERIOD_NS + settings_list[index].dwell * SMP_PERIOD_NS
        self.collect(self.receiver.replies)
        self.receiver.replies = []

        if abort_at is not None:
            self.wait_idle(150)
            self.sync()
        return base

    # OUTPUT

    def finish(self):
        self.command(COMMAND_END)
        if self.reads:
            raise ValueError(f"{self.name}: {len(self.reads)} reads have no reply in the model")

    def words(self):
        variant_words = []
        for position, variant, record in self.variants:
            variant_words += [position | variant << 16] + record
        reply_words = []
        for register, value, mask, source in self.replies:
            reply_words += [register, value, mask, source]
        directory_size = 16
        command_base = directory_size
        point_base = command_base + len(self.commands)
        variant_base = point_base + len(self.points) * POINT_WORDS
        reply_base = variant_base + len(variant_words)

        # Explicit samples follow the replies, channel after channel
        sample_words = []
        for point in self.points:
            if isinstance(point.generators, Explicit):
                point.samples_address = reply_base + len(reply_words) + len(sample_words)
                for samples in point.generators.channels:
                    sample_words += [value & 0x3FFF for value in samples]
        point_words = []
        for point in self.points:
            point_words += point.words()
        time_limit_us = math.ceil((self.estimate_ns * 2.0 + 100000.0) / 1000.0)
        directory = [CASE_MAGIC, command_base, len(self.commands), point_base, len(self.points), variant_base,
                     len(self.variants), reply_base, len(self.replies), time_limit_us, int(self.figure)]
        directory += [0] * (directory_size - len(directory))
        return directory + self.commands + point_words + variant_words + reply_words + sample_words

    def write(self):
        words = self.words()
        if len(words) > 1 << 17:
            raise ValueError(f"{self.name}: {len(words)} words exceed the bench's case memory")
        text = [FIRST_LINE] + [f"{word & MASK32:08x}" for word in words]
        (CASES / f"{self.name}.hex").write_text("\n".join(text) + "\n")
        return len(words)


# COMMON SETUP

def unity_corrections():
    return [(0, UNITY_GAIN)] * 4


def load_plan(case, entries):
    for entry, (f, lo, n, m, settle, dwell, corrections) in enumerate(entries):
        case.load_entry(entry, f, lo, n, m, settle, dwell, corrections)
    case.write_register(model.REGISTER_LAST_POINT, len(entries) - 1)


def spread(seed, count):
    """Deterministic pseudo-random 32-bit words (xorshift)."""
    state = seed & MASK32 or 1
    words = []
    for _ in range(count):
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        words.append(state)
    return words


def plain_tones(sweep, index, settings):
    phases = [turns(0.11 * index + 0.05 * channel) for channel in range(4)]
    return tone_generators(settings, (6000, 2500, 4000, 7000), phases, dc=(12, -7, 3, 0))


# WORKLOAD

def case_workload():
    case = Case("workload", figure=True)
    ratios = [(3, 2), (1, 1), (5, 7), (31, 29), (2, 3), (17, 16), (7, 5), (1, 31)]
    frequencies = spread(0x2545F491, 32)
    entries = []
    for entry in range(32):
        n, m = ratios[entry % len(ratios)]
        f = 0x0400_0000 + (frequencies[entry] & 0x0FFF_FFFF)
        corrections = [(frequencies[(entry + channel) % 32] & 0x00FF_FFFF, UNITY_GAIN - (channel << 24))
                       for channel in range(4)]
        entries.append((f, frequencies[31 - entry], n, m, 0, 64, corrections))
    load_plan(case, entries)

    def profile(sweep, index, settings):
        if sweep == 0 and index == 0:
            return dc_generators((1500, -2200, 800, -3100))
        drift = turns(0.004 * sweep * (1 + index))
        phases = [turns(0.07 * index + 0.21 * channel) + drift for channel in range(4)]
        return tone_generators(settings, (7000, 3000, 5000, 8000), phases, dc=(40, -25, 0, 11))

    case.start(continuous=True)
    case.sweep(profile, started=True)
    case.sweep(profile, started=False)
    case.sweep(profile, started=False)

    # Last sweep: clear CONTINUOUS well before its last point
    stop = model.CONTROL_RUN

    def stop_after():
        case.write_register(model.REGISTER_CONTROL, stop, model_words=False)

    last = case.sweep(profile, started=False, events={8: [stop_after]},
                      writes={8: model.packet_reg_write(model.REGISTER_CONTROL, stop)})
    case.wait_record(last + 31)
    case.read(model.REGISTER_STATUS, mask=0x0000_FFFF)
    case.read(model.REGISTER_HELD)
    case.wait_replies()
    case.finish()
    return case


# TABLES AND REGISTERS

def case_tables():
    case = Case("tables")

    # Reset values, read-only and unused registers
    for register in range(8):
        case.read(register)
    case.write_register(model.REGISTER_IDENT, 0x1234_5678)
    case.write_register(model.REGISTER_STATUS, 0xFFFF_FFFF)
    case.write_register(model.REGISTER_DISCARDED, 0xFFFF_FFFF)
    case.write_register(7, 0xFFFF_FFFF)
    case.write_register(model.REGISTER_LAST_POINT, 0xFFFF_FE05)
    case.write_register(model.REGISTER_CONTROL, 0xFFFF_FFFC)
    for register in (model.REGISTER_CONTROL, model.REGISTER_LAST_POINT, model.REGISTER_STATUS,
                     model.REGISTER_DISCARDED, model.REGISTER_IDENT, 7):
        case.read(register)

    # Extreme plan values
    gains = [(0x7FFF_FFFF, 0xFFFF_FFFF), (0x8000_0000, 0), (0xFFFF_FFFF, UNITY_GAIN), (0x0012_3456, 0x2000_0000)]
    entries = [
        (0x0000_0000, 0xFFFF_FFFF, 0, 0, 0, 0, unity_corrections()),
        (0xFFFF_FFFF, 0x0000_0000, 31, 1, 1, 63, gains),
        (0x1234_5678, 0x8765_4321, 31, 31, 0, 1, unity_corrections()),
        (0x8000_0000, 0x0000_0001, 1, 31, 5, 100, gains[::-1]),
        (0x3C3C_3C3C, 0xC3C3_C3C3, 17, 23, 2047, 2047, unity_corrections()),
        (0xFFFF_FFFF, 0x5555_5555, 0, 31, 2, 64, unity_corrections()),
        (0x4000_0000, 0xAAAA_AAAA, 3, 2, 3, 130, gains),
        (0x0000_0001, 0x0F0F_0F0F, 31, 30, 0, 65, unity_corrections()),
        (0xFFFF_FFFF, 0xF0F0_F0F0, 31, 0, 1, 64, unity_corrections()),
    ]
    load_plan(case, entries)
    case.read(model.REGISTER_LAST_POINT)

    def profile(sweep, index, settings):
        if index == 0:
            return dc_generators((8191, -8192, 4000, -1))
        phases = [turns(0.3 * index + 0.125 * channel) for channel in range(4)]
        return tone_generators(settings, (8191, 8191, 6000, 3000), phases)

    def reads_while_running():
        case.read(model.REGISTER_CONTROL, model_words=False)
        case.read(model.REGISTER_STATUS, mask=0x0000_FFFF, model_words=False)

    def control(value):
        return lambda: case.write_register(model.REGISTER_CONTROL, value, model_words=False)

    # A LAST_POINT write during a sweep waits for the next start
    case.start()
    read_words = model.packet_reg_read(model.REGISTER_CONTROL) + model.packet_reg_read(model.REGISTER_STATUS)
    shorten_words = model.packet_reg_write(model.REGISTER_LAST_POINT, 2)
    base = case.sweep(profile, started=True,
                      events={3: [reads_while_running],
                              5: [lambda: case.write_register(model.REGISTER_LAST_POINT, 2, model_words=False)]},
                      writes={3: read_words, 5: shorten_words})
    case.wait_record(base + len(entries) - 1)
    case.wait_idle(40)
    case.read(model.REGISTER_CONTROL)
    case.read(model.REGISTER_STATUS, mask=0x0000_FFFF)

    # CONTINUOUS set during one sweep and cleared during the next
    run = model.CONTROL_RUN
    both = model.CONTROL_RUN | model.CONTROL_CONTINUOUS
    case.start()
    case.sweep(profile, started=True, events={0: [control(both)]},
               writes={0: model.packet_reg_write(model.REGISTER_CONTROL, both)})
    base = case.sweep(profile, started=False, events={0: [control(run)]},
                      writes={0: model.packet_reg_write(model.REGISTER_CONTROL, run)})
    case.wait_record(base + 2)

    # A sweep of one point is both first and last
    case.write_register(model.REGISTER_LAST_POINT, 0)
    case.start()
    base = case.sweep(profile, started=True)
    case.wait_record(base)
    case.wait_idle(40)
    case.read(model.REGISTER_CONTROL)
    case.wait_replies()
    case.finish()
    return case


# CORDIC THROUGH THE ADC

def case_cordic():
    case = Case("cordic")
    quarter = 0x4000_0000
    entries = []
    for entry in range(4):
        entries.append((quarter, 0x1111_1111 * entry, 1, 1, 4, 64, unity_corrections()))
    for entry in range(4, 6):
        entries.append((quarter, 0x1111_1111 * entry, 1, 1, 4, 2047, unity_corrections()))
    entries.append((0, 0x7777_7777, 1, 1, 4, 2047, unity_corrections()))
    entries.append((0, 0x8888_8888, 1, 1, 4, 64, unity_corrections()))
    entries.append((quarter, 0x9999_9999, 1, 1, 4, 64, unity_corrections()))
    entries.append((quarter, 0xAAAA_AAAA, 7, 7, 4, 64, [(0, 0xFFFF_FFFF)] * 4))
    load_plan(case, entries)

    # Sixteen directions at full scale, the axes and diagonals again at full dwell
    def profile(sweep, index, settings):
        if index < 4:
            return tone_generators(settings, (8191,) * 4, [turns((4 * index + channel) / 16) for channel in range(4)])
        if index < 6:
            return tone_generators(settings, (8191,) * 4,
                                   [turns((4 * (index - 4) + channel) / 8) for channel in range(4)])
        if index == 6:
            return dc_generators((8191, -8192, 0, -1))
        if index == 7:
            return dc_generators((1, 8191, -8192, 2))
        if index == 8:
            return tone_generators(settings, (1, 2, 3, 0), [turns(channel / 4 + 1 / 16) for channel in range(4)],
                                   dc=(0, 0, 0, 1))
        return tone_generators(settings, (8191,) * 4, [turns(channel / 4 + 1 / 8) for channel in range(4)])

    case.start()
    base = case.sweep(profile, started=True)
    case.wait_record(base + len(entries) - 1)

    # Every normalizing shift from 0 to 39, in both signs, with gains over the whole range
    layouts = [(0, 2047, (0, 1, 2, 3)), (0, 256, (4, 5, 6, 7)), (0, 64, (8, 9, 10, 11)), (0, 64, (12, 13, 14, 15)),
               (0, 64, (16, 17, 18, 19)), (0, 64, (20, 21, 22, 23)), (1 << 15, 64, (24, 25, 26, 27)),
               (1 << 15, 64, (28, 29, 30, 31)), (1 << 15, 64, (32, 33, 34, 35)), (1 << 15, 64, (36, 37, 38, 39))]
    gains = spread(0x6A09E667, 4 * len(layouts))
    for entry, (f, dwell, shifts) in enumerate(layouts):
        corrections = [(0, gains[4 * entry + channel]) for channel in range(4)]
        case.load_entry(entry, f, 0x2468_0000 + entry, 1, 1, 4, dwell, corrections)
    case.write_register(model.REGISTER_LAST_POINT, len(layouts) - 1)

    def shifts_profile(sweep, index, settings):
        f, dwell, shifts = layouts[index]
        return Explicit(shift_samples(shift, f, dwell, negative=channel % 2) for channel, shift in enumerate(shifts))

    case.start()
    base = case.sweep(shifts_profile, started=True)
    case.wait_record(base + len(layouts) - 1)
    case.finish()
    return case


def shift_samples(shift, f, dwell, negative):
    """Dwell samples whose larger sum has exactly the given count of redundant sign bits."""
    samples = [0] * dwell
    if shift == 39:
        pass
    elif f == 0:
        # I is 32766 times the sum of the samples and Q is zero
        total = max(1, round(1.5 * 2 ** (38 - shift) / 32766))
        share, rest = divmod(total, dwell)
        samples = [share + (1 if t < rest else 0) for t in range(dwell)]
    elif shift <= 24:
        samples[0] = round(1.5 * 2 ** (38 - shift) / 32766)
    else:
        # With a step of 2^15 the first samples see cos16 = 32766 and sin16 = 0, 1, 3, so a pair of opposite
        # samples cancels in I and leaves a small Q
        lag = 2 if shift == 25 else 1
        samples[0] = round(1.5 * 2 ** (38 - shift) / (1 if lag == 1 else 3))
        if shift == 38:
            samples[0] = 2 if negative else 1
        samples[lag] = -samples[0]
    if negative:
        samples = [-value for value in samples]
    if any(not -8192 <= value < 8192 for value in samples):
        raise ValueError(f"shift {shift} needs samples beyond 14 bits")
    i_sums, q_sums = model.mix([samples] * 4, f, 1, 1)
    if min(model.redundant_sign_bits(i_sums[0] & (1 << 40) - 1), model.redundant_sign_bits(q_sums[0] & (1 << 40) - 1)) != shift:
        raise ValueError(f"samples for shift {shift} give sums {i_sums[0]} and {q_sums[0]}")
    return samples


# LO STATUS INPUTS

def case_lo_status():
    case = Case("lo_status")
    entries = [(0x0100_0000 + 0x0010_0000 * entry, entry, 1, 1, 20, 64, unity_corrections()) for entry in range(10)]
    load_plan(case, entries)

    # Every acknowledge 87 cycles after its strobe lands in the next point's settle
    case.start()
    base = case.sweep(plain_tones, started=True, acks=lambda index, settings: (87, 0))
    case.wait_record(base + 9)
    case.wait_idle(20)

    # Timing at the edges of the settle, an unanswered strobe, and lock loss
    settles = [20, 20, 20, 20, 20, 3, 2, 20, 20, 20]
    entries = [(0x0200_0000 + 0x0010_0000 * entry, entry, 1, 1, settles[entry], 64, unity_corrections())
               for entry in range(10)]
    for entry, (f, lo, n, m, settle, dwell, corrections) in enumerate(entries):
        case.send(model.packet_counts(entry, n, m, settle, dwell))
    case.ack_pulse()
    case.wait_host(4)
    acks = {0: (0, 0), 1: (1, 18), 2: (19, 0), 3: (0, 0), 4: (1, 5), 5: (1, 0), 6: (1, 0), 7: (1, 0),
            8: (1, 0), 9: (1, 0)}
    locks = {1: (-3, -1), 2: (0, 0), 3: (63, 63), 4: (-1, -1), 7: (64 - 20, 70), 8: (10, 30), 9: (-18, -2)}
    case.start()
    base = case.sweep(plain_tones, started=True, acks=lambda index, settings: acks[index],
                      lock=lambda index, settings: locks.get(index, NO_LOCK_LOSS))
    case.wait_record(base + 9)
    case.finish()
    return case


# PACKET ERRORS

def bad_header(opcode, address, length=None, sync=model.RX_SYNC, reserved=0, check_error=0):
    if length is None:
        length = model.PAYLOAD_LENGTH.get(opcode, 0)
    upper = sync << 16 | opcode << 12 | length << 10 | address << 1 | reserved
    word = upper << 8 | (model.crc8(upper) ^ check_error)
    if model.is_rx_header(word):
        raise ValueError(f"{word:08x} is a valid header")
    return word


def case_packets():
    case = Case("packets")
    noise = [word for word in spread(0x9E3779B9, 400) if not model.is_rx_header(word)]
    entries = [(0x0300_0000 + 0x0100_0000 * entry, 0x5000_0000 + entry, 1 + entry, 2, 3, 64, unity_corrections())
               for entry in range(6)]
    load_plan(case, entries[:2])

    # Headers that fail one field each, with payloads that would change entry 1
    bad = [
        bad_header(model.OPCODE_PLAN, 1, sync=0xA6),
        bad_header(model.OPCODE_PLAN, 1, check_error=0x01),
        bad_header(model.OPCODE_PLAN, 1, check_error=0x80),
        bad_header(model.OPCODE_PLAN, 1, length=1),
        bad_header(model.OPCODE_PLAN, 1, length=3),
        bad_header(model.OPCODE_PLAN, 1, reserved=1),
        bad_header(0x3, 1, length=2),
        bad_header(0x0, 1, length=2),
        bad_header(0xF, 1, length=2),
        bad_header(model.OPCODE_COUNTS, 1, length=2),
        bad_header(model.OPCODE_REGISTER_READ, 4, length=1),
        bad_header(model.OPCODE_REGISTER_WRITE, 1, length=0),
    ]
    for number, header in enumerate(bad):
        case.send([header, 0xDEAD_0000 + number, 0xBEEF_0000 + number] + noise[number * 3:number * 3 + number % 4])
    case.read(model.REGISTER_DISCARDED)

    # Valid packets with noise between them
    cursor = 40
    for entry in range(2, 6):
        f, lo, n, m, settle, dwell, corrections = entries[entry]
        packets = [model.packet_plan(entry, f, lo), model.packet_counts(entry, n, m, settle, dwell)]
        packets += [model.packet_corr(channel, entry, *corrections[channel]) for channel in range(4)]
        for packet in packets:
            gap = noise[cursor:cursor + entry - 1]
            cursor += entry - 1
            case.send(gap + packet)
    case.write_register(model.REGISTER_LAST_POINT, 5)
    case.read(model.REGISTER_DISCARDED)
    case.read(7)

    # Noise during a sweep is discarded and leaves the sweep alone
    def noise_burst():
        case.send(noise[200:260], model_words=False)
        case.read(model.REGISTER_DISCARDED, model_words=False)

    case.start()
    base = case.sweep(plain_tones, started=True, events={1: [noise_burst]},
                      writes={1: noise[200:260] + model.packet_reg_read(model.REGISTER_DISCARDED)})
    case.wait_record(base + 5)
    case.wait_replies()
    case.finish()
    return case


# RESETS

def case_resets():
    case = Case("resets")
    entries = [(0x0500_0000 + 0x0080_0000 * entry, 0x6000_0000 + entry, 1 + entry % 3, 1 + entry % 2, 10, 100,
                [(0x0010_0000 * channel, UNITY_GAIN + (entry << 20)) for channel in range(4)]) for entry in range(8)]
    load_plan(case, entries)

    # The rest of a packet cut by a host reset is discarded
    spare = model.packet_plan(9, 0x1111_1111, 0x2222_2222)
    case.send(spare[:2], model_words=True)
    case.host_reset(20)
    case.send(spare[2:] + spare)
    case.read(model.REGISTER_DISCARDED)
    case.wait_replies()

    # Host reset in mid-record, with a register read in the first cycle after release
    point_cycles = 110

    def host_reset_in_record():
        case.wait_word(4)
        case.command(COMMAND_HOST_RESET, 0)
        case.wait_host(round(3.5 * point_cycles * SMP_PERIOD_NS / HOST_PERIOD_NS))
        case.command(COMMAND_HOST_RESET, 1)
        case.receiver.packet = []
        case.read(model.REGISTER_IDENT, model_words=False)

    def dropped_after():
        case.read(model.REGISTER_DROPPED, source=SOURCE_DROPPED, model_words=False)

    case.start()
    read_words = model.packet_reg_read(model.REGISTER_IDENT)
    dropped_words = model.packet_reg_read(model.REGISTER_DROPPED)
    base = case.sweep(plain_tones, started=True, events={1: [host_reset_in_record], 6: [dropped_after]},
                      writes={2: read_words, 6: dropped_words})
    case.wait_record(base + 7)
    case.wait_replies()

    # Clock-domain reset in mid-record, with a register read in the first cycle after release
    case.start(continuous=True)

    def smp_reset_in_record():
        case.wait_word(5)
        case.command(COMMAND_SMP_RESET, 0)
        case.wait_host(20)
        case.command(COMMAND_SMP_RESET, 1)

    base = case.sweep(plain_tones, started=True, events={4: [smp_reset_in_record]}, writes={})
    case.segment += 1
    case.receiver.reset()
    case.step_count = 0
    case.pending_acks = []
    case.read(model.REGISTER_STATUS)
    case.read(model.REGISTER_DROPPED)
    case.wait_replies()

    # The rest of a packet cut by a clock-domain reset is discarded
    case.send(spare[:2])
    case.smp_reset(20)
    case.send(spare[2:] + spare)
    case.read(model.REGISTER_DISCARDED)
    case.wait_replies()

    # Clock-domain reset during table writes, after which the burst is sent again in full
    burst = []
    for entry in range(4, 8):
        f, lo, n, m, settle, dwell, corrections = entries[entry]
        burst += model.packet_plan(entry, f ^ 0x0000_F000, lo ^ 0xFFFF_0000)
        burst += model.packet_corr(entry % 4, entry, 0x0040_0000, UNITY_GAIN)
    if any(model.is_rx_header(word) for word in burst[1::3] + burst[2::3]):
        raise ValueError("resets: a burst payload word passes as a header")
    case.send(burst, wait=False, model_words=False)
    case.wait_host(len(burst) // 2)
    case.smp_reset(20)
    case.wait_idle(30)
    case.send(burst, model_words=False)
    case.receiver.feed(burst)
    case.write_register(model.REGISTER_LAST_POINT, 7)

    # A sweep over every entry shows the tables kept, with a host reset between records
    def host_reset_between_records():
        case.wait_word(1)
        case.wait_host(21)
        case.host_reset(round(2 * point_cycles * SMP_PERIOD_NS / HOST_PERIOD_NS))

    case.start()
    base = case.sweep(plain_tones, started=True, events={2: [host_reset_between_records]})
    case.wait_record(base + 7)
    case.read(model.REGISTER_DROPPED, source=SOURCE_DROPPED)
    case.read(model.REGISTER_STATUS, mask=0x0000_FFFF)
    case.wait_replies()

    # Clock-domain reset between the macro access and the capture of the plan and counts read of entry 4, in
    # cycle 3 of point 3. The domain enters reset 8 clk_smp edges after rst_smp_n falls, and with the bench's
    # clock phases the fall comes 103 edges after the strobe of point 2.
    def smp_reset_in_plan_read():
        case.wait_smp(point_cycles - 10)
        case.command(COMMAND_SMP_RESET, 0)
        case.wait_host(20)
        case.command(COMMAND_SMP_RESET, 1)

    case.start()
    case.sweep(plain_tones, started=True, events={2: [smp_reset_in_plan_read]})
    case.segment += 1
    case.receiver.reset()
    case.step_count = 0
    case.pending_acks = []

    # A start in the first cycle after release reads entry 0 again, with LAST_POINT back at 511
    case.start()
    case.sweep(plain_tones, started=True, abort_at=1, abort_delay=10, abort_exact=True)
    case.read(model.REGISTER_STATUS, mask=0x0000_FFFF)
    case.read(model.REGISTER_LAST_POINT)
    case.wait_replies()
    case.finish()
    return case


# BACKPRESSURE

def case_backpressure():
    case = Case("backpressure")
    entries = [(0x0600_0000 + 0x0040_0000 * entry, 0x7000_0000 + entry, 2, 1, 4, 64, unity_corrections())
               for entry in range(16)]
    load_plan(case, entries)

    def profile(sweep, index, settings):
        drift = turns(0.01 * sweep * (2 + index))
        phases = [turns(0.09 * index + 0.17 * channel) + drift for channel in range(4)]
        return tone_generators(settings, (5000, 4000, 6000, 7000), phases)

    case.start()
    base = case.sweep(profile, started=True)
    case.wait_record(base + 15)

    # A long stall, then a ragged one
    def long_stall():
        case.ready(0)
        case.read(model.REGISTER_STATUS, mask=0x0000_FFFF, model_words=False)
        case.wait_host(400)
        case.ready(1)

    def ragged_stall():
        for _ in range(24):
            case.ready(0)
            case.wait_host(23)
            case.ready(1)
            case.wait_host(3)

    case.start(continuous=True)
    status_words = model.packet_reg_read(model.REGISTER_STATUS)
    case.sweep(profile, started=True, hold=True, events={2: [long_stall]}, writes={2: status_words})
    stop = model.CONTROL_RUN

    def stop_then_stall():
        case.write_register(model.REGISTER_CONTROL, stop, model_words=False)
        ragged_stall()

    base = case.sweep(profile, started=False, hold=True, events={1: [stop_then_stall]},
                      writes={1: model.packet_reg_write(model.REGISTER_CONTROL, stop)})
    case.wait_record(base + 15)
    case.read(model.REGISTER_HELD, source=SOURCE_HELD)
    case.wait_replies()

    # A slow host holds most advances of a sweep, which takes the HELD count past 16
    def slow_host():
        for _ in range(40):
            case.ready(0)
            case.wait_host(30)
            case.ready(1)
            case.wait_host(6)

    case.start()
    base = case.sweep(profile, started=True, hold=True, events={0: [slow_host]})
    case.wait_record(base + 15)
    case.read(model.REGISTER_HELD, source=SOURCE_HELD)
    case.wait_replies()
    case.finish()
    return case


# TABLE WRITES AGAINST DATAPATH READS

def case_collisions():
    case = Case("collisions")
    entries = [(0x0700_0000 + 0x0020_0000 * entry, 0x8000_0000 + entry, 3, 4, 4, 64,
                [(0x0002_0000 * channel, UNITY_GAIN) for channel in range(4)]) for entry in range(16)]
    load_plan(case, entries)
    point_cycles = 68

    # The samples follow the loaded plan, so that both outcomes of a racing plan write see the same input
    def steady(sweep, index, settings):
        f, lo, n, m = entries[index][:4]
        planned = model.PointSettings(f, lo, n, m, 4, 64, *model.ratio_step(f, n, m))
        phases = [turns(0.02 * index + 0.25 * channel) for channel in range(4)]
        return tone_generators(planned, (6000, 5000, 4000, 7000), phases)

    # Correction writes near the read of their own entry, one channel per point
    events = {}
    writes = {}
    alt_writes = {}
    racing = set()
    delays = {2: 40, 4: 55, 6: 62, 8: 70, 10: 80, 12: 95}
    for index, delay in delays.items():
        channel = index // 2 % 4
        words = model.packet_corr(channel, index, 0x0004_0000 + 0x0000_1000 * index, UNITY_GAIN + (index << 24))

        def action(delay=delay, words=words):
            case.wait_smp(delay)
            case.send(words, model_words=False)

        events[index] = [action]
        writes.setdefault(index, []).extend(words)
        alt_writes.setdefault(index + 1, []).extend(words)
        racing.add(index)

    # Writes well before and well after the read of their entry
    exact = {3: (model.packet_corr(1, 6, 0x0008_0000, UNITY_GAIN >> 1), 6),
             9: (model.packet_corr(3, 7, 0x0009_0000, UNITY_GAIN << 1), 7)}
    for index, (words, entry) in exact.items():
        def action(words=words):
            case.send(words, model_words=False)

        events.setdefault(index, []).append(action)
        writes.setdefault(index, []).extend(words)
        alt_writes.setdefault(index, []).extend(words)

    case.start()
    base = case.sweep(steady, started=True, events=events, writes=writes, alternate=(alt_writes, racing, set()))
    case.wait_record(base + 15)

    # Plan writes near the read of their entry, which happens in cycle 1 of the point before
    events = {}
    writes = {}
    alt_writes = {}
    plan_points = set()
    offsets = {1: -30, 4: -15, 7: -5, 10: 0, 13: 8}
    for index, offset in offsets.items():
        entry = index + 2
        f, lo, n, m, settle, dwell, corrections = entries[entry]
        words = model.packet_plan(entry, f + 1, lo ^ 0x00FF_FF00)

        def action(offset=offset, words=words):
            case.wait_smp(point_cycles + offset)
            case.send(words, model_words=False)

        events[index] = [action]
        writes.setdefault(index, []).extend(words)
        alt_writes.setdefault(index + 1, []).extend(words)
        plan_points.add(entry)

    # A plan write for the point after next is taken for certain
    f, lo, n, m, settle, dwell, corrections = entries[9]
    early = model.packet_plan(9, f + 1, lo ^ 0x0F00_00F0)
    events.setdefault(6, []).append(lambda: case.send(early, model_words=False))
    writes.setdefault(6, []).extend(early)
    alt_writes.setdefault(6, []).extend(early)

    case.start()
    base = case.sweep(steady, started=True, events=events, writes=writes,
                      alternate=(alt_writes, plan_points, plan_points))
    case.wait_record(base + 15)

    # The next sweep reads every new word
    case.start()
    base = case.sweep(steady, started=True)
    case.wait_record(base + 15)
    case.finish()
    return case


# HISTORY AND DRIFT

def case_history():
    case = Case("history")
    entries = [(0x0900_0000 + 0x0030_0000 * entry, 0x9000_0000 + entry, 5, 3, 3, 64,
                [(0x0004_0000 * channel, UNITY_GAIN) for channel in range(4)]) for entry in range(8)]
    load_plan(case, entries)

    # Every channel drifts by the same linear function of the point index from sweep to sweep
    def profile(sweep, index, settings):
        drift = sweep * (turns(0.02) + index * turns(0.005))
        phases = [turns(0.13 * index + 0.2 * channel) + drift for channel in range(4)]
        return tone_generators(settings, (6000, 3500, 5000, 7500), phases)

    def status(valid):
        case.read(model.REGISTER_STATUS, mask=0x0000_FFFF)
        if (case.replies[-1][1] >> 1 & 1) != valid:
            raise ValueError(f"history: the model disagrees with the scenario on history valid {valid}")

    # First sweep measures without drift correction
    case.start()
    base = case.sweep(profile, started=True)
    case.wait_record(base + 7)
    status(1)

    # Continuous sweeps, with a plan write in the middle of the second
    f, lo, n, m, settle, dwell, corrections = entries[6]
    plan_words = model.packet_plan(6, f, lo)
    case.start(continuous=True)
    case.sweep(profile, started=True)
    case.sweep(profile, started=False, events={2: [lambda: case.send(plan_words, model_words=False)]},
               writes={2: plan_words}, alternate=({3: plan_words}, {2}, set()))
    case.sweep(profile, started=False)
    stop = model.CONTROL_RUN
    base = case.sweep(profile, started=False,
                      events={2: [lambda: case.write_register(model.REGISTER_CONTROL, stop, model_words=False)]},
                      writes={2: model.packet_reg_write(model.REGISTER_CONTROL, stop)})
    case.wait_record(base + 7)
    status(1)

    # A correction write to channel 0 keeps the history, one to channel 3 clears it
    case.send(model.packet_corr(0, 5, 0x0050_0000, UNITY_GAIN))
    case.start()
    base = case.sweep(profile, started=True)
    case.wait_record(base + 7)
    case.send(model.packet_corr(3, 5, 0x0060_0000, UNITY_GAIN))
    status(0)
    case.start()
    base = case.sweep(profile, started=True)
    case.wait_record(base + 7)
    status(1)

    # An aborted sweep clears it too
    case.start()
    case.sweep(profile, started=True, abort_at=3)
    status(0)
    case.start()
    base = case.sweep(profile, started=True)
    case.wait_record(base + 7)
    status(1)

    # So does a LAST_POINT write
    case.write_register(model.REGISTER_LAST_POINT, 7)
    status(0)
    case.start()
    base = case.sweep(profile, started=True)
    case.wait_record(base + 7)
    case.wait_replies()
    case.finish()
    return case


# ABORTS AND SWEEP ENDS

def held_sweep(case, point_cycles, last_point):
    """A sweep whose advance is held for room in the record FIFO and that is aborted during the hold.

    The model aborts it in its last point, and the bench takes the points started before the hold.
    """
    def hold_then_abort():
        case.ready(0)
        case.wait_smp(8 * point_cycles)
        case.stopped()
        case.write_register(model.REGISTER_CONTROL, 0, model_words=False)
        case.wait_host(40)
        case.ready(1)
        case.wait_host(40)

    case.start()
    case.sweep(plain_tones, started=True, hold=True, events={0: [hold_then_abort]},
               writes={last_point: model.packet_reg_write(model.REGISTER_CONTROL, 0)})
    case.wait_idle(150)
    case.sync()


def case_aborts():
    case = Case("aborts")
    entries = [(0x0A00_0000 + 0x0050_0000 * entry, 0xA000_0000 + entry, 2 + entry % 3, 3, 10, 64,
                [(0x0003_0000 * channel, UNITY_GAIN) for channel in range(4)]) for entry in range(6)]
    load_plan(case, entries)
    point_cycles = 74

    def status():
        case.read(model.REGISTER_STATUS, mask=0x0000_FFFF)

    # An abort taken inside a point lets that point finish and starts no other
    for abort_at, delay in ((0, 0), (2, 15), (4, 30), (1, 40)):
        case.start()
        case.sweep(plain_tones, started=True, abort_at=abort_at, abort_delay=delay, abort_exact=True)
        status()

    # Near the end of a point the abort may be taken in the next one
    for delay in (point_cycles - 24, point_cycles - 16, point_cycles - 8, point_cycles):
        case.start()
        case.sweep(plain_tones, started=True, abort_at=1, abort_delay=delay)
        status()

    # An abort while the advance is held for room in the record FIFO
    held_sweep(case, point_cycles, len(entries) - 1)
    status()

    # A second start near the end of a single sweep, and a start once it has ended
    def start_near_end():
        case.wait_smp(point_cycles - 12)
        case.write_register(model.REGISTER_CONTROL, model.CONTROL_RUN, model_words=False)

    case.start()
    case.sweep(plain_tones, started=True, events={len(entries) - 1: [start_near_end]})
    case.wait_smp(2 * point_cycles)
    case.start()
    base = case.sweep(plain_tones, started=True)
    case.wait_record(base + len(entries) - 1)
    status()

    # CONTINUOUS cleared during the last point, after the next sweep's first read
    def clear_continuous():
        case.wait_smp(30)
        case.write_register(model.REGISTER_CONTROL, model.CONTROL_RUN, model_words=False)

    case.start(continuous=True)
    case.sweep(plain_tones, started=True, events={len(entries) - 1: [clear_continuous]},
               writes={len(entries) - 1: model.packet_reg_write(model.REGISTER_CONTROL, model.CONTROL_RUN)})
    case.sweep(plain_tones, started=False)
    case.wait_idle(150)
    case.sync()
    case.wait_replies()
    case.finish()
    return case


def case_starts():
    case = Case("starts")
    entries = [(0x0C00_0000 + 0x0030_0000 * entry, 0xC000_0000 + entry, 3, 1 + entry % 5, 10, 64,
                unity_corrections()) for entry in range(8)]
    load_plan(case, entries)
    point_cycles = 74
    run_words = model.packet_reg_write(model.REGISTER_CONTROL, model.CONTROL_RUN)
    stop_words = model.packet_reg_write(model.REGISTER_CONTROL, 0)

    def complete_sweep():
        case.start()
        base = case.sweep(plain_tones, started=True)
        case.wait_record(base + len(entries) - 1)

    def aborted_sweep():
        case.start()
        case.sweep(plain_tones, started=True, abort_at=1, abort_delay=10, abort_exact=True)

    def held_then_aborted():
        held_sweep(case, point_cycles, len(entries) - 1)

    # An abort taken while entry 0 is read and divided ends the sweep before point 0, which then does not count
    # in the sweep number
    number = 0
    for before in (None, complete_sweep, aborted_sweep, held_then_aborted):
        for gap in (0, 12):
            if before:
                before()
            case.send(run_words)
            if gap:
                case.wait_smp(gap)
            case.stopped()
            case.send(stop_words)
            case.wait_smp(300)
            case.read(model.REGISTER_STATUS, mask=0x0000_FFFF)
            case.read(model.REGISTER_CONTROL)
            case.wait_replies()
            case.sync()

            # The next start reads the new entry 0
            number += 1
            case.load_entry(0, 0x0D00_0000 + (number << 20), 0xD000_0000 + number, 5, 4, 10, 64,
                            unity_corrections())
            case.start()
            base = case.sweep(plain_tones, started=True)
            case.wait_record(base + len(entries) - 1)
            case.smp_reset(20)
            case.wait_idle(30)
            case.write_register(model.REGISTER_LAST_POINT, len(entries) - 1)

    # Until an abort during the first read and divide takes effect, RUN reads 1 and a start is ignored. The words
    # go out on consecutive host cycles, so the read and the second start reach the core about 12 clk_smp cycles
    # after the first start, well before entry 0 has been read and divided (about 40).
    read_words = model.packet_reg_read(model.REGISTER_CONTROL)
    case.stopped()
    case.send(run_words + stop_words + read_words + run_words, model_words=False)
    case.receiver.feed(run_words + stop_words)
    case.expect_reply(model.REGISTER_CONTROL, model.CONTROL_RUN)
    case.wait_smp(300)
    case.read(model.REGISTER_STATUS, mask=0x0000_FFFF)
    case.read(model.REGISTER_CONTROL)
    case.wait_replies()
    case.sync()
    case.start()
    base = case.sweep(plain_tones, started=True)
    case.wait_record(base + len(entries) - 1)
    case.wait_idle(100)
    case.finish()
    return case


# SCAN MODE

def case_scan_mode():
    case = Case("scan_mode")
    entries = [(0x0E00_0000 + 0x0040_0000 * entry, 0xE000_0000 + entry, 1 + entry, 2, 4, 64,
                [(0x0005_0000 * channel, UNITY_GAIN - (entry << 22)) for channel in range(4)]) for entry in range(4)]
    load_plan(case, entries)
    case.start()
    base = case.sweep(plain_tones, started=True)
    case.wait_record(base + len(entries) - 1)

    def both_resets(scan):
        case.command(COMMAND_SMP_RESET, 0)
        case.command(COMMAND_HOST_RESET, 0)
        case.wait_host(10)
        case.scan_mode(scan)
        case.wait_host(10)
        case.command(COMMAND_SMP_RESET, 1)
        case.wait_host(4)
        case.command(COMMAND_HOST_RESET, 1)
        case.segment += 1
        case.receiver.reset()
        case.step_count = 0
        case.pending_acks = []

    def replies(count):
        for _ in range(count):
            case.read(model.REGISTER_IDENT)
        case.wait_replies()

    # With scan_mode high and scan_en low the clocks run as in functional mode. The resets then bypass their
    # synchronizers and the SRAMs stay disabled, so table writes are lost.
    both_resets(1)
    case.read(model.REGISTER_LAST_POINT)
    case.write_register(model.REGISTER_LAST_POINT, 2)
    case.read(model.REGISTER_LAST_POINT)
    for entry in range(len(entries)):
        case.send(model.packet_plan(entry, 0x1357_9BDF, 0x0246_8ACE)
                  + model.packet_counts(entry, 9, 7, 3, 100)
                  + model.packet_corr(entry, entry, 0x0070_0000, UNITY_GAIN >> 2), model_words=False)
    replies(2)

    # Reset pulses shorter than a clk_host cycle, each after 44 or more record words, so that the top bit of the
    # record FIFO's write pointer is set
    case.reset_pulse(True, 6000)
    case.read(model.REGISTER_IDENT)
    replies(2)
    case.reset_pulse(False, 6000)
    case.read(model.REGISTER_LAST_POINT)
    replies(2)
    case.reset_pulse(True, 6000)
    replies(4)
    case.reset_pulse(False, 6000)
    case.read(model.REGISTER_IDENT)
    case.wait_replies()

    # Functional mode again, with the tables as they were loaded
    both_resets(0)
    case.write_register(model.REGISTER_LAST_POINT, len(entries) - 1)
    case.start()
    base = case.sweep(plain_tones, started=True)
    case.wait_record(base + len(entries) - 1)
    case.finish()
    return case


CASE_BUILDERS = [case_workload, case_tables, case_resets, case_backpressure, case_lo_status, case_packets,
                 case_collisions, case_history, case_cordic, case_aborts, case_starts, case_scan_mode]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    sine = [FIRST_LINE] + [f"{value & MASK32:08x}" for value in SINE]
    (CASES / "sine.hex").write_text("\n".join(sine) + "\n")
    selected = sys.argv[1:]
    for builder in CASE_BUILDERS:
        name = builder.__name__[len("case_"):]
        if selected and name not in selected:
            continue
        case = builder()
        size = case.write()
        print(f"{case.name:14s} {len(case.points):4d} points {len(case.variants):4d} variants "
              f"{len(case.replies):3d} replies {size:6d} words  about {case.estimate_ns / 1000:6.1f} us")


if __name__ == "__main__":
    main()
