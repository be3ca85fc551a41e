#!/usr/bin/env python3
# Etawah-WLR reference model

import argparse
import sys

ID_VALUE = 0x574C5201
IDCODE_VALUE = 0x1574C001

CHANNELS = 4
KEY_BITS = 14
KEY_MASK = (1 << KEY_BITS) - 1
HOST_ADDR_BITS = 28
CHANNEL_ADDR_BITS = 26
REGIONS = 8
REGION_BITS = REGIONS.bit_length() - 1
OFFSET_BITS = CHANNEL_ADDR_BITS - REGION_BITS

AREA_DATA = 0
AREA_GAP = 1
AREA_SPARE = 2

BANKS = 4
ROWS = 256
SPARE_LINES = 2048
LOG_RECORDS = 256
DEADLINE_CREDITS = 4

GAP_INTERVAL_RESET = 100
GAP_INTERVAL_MIN = 2

# Register addresses
REG_ID = 0x000
REG_CTRL = 0x001
REG_STATUS = 0x002
REG_ERROR = 0x003
REG_GAP_INTERVAL = 0x004
REG_KEY0 = 0x008
REG_DROPPED = 0x010
REG_FREE_COUNT = 0x011
REG_LOG_COUNT = 0x012
REG_IND_SELECT = 0x020
REG_IND_DATA = 0x021

# ERROR bits
ERROR_REFUSED = 1 << 0
ERROR_INSTALL = 1 << 1
ERROR_POOL_EMPTY = 1 << 2
ERROR_SPARE_DEAD = 1 << 3
ERROR_PARITY = 1 << 4
ERROR_ECC = 1 << 5

# Indirect targets
TARGET_START = 0
TARGET_GAP = 1
TARGET_COUNT = 2
TARGET_SPARE_ENTRY = 3
TARGET_FREE_ENTRY = 4
TARGET_FREE_POINTERS = 5
TARGET_LOG_RECORD = 6
TARGET_LOG_POINTER = 7
IDLE_ONLY_TARGETS = (0, 1, 2, 3, 4, 5)

# Retirement record outcomes
OUTCOME_RETIRED = 0
OUTCOME_INSTALL_REFUSED = 1
OUTCOME_POOL_EMPTY = 2
OUTCOME_SPARE_DEAD = 3

# Hamming positions of the 11 data bits of a free-list entry
SECDED_POSITIONS = (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15)


class NotReady(Exception):
    """The unit would hold host_req_ready low."""


def bit(value, index):
    return (value >> index) & 1


def parity(value):
    return bin(value).count("1") & 1


# Feistel randomizer

def round_function(x, key):
    result = 0
    for i in range(KEY_BITS):
        term = bit(x, (i + 1) % 14)
        term ^= bit(x, (i + 2) % 14) & bit(key, i)
        term ^= bit(x, (i + 5) % 14) & bit(x, (i + 9) % 14)
        term ^= bit(key, (i + 3) % 14)
        result |= term << i
    return result


def feistel(address, keys, function=round_function):
    left = (address >> KEY_BITS) & KEY_MASK
    right = address & KEY_MASK
    for key in keys:
        left, right = right, left ^ function(right, key & KEY_MASK)
    return (left << KEY_BITS) | right


def feistel_inverse(permuted, keys, function=round_function):
    left = (permuted >> KEY_BITS) & KEY_MASK
    right = permuted & KEY_MASK
    for key in reversed(keys):
        left, right = right ^ function(left, key & KEY_MASK), left
    return (left << KEY_BITS) | right


def channel_decode(permuted, offset_bits=OFFSET_BITS):
    channel = (permuted >> CHANNEL_ADDR_BITS) & 3
    local = permuted & ((1 << CHANNEL_ADDR_BITS) - 1)
    region = local >> offset_bits
    offset = local & ((1 << offset_bits) - 1)
    return channel, region, offset


# Start-gap

def map_offset(offset, start, gap, lines):
    slot = (offset + start) % lines
    if slot >= gap:
        slot += 1
    return slot


# Spare-table entries and hashes

def bank_hash(bank, tag):
    if bank == 0:
        return tag & 0xFF
    if bank == 1:
        return (tag >> 8) & 0xFF
    if bank == 2:
        high = ((tag & 0x7) << 5) | ((tag >> 14) & 0x1F)
        return high ^ ((tag >> 3) & 0xFF)
    if bank == 3:
        return (tag & 0xFF) ^ ((tag >> 8) & 0xFF) ^ ((tag >> 16) & 0x7)
    raise ValueError(f"bank {bank}")


def skewed_row(bank, slot_address):
    tag = slot_address >> 8
    return (slot_address & 0xFF) ^ bank_hash(bank, tag)


def single_row(bank, slot_address):
    return skewed_row(0, slot_address)


def make_entry(slot_address, spare_id):
    word = (1 << 31) | ((slot_address >> 8) << 12) | ((spare_id & 0x7FF) << 1)
    return word | parity(word)


def entry_valid(word):
    return bit(word, 31) == 1


def entry_tag(word):
    return (word >> 12) & 0x7FFFF


def entry_spare_id(word):
    return (word >> 1) & 0x7FF


def entry_parity_ok(word):
    return parity(word) == 0


class SpareTable:
    """Four banks of 256 raw 32-bit entries with one level of relocation."""

    def __init__(self, row_function=skewed_row):
        self.row_function = row_function
        self.banks = [[0] * ROWS for _ in range(BANKS)]
        self.parity_errors = 0
        self.relocations = 0

    def clear(self):
        for bank in self.banks:
            bank[:] = [0] * ROWS

    def read(self, bank, row):
        word = self.banks[bank][row]
        if not entry_parity_ok(word):
            self.parity_errors += 1
        return word

    def lookup(self, slot_address):
        tag = slot_address >> 8
        found = None
        for bank in range(BANKS):
            word = self.read(bank, self.row_function(bank, slot_address))
            usable = entry_valid(word) and entry_parity_ok(word)
            if usable and entry_tag(word) == tag and found is None:
                found = entry_spare_id(word)
        return found

    def occupant_slot(self, bank, row):
        tag = entry_tag(self.banks[bank][row])
        low = row ^ self.row_function(bank, tag << 8)
        return (tag << 8) | low

    def reserve(self, slot_address):
        rows = [self.row_function(bank, slot_address) for bank in range(BANKS)]

        # Take the first free candidate in bank order
        for bank in range(BANKS):
            if not entry_valid(self.read(bank, rows[bank])):
                return bank, rows[bank]

        # Move one occupant to a free alternative, new place first
        for bank in range(BANKS):
            occupant = self.occupant_slot(bank, rows[bank])
            for other in range(BANKS):
                if other == bank:
                    continue
                other_row = self.row_function(other, occupant)
                if not entry_valid(self.read(other, other_row)):
                    self.banks[other][other_row] = self.banks[bank][rows[bank]]
                    self.banks[bank][rows[bank]] = 0
                    self.relocations += 1
                    return bank, rows[bank]
        return None

    def install(self, place, slot_address, spare_id):
        bank, row = place
        self.banks[bank][row] = make_entry(slot_address, spare_id)

    def entries(self):
        return sum(1 for bank in self.banks for word in bank if entry_valid(word))


# Free list with SECDED entries

def secded_encode(spare_id):
    code = 0
    for index, position in enumerate(SECDED_POSITIONS):
        if bit(spare_id, index):
            code ^= position
    checks = code & 0xF
    word = (spare_id & 0x7FF) | (checks << 11)
    overall = parity(word)
    return word | (overall << 15)


def secded_decode(word):
    """Return (spare ID, status) with status 'ok', 'corrected' or 'uncorrectable'."""
    data = word & 0x7FF
    checks = (word >> 11) & 0xF
    syndrome = checks
    for index, position in enumerate(SECDED_POSITIONS):
        if bit(data, index):
            syndrome ^= position
    overall = parity(word & 0xFFFF)
    if syndrome == 0 and overall == 0:
        return data, "ok"
    if overall == 0:
        return data, "uncorrectable"
    if syndrome in SECDED_POSITIONS:
        data ^= 1 << SECDED_POSITIONS.index(syndrome)
    return data, "corrected"


class FreeList:
    def __init__(self):
        self.entries = [0] * SPARE_LINES
        self.head = 0
        self.count = 0
        self.initialize()

    def initialize(self):
        self.entries = [secded_encode(spare_id) for spare_id in range(SPARE_LINES)]
        self.head = 0
        self.count = SPARE_LINES

    def take(self):
        """Return (spare ID or None, number of uncorrectable entries passed over)."""
        skipped = 0
        while self.count > 0:
            word = self.entries[self.head]
            self.head = (self.head + 1) % SPARE_LINES
            self.count -= 1
            spare_id, status = secded_decode(word)
            if status != "uncorrectable":
                return spare_id, skipped
            skipped += 1
        return None, skipped


class RetirementLog:
    def __init__(self):
        self.records = [0] * LOG_RECORDS
        self.pointer = 0
        self.count = 0

    def initialize(self):
        self.records = [0] * LOG_RECORDS
        self.pointer = 0
        self.count = 0

    def append(self, channel, outcome, value):
        record = (channel << 30) | (outcome << 27) | (value & 0x7FFFFFF)
        self.records[self.pointer] = record
        self.pointer = (self.pointer + 1) % LOG_RECORDS
        self.count = min(self.count + 1, 0xFFFF)
        return record


# Channel state

class Region:
    def __init__(self, lines):
        self.start = 0
        self.gap = lines
        self.count = 0
        self.move_pending = False


class Channel:
    def __init__(self, index, offset_bits):
        self.index = index
        self.offset_bits = offset_bits
        self.lines = 1 << offset_bits
        self.regions = {}
        self.spare_table = SpareTable()
        self.dropped = 0
        self.deadline_queue = []
        self.media = {}
        self.read_errors = set()
        self.moves = 0
        self.outcomes = []
        self.parity_pending = False

    def region(self, number):
        if number not in self.regions:
            self.regions[number] = Region(self.lines)
        return self.regions[number]

    def slot_address(self, region, slot):
        return (region << (self.offset_bits + 1)) | slot

    def split_slot_address(self, slot_address):
        return slot_address >> (self.offset_bits + 1), slot_address & ((2 << self.offset_bits) - 1)

    def slot_media_address(self, slot_address):
        region, slot = self.split_slot_address(slot_address)
        if slot == self.lines:
            return (AREA_GAP << 26) | region
        return (AREA_DATA << 26) | (region << self.offset_bits) | slot

    def translate_slot(self, slot_address):
        spare_id = self.spare_table.lookup(slot_address)
        if spare_id is not None:
            return (AREA_SPARE << 26) | spare_id
        return self.slot_media_address(slot_address)

    def media_slot(self, media_address):
        """Return the slot address that a data or gap media address names, else None."""
        area = media_address >> 26
        index = media_address & ((1 << 26) - 1)
        regions = 1 << (CHANNEL_ADDR_BITS - self.offset_bits)
        if area == AREA_DATA:
            return self.slot_address(index >> self.offset_bits, index & (self.lines - 1))
        if area == AREA_GAP and index < regions:
            return self.slot_address(index, self.lines)
        return None

    # Media contents: a line is (data, bad), and unwritten lines read as zero
    def media_read(self, media_address):
        data, bad = self.media.get(media_address, (0, False))
        return data, bad or media_address in self.read_errors

    def media_write(self, media_address, data, bad=False):
        self.media[media_address] = (data, bad)

    def copy_line(self, source_slot, destination_media):
        data, error = self.media_read(self.translate_slot(source_slot))
        self.media_write(destination_media, data, bad=error)


class Unit:
    """Transaction-level model of wlr_top with its four partitions."""

    def __init__(self, offset_bits=OFFSET_BITS, instant_moves=True, deferred_parity=False):
        self.offset_bits = offset_bits
        self.instant_moves = instant_moves
        self.deferred_parity = deferred_parity
        self.channels = [Channel(index, offset_bits) for index in range(CHANNELS)]
        self.free_list = FreeList()
        self.log = RetirementLog()
        self.reset()

    # Core reset and initialization
    def reset(self):
        self.enable = False
        self.error = 0
        self.gap_interval = GAP_INTERVAL_RESET
        self.keys = [0, 0, 0]
        self.ind_select = 0
        self.init_done = False
        self.bist_active = False
        self.bist_done = False
        self.bist_refused = False
        for channel in self.channels:
            channel.regions = {}
            channel.dropped = 0
            channel.deadline_queue = []
            channel.outcomes = []
            channel.parity_pending = False
        self.initialize()

    def initialize(self):
        for channel in self.channels:
            channel.spare_table.clear()
        self.free_list.initialize()
        self.log.initialize()
        self.init_done = True

    def hold_initialization(self):
        self.init_done = False

    def finish_initialization(self):
        self.initialize()
        if self.reports_taken():
            for channel in self.channels:
                self.drain_reports(channel.index)

    # Status
    def pending_moves(self):
        return [(channel.index, number)
                for channel in self.channels
                for number, region in sorted(channel.regions.items())
                if region.move_pending]

    def idle(self):
        return (not self.enable and self.init_done and not self.bist_active
                and not self.pending_moves() and not self.parity_events_pending())

    def ready(self):
        return self.enable and self.init_done and not self.bist_active

    def effective_gap_interval(self):
        return max(self.gap_interval, GAP_INTERVAL_MIN)

    # Host side
    def route(self, host_address):
        permuted = feistel(host_address & ((1 << HOST_ADDR_BITS) - 1), self.keys)
        return channel_decode(permuted, self.offset_bits)

    def host_address(self, channel, region, offset):
        """Return the host line address that reaches this channel, region and offset."""
        permuted = (channel << CHANNEL_ADDR_BITS) | (region << self.offset_bits) | offset
        return feistel_inverse(permuted, self.keys)

    def translate(self, host_address):
        """Return (channel, media address) of a host line address."""
        channel_index, region_number, offset = self.route(host_address)
        channel = self.channels[channel_index]
        region = channel.region(region_number)
        slot = map_offset(offset, region.start, region.gap, channel.lines)
        return channel_index, channel.translate_slot(channel.slot_address(region_number, slot))

    def host_read(self, host_address):
        if not self.ready():
            raise NotReady("host_req_ready is low")
        channel_index, media_address = self.translate(host_address)
        self.collect_parity()
        return self.channels[channel_index].media_read(media_address)

    def host_write(self, host_address, data):
        """Write a line; return True when the write was held behind a pending move."""
        if not self.ready():
            raise NotReady("host_req_ready is low")
        channel_index, region_number, _ = self.route(host_address)
        channel = self.channels[channel_index]
        region = channel.region(region_number)
        interval = self.effective_gap_interval()

        # Hold a write that would start a second pending move
        held = region.move_pending and region.count + 1 >= interval
        if held:
            self.complete_move(channel_index, region_number)

        _, media_address = self.translate(host_address)
        channel.media_write(media_address, data)

        # Count the write and start a move at the interval
        region.count += 1
        if region.count >= interval:
            region.count = 0
            region.move_pending = True
            if self.instant_moves:
                self.complete_move(channel_index, region_number)
        self.collect_parity()
        return held

    # Gap moves
    def complete_move(self, channel_index, region_number):
        channel = self.channels[channel_index]
        region = channel.region(region_number)
        if not region.move_pending:
            raise ValueError(f"no move pending in channel {channel_index} region {region_number}")
        lines = channel.lines
        if region.gap == 0:
            source = channel.slot_address(region_number, lines)
            destination = channel.slot_address(region_number, 0)
        else:
            source = channel.slot_address(region_number, region.gap - 1)
            destination = channel.slot_address(region_number, region.gap)
        channel.copy_line(source, channel.translate_slot(destination))
        if region.gap == 0:
            region.start = (region.start + 1) % lines
            region.gap = lines
        else:
            region.gap -= 1
        region.move_pending = False
        channel.moves += 1
        self.collect_parity()

    # Parity events
    # A partition reports a parity error to the top as an event on its
    # retirement-record port, which can wait for a record credit. With
    # deferred_parity the event stays pending until deliver_parity(), and a
    # pending event keeps the unit from being idle.
    def collect_parity(self):
        for channel in self.channels:
            if channel.spare_table.parity_errors:
                channel.parity_pending = True
                channel.spare_table.parity_errors = 0
        if not self.deferred_parity:
            self.deliver_parity()

    def deliver_parity(self):
        for channel in self.channels:
            if channel.parity_pending:
                self.error |= ERROR_PARITY
                channel.parity_pending = False

    def parity_events_pending(self):
        return any(channel.parity_pending for channel in self.channels)

    # Dead-line reports
    def report_dead(self, channel_index, media_address):
        """Take a report; return its outcome, or 'queued' while the unit is disabled."""
        channel = self.channels[channel_index]
        if len(channel.deadline_queue) >= DEADLINE_CREDITS:
            raise ValueError(f"channel {channel_index} sent a report without a dead-line credit")
        channel.deadline_queue.append(media_address)
        if not self.reports_taken():
            return "queued"
        return self.drain_reports(channel_index)[-1]

    def reports_taken(self):
        return self.enable and self.init_done

    def drain_reports(self, channel_index):
        channel = self.channels[channel_index]
        outcomes = []
        while channel.deadline_queue:
            outcome = self.retire(channel_index, channel.deadline_queue.pop(0))
            self.collect_parity()
            channel.outcomes.append(outcome)
            outcomes.append(outcome)
        return outcomes

    def retire(self, channel_index, media_address):
        channel = self.channels[channel_index]
        area = media_address >> 26

        # Spare line reported dead
        if area == AREA_SPARE and (media_address & ((1 << 26) - 1)) < SPARE_LINES:
            self.error |= ERROR_SPARE_DEAD
            self.log.append(channel_index, OUTCOME_SPARE_DEAD, media_address & 0x7FF)
            return "spare_dead"

        # Address outside the three areas
        slot_address = channel.media_slot(media_address)
        if slot_address is None:
            channel.dropped = min(channel.dropped + 1, 255)
            return "dropped"

        # Slot already retired
        spare_hit = channel.spare_table.lookup(slot_address)
        if spare_hit is not None:
            channel.dropped = min(channel.dropped + 1, 255)
            return "dropped"

        # Reserve a place, then take a spare ID
        place = channel.spare_table.reserve(slot_address)
        if place is None:
            self.error |= ERROR_INSTALL
            self.log.append(channel_index, OUTCOME_INSTALL_REFUSED, slot_address)
            return "install_refused"
        spare_id, skipped = self.free_list.take()
        if skipped:
            self.error |= ERROR_ECC
        if spare_id is None:
            self.error |= ERROR_POOL_EMPTY
            self.log.append(channel_index, OUTCOME_POOL_EMPTY, slot_address)
            return "pool_empty"

        # Copy the line, then install the entry
        channel.copy_line(slot_address, (AREA_SPARE << 26) | spare_id)
        channel.spare_table.install(place, slot_address, spare_id)
        self.log.append(channel_index, OUTCOME_RETIRED, slot_address)
        return "retired"

    # Memory BIST
    def bist_request(self):
        if not self.idle():
            self.bist_refused = True
            return False
        self.bist_refused = False
        self.bist_done = False
        self.bist_active = True
        return True

    def finish_bist(self):
        # The run leaves every macro destroyed, so initialization runs again
        self.initialize()
        self.bist_active = False
        self.bist_done = True

    def bist_status(self):
        return ((1 if self.bist_active else 0)
                | (2 if self.bist_done else 0)
                | (4 if self.bist_refused else 0)
                | (8 if self.bist_done else 0))

    # Register port
    def reg_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return 1 if self.enable else 0
        if address == REG_STATUS:
            return ((1 if self.idle() else 0)
                    | (2 if self.init_done else 0)
                    | (4 if self.bist_active else 0))
        if address == REG_ERROR:
            return self.error
        if address == REG_GAP_INTERVAL:
            return self.gap_interval
        if REG_KEY0 <= address <= REG_KEY0 + 2:
            return self.keys[address - REG_KEY0]
        if address == REG_DROPPED:
            return sum(channel.dropped << (8 * channel.index) for channel in self.channels)
        if address == REG_FREE_COUNT:
            return self.free_list.count
        if address == REG_LOG_COUNT:
            return self.log.count
        if address == REG_IND_SELECT:
            return self.ind_select
        if address == REG_IND_DATA:
            return self.indirect_read()
        return 0

    def reg_write(self, address, data):
        """Write a register; return False when the write was refused."""
        data &= 0xFFFF_FFFF
        idle_only = address == REG_GAP_INTERVAL or REG_KEY0 <= address <= REG_KEY0 + 2
        if address == REG_IND_DATA:
            idle_only = self.ind_select >> 28 in IDLE_ONLY_TARGETS
        if idle_only and not self.idle():
            self.error |= ERROR_REFUSED
            return False

        if address == REG_CTRL:
            self.enable = bool(data & 1)
            if self.reports_taken():
                for channel in self.channels:
                    self.drain_reports(channel.index)
        elif address == REG_ERROR:
            self.error &= ~data & 0x3F
        elif address == REG_GAP_INTERVAL:
            self.gap_interval = data & 0xFFFF
        elif REG_KEY0 <= address <= REG_KEY0 + 2:
            self.keys[address - REG_KEY0] = data & KEY_MASK
        elif address == REG_IND_SELECT:
            self.ind_select = data & 0xF3000FFF
        elif address == REG_IND_DATA:
            self.indirect_write(data)
        return True

    def indirect_fields(self):
        target = self.ind_select >> 28
        channel = self.channels[(self.ind_select >> 24) & 3]
        index = self.ind_select & 0xFFF
        return target, channel, index

    def region_index_valid(self, channel, index):
        return index < (1 << (CHANNEL_ADDR_BITS - channel.offset_bits))

    def indirect_read(self):
        target, channel, index = self.indirect_fields()
        if target in (TARGET_START, TARGET_GAP, TARGET_COUNT):
            if not self.region_index_valid(channel, index):
                return 0
            region = channel.region(index)
            return (region.start, region.gap, region.count)[target]
        if target == TARGET_SPARE_ENTRY:
            return channel.spare_table.banks[(index >> 8) & 3][index & 0xFF] if index < 1024 else 0
        if target == TARGET_FREE_ENTRY:
            return self.free_list.entries[index] if index < SPARE_LINES else 0
        if target == TARGET_FREE_POINTERS:
            return {0: self.free_list.head, 1: self.free_list.count}.get(index, 0)
        if target == TARGET_LOG_RECORD:
            return self.log.records[index] if index < LOG_RECORDS else 0
        if target == TARGET_LOG_POINTER:
            return self.log.pointer if index == 0 else 0
        return 0

    def indirect_write(self, data):
        target, channel, index = self.indirect_fields()
        if target in (TARGET_START, TARGET_GAP, TARGET_COUNT):
            if not self.region_index_valid(channel, index):
                return
            region = channel.region(index)
            if target == TARGET_START:
                region.start = data & (channel.lines - 1)
            elif target == TARGET_GAP:
                region.gap = min(data & ((2 << channel.offset_bits) - 1), channel.lines)
            else:
                region.count = data & 0xFFFF
        elif target == TARGET_SPARE_ENTRY and index < 1024:
            channel.spare_table.banks[(index >> 8) & 3][index & 0xFF] = data
        elif target == TARGET_FREE_ENTRY and index < SPARE_LINES:
            self.free_list.entries[index] = data & 0xFFFF
        elif target == TARGET_FREE_POINTERS:
            if index == 0:
                self.free_list.head = data & (SPARE_LINES - 1)
            elif index == 1:
                self.free_list.count = min(data & 0xFFF, SPARE_LINES)

    # Convenience for tests and scripts
    def indirect(self, target, channel, index):
        return (target << 28) | (channel << 24) | index


# Command-line interface

def run_script(unit, lines, out):
    """Run one command a line and print one result a line."""
    for number, text in enumerate(lines, 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], [int(word, 0) for word in words[1:]]
        if command == "reg_write":
            result = "ok" if unit.reg_write(*arguments) else "refused"
        elif command == "reg_read":
            result = f"0x{unit.reg_read(*arguments):08x}"
        elif command == "write":
            try:
                result = "held" if unit.host_write(*arguments) else "ok"
            except NotReady:
                result = "not_ready"
        elif command == "read":
            try:
                data, error = unit.host_read(*arguments)
                result = f"0x{data:0128x} error={int(error)}"
            except NotReady:
                result = "not_ready"
        elif command == "translate":
            channel, media_address = unit.translate(*arguments)
            result = f"channel={channel} media=0x{media_address:07x}"
        elif command == "dead":
            result = unit.report_dead(*arguments)
        elif command == "move":
            unit.complete_move(*arguments)
            result = "ok"
        elif command == "reset":
            unit.reset()
            result = "ok"
        elif command == "bist":
            result = "accepted" if unit.bist_request() else "refused"
            if result == "accepted":
                unit.finish_bist()
        else:
            raise SystemExit(f"line {number}: unknown command {command}")
        print(f"{text.strip()} -> {result}", file=out)


def main():
    parser = argparse.ArgumentParser(description="Etawah-WLR reference model")
    parser.add_argument("script", nargs="?", help="command file, standard input when absent")
    parser.add_argument("--deferred-moves", action="store_true",
                        help="leave moves pending until a 'move CHANNEL REGION' command")
    parser.add_argument("--offset-bits", type=int, default=OFFSET_BITS,
                        help="log2 of the lines in a region")
    options = parser.parse_args()

    unit = Unit(offset_bits=options.offset_bits, instant_moves=not options.deferred_moves)
    if options.script:
        with open(options.script) as handle:
            run_script(unit, handle.readlines(), sys.stdout)
    else:
        run_script(unit, sys.stdin.readlines(), sys.stdout)


if __name__ == "__main__":
    main()
