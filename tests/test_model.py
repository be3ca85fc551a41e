# Reference model against the specification's worked cases

import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import wlr_model as model  # noqa: E402
import spare_capacity  # noqa: E402

# Lines a region, and the worked slot of the specification (region 3, slot 0x12345)
LINES = 1 << model.OFFSET_BITS
WORKED_SLOT = (3 << (model.OFFSET_BITS + 1)) | 0x12345

# Worked cases of the specification: keys, host address, permuted address
FEISTEL_CASES = [
    ((0, 0, 0), 0x0000001, 0x4004800),
    ((1, 0, 0), 0x0000000, 0x1000A00),
    ((1, 0, 0), 0x0000004, 0x9117203),
    ((0, 0, 0), 0xFFFFFFF, 0xFFFFFFF),
]


def check_feistel(permute):
    for keys, address, permuted in FEISTEL_CASES:
        result = permute(address, keys)
        assert result == permuted, f"keys {keys} address 0x{address:07x}: 0x{result:07x}"


def wrong_round_function(x, key):
    # Rotate the key term by one place too few
    result = 0
    for i in range(14):
        term = model.bit(x, (i + 1) % 14)
        term ^= model.bit(x, (i + 2) % 14) & model.bit(key, i)
        term ^= model.bit(x, (i + 5) % 14) & model.bit(x, (i + 9) % 14)
        term ^= model.bit(key, (i + 2) % 14)
        result |= term << i
    return result


def enabled_unit(**options):
    unit = model.Unit(**options)
    unit.reg_write(model.REG_CTRL, 1)
    return unit


def select(unit, target, channel, index):
    assert unit.reg_write(model.REG_IND_SELECT, unit.indirect(target, channel, index))


# Randomizer

def test_feistel_worked_cases():
    check_feistel(model.feistel)


def test_feistel_check_catches_wrong_round_function():
    with pytest.raises(AssertionError):
        check_feistel(lambda address, keys: model.feistel(address, keys, wrong_round_function))


def test_feistel_inverse():
    generator = random.Random(5)
    for _ in range(200):
        keys = [generator.randrange(1 << 14) for _ in range(3)]
        address = generator.randrange(1 << 28)
        assert model.feistel_inverse(model.feistel(address, keys), keys) == address


def test_region_split():
    assert model.REGIONS == 8
    assert (model.REGION_BITS, model.OFFSET_BITS) == (3, 23)


def test_channel_decode_worked_cases():
    assert model.channel_decode(0x4004800) == (1, 0, 0x004800)
    assert model.channel_decode(0x1000A00) == (0, 2, 0x000A00)
    assert model.channel_decode(0x9117203) == (2, 2, 0x117203)
    assert model.channel_decode(0xFFFFFFF) == (3, 7, 0x7FFFFF)


# Start-gap

@pytest.mark.parametrize("offset, start, gap, slot", [
    (0, 5, 3, 6),
    (6, 5, 3, 4),
    (5, 5, 3, 2),
    (7, 0, 8, 7),
    (0, 0, 0, 1),
    (7, 0, 0, 8),
])
def test_start_gap_worked_cases(offset, start, gap, slot):
    assert model.map_offset(offset, start, gap, 8) == slot


def test_every_offset_maps_to_its_own_slot():
    lines = 8
    for start in range(lines):
        for gap in range(lines + 1):
            slots = {model.map_offset(offset, start, gap, lines) for offset in range(lines)}
            assert len(slots) == lines
            assert gap not in slots


def test_region_wraps_twice_and_keeps_data():
    unit = enabled_unit(offset_bits=3)
    assert unit.reg_write(model.REG_CTRL, 0)
    assert unit.reg_write(model.REG_GAP_INTERVAL, 1)
    assert unit.reg_read(model.REG_GAP_INTERVAL) == 1
    assert unit.reg_write(model.REG_CTRL, 1)
    lines = [unit.host_address(2, 9, offset) for offset in range(8)]
    for offset, address in enumerate(lines):
        unit.host_write(address, 0x100 + offset)
    region = unit.channels[2].region(9)
    writes = 8

    # Two wraps take 2 * 9 moves at one move every two writes
    while region.start < 2:
        unit.host_write(lines[writes % 8], 0x100 + writes % 8)
        writes += 1
    assert (region.start, region.gap) == (2, 8)
    assert unit.channels[2].moves == 18
    for offset, address in enumerate(lines):
        assert unit.host_read(address) == (0x100 + offset, False)


def test_count_restarts_at_interval():
    unit = enabled_unit()
    address = unit.host_address(0, 3, 17)
    region = unit.channels[0].region(3)
    for _ in range(99):
        unit.host_write(address, 1)
    assert (region.count, region.gap) == (99, LINES)
    unit.host_write(address, 1)
    assert (region.count, region.gap) == (0, LINES - 1)


def test_write_held_behind_pending_move():
    unit = enabled_unit(instant_moves=False)
    assert unit.reg_write(model.REG_CTRL, 0)
    assert unit.reg_write(model.REG_GAP_INTERVAL, 2)
    assert unit.reg_write(model.REG_CTRL, 1)
    address = unit.host_address(1, 0, 5)
    region = unit.channels[1].region(0)
    assert unit.host_write(address, 1) is False
    assert unit.host_write(address, 2) is False
    assert region.move_pending and region.count == 0
    assert unit.host_write(address, 3) is False
    assert unit.host_write(address, 4) is True
    assert region.gap == LINES - 1 and region.move_pending
    assert unit.host_read(address) == (4, False)


# Spare table and free list

def test_spare_rows_worked_case():
    assert WORKED_SLOT == 0x3012345
    assert [model.skewed_row(bank, WORKED_SLOT) for bank in range(4)] == [0x66, 0x44, 0x0D, 0x64]
    assert model.make_entry(WORKED_SLOT, 0x012) == 0xB0123025


def test_secded_worked_cases():
    assert model.secded_encode(0x000) == 0x0000
    assert model.secded_encode(0x001) == 0x9801
    assert model.secded_encode(0x012) == 0x6012


def test_secded_corrects_one_and_detects_two():
    for spare_id in (0, 1, 0x012, 0x7FF, 0x555):
        word = model.secded_encode(spare_id)
        for first in range(16):
            assert model.secded_decode(word ^ (1 << first)) == (spare_id, "corrected")
            for second in range(first + 1, 16):
                _, status = model.secded_decode(word ^ (1 << first) ^ (1 << second))
                assert status == "uncorrectable"


def test_retirement_redirects_and_keeps_data():
    unit = enabled_unit()
    address = unit.host_address(1, 3, 0x12345)
    unit.host_write(address, 0xABCD)
    channel, media = unit.translate(address)
    assert (channel, media) == (1, (3 << model.OFFSET_BITS) | 0x12345)
    assert unit.report_dead(1, media) == "retired"
    assert unit.translate(address) == (1, (2 << 26) | 0)
    assert unit.host_read(address) == (0xABCD, False)
    assert unit.reg_read(model.REG_FREE_COUNT) == 2047
    select(unit, model.TARGET_LOG_RECORD, 0, 0)
    assert unit.reg_read(model.REG_IND_DATA) == (1 << 30) | WORKED_SLOT
    select(unit, model.TARGET_SPARE_ENTRY, 1, (0 << 8) | 0x66)
    assert unit.reg_read(model.REG_IND_DATA) == model.make_entry(WORKED_SLOT, 0)


def test_duplicate_report_is_dropped():
    unit = enabled_unit()
    media = (3 << model.OFFSET_BITS) | 0x12345
    assert unit.report_dead(1, media) == "retired"
    assert unit.report_dead(1, media) == "dropped"
    assert unit.reg_read(model.REG_DROPPED) == 1 << 8
    assert unit.reg_read(model.REG_FREE_COUNT) == 2047


def test_gap_line_report_and_move_across_retired_slot():
    unit = enabled_unit()
    assert unit.report_dead(0, (1 << 26) | 5) == "retired"
    address = unit.host_address(0, 5, LINES - 1)
    unit.host_write(address, 0x77)
    region = unit.channels[0].region(5)
    other = unit.host_address(0, 5, 0)
    for _ in range(99):
        unit.host_write(other, 0x11)
    assert region.gap == LINES - 1
    assert unit.translate(address) == (0, (2 << 26) | 0)
    assert unit.host_read(address) == (0x77, False)


def test_spare_area_report():
    unit = enabled_unit()
    assert unit.report_dead(2, (2 << 26) | 0x012) == "spare_dead"
    assert unit.reg_read(model.REG_ERROR) == model.ERROR_SPARE_DEAD
    select(unit, model.TARGET_LOG_RECORD, 0, 0)
    assert unit.reg_read(model.REG_IND_DATA) == (2 << 30) | (3 << 27) | 0x012
    assert unit.reg_write(model.REG_ERROR, model.ERROR_SPARE_DEAD)
    assert unit.reg_read(model.REG_ERROR) == 0


def test_pool_empty_releases_reservation():
    unit = model.Unit()
    select(unit, model.TARGET_FREE_POINTERS, 0, 1)
    assert unit.reg_write(model.REG_IND_DATA, 0)
    assert unit.reg_write(model.REG_CTRL, 1)
    assert unit.report_dead(3, 0x40) == "pool_empty"
    assert unit.reg_read(model.REG_ERROR) == model.ERROR_POOL_EMPTY
    assert unit.channels[3].spare_table.entries() == 0
    select(unit, model.TARGET_LOG_RECORD, 0, 0)
    assert unit.reg_read(model.REG_IND_DATA) == (3 << 30) | (2 << 27) | 0x40


def test_relocation_moves_first_occupant_with_free_alternative():
    table = model.SpareTable()
    target = 0x0000100
    rows = [model.skewed_row(bank, target) for bank in range(4)]
    generator = random.Random(11)
    occupants = {}

    # Fill each candidate row with a slot of the same row
    for bank in range(4):
        while True:
            candidate = generator.randrange(1 << 27)
            if model.skewed_row(bank, candidate) == rows[bank] and candidate >> 8 != target >> 8:
                break
        table.banks[bank][rows[bank]] = model.make_entry(candidate, bank)
        occupants[bank] = candidate

    # Block bank 0's occupant everywhere else, leave bank 1's free
    for other in (1, 2, 3):
        row = model.skewed_row(other, occupants[0])
        if not model.entry_valid(table.banks[other][row]):
            table.banks[other][row] = model.make_entry((0x7FFFF << 8) | row, 0x7FF)
    alternative = next(bank for bank in (0, 2, 3)
                       if not model.entry_valid(table.banks[bank][model.skewed_row(bank, occupants[1])]))
    alternative_row = model.skewed_row(alternative, occupants[1])

    place = table.reserve(target)
    assert place == (1, rows[1])
    assert table.banks[alternative][alternative_row] == model.make_entry(occupants[1], 1)
    assert table.banks[1][rows[1]] == 0
    assert table.lookup(occupants[1]) == 1


def test_fill_to_first_refusal():
    unit = enabled_unit()
    generator = random.Random(2)
    outcomes = []
    while not outcomes or outcomes[-1] == "retired":
        media = generator.randrange(1 << 26)
        outcomes.append(unit.report_dead(0, media))
    installed = len(outcomes) - 1
    assert outcomes[-1] == "install_refused"
    assert 600 < installed <= 1024
    assert unit.reg_read(model.REG_ERROR) == model.ERROR_INSTALL
    assert unit.reg_read(model.REG_FREE_COUNT) == 2048 - installed


def test_parity_error_is_ignored_and_flagged():
    unit = model.Unit()
    word = model.make_entry(WORKED_SLOT, 9) ^ 1
    select(unit, model.TARGET_SPARE_ENTRY, 0, 0x66)
    assert unit.reg_write(model.REG_IND_DATA, word)
    assert unit.reg_write(model.REG_CTRL, 1)
    address = unit.host_address(0, 3, 0x12345)
    assert unit.translate(address) == (0, (3 << model.OFFSET_BITS) | 0x12345)
    unit.host_read(address)
    assert unit.reg_read(model.REG_ERROR) == model.ERROR_PARITY


def test_pending_parity_event_keeps_unit_busy():
    unit = model.Unit(deferred_parity=True)
    select(unit, model.TARGET_SPARE_ENTRY, 0, 0x66)
    assert unit.reg_write(model.REG_IND_DATA, model.make_entry(WORKED_SLOT, 9) ^ 1)
    assert unit.reg_write(model.REG_CTRL, 1)
    unit.host_read(unit.host_address(0, 3, 0x12345))
    assert unit.reg_write(model.REG_CTRL, 0)
    assert unit.reg_read(model.REG_STATUS) & 1 == 0
    assert unit.reg_write(model.REG_KEY0, 0x1234) is False
    unit.deliver_parity()
    assert unit.reg_read(model.REG_STATUS) & 1 == 1
    assert unit.reg_read(model.REG_ERROR) == model.ERROR_PARITY | model.ERROR_REFUSED


def test_uncorrectable_free_entry_is_passed_over():
    unit = model.Unit()
    select(unit, model.TARGET_FREE_ENTRY, 0, 0)
    assert unit.reg_write(model.REG_IND_DATA, model.secded_encode(0) ^ 0x3)
    assert unit.reg_write(model.REG_CTRL, 1)
    assert unit.report_dead(0, 0x40) == "retired"
    assert unit.reg_read(model.REG_ERROR) == model.ERROR_ECC
    assert unit.translate(unit.host_address(0, 0, 0x40)) == (0, (2 << 26) | 1)


def test_bad_source_line_is_copied_as_bad():
    unit = enabled_unit()
    assert unit.reg_write(model.REG_CTRL, 0)
    assert unit.reg_write(model.REG_GAP_INTERVAL, 2)
    assert unit.reg_write(model.REG_CTRL, 1)
    channel = unit.channels[1]
    channel.read_errors.add((7 << model.OFFSET_BITS) | (LINES - 1))
    address = unit.host_address(1, 7, LINES - 1)
    other = unit.host_address(1, 7, 0)
    unit.host_write(other, 0)
    unit.host_write(other, 0)
    assert unit.translate(address) == (1, (1 << 26) | 7)
    assert unit.host_read(address)[1] is True
    unit.host_write(address, 5)
    assert unit.host_read(address) == (5, False)


# Registers, idle and BIST

def test_register_reset_values():
    unit = model.Unit()
    expected = {
        model.REG_ID: 0x574C5201,
        model.REG_CTRL: 0,
        model.REG_STATUS: 0x3,
        model.REG_ERROR: 0,
        model.REG_GAP_INTERVAL: 100,
        model.REG_KEY0: 0,
        model.REG_DROPPED: 0,
        model.REG_FREE_COUNT: 2048,
        model.REG_LOG_COUNT: 0,
        0x7FF: 0,
    }
    for address, value in expected.items():
        assert unit.reg_read(address) == value, f"register 0x{address:03x}"


def test_idle_only_writes_are_refused():
    unit = enabled_unit()
    assert unit.reg_write(model.REG_KEY0, 0x1234) is False
    assert unit.reg_write(model.REG_GAP_INTERVAL, 7) is False
    select(unit, model.TARGET_START, 0, 3)
    assert unit.reg_write(model.REG_IND_DATA, 5) is False
    assert unit.reg_read(model.REG_ERROR) == model.ERROR_REFUSED
    assert unit.reg_read(model.REG_KEY0) == 0
    assert unit.reg_read(model.REG_IND_DATA) == 0
    select(unit, model.TARGET_LOG_POINTER, 0, 0)
    assert unit.reg_write(model.REG_IND_DATA, 5) is True


def test_indirect_values_outside_range():
    unit = model.Unit()
    select(unit, model.TARGET_GAP, 2, 4)
    assert unit.reg_write(model.REG_IND_DATA, 0xFFFFFF)
    assert unit.reg_read(model.REG_IND_DATA) == LINES
    select(unit, model.TARGET_FREE_POINTERS, 0, 1)
    assert unit.reg_write(model.REG_IND_DATA, 0xFFF)
    assert unit.reg_read(model.REG_IND_DATA) == 2048
    select(unit, model.TARGET_FREE_POINTERS, 0, 0)
    assert unit.reg_write(model.REG_IND_DATA, 2049)
    assert unit.reg_read(model.REG_IND_DATA) == 1
    select(unit, model.TARGET_START, 0, model.REGIONS)
    assert unit.reg_write(model.REG_IND_DATA, 5)
    assert unit.reg_read(model.REG_IND_DATA) == 0
    assert unit.reg_read(model.REG_ERROR) == 0


def test_refused_during_initialization_and_not_ready():
    unit = model.Unit()
    unit.hold_initialization()
    assert unit.reg_read(model.REG_STATUS) == 0
    assert unit.reg_write(model.REG_KEY0 + 1, 3) is False
    assert unit.reg_write(model.REG_CTRL, 1)
    with pytest.raises(model.NotReady):
        unit.host_write(0, 1)
    unit.finish_initialization()
    unit.host_write(0, 1)


def test_reports_wait_while_disabled():
    unit = model.Unit()
    assert unit.report_dead(0, 0x40) == "queued"
    assert unit.report_dead(0, 0x40) == "queued"
    assert unit.idle()
    assert unit.reg_read(model.REG_DROPPED) == 0
    assert unit.reg_write(model.REG_CTRL, 1)
    assert unit.channels[0].outcomes == ["retired", "dropped"]
    assert unit.reg_read(model.REG_DROPPED) == 1


def test_reports_wait_during_initialization():
    unit = model.Unit()
    unit.hold_initialization()
    assert unit.reg_write(model.REG_CTRL, 1)
    assert unit.report_dead(1, 0x80) == "queued"
    unit.finish_initialization()
    assert unit.channels[1].outcomes == ["retired"]


def test_bist_refused_unless_idle_and_clears_state():
    unit = enabled_unit()
    assert unit.report_dead(0, 0x40) == "retired"
    assert unit.report_dead(0, 0x40) == "dropped"
    assert unit.bist_request() is False
    assert unit.bist_status() & 0x4
    assert unit.reg_write(model.REG_CTRL, 0)
    assert unit.bist_request() is True
    assert unit.reg_read(model.REG_STATUS) == 0x6
    unit.finish_bist()
    assert unit.bist_status() == 0xA
    assert unit.reg_read(model.REG_FREE_COUNT) == 2048
    assert unit.channels[0].spare_table.entries() == 0
    assert unit.reg_read(model.REG_LOG_COUNT) == 0
    assert unit.reg_read(model.REG_DROPPED) == 1


def test_core_reset_restores_region_state():
    unit = enabled_unit()
    address = unit.host_address(0, 1, 2)
    for _ in range(100):
        unit.host_write(address, 1)
    unit.reset()
    region = unit.channels[0].region(1)
    assert (region.start, region.gap, region.count) == (0, LINES, 0)
    assert unit.reg_read(model.REG_CTRL) == 0


# Scripts

def test_command_line_script(tmp_path):
    script = tmp_path / "case.txt"
    script.write_text("reg_write 0x001 1\nwrite 0x0000001 0x55\nread 0x0000001\ntranslate 0x0000001\n")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "wlr_model.py"), str(script)],
                            capture_output=True, text=True, check=True)
    lines = result.stdout.splitlines()
    assert lines[0].endswith("-> ok")
    assert lines[2].endswith(f"0x{0x55:0128x} error=0")
    assert lines[3].endswith("channel=1 media=0x0004800")


def test_vector_files_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_vectors.py"), "--output", str(tmp_path)],
                   capture_output=True, check=True)
    for name in ("feistel_vectors.hex", "startgap_vectors.hex"):
        with open(os.path.join(ROOT, "tests", "cases", name)) as committed:
            assert committed.read() == (tmp_path / name).read_text(), name


def test_vector_files_agree_with_model():
    with open(os.path.join(ROOT, "tests", "cases", "feistel_vectors.hex")) as handle:
        assert handle.readline().startswith("// Generated by model/gen_vectors.py")
        for line in handle:
            value = int(line, 16)
            keys = [(value >> 96) & 0xFFFF, (value >> 80) & 0xFFFF, (value >> 64) & 0xFFFF]
            assert model.feistel((value >> 32) & 0xFFFFFFFF, keys) == value & 0xFFFFFFFF


def test_startgap_vectors_agree_with_model():
    with open(os.path.join(ROOT, "tests", "cases", "startgap_vectors.hex")) as handle:
        assert handle.readline().startswith("// Generated by model/gen_vectors.py")
        gaps = set()
        for line in handle:
            value = int(line, 16)
            offset, start, gap, slot = [(value >> shift) & 0xFFFFFF for shift in (72, 48, 24, 0)]
            assert offset < LINES and start < LINES and gap <= LINES
            assert model.map_offset(offset, start, gap, LINES) == slot
            gaps.add(gap)
    assert {0, LINES} <= gaps


def test_spare_capacity_short_run():
    generator = random.Random(1)
    skewed = sorted(spare_capacity.fill_until_refused(model.skewed_row, generator)[0] for _ in range(20))
    single = sorted(spare_capacity.fill_until_refused(model.single_row, generator)[0] for _ in range(20))
    assert skewed[10] > 650
    assert single[10] < 400
