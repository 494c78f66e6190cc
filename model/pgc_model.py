#!/usr/bin/env python3
# Pattern engine reference model

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent


class ModelError(Exception):
    pass


def read_timing_sets(package=REPOSITORY / "rtl" / "pgc_pkg.sv"):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+TIMING_SETS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ModelError(f"no TIMING_SETS in {package}")
    value = int(match.group(1))
    if not 2 <= value <= 4:
        raise ModelError(f"TIMING_SETS = {value} is outside 2 to 4")
    return value


TIMING_SETS = read_timing_sets()

# sizes
GROUPS = 4
CHANNELS = 32
SOCKETS = 8
COMPARE_CHANNELS = 8
VECTOR_WORDS = 2048
LOOP_LEVELS = 4
FAIL_LOG_ENTRIES = 512
PERIOD_MIN = 4
PERIOD_MAX = 64
PERIOD_RESET = 8
DRIVE_LATENCY = 5
DRAIN_CYCLES = 16
COUNTER_LIMIT = 0xFFFF
INDEX_MASK = (1 << 24) - 1
WORD_MASK = (1 << 32) - 1
VECTOR_MASK = (1 << 54) - 1

# MISR
MISR_POLY = 0x0040_0007
MISR_SEED = 0xFFFF_FFFF

# opcodes
OP_LITERAL = 0
OP_REPEAT = 1
OP_DELTA = 2
OP_LOOP = 3
OP_END = 4

# strobe modes
STROBE_NONE = 0
STROBE_EDGE = 1
STROBE_WINDOW = 2
STROBE_ILLEGAL = 3

# formats
FORMAT_OFF = 0
FORMAT_NRZ = 1
FORMAT_RZ = 2
FORMAT_RO = 3
FORMAT_IO = 4

# run states
STATE_IDLE = 0
STATE_DONE = 6
STATE_ERROR = 7

# ERROR_INFO causes
CAUSE_OPCODE = 1
CAUSE_TSET = 2
CAUSE_STROBE = 3
CAUSE_LOOP_DEPTH = 4
CAUSE_LOOP_END = 5
CAUSE_ZERO_COUNT = 6
CAUSE_NO_PREVIOUS = 7
CAUSE_ADDRESS = 8
CAUSE_CHECK = 9

# top register offsets
REG_ID = 0x00
REG_CTRL = 0x04
REG_STATUS = 0x08
REG_IRQ_STATUS = 0x0C
REG_IRQ_ENABLE = 0x10
REG_START_ADDR = 0x14
REG_PERIOD = 0x18
REG_ERROR_INFO = 0x1C
REG_VECTOR_COUNT = 0x20
REG_FAIL_TOTAL = 0x24
REG_STROBE_COUNT = 0x28
REG_THERM_CTRL = 0x30
REG_THERM_ALARM = 0x34
REG_THERM_RELEASE = 0x38
REG_THERM_CODE = 0x3C
REG_THERM_INTERVAL = 0x40
ID_VALUE = 0x5047_4301
THERM_INTERVAL_MIN = 32

# address map
ADDR_VECTOR_MEMORY = 0x10000
ADDR_FAIL_LOG = 0x20000
ADDR_GROUP0 = 0x40000
ADDR_BROADCAST = 0x60000
GROUP_SPAN = 0x8000

# group word addresses
GADDR_TSET = 0x800
GADDR_FORMAT = 0x880
GADDR_STATIC_MASK = 0x8A0
GADDR_PERIOD = 0x8A8
GADDR_GROUP_STATUS = 0x8B0
GADDR_MISR = 0x900
GADDR_FAIL_COUNT = 0x908
GADDR_FIRST_FAIL = 0x910
GADDR_VECTOR_INDEX = 0x918


def group_address(group, word_address):
    return ADDR_GROUP0 + GROUP_SPAN * group + 4 * word_address


def broadcast_address(word_address):
    return ADDR_BROADCAST + 4 * word_address


def tset_address(channel, tset):
    return GADDR_TSET + 4 * channel + tset


# vector fields

@dataclass(frozen=True)
class Vector:
    drive: int
    expect: int
    tset: int
    mask_index: int
    strobe_mode: int

    @classmethod
    def unpack(cls, bits):
        return cls(drive=bits & WORD_MASK,
                   expect=(bits >> 32) & 0xFF,
                   tset=(bits >> 40) & 0x3,
                   mask_index=(bits >> 42) & 0x3FF,
                   strobe_mode=(bits >> 52) & 0x3)

    def pack(self):
        return (self.drive
                | self.expect << 32
                | self.tset << 40
                | self.mask_index << 42
                | self.strobe_mode << 52)


# memory word assembler

def _field(value, width, name):
    if not 0 <= value < (1 << width):
        raise ModelError(f"{name} = {value} does not fit {width} bits")
    return value


def literal(drive=0, expect=0, tset=0, mask=0, strobe=STROBE_NONE, loop_end=0):
    vector = Vector(drive=_field(drive, 32, "drive"),
                    expect=_field(expect, 8, "expect"),
                    tset=_field(tset, 2, "tset"),
                    mask_index=_field(mask, 10, "mask"),
                    strobe_mode=_field(strobe, 2, "strobe"))
    return OP_LITERAL << 61 | _field(loop_end, 3, "loop_end") << 56 | vector.pack()


def repeat(count, loop_end=0):
    return OP_REPEAT << 61 | _field(loop_end, 3, "loop_end") << 56 | _field(count, 16, "count")


def delta(toggle, loop_end=0):
    return OP_DELTA << 61 | _field(loop_end, 3, "loop_end") << 56 | _field(toggle, 32, "toggle")


def loop(count):
    return OP_LOOP << 61 | _field(count, 16, "count")


def end():
    return OP_END << 61


def raw(opcode, payload=0):
    return _field(opcode, 3, "opcode") << 61 | _field(payload, 61, "payload")


# MISR step

def misr_step(misr, sample):
    feedback = MISR_POLY if misr & 0x8000_0000 else 0
    return ((misr << 1) & WORD_MASK) ^ feedback ^ (sample & 0xFF)


# timing-set check

def _fields_used(format_code, channel):
    used = {
        FORMAT_OFF: (),
        FORMAT_NRZ: (0, 1),
        FORMAT_IO: (0, 1),
        FORMAT_RZ: (0, 1, 2),
        FORMAT_RO: (0, 1, 2),
    }[format_code]
    if channel < COMPARE_CHANNELS and 2 not in used:
        used = used + (2,)
    return used


def pair_legal(format_code, set_a, set_b, period, channel):
    used = _fields_used(format_code, channel)
    for timing in (set_a, set_b):
        if any(timing[index] >= period for index in used):
            return False

    on_a, data_a, strobe_a = set_a
    on_b, data_b, _ = set_b
    if format_code == FORMAT_NRZ:
        return period - data_a + data_b >= 2
    if format_code == FORMAT_IO:
        return period - data_a + data_b >= 2 and period - on_a + on_b >= 2
    if format_code in (FORMAT_RZ, FORMAT_RO):
        return strobe_a - data_a >= 2 and period - strobe_a + data_b >= 2
    return True


def check_channel(format_code, sets, period, channel):
    """Return the first failing ordered pair (a, b), or None."""
    for a in range(len(sets)):
        for b in range(len(sets)):
            if not pair_legal(format_code, sets[a], sets[b], period, channel):
                return (a, b)
    return None


# group configuration

@dataclass
class GroupConfig:
    timing_sets: int
    tsets: list = None
    formats: list = None
    static_mask: list = None
    mask_low: dict = field(default_factory=dict)
    mask_high: dict = field(default_factory=dict)
    period: int = PERIOD_RESET

    def __post_init__(self):
        self.tsets = [[(0, 0, 0) for _ in range(self.timing_sets)] for _ in range(CHANNELS)]
        self.formats = [FORMAT_OFF] * CHANNELS
        self.static_mask = [0] * SOCKETS

    def mask_entry(self, entry):
        low = self.mask_low.get(entry)
        high = self.mask_high.get(entry)
        if low is None or high is None:
            raise ModelError(f"mask table entry {entry} is used but was never written")
        return high << 32 | low

    def check(self):
        """Return (channel, a, b) of the first failing channel, or None."""
        for channel in range(CHANNELS):
            pair = check_channel(self.formats[channel], self.tsets[channel], self.period, channel)
            if pair is not None:
                return (channel,) + pair
        return None


# expansion

@dataclass
class Expansion:
    period: int
    vectors: list = field(default_factory=list)
    word_addresses: list = field(default_factory=list)
    fetch_words: list = field(default_factory=list)
    cause: int = 0
    error_address: int = 0

    @property
    def fetch_lead(self):
        """Largest number of memory words the fetch must be ahead of issue."""
        lead = 0
        worst = 0
        for words in self.fetch_words[1:]:
            lead = max(0, lead + words - self.period)
            worst = max(worst, lead)
        return worst


@dataclass
class _Level:
    first: int
    remaining: int


def _buffered_words(memory, first):
    """Words from a body's start up to and including its first vector word."""
    count = 0
    for address in range(first, min(first + LOOP_LEVELS, VECTOR_WORDS)):
        count += 1
        word = memory[address]
        if word is not None and (word >> 61) in (OP_LITERAL, OP_REPEAT, OP_DELTA):
            break
    return count


def expand(memory, start_address, period, timing_sets=TIMING_SETS, max_vectors=4_000_000):
    result = Expansion(period)
    vectors = result.vectors
    stack = []
    previous = None
    address = start_address
    free_words = 0
    words_since_vector = 0

    def fail(cause, at):
        result.cause = cause
        result.error_address = at
        return result

    while True:
        if address >= VECTOR_WORDS:
            return fail(CAUSE_ADDRESS, VECTOR_WORDS - 1)
        word = memory[address]
        if word is None:
            raise ModelError(f"word {address} is fetched but was never written")

        if free_words > 0:
            free_words -= 1
        else:
            words_since_vector += 1

        opcode = word >> 61
        loop_end = (word >> 56) & 0x7
        count = word & 0xFFFF

        # decode and judge the word
        if opcode > OP_END:
            return fail(CAUSE_OPCODE, address)
        if opcode == OP_END:
            return result
        if opcode == OP_LOOP:
            if len(stack) == LOOP_LEVELS:
                return fail(CAUSE_LOOP_DEPTH, address)
            if count == 0:
                return fail(CAUSE_ZERO_COUNT, address)
            stack.append(_Level(first=address + 1, remaining=count - 1))
            address += 1
            continue
        if opcode == OP_LITERAL:
            produced = Vector.unpack(word & VECTOR_MASK)
            if produced.tset >= timing_sets:
                return fail(CAUSE_TSET, address)
            if produced.strobe_mode == STROBE_ILLEGAL:
                return fail(CAUSE_STROBE, address)
        if loop_end > len(stack) or loop_end > LOOP_LEVELS:
            return fail(CAUSE_LOOP_END, address)
        if opcode == OP_REPEAT and count == 0:
            return fail(CAUSE_ZERO_COUNT, address)
        if opcode in (OP_REPEAT, OP_DELTA) and previous is None:
            return fail(CAUSE_NO_PREVIOUS, address)

        # produce the vectors
        if opcode == OP_LITERAL:
            produced = [produced]
        elif opcode == OP_REPEAT:
            produced = [previous] * count
        else:
            produced = [Vector(previous.drive ^ (word & WORD_MASK), previous.expect,
                               previous.tset, previous.mask_index, previous.strobe_mode)]
        for vector in produced:
            vectors.append(vector)
            result.word_addresses.append(address)
            result.fetch_words.append(words_since_vector)
            words_since_vector = 0
        previous = produced[-1]
        if len(vectors) > max_vectors:
            raise ModelError(f"program produces more than {max_vectors} vectors")

        # take the loop ends, innermost first
        address += 1
        for _ in range(loop_end):
            level = stack[-1]
            if level.remaining > 0:
                level.remaining -= 1
                address = level.first
                free_words = _buffered_words(memory, level.first)
                break
            stack.pop()


# run results

@dataclass
class GroupResult:
    misr: list
    fail_count: list
    first_fail: list
    vector_index: int = 0
    status: int = 0


@dataclass
class RunResult:
    state: int
    cause: int = 0
    error_address: int = 0
    error_groups: int = 0
    vectors: list = field(default_factory=list)
    word_addresses: list = field(default_factory=list)
    fetch_lead: int = 0
    groups: list = field(default_factory=list)
    traces: list = field(default_factory=list)
    fail_records: int = 0
    fail_log: list = field(default_factory=list)
    strobe_count: int = 0
    end_cycle: int = 0
    thermal_alarm: int = 0
    thermal_event: int = 0
    therm_code: int = 0

    @property
    def vector_count(self):
        return len(self.vectors)

    @property
    def fail_total(self):
        return min(self.fail_records, COUNTER_LIMIT)

    @property
    def error_info(self):
        return self.cause | self.error_groups << 4 | self.error_address << 16

    @property
    def status(self):
        if self.therm_code is None:
            raise ModelError("the thermal alarm depends on the sensor, and the case sets no code")
        return ((self.state == STATE_DONE) << 1
                | (self.fail_records > 0) << 2
                | (self.state == STATE_ERROR) << 5
                | self.thermal_alarm << 6
                | (self.fail_records > FAIL_LOG_ENTRIES) << 7
                | self.state << 8)

    @property
    def irq_events(self):
        return ((self.state == STATE_DONE)
                | (self.state == STATE_ERROR) << 1
                | (self.fail_records > 0) << 2
                | self.thermal_event << 3)


def _compare_source(compare):
    """Return a function (group, cycle) -> 64-bit compare value."""
    if isinstance(compare, int):
        return lambda group, cycle: compare
    traces = [list(trace) for trace in compare]
    if len(traces) != GROUPS:
        raise ModelError("compare traces must be given for four groups")

    def value(group, cycle):
        trace = traces[group]
        if not trace:
            return 0
        return trace[min(cycle, len(trace) - 1)]
    return value


def sample_offsets(config, vector, period):
    """Channel mask sampled at each offset 0 .. P-1 of a vector."""
    offsets = [0] * period
    if vector.strobe_mode == STROBE_NONE:
        return offsets
    for channel in range(COMPARE_CHANNELS):
        strobe = config.tsets[channel][vector.tset][2]
        if vector.strobe_mode == STROBE_EDGE:
            offsets[strobe] |= 1 << channel
        else:
            for offset in range(strobe, period):
                offsets[offset] |= 1 << channel
    return offsets


def drive_events(config, vector, period):
    """(offset, pad, channel, value) of one vector, pad 0 drive, 1 enable."""
    events = []
    for channel in range(CHANNELS):
        format_code = config.formats[channel]
        on, data, strobe = config.tsets[channel][vector.tset]
        bit = (vector.drive >> channel) & 1
        if format_code == FORMAT_OFF:
            wanted = [(on, 1, 0), (data, 0, 0)]
        elif format_code == FORMAT_NRZ:
            wanted = [(on, 1, 1), (data, 0, bit)]
        elif format_code == FORMAT_RZ:
            wanted = [(on, 1, 1), (data, 0, bit), (strobe, 0, 0)]
        elif format_code == FORMAT_RO:
            wanted = [(on, 1, 1), (data, 0, bit), (strobe, 0, 1)]
        else:
            wanted = [(on, 1, int(vector.strobe_mode == STROBE_NONE)), (data, 0, bit)]

        # An offset at or above the period lies outside the vector, so it never acts.
        events.extend((offset, pad, channel, value)
                      for offset, pad, value in wanted if offset < period)
    return events


# chip state

class Chip:
    def __init__(self, timing_sets=TIMING_SETS):
        self.timing_sets = timing_sets
        self.memory_low = [None] * VECTOR_WORDS
        self.memory_high = [None] * VECTOR_WORDS
        self.start_addr = 0
        self.period = PERIOD_RESET
        self.irq_status = 0
        self.irq_enable = 0
        self.therm_ctrl = 0
        self.therm_alarm = 0x3FF
        self.therm_release = 0
        self.therm_interval = 1024
        self.groups = [GroupConfig(timing_sets) for _ in range(GROUPS)]
        self.fail_log = [None] * FAIL_LOG_ENTRIES
        self.result = RunResult(state=STATE_IDLE)
        self.result.groups = [GroupResult([MISR_SEED] * SOCKETS, [0] * SOCKETS, [None] * SOCKETS)
                              for _ in range(GROUPS)]

    # host writes

    def write(self, address, data):
        """Perform one AHB write before a run, True for OKAY."""
        data &= WORD_MASK
        if address & 0x3:
            return False
        if address < 0x100:
            return self._write_top(address, data)
        if ADDR_VECTOR_MEMORY <= address < ADDR_VECTOR_MEMORY + 8 * VECTOR_WORDS:
            word = (address - ADDR_VECTOR_MEMORY) >> 3
            half = self.memory_high if address & 0x4 else self.memory_low
            half[word] = data
            return True
        if ADDR_GROUP0 <= address < ADDR_GROUP0 + GROUPS * GROUP_SPAN:
            group = (address - ADDR_GROUP0) // GROUP_SPAN
            return self._write_group(self.groups[group], (address % GROUP_SPAN) >> 2, data)
        if ADDR_BROADCAST <= address < ADDR_BROADCAST + GROUP_SPAN:
            answers = [self._write_group(config, (address % GROUP_SPAN) >> 2, data)
                       for config in self.groups]
            return all(answers)
        return False

    def _write_top(self, offset, data):
        if offset == REG_CTRL:
            if data & 0x1:
                raise ModelError("a CTRL write with START belongs to the run, not to the setup")
            return True
        if offset == REG_IRQ_STATUS:
            self.irq_status &= ~data & 0x1F
            return True
        if offset == REG_IRQ_ENABLE:
            self.irq_enable = data & 0x1F
            return True
        if offset == REG_START_ADDR:
            self.start_addr = data & 0x7FF
            return True
        if offset == REG_PERIOD:
            period = data & 0x7F
            if not PERIOD_MIN <= period <= PERIOD_MAX:
                return False
            self.period = period
            for config in self.groups:
                config.period = period
            return True
        if offset == REG_THERM_CTRL:
            self.therm_ctrl = data & 0x3
            return True
        if offset == REG_THERM_ALARM:
            self.therm_alarm = data & 0x3FF
            return True
        if offset == REG_THERM_RELEASE:
            self.therm_release = data & 0x3FF
            return True
        if offset == REG_THERM_INTERVAL:
            interval = data & 0xFFFF
            if interval < THERM_INTERVAL_MIN:
                return False
            self.therm_interval = interval
            return True
        return False

    def _write_group(self, config, word_address, data):
        if word_address < GADDR_TSET:
            table = config.mask_high if word_address & 1 else config.mask_low
            table[word_address >> 1] = data
            return True
        if word_address < GADDR_FORMAT:
            channel, tset = (word_address - GADDR_TSET) >> 2, word_address & 0x3
            if tset >= self.timing_sets:
                return False
            config.tsets[channel][tset] = (data & 0x3F, (data >> 8) & 0x3F, (data >> 16) & 0x3F)
            return True
        if word_address < GADDR_FORMAT + CHANNELS:
            code = data & 0x7
            if code > FORMAT_IO:
                return False
            config.formats[word_address - GADDR_FORMAT] = code
            return True
        if GADDR_STATIC_MASK <= word_address < GADDR_STATIC_MASK + SOCKETS:
            config.static_mask[word_address - GADDR_STATIC_MASK] = data & 0xFF
            return True
        return False

    # host reads

    def read(self, address):
        """Value that an AHB read returns after the run, or ModelError."""
        result = self.result
        if address & 0x3:
            raise ModelError(f"read {address:05X} is not word aligned")
        if address < 0x100:
            return self._read_top(address)
        if ADDR_VECTOR_MEMORY <= address < ADDR_VECTOR_MEMORY + 8 * VECTOR_WORDS:
            word = (address - ADDR_VECTOR_MEMORY) >> 3
            value = (self.memory_high if address & 0x4 else self.memory_low)[word]
            if value is None:
                raise ModelError(f"vector memory word {word} was never written")
            return value
        if ADDR_FAIL_LOG <= address < ADDR_FAIL_LOG + 8 * FAIL_LOG_ENTRIES:
            entry = (address - ADDR_FAIL_LOG) >> 3
            if entry >= min(result.fail_records, FAIL_LOG_ENTRIES):
                raise ModelError(f"fail log entry {entry} is not the run's")
            record = self.fail_log[entry]
            return (record >> 32) if address & 0x4 else record & WORD_MASK
        if ADDR_GROUP0 <= address < ADDR_GROUP0 + GROUPS * GROUP_SPAN:
            group = (address - ADDR_GROUP0) // GROUP_SPAN
            return self._read_group(group, (address % GROUP_SPAN) >> 2)
        raise ModelError(f"read {address:05X} has no defined value")

    def _read_top(self, offset):
        result = self.result
        values = {
            REG_ID: ID_VALUE,
            REG_CTRL: 0,
            REG_STATUS: result.status,
            REG_IRQ_STATUS: self.irq_status,
            REG_IRQ_ENABLE: self.irq_enable,
            REG_START_ADDR: self.start_addr,
            REG_PERIOD: self.period,
            REG_ERROR_INFO: result.error_info,
            REG_VECTOR_COUNT: result.vector_count & WORD_MASK,
            REG_FAIL_TOTAL: result.fail_total,
            REG_STROBE_COUNT: result.strobe_count & WORD_MASK,
            REG_THERM_CTRL: self.therm_ctrl,
            REG_THERM_ALARM: self.therm_alarm,
            REG_THERM_RELEASE: self.therm_release,
            REG_THERM_INTERVAL: self.therm_interval,
        }
        if offset == REG_THERM_CODE:
            if result.therm_code is None:
                raise ModelError("THERM_CODE depends on the sensor, and the case sets no code")
            return result.therm_code
        if offset not in values:
            raise ModelError(f"top register {offset:02X} is not readable")
        return values[offset]

    def _read_group(self, group, word_address):
        config = self.groups[group]
        outcome = self.result.groups[group]
        if word_address < GADDR_TSET:
            value = (config.mask_high if word_address & 1 else config.mask_low).get(word_address >> 1)
            if value is None:
                raise ModelError(f"mask table word {word_address} of group {group} was never written")
            return value
        if word_address < GADDR_FORMAT:
            channel, tset = (word_address - GADDR_TSET) >> 2, word_address & 0x3
            if tset >= self.timing_sets:
                raise ModelError(f"TSET[{channel}][{tset}] does not exist")
            on, data, strobe = config.tsets[channel][tset]
            return on | data << 8 | strobe << 16
        if word_address < GADDR_FORMAT + CHANNELS:
            return config.formats[word_address - GADDR_FORMAT]
        if GADDR_STATIC_MASK <= word_address < GADDR_STATIC_MASK + SOCKETS:
            return config.static_mask[word_address - GADDR_STATIC_MASK]
        if word_address == GADDR_PERIOD:
            return config.period
        if word_address == GADDR_GROUP_STATUS:
            return outcome.status
        if GADDR_MISR <= word_address < GADDR_MISR + SOCKETS:
            return outcome.misr[word_address - GADDR_MISR]
        if GADDR_FAIL_COUNT <= word_address < GADDR_FAIL_COUNT + SOCKETS:
            return outcome.fail_count[word_address - GADDR_FAIL_COUNT]
        if GADDR_FIRST_FAIL <= word_address < GADDR_FIRST_FAIL + SOCKETS:
            index = outcome.first_fail[word_address - GADDR_FIRST_FAIL]
            return 0 if index is None else 1 << 31 | index
        if word_address == GADDR_VECTOR_INDEX:
            return outcome.vector_index
        raise ModelError(f"group word address {word_address:03X} is not readable")

    def memory_word(self, address):
        low, high = self.memory_low[address], self.memory_high[address]
        if low is None or high is None:
            return None
        return high << 32 | low

    # run

    def run(self, compare=0, trace_length=0, thermal=None):
        """Run from the configured state, without a pause.

        thermal is None, or (raised_code, lowered_code) for a run in which the
        sensor is raised and later lowered.
        """
        period = self.period
        result = RunResult(state=STATE_DONE)
        result.groups = [GroupResult([MISR_SEED] * SOCKETS, [0] * SOCKETS, [None] * SOCKETS)
                         for _ in range(GROUPS)]
        self.result = result
        self._thermal(result, thermal)

        # check the timing sets
        failing = [config.check() for config in self.groups]
        for group, failure in enumerate(failing):
            if failure is None:
                result.groups[group].status = 0x1
            else:
                channel, a, b = failure
                result.groups[group].status = 0x2 | channel << 8 | a << 16 | b << 18
                result.error_groups |= 1 << group
        if result.error_groups:
            result.state = STATE_ERROR
            result.cause = CAUSE_CHECK
            result.traces = [[0] * trace_length for _ in range(GROUPS)]
            self.irq_status |= result.irq_events
            return result

        # expand the program
        memory = [self.memory_word(address) for address in range(VECTOR_WORDS)]
        expansion = expand(memory, self.start_addr, period, self.timing_sets)
        result.vectors = expansion.vectors
        result.word_addresses = expansion.word_addresses
        result.fetch_lead = expansion.fetch_lead
        if expansion.cause:
            result.state = STATE_ERROR
            result.cause = expansion.cause
            result.error_address = expansion.error_address
        count = len(result.vectors)
        result.end_cycle = count * period + DRAIN_CYCLES if count else 0
        for outcome in result.groups:
            outcome.vector_index = count & INDEX_MASK

        self._samples(result, _compare_source(compare), period)
        result.traces = [self._pins(config, result.vectors, period, trace_length)
                         for config in self.groups]
        self.irq_status |= result.irq_events
        return result

    def _thermal(self, result, thermal):
        if not self.therm_ctrl & 0x1:
            result.therm_code = 0
            return
        if thermal is None:
            result.therm_code = None
            return
        raised, lowered = thermal
        alarm = 0
        for code in (raised, lowered):
            if code >= self.therm_alarm:
                alarm = 1
                result.thermal_event = 1
            elif code <= self.therm_release:
                alarm = 0
        result.thermal_alarm = alarm
        result.therm_code = lowered | 1 << 16 | alarm << 17

    def _samples(self, result, compare, period):
        offsets_cache = {}
        log_records = 0
        for index, vector in enumerate(result.vectors):
            issue = index * period
            masks = []
            for group, config in enumerate(self.groups):
                key = (group, vector.tset, vector.strobe_mode)
                if key not in offsets_cache:
                    offsets_cache[key] = sample_offsets(config, vector, period)
                entry = config.mask_entry(vector.mask_index) if vector.strobe_mode else 0
                masks.append((offsets_cache[key], entry))

            for offset in range(period):
                cycle = issue + DRIVE_LATENCY + offset
                fail_bits = 0
                sampled_any = False
                for group, config in enumerate(self.groups):
                    sampled = masks[group][0][offset]
                    if not sampled:
                        continue
                    sampled_any = True
                    entry = masks[group][1]
                    value = compare(group, cycle)
                    outcome = result.groups[group]
                    for socket in range(SOCKETS):
                        pins = (value >> (8 * socket)) & 0xFF
                        masked = ((entry >> (8 * socket)) & 0xFF) | config.static_mask[socket]
                        taken = sampled & ~masked & 0xFF
                        outcome.misr[socket] = misr_step(outcome.misr[socket], pins & taken)
                        if (pins ^ vector.expect) & taken:
                            fail_bits |= 1 << (8 * group + socket)
                            if outcome.fail_count[socket] < COUNTER_LIMIT:
                                outcome.fail_count[socket] += 1
                            if outcome.first_fail[socket] is None:
                                outcome.first_fail[socket] = index & INDEX_MASK

                if sampled_any:
                    result.strobe_count += 1
                if fail_bits:
                    if log_records < FAIL_LOG_ENTRIES:
                        self.fail_log[log_records] = fail_bits | (index & INDEX_MASK) << 32 | offset << 56
                    log_records += 1
        result.fail_records = log_records

    @staticmethod
    def _pins(config, vectors, period, trace_length):
        changes = {}
        for index, vector in enumerate(vectors):
            issue = index * period
            for offset, pad, channel, value in drive_events(config, vector, period):
                cycle = issue + DRIVE_LATENCY + offset
                key = (cycle, pad, channel)
                if key in changes and changes[key] != value:
                    raise ModelError(f"pad {pad} of channel {channel} takes two values at cycle {cycle}")
                changes[key] = value

        by_cycle = {}
        for (cycle, pad, channel), value in changes.items():
            by_cycle.setdefault(cycle, []).append((pad, channel, value))

        drive = 0
        enable = 0
        trace = []
        for cycle in range(trace_length):
            for pad, channel, value in by_cycle.get(cycle, ()):
                if pad:
                    enable = (enable & ~(1 << channel)) | value << channel
                else:
                    drive = (drive & ~(1 << channel)) | value << channel
            trace.append(enable << 32 | drive)
        return trace


# case files

SENTINEL = 0xFFFFFFFFFFFFF


def read_hex(path):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not re.fullmatch(r"[0-9A-Fa-f]+", text):
            raise ModelError(f"{path}:{number}: not a hexadecimal number: {line!r}")
        values.append(int(text, 16))
    return values


def read_transfers(path):
    transfers = []
    for value in read_hex(path):
        if value == SENTINEL:
            return transfers
        transfers.append((value >> 32, value & WORD_MASK))
    raise ModelError(f"{path}: no sentinel")


def check_case(folder):
    """Recompute a case folder from its meta, writes and compare files."""
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex")
    if len(meta) != 16:
        raise ModelError(f"{folder}/meta.hex has {len(meta)} lines, not 16")
    trace_length = meta[0]

    chip = Chip()
    for address, data in read_transfers(folder / "writes.hex"):
        if not chip.write(address, data):
            raise ModelError(f"{folder}: write {address:05X} = {data:08X} is refused")
    if chip.period != meta[1]:
        raise ModelError(f"{folder}: PERIOD {chip.period} differs from meta word 1 ({meta[1]})")

    if meta[5] == 1:
        compare = meta[7] << 32 | meta[6]
    else:
        compare = [read_hex(folder / f"compare_g{group}.hex") for group in range(GROUPS)]
    thermal = (meta[11], meta[13]) if meta[10] == 1 else None
    result = chip.run(compare, trace_length, thermal)

    mismatches = []
    if result.state != meta[3]:
        mismatches.append(f"state {result.state}, meta {meta[3]}")
    if result.vector_count != meta[4]:
        mismatches.append(f"VECTOR_COUNT {result.vector_count}, meta {meta[4]}")
    for address, expected in read_transfers(folder / "reads.hex"):
        value = chip.read(address)
        if value != expected:
            mismatches.append(f"read {address:05X}: model {value:08X}, file {expected:08X}")
    if trace_length:
        for group in range(GROUPS):
            pins = read_hex(folder / f"drive_g{group}.hex")
            if len(pins) != trace_length:
                mismatches.append(f"drive_g{group}.hex has {len(pins)} lines, not {trace_length}")
                continue
            differing = [cycle for cycle in range(trace_length) if pins[cycle] != result.traces[group][cycle]]
            if differing:
                mismatches.append(f"drive_g{group}.hex differs from cycle {differing[0]}")
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Recompute case folders with the reference model.")
    parser.add_argument("folders", nargs="+", type=Path)
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.folders:
        try:
            mismatches = check_case(folder)
        except (ModelError, OSError) as error:
            mismatches = [str(error)]
        print(f"{folder}: {'FAIL' if mismatches else 'ok'}")
        for line in mismatches[:20]:
            print(f"  {line}")
        failed += bool(mismatches)
    print(f"{len(arguments.folders) - failed} cases agree, {failed} differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
