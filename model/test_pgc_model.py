#!/usr/bin/env python3
# Reference model self-test

import sys
import traceback

import pgc_model as m


def chip_with(period=4, formats=None, tsets=None, static_mask=None, masks=None):
    """Chip with every group configured alike through broadcast writes."""
    chip = m.Chip()
    assert chip.write(m.REG_PERIOD, period)
    for channel, code in (formats or {}).items():
        assert chip.write(m.broadcast_address(m.GADDR_FORMAT + channel), code)
    for (channel, tset), (on, data, strobe) in (tsets or {}).items():
        assert chip.write(m.broadcast_address(m.tset_address(channel, tset)), on | data << 8 | strobe << 16)
    for socket, value in (static_mask or {}).items():
        assert chip.write(m.broadcast_address(m.GADDR_STATIC_MASK + socket), value)
    for entry, value in (masks or {0: 0}).items():
        assert chip.write(m.broadcast_address(2 * entry), value & m.WORD_MASK)
        assert chip.write(m.broadcast_address(2 * entry + 1), value >> 32)
    return chip


def load(chip, words, start=0):
    for offset, word in enumerate(words):
        address = m.ADDR_VECTOR_MEMORY + 8 * (start + offset)
        assert chip.write(address, word & m.WORD_MASK)
        assert chip.write(address + 4, word >> 32)


def expand(words, period=4):
    memory = [None] * m.VECTOR_WORDS
    memory[:len(words)] = words
    return m.expand(memory, 0, period)


# MISR

def test_misr_step():
    assert m.misr_step(0xFFFF_FFFF, 0x00) == 0xFFBF_FFF9
    assert m.misr_step(0xFFBF_FFF9, 0xA5) == 0xFF3F_FF50
    assert m.misr_step(0x8000_0000, 0x01) == 0x0040_0006
    assert m.misr_step(0x0000_0001, 0x00) == 0x0000_0002
    assert m.misr_step(0x0000_0000, 0x1FF) == 0x0000_00FF


def test_masked_sample_steps_misr():
    chip = chip_with(period=4, formats={0: m.FORMAT_NRZ}, tsets={(0, 0): (0, 0, 1)},
                     static_mask={3: 0xFF})
    load(chip, [m.literal(expect=0x00, strobe=m.STROBE_EDGE), m.end()])
    result = chip.run(compare=0xFFFF_FFFF_FFFF_FFFF)

    # Channels 1 to 7 strobe at offset 0 and channel 0 at offset 1, so the MISRs step twice.
    # Every channel of socket 3 is masked: its MISR shifts in zero and it never fails.
    assert result.groups[0].misr[3] == 0xFF3F_FFF5
    assert result.groups[0].misr[0] == 0xFF3F_FE08
    assert result.groups[0].fail_count[3] == 0
    assert result.groups[0].fail_count[0] == 2
    assert result.strobe_count == 2
    assert result.fail_records == 2
    assert chip.read(m.ADDR_FAIL_LOG) == 0xF7F7_F7F7
    assert chip.read(m.ADDR_FAIL_LOG + 4) == 0
    assert chip.read(m.ADDR_FAIL_LOG + 12) == 1 << 24


# toggle rule

def test_toggle_rule_rz_at_four():
    assert m.check_channel(m.FORMAT_RZ, [(0, 0, 2)] * 3, 4, 31) is None
    assert m.check_channel(m.FORMAT_RO, [(0, 0, 2)] * 3, 4, 2) is None
    assert m.check_channel(m.FORMAT_RZ, [(0, 0, 1)], 4, 31) == (0, 0)


def test_toggle_rule_return_then_data():
    sets = [(0, 1, 3), (0, 0, 2)]
    assert m.check_channel(m.FORMAT_RZ, sets, 4, 9) == (0, 1)
    assert m.check_channel(m.FORMAT_RZ, sets, 5, 9) is None
    assert m.check_channel(m.FORMAT_NRZ, [(0, 3, 0), (0, 0, 0)], 4, 9) == (0, 1)
    assert m.check_channel(m.FORMAT_NRZ, [(0, 3, 0), (0, 0, 0)], 5, 9) is None
    assert m.check_channel(m.FORMAT_IO, [(3, 0, 0), (0, 0, 0)], 4, 9) == (0, 1)


def test_unused_strobe_field():
    assert m.check_channel(m.FORMAT_NRZ, [(0, 2, 0)] * 3, 6, 20) is None
    assert m.check_channel(m.FORMAT_NRZ, [(0, 2, 63)] * 3, 6, 20) is None
    assert m.check_channel(m.FORMAT_RZ, [(0, 2, 0)] * 3, 6, 20) == (0, 0)
    assert m.check_channel(m.FORMAT_NRZ, [(0, 2, 63)] * 3, 6, 4) == (0, 0)
    assert m.check_channel(m.FORMAT_OFF, [(63, 63, 63)] * 3, 6, 20) is None


def test_check_failure_stops_run():
    chip = chip_with(period=4, formats={13: m.FORMAT_RZ},
                     tsets={(13, tset): (0, 0, 2) for tset in range(m.TIMING_SETS)})
    assert chip.write(m.group_address(2, m.tset_address(13, 1)), 0 | 1 << 8 | 3 << 16)
    load(chip, [m.literal(drive=0xFFFF_FFFF), m.end()])
    result = chip.run(trace_length=40)
    assert result.state == m.STATE_ERROR
    assert result.vector_count == 0
    assert chip.read(m.REG_ERROR_INFO) == 9 | 0x4 << 4
    assert chip.read(m.group_address(2, m.GADDR_GROUP_STATUS)) == 0x2 | 13 << 8 | 1 << 16 | 0 << 18
    assert chip.read(m.group_address(0, m.GADDR_GROUP_STATUS)) == 0x1
    assert chip.read(m.REG_STATUS) == 0x720
    assert all(value == 0 for trace in result.traces for value in trace)


# expansion

def test_nested_loops_same_word():
    a, b, x = m.literal(drive=0xA), m.literal(drive=0xB), m.literal(drive=0xC)
    program = [m.loop(2), x, m.loop(3), a | 2 << 56, m.end()]
    drives = [vector.drive for vector in expand(program).vectors]
    assert drives == [0xC, 0xA, 0xA, 0xA] * 2

    # An inner level with iterations left does not take the outer level.
    program = [m.loop(2), m.loop(2), a, m.literal(drive=0xB, loop_end=2), m.end()]
    drives = [vector.drive for vector in expand(program).vectors]
    assert drives == [0xA, 0xB] * 4

    # Four levels, three of count 1, end on one vector.
    program = [m.loop(3), m.loop(1), m.loop(1), m.loop(1), m.literal(drive=0x1, loop_end=4), b, m.end()]
    expansion = expand(program)
    assert [vector.drive for vector in expansion.vectors] == [0x1, 0x1, 0x1, 0xB]
    assert expansion.fetch_words == [5, 0, 0, 1]
    assert expansion.fetch_lead == 0
    assert expansion.cause == 0


def test_repeat_and_delta():
    first = m.literal(drive=0x0F, expect=0x5A, tset=m.TIMING_SETS - 1, mask=7, strobe=m.STROBE_WINDOW)
    program = [m.loop(2), first, m.repeat(2), m.delta(0xFF, loop_end=1), m.end()]
    vectors = expand(program).vectors
    assert [vector.drive for vector in vectors] == [0x0F, 0x0F, 0x0F, 0xF0] * 2
    assert {(v.expect, v.tset, v.mask_index, v.strobe_mode) for v in vectors} == {(0x5A, m.TIMING_SETS - 1, 7, 2)}


def test_pattern_errors():
    v = m.literal(drive=1)
    cases = [
        ([v, v, m.raw(5), v], m.CAUSE_OPCODE, 2, 2),
        ([v, m.literal(tset=3), v], m.CAUSE_TSET, 1, 1),
        ([v, v, v, m.literal(strobe=3)], m.CAUSE_STROBE, 3, 3),
        ([v] + [m.loop(2)] * 5 + [v], m.CAUSE_LOOP_DEPTH, 5, 1),
        ([m.loop(2), v, m.literal(loop_end=2)], m.CAUSE_LOOP_END, 2, 1),
        ([v, m.literal(loop_end=5)], m.CAUSE_LOOP_END, 1, 1),
        ([v, m.repeat(0)], m.CAUSE_ZERO_COUNT, 1, 1),
        ([m.loop(0), v], m.CAUSE_ZERO_COUNT, 0, 0),
        ([m.delta(1), v], m.CAUSE_NO_PREVIOUS, 0, 0),
        ([m.loop(2), v, m.repeat(0, loop_end=2)], m.CAUSE_LOOP_END, 2, 1),
    ]
    for words, cause, address, count in cases:
        expansion = expand(words)
        assert (expansion.cause, expansion.error_address, len(expansion.vectors)) == (cause, address, count), \
            (words, expansion.cause, expansion.error_address, len(expansion.vectors))

    memory = [None] * m.VECTOR_WORDS
    memory[2046:] = [v, v]
    expansion = m.expand(memory, 2046, 4)
    assert (expansion.cause, expansion.error_address, len(expansion.vectors)) == (m.CAUSE_ADDRESS, 2047, 2)


# pins

def test_rz_pulse_and_io_enable():
    edges = {0: (0, 0, 2), 1: (1, 1, 0), 2: (0, 1, 3)}
    chip = chip_with(period=4, formats={0: m.FORMAT_RZ, 1: m.FORMAT_IO, 2: m.FORMAT_RO},
                     tsets={(channel, tset): edges[channel] for channel in edges for tset in range(m.TIMING_SETS)})
    load(chip, [m.literal(drive=0x3), m.literal(drive=0x3, strobe=m.STROBE_EDGE), m.end()])
    result = chip.run(trace_length=16)
    assert result.state == m.STATE_DONE
    trace = result.traces[0]
    assert trace[4] == 0
    assert trace[5] == 0b101 << 32 | 0b001
    assert trace[6] == 0b111 << 32 | 0b011
    assert trace[7] == 0b111 << 32 | 0b010
    assert trace[8] == 0b111 << 32 | 0b110
    assert trace[9] == 0b111 << 32 | 0b111
    assert trace[10] == 0b101 << 32 | 0b011
    assert trace[11] == 0b101 << 32 | 0b010
    assert trace[15] == 0b101 << 32 | 0b110


# fail log and counters

def fail_every_vector(repeats):
    chip = chip_with(period=4, formats={0: m.FORMAT_NRZ})
    load(chip, [m.literal(expect=0x01, strobe=m.STROBE_EDGE), m.repeat(repeats), m.end()])
    return chip, chip.run(compare=0)


def test_fail_log_512():
    chip, result = fail_every_vector(511)
    assert result.fail_records == 512
    assert chip.read(m.REG_FAIL_TOTAL) == 512
    assert chip.read(m.REG_STATUS) & 0x80 == 0
    assert chip.read(m.ADDR_FAIL_LOG + 8 * 511 + 4) == 511
    assert chip.read(m.ADDR_FAIL_LOG + 8 * 511) == 0xFFFF_FFFF


def test_fail_log_513():
    chip, result = fail_every_vector(512)
    assert result.fail_records == 513
    assert chip.read(m.REG_FAIL_TOTAL) == 513
    assert chip.read(m.REG_STATUS) == 0x686
    assert chip.read(m.ADDR_FAIL_LOG + 8 * 511 + 4) == 511
    try:
        chip.read(m.ADDR_FAIL_LOG + 8 * 512)
    except m.ModelError:
        pass
    else:
        raise AssertionError("entry 512 has a value")


def test_counter_saturation():
    chip = chip_with(period=64, formats={channel: m.FORMAT_NRZ for channel in range(8)})
    load(chip, [m.literal(expect=0xFF, strobe=m.STROBE_WINDOW), m.repeat(1024), m.end()])
    result = chip.run(compare=0)
    assert result.fail_records == 1025 * 64
    assert chip.read(m.REG_FAIL_TOTAL) == 0xFFFF
    assert chip.read(m.REG_STROBE_COUNT) == 1025 * 64
    assert chip.read(m.group_address(3, m.GADDR_FAIL_COUNT + 7)) == 0xFFFF
    assert chip.read(m.group_address(3, m.GADDR_FIRST_FAIL + 7)) == 0x8000_0000
    assert chip.read(m.group_address(3, m.GADDR_VECTOR_INDEX)) == 1025


# registers

def test_refused_writes():
    chip = m.Chip()
    assert not chip.write(m.REG_PERIOD, 3)
    assert not chip.write(m.REG_PERIOD, 65)
    assert chip.write(m.REG_PERIOD, 64)
    assert not chip.write(m.REG_THERM_INTERVAL, 31)
    assert not chip.write(m.group_address(1, m.tset_address(0, 3)), 1)
    assert not chip.write(m.group_address(1, m.GADDR_FORMAT), 5)
    assert not chip.write(m.group_address(1, m.GADDR_PERIOD), 8)
    assert not chip.write(m.ADDR_FAIL_LOG, 0)
    assert not chip.write(0x30000, 0)
    assert chip.read(m.group_address(1, m.GADDR_PERIOD)) == 64
    assert chip.read(m.group_address(1, m.GADDR_FORMAT)) == 0


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"{test.__name__}: FAIL")
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print(f"{test.__name__}: ok")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
