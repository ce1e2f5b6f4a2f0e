#!/usr/bin/env python3
"""Transaction-level reference model of the mtt translation cache."""

import argparse
import dataclasses
import sys

MASK64 = (1 << 64) - 1
MASK52 = (1 << 52) - 1

PAGE_SHIFTS = (12, 13, 14, 16, 18, 21, 24, 30)

STATUS_OK = 0
STATUS_BOUNDS = 1
STATUS_RIGHTS = 2
STATUS_NOT_PRESENT = 3
STATUS_PARITY = 4
STATUS_DISABLED = 5

STATUS_NAMES = ("OK", "BOUNDS", "RIGHTS", "NOT_PRESENT", "PARITY", "DISABLED")

RESPOND = 0
REGION_MISS = 1
PAGE_MISS = 2

OPCODE_REREGISTER = 1
OPCODE_INVALIDATE = 2

FENCE_DONE = 0
FENCE_REJECTED = 1

RECLAIM_PATTERN = (1 << 62) | (1 << 63)

ADDRESS_CONTROL = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_CONFIG = 0x008
ADDRESS_BOUNDS_FAULTS = 0x010
ADDRESS_RIGHTS_FAULTS = 0x014
ADDRESS_NOT_PRESENT_FAULTS = 0x018
ADDRESS_PARITY_FAULTS = 0x01C
ADDRESS_STALE_FILLS = 0x020

CONTROL_RESET = 0x7
COUNTER_MAX = (1 << 32) - 1

REGION_SETS = 256
REGION_WAYS = 2
PAGE_SETS = 256
PAGE_WAYS = 8
PAYLOAD_ROWS = 64
RESPONSE_QUEUE_DEPTH = 12
DEAD_LIST_DEPTH = 4


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def mix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def parity64(value):
    return bin(value & MASK64).count("1") & 1


# word layouts

def lookup_word(key, offset, length, tag=0):
    return (key & 0xFFFFFFFF) | ((offset & MASK64) << 32) | ((length & 0xFFFFFF) << 96) | ((tag & 0xFF) << 120)


def decode_lookup(word):
    return field(word, 0, 32), field(word, 32, 64), field(word, 96, 24), field(word, 120, 8)


def response_word(tag, status, attributes=0, bytes_valid=0, address=0):
    return (tag & 0xFF) | ((status & 0x7) << 8) | ((attributes & 0x1FF) << 12) \
        | ((bytes_valid & 0xFFFFFF) << 22) | ((address & MASK64) << 64)


def decode_response(word):
    return {
        "tag": field(word, 0, 8),
        "status": field(word, 8, 3),
        "attributes": field(word, 12, 9),
        "bytes_valid": field(word, 22, 24),
        "address": field(word, 64, 64),
    }


@dataclasses.dataclass
class Registration:
    present: bool = True
    base: int = 0
    length: int = 1
    page_code: int = 0
    rights: int = 1
    holes: int = 0

    def region_row(self, key, generation, valid=True):
        return region_row(valid, self.present, key >> 8, generation, self.page_code,
                          self.rights, self.base, self.length)


def region_row(valid, present, key_tag, generation, page_code, rights, base, length):
    return (int(valid) & 1) | ((int(present) & 1) << 1) | ((key_tag & 0xFFFFFF) << 2) \
        | ((generation & 0xFF) << 26) | ((page_code & 0x7) << 34) | ((rights & 0xF) << 37) \
        | ((base & MASK52) << 41) | ((length & ((1 << 35) - 1)) << 93)


def decode_region_row(row):
    return {
        "valid": field(row, 0, 1),
        "present": field(row, 1, 1),
        "key_tag": field(row, 2, 24),
        "generation": field(row, 26, 8),
        "page_code": field(row, 34, 3),
        "rights": field(row, 37, 4),
        "base": field(row, 41, 52),
        "length": field(row, 93, 35),
    }


def page_tag_row(valid, index, generation, slot):
    return (int(valid) & 1) | ((index & 0xFFFF) << 1) | ((generation & 0xFF) << 17) | ((slot & 0x1FF) << 25)


def decode_page_tag_row(row):
    return {
        "valid": field(row, 0, 1),
        "index": field(row, 1, 16),
        "generation": field(row, 17, 8),
        "slot": field(row, 25, 9),
    }


def page_data_row(ppn, attributes, present, reclaimed=False):
    row = (ppn & MASK52) | ((attributes & 0x1FF) << 52) | ((int(present) & 1) << 61) | ((int(reclaimed) & 1) << 62)
    return row | (parity64(row) << 63)


def decode_page_data_row(row):
    return {
        "ppn": field(row, 0, 52),
        "attributes": field(row, 52, 9),
        "present": field(row, 61, 1),
        "reclaimed": field(row, 62, 1),
        "parity_error": parity64(row),
    }


def miss_word(kind, index, slot, generation, key, page_number):
    return (kind & 1) | ((index & 0x3F) << 1) | ((slot & 0x1FF) << 7) | ((generation & 0xFF) << 16) \
        | ((key & 0xFFFFFFFF) << 24) | ((page_number & 0xFFFFFF) << 56)


def decode_miss(word):
    return {
        "kind": field(word, 0, 1),
        "index": field(word, 1, 6),
        "slot": field(word, 7, 9),
        "generation": field(word, 16, 8),
        "key": field(word, 24, 32),
        "page_number": field(word, 56, 24),
        "reserved": field(word, 80, 16),
    }


def page_fill_word(index, slot, generation, not_present, ppn, attributes):
    return 1 | ((index & 0x3F) << 1) | ((slot & 0x1FF) << 7) | ((generation & 0xFF) << 16) \
        | ((int(not_present) & 1) << 24) | ((ppn & MASK52) << 25) | ((attributes & 0x1FF) << 77)


def region_fill_word(index, registration):
    word = ((index & 0x3F) << 1) | ((int(not registration.present) & 1) << 24)
    if registration.present:
        word |= ((registration.base & MASK52) << 25) | ((registration.length & ((1 << 35) - 1)) << 77) \
            | ((registration.page_code & 0x7) << 112) | ((registration.rights & 0xF) << 115)
    return word


def decode_fill(word):
    return {
        "kind": field(word, 0, 1),
        "index": field(word, 1, 6),
        "slot": field(word, 7, 9),
        "generation": field(word, 16, 8),
        "not_present": field(word, 24, 1),
        "ppn": field(word, 25, 52),
        "attributes": field(word, 77, 9),
        "base": field(word, 25, 52),
        "length": field(word, 77, 35),
        "page_code": field(word, 112, 3),
        "rights": field(word, 115, 4),
    }


def command_word(opcode, command_id, key, registration=None):
    word = (opcode & 0xF) | ((command_id & ((1 << 48) - 1)) << 16) | ((key & 0xFFFFFFFF) << 64)
    if opcode == OPCODE_REREGISTER and registration is not None:
        word |= ((registration.base & MASK52) << 96) | ((registration.length & ((1 << 35) - 1)) << 148) \
            | ((registration.page_code & 0x7) << 183) | ((registration.rights & 0xF) << 186)
    return word


def decode_command(word):
    return {
        "opcode": field(word, 0, 4),
        "id": field(word, 16, 48),
        "key": field(word, 64, 32),
        "base": field(word, 96, 52),
        "length": field(word, 148, 35),
        "page_code": field(word, 183, 3),
        "rights": field(word, 186, 4),
    }


def fence_word(command_id, opcode, status):
    return (command_id & ((1 << 48) - 1)) | ((opcode & 0xF) << 48) | ((status & 0x3) << 52)


def command_rejected(command):
    """Other opcodes, and reregisters beyond the span limit, which act as an invalidate."""
    if command["opcode"] == OPCODE_REREGISTER:
        return not span_ok(command["length"], command["page_code"])
    return command["opcode"] != OPCODE_INVALIDATE


# walker page tables

@dataclasses.dataclass
class PageEntry:
    present: bool
    ppn: int
    attributes: int


def page_entry(key, salt, holes, page_number):
    seed = ((key & 0xFFFFFFFF) << 32) | ((salt & 0xFF) << 24) | (page_number & 0xFFFFFF)
    hashed = mix64(seed)
    present = True
    if holes:
        present = (mix64(hashed) % holes) != 0
    return PageEntry(present, hashed & MASK52, (hashed >> 52) & 0x1FF)


class Walker:
    """Host registrations by key, one version per command, and their page tables."""

    def __init__(self):
        self.versions = {}

    def register(self, key, registration):
        self.versions.setdefault(key, []).append(dataclasses.replace(registration))

    def current(self, key):
        if key not in self.versions:
            self.versions[key] = [Registration(present=False)]
        return self.versions[key][-1]

    def salt(self, key):
        self.current(key)
        return len(self.versions[key]) - 1

    def page(self, key, page_number):
        registration = self.current(key)
        return page_entry(key, self.salt(key), registration.holes, page_number)

    def apply_command(self, word):
        command = decode_command(word)
        key = command["key"]
        previous = self.current(key)
        if command_rejected(command):
            if command["opcode"] == OPCODE_REREGISTER:
                self.register(key, dataclasses.replace(previous, present=False))
            return
        if command["opcode"] == OPCODE_REREGISTER:
            self.register(key, Registration(True, command["base"], command["length"],
                                            command["page_code"], command["rights"], previous.holes))
        elif command["opcode"] == OPCODE_INVALIDATE:
            self.register(key, dataclasses.replace(previous, present=False))


# translation

def span_ok(length_4k, page_code):
    return length_4k <= 1 << (24 + PAGE_SHIFTS[page_code] - 12)


def page_number_of(row, offset):
    region = decode_region_row(row)
    shift = PAGE_SHIFTS[region["page_code"]]
    return ((offset - (region["base"] << 12)) >> shift) & 0xFFFFFF


def translate(lookup, region_hit, row, page_hit, data, control=CONTROL_RESET):
    """Returns (outcome, response word, page number) for one pass through the pipeline."""
    key, offset, length, tag = decode_lookup(lookup)
    if not control & 1:
        return RESPOND, response_word(tag, STATUS_DISABLED), 0
    if not region_hit:
        return REGION_MISS, 0, 0
    region = decode_region_row(row)
    if not region["present"]:
        return RESPOND, response_word(tag, STATUS_NOT_PRESENT), 0
    shift = PAGE_SHIFTS[region["page_code"]]
    start = region["base"] << 12
    end = start + (region["length"] << 12)
    if not span_ok(region["length"], region["page_code"]) or offset < start or offset >= end \
            or offset + length > end:
        return RESPOND, response_word(tag, STATUS_BOUNDS), 0
    if not region["rights"] & 1:
        return RESPOND, response_word(tag, STATUS_RIGHTS), 0
    relative = offset - start
    page_number = (relative >> shift) & 0xFFFFFF
    page = decode_page_data_row(data)
    if not page_hit or page["reclaimed"]:
        return PAGE_MISS, 0, page_number
    if not page["present"]:
        return RESPOND, response_word(tag, STATUS_NOT_PRESENT), page_number
    if page["parity_error"] and control & 4:
        return RESPOND, response_word(tag, STATUS_PARITY), page_number
    mask = (1 << shift) - 1
    address = (((page["ppn"] << 12) & ~mask) | (relative & mask)) & MASK64
    bytes_valid = min(length, (1 << shift) - (relative & mask))
    return RESPOND, response_word(tag, STATUS_OK, page["attributes"], bytes_valid, address), page_number


def reference_response(walker, lookup, control=CONTROL_RESET):
    """Translation of a lookup against the walker's current registration, misses resolved."""
    key = decode_lookup(lookup)[0]
    registration = walker.current(key)
    row = registration.region_row(key, 0)
    outcome, response, page_number = translate(lookup, True, row, False, 0, control)
    if outcome == PAGE_MISS:
        entry = walker.page(key, page_number)
        data = page_data_row(entry.ppn, entry.attributes, entry.present)
        outcome, response, page_number = translate(lookup, True, row, True, data, control)
    return response


# block state

class Mtt:
    """The block at transaction level: caches, generations, dead list, fences and counters."""

    def __init__(self, walker=None, pending_depth=48):
        self.walker = walker if walker is not None else Walker()
        self.pending_depth = pending_depth
        self.reset()

    def reset(self):
        self.region_rows = [[0] * REGION_WAYS for _ in range(REGION_SETS)]
        self.tag_rows = [[0] * PAGE_WAYS for _ in range(PAGE_SETS)]
        self.data_rows = [[0] * PAGE_WAYS for _ in range(PAGE_SETS)]
        self.control = CONTROL_RESET
        self.counters = {ADDRESS_BOUNDS_FAULTS: 0, ADDRESS_RIGHTS_FAULTS: 0,
                         ADDRESS_NOT_PRESENT_FAULTS: 0, ADDRESS_PARITY_FAULTS: 0,
                         ADDRESS_STALE_FILLS: 0}
        self.dead_list = []
        self.region_victim = 0
        self.page_victim = 0
        self.blocking_scans = 0

    def count(self, address):
        self.counters[address] = min(self.counters[address] + 1, COUNTER_MAX)

    # region cache

    def region_way(self, key):
        for way, row in enumerate(self.region_rows[key & 0xFF]):
            fields = decode_region_row(row)
            if fields["valid"] and fields["key_tag"] == key >> 8:
                return way
        return None

    def write_region(self, set_index, way, row, old_generation):
        new_generation = decode_region_row(row)["generation"]
        slot = set_index * 2 + way
        self.region_rows[set_index][way] = row
        if new_generation == 0 and old_generation == 255:
            self.blocking_scan(slot)
        elif len(self.dead_list) < DEAD_LIST_DEPTH:
            self.dead_list.append((slot, old_generation))
        self.background_scan()

    def region_fill_way(self, set_index, protected_ways=(False, False), must_place=False):
        """Way that a region fill takes, or None while it has to wait.

        An invalid way comes first. A valid way is protected while a page entry of its slot waits or
        lookups replayed after a page or region fill of the slot have not passed L6. protected_ways names the
        ways that have not been free of protection in any cycle of the fill's wait. The fill waits while both
        are, unless must_place is set after 1,023 cycles, and otherwise takes a way that has been free.
        """
        rows = self.region_rows[set_index]
        ways = [way for way in range(REGION_WAYS) if not decode_region_row(rows[way])["valid"]]
        if ways:
            return ways[0]
        if all(protected_ways) and not must_place:
            return None
        way = self.region_victim % REGION_WAYS
        self.region_victim += 1
        if protected_ways[way] and not protected_ways[1 - way]:
            way = 1 - way
        return way

    def region_fill(self, key, protected_ways=(False, False), must_place=False):
        registration = self.walker.current(key)
        set_index = key & 0xFF
        rows = self.region_rows[set_index]
        way = self.region_fill_way(set_index, protected_ways, must_place)
        if way is None:
            return None
        old_generation = decode_region_row(rows[way])["generation"]
        generation = (old_generation + 1) & 0xFF
        self.write_region(set_index, way, registration.region_row(key, generation), old_generation)
        return way

    # page cache

    def page_way(self, slot, generation, page_number):
        set_index = page_number & 0xFF
        for way in range(PAGE_WAYS):
            tag = decode_page_tag_row(self.tag_rows[set_index][way])
            data = decode_page_data_row(self.data_rows[set_index][way])
            if tag["valid"] and tag["index"] == page_number >> 8 and tag["generation"] == generation \
                    and tag["slot"] == slot and not data["reclaimed"]:
                return way
        return None

    def page_fill(self, key, slot, generation, page_number):
        entry = self.walker.page(key, page_number)
        set_index = page_number & 0xFF
        ways = [way for way in range(PAGE_WAYS)
                if not decode_page_tag_row(self.tag_rows[set_index][way])["valid"]
                or decode_page_data_row(self.data_rows[set_index][way])["reclaimed"]]
        if ways:
            way = ways[0]
        else:
            way = self.page_victim % PAGE_WAYS
            self.page_victim += 1
        self.tag_rows[set_index][way] = page_tag_row(True, page_number >> 8, generation, slot)
        self.data_rows[set_index][way] = page_data_row(entry.ppn, entry.attributes, entry.present)

    def reclaim(self, slot, generation=None):
        for set_index in range(PAGE_SETS):
            for way in range(PAGE_WAYS):
                tag = decode_page_tag_row(self.tag_rows[set_index][way])
                if tag["valid"] and tag["slot"] == slot and (generation is None or tag["generation"] == generation):
                    self.data_rows[set_index][way] = RECLAIM_PATTERN

    def blocking_scan(self, slot):
        self.blocking_scans += 1
        self.reclaim(slot)

    def background_scan(self):
        if not self.control & 2:
            return
        for slot, generation in self.dead_list:
            self.reclaim(slot, generation)
        self.dead_list = []

    # ports

    def lookup(self, key, offset, length, tag=0):
        word = lookup_word(key, offset, length, tag)
        set_index = key & 0xFF
        for _ in range(4):
            way = self.region_way(key)
            if way is None and self.control & 1:
                self.region_fill(key)
                continue
            row = self.region_rows[set_index][way] if way is not None else 0
            slot = set_index * 2 + (way or 0)
            generation = decode_region_row(row)["generation"]
            outcome, response, page_number = translate(word, way is not None, row, False, 0, self.control)
            if outcome == PAGE_MISS:
                page = self.page_way(slot, generation, page_number)
                if page is None:
                    self.page_fill(key, slot, generation, page_number)
                    page = self.page_way(slot, generation, page_number)
                data = self.data_rows[page_number & 0xFF][page]
                outcome, response, page_number = translate(word, True, row, True, data, self.control)
            if outcome == RESPOND:
                self.count_fault(decode_response(response)["status"])
                return response
        raise RuntimeError("lookup did not resolve")

    def count_fault(self, status):
        addresses = {STATUS_BOUNDS: ADDRESS_BOUNDS_FAULTS, STATUS_RIGHTS: ADDRESS_RIGHTS_FAULTS,
                     STATUS_NOT_PRESENT: ADDRESS_NOT_PRESENT_FAULTS, STATUS_PARITY: ADDRESS_PARITY_FAULTS}
        if status in addresses:
            self.count(addresses[status])

    def command(self, word):
        command = decode_command(word)
        opcode = command["opcode"]
        if opcode not in (OPCODE_REREGISTER, OPCODE_INVALIDATE):
            return fence_word(command["id"], opcode, FENCE_REJECTED)
        rejected = command_rejected(command)
        self.walker.apply_command(word)
        key = command["key"]
        set_index = key & 0xFF
        way = self.region_way(key)
        if way is not None:
            old_generation = decode_region_row(self.region_rows[set_index][way])["generation"]
            generation = (old_generation + 1) & 0xFF
            registration = self.walker.current(key)
            row = registration.region_row(key, generation, valid=opcode == OPCODE_REREGISTER and not rejected)
            self.write_region(set_index, way, row, old_generation)
        return fence_word(command["id"], opcode, FENCE_REJECTED if rejected else FENCE_DONE)

    def fill(self, word):
        """A fill that no pending entry is waiting for: dropped and counted."""
        self.count(ADDRESS_STALE_FILLS)

    def register_read(self, address):
        if address == ADDRESS_CONTROL:
            return self.control, 0
        if address == ADDRESS_STATUS:
            return 1 | (len(self.dead_list) << 16), 0
        if address == ADDRESS_CONFIG:
            return self.pending_depth | (PAYLOAD_ROWS << 8) | (RESPONSE_QUEUE_DEPTH << 16), 0
        if address in self.counters:
            return self.counters[address], 0
        return 0, 1

    def register_write(self, address, data):
        if address == ADDRESS_CONTROL:
            self.control = data & 0x7
            return 0
        if address in self.counters:
            self.counters[address] = 0
            return 0
        if address in (ADDRESS_STATUS, ADDRESS_CONFIG):
            return 0
        return 1


# command line

def parse_int(text):
    return int(text, 0)


def run_script(lines, out):
    """Runs a transaction script, one step a line, and prints each result."""
    walker = Walker()
    block = Mtt(walker)
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        step, arguments = words[0], [parse_int(word) for word in words[1:]]
        if step == "register":
            key, present, base, length, page_code, rights = arguments[:6]
            holes = arguments[6] if len(arguments) > 6 else 0
            walker.register(key, Registration(bool(present), base, length, page_code, rights, holes))
        elif step == "lookup":
            key, offset, length = arguments[:3]
            tag = arguments[3] if len(arguments) > 3 else 0
            response = block.lookup(key, offset, length, tag)
            fields = decode_response(response)
            out.write(f"lookup {key:#x} {offset:#x} {length}: {STATUS_NAMES[fields['status']]} "
                      f"address {fields['address']:#x} bytes_valid {fields['bytes_valid']} "
                      f"attributes {fields['attributes']:#x} word {response:032x}\n")
        elif step == "reregister":
            command_id, key, base, length, page_code, rights = arguments[:6]
            fence = block.command(command_word(OPCODE_REREGISTER, command_id, key,
                                               Registration(True, base, length, page_code, rights)))
            out.write(f"fence {fence:016x}\n")
        elif step == "invalidate":
            command_id, key = arguments[:2]
            fence = block.command(command_word(OPCODE_INVALIDATE, command_id, key))
            out.write(f"fence {fence:016x}\n")
        elif step == "command":
            opcode, command_id, key = arguments[:3]
            fence = block.command(command_word(opcode, command_id, key))
            out.write(f"fence {fence:016x}\n")
        elif step == "read":
            data, error = block.register_read(arguments[0])
            out.write(f"read {arguments[0]:#05x}: {data:#010x} slverr {error}\n")
        elif step == "write":
            error = block.register_write(arguments[0], arguments[1])
            out.write(f"write {arguments[0]:#05x}: slverr {error}\n")
        else:
            raise SystemExit(f"line {number}: unknown step {step}")


def self_test():
    walker = Walker()
    block = Mtt(walker)
    walker.register(0x1234_5601, Registration(True, 0x100, 16, 0, 1))
    response = decode_response(block.lookup(0x1234_5601, 0x100000 + 0xFF0, 0x20, 7))
    assert response["status"] == STATUS_OK and response["bytes_valid"] == 0x10 and response["tag"] == 7
    entry = walker.page(0x1234_5601, 0)
    assert response["address"] == (entry.ppn << 12) | 0xFF0
    assert decode_response(block.lookup(0x1234_5601, 0xFFFFF, 1))["status"] == STATUS_BOUNDS
    assert decode_response(block.lookup(0x1234_5601, 0x10F000, 0x1001))["status"] == STATUS_BOUNDS

    walker.register(0x77, Registration(True, MASK52, 1, 0, 1))
    assert decode_response(block.lookup(0x77, MASK64, 1))["status"] == STATUS_OK
    assert decode_response(block.lookup(0x77, MASK64, 2))["status"] == STATUS_BOUNDS

    walker.register(0x78, Registration(True, 0, (1 << 24) + 1, 0, 1))
    assert decode_response(block.lookup(0x78, 0, 1))["status"] == STATUS_BOUNDS
    walker.register(0x79, Registration(True, 0, 4, 0, 2))
    assert decode_response(block.lookup(0x79, 0, 1))["status"] == STATUS_RIGHTS
    assert block.register_read(ADDRESS_BOUNDS_FAULTS) == (4, 0)
    assert block.register_read(ADDRESS_RIGHTS_FAULTS) == (1, 0)
    assert block.register_read(0x40) == (0, 1)
    assert block.register_write(ADDRESS_CONFIG, 0) == 0

    fence = block.command(command_word(OPCODE_INVALIDATE, 0xABC, 0x79))
    assert fence == fence_word(0xABC, OPCODE_INVALIDATE, FENCE_DONE)
    assert decode_response(block.lookup(0x79, 0, 1))["status"] == STATUS_NOT_PRESENT
    assert block.command(command_word(5, 9, 0x79)) == fence_word(9, 5, FENCE_REJECTED)
    walker.register(0x7A, Registration(True, 0x10, 4, 0, 1))
    assert decode_response(block.lookup(0x7A, 0x10000, 0))["status"] == STATUS_OK
    assert decode_response(block.lookup(0x7A, 0x14000, 0))["status"] == STATUS_BOUNDS
    oversized = Registration(True, 0x10, (1 << 24) + 1, 0, 1)
    assert block.command(command_word(OPCODE_REREGISTER, 10, 0x7A, oversized)) == \
        fence_word(10, OPCODE_REREGISTER, FENCE_REJECTED)
    assert decode_response(block.lookup(0x7A, 0x10000, 1))["status"] == STATUS_NOT_PRESENT
    assert block.register_read(0x011) == (0, 1)

    data = page_data_row(0x12345, 0x1F, True)
    assert parity64(data) == 0
    corrupted = data ^ 1
    row = Registration(True, 0, 4, 0, 1).region_row(0x5, 0)
    outcome, response, _ = translate(lookup_word(5, 0, 1), True, row, True, corrupted)
    assert outcome == RESPOND and decode_response(response)["status"] == STATUS_PARITY
    outcome, response, _ = translate(lookup_word(5, 0, 1), True, row, True, corrupted, 0x3)
    assert decode_response(response)["status"] == STATUS_OK
    outcome, _, _ = translate(lookup_word(5, 0, 1), True, row, True, RECLAIM_PATTERN)
    assert outcome == PAGE_MISS

    slot_key = 0x4242_4201
    walker.register(slot_key, Registration(True, 0x40, 8, 0, 1))
    block.lookup(slot_key, 0x40000, 1)
    set_index = slot_key & 0xFF
    way = block.region_way(slot_key)
    for command_id in range(256):
        block.command(command_word(OPCODE_REREGISTER, command_id, slot_key, Registration(True, 0x40, 8, 0, 1)))
    assert decode_region_row(block.region_rows[set_index][way])["generation"] == 1
    assert block.blocking_scans == 1

    crowded = [0x6600_0033 + (index << 8) for index in range(3)]
    for key in crowded:
        walker.register(key, Registration(True, 0x60, 8, 0, 1))
    assert block.region_fill(crowded[0]) == 0 and block.region_fill(crowded[1]) == 1
    assert block.region_fill(crowded[2], (True, True)) is None
    assert block.region_way(crowded[0]) == 0 and block.region_way(crowded[1]) == 1
    assert block.region_fill(crowded[2], (False, True)) == 0
    assert block.region_fill(crowded[0], (True, True), must_place=True) is not None
    print("self test passed")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    translate_parser = commands.add_parser("translate", help="translate one lookup against given rows")
    translate_parser.add_argument("--key", type=parse_int, required=True)
    translate_parser.add_argument("--offset", type=parse_int, required=True)
    translate_parser.add_argument("--length", type=parse_int, required=True)
    translate_parser.add_argument("--tag", type=parse_int, default=0)
    translate_parser.add_argument("--region-row", type=parse_int, help="region row; a region miss when absent")
    translate_parser.add_argument("--data-row", type=parse_int, help="page data row; a page miss when absent")
    translate_parser.add_argument("--control", type=parse_int, default=CONTROL_RESET)

    run_parser = commands.add_parser("run", help="run a transaction script")
    run_parser.add_argument("script", help="script file, or - for standard input")

    commands.add_parser("selftest", help="check the model against hand-worked cases")

    arguments = parser.parse_args(argv)
    if arguments.command == "translate":
        word = lookup_word(arguments.key, arguments.offset, arguments.length, arguments.tag)
        outcome, response, page_number = translate(
            word, arguments.region_row is not None, arguments.region_row or 0,
            arguments.data_row is not None, arguments.data_row or 0, arguments.control)
        if outcome == REGION_MISS:
            print("region miss")
        elif outcome == PAGE_MISS:
            print(f"page miss, page number {page_number:#x}")
        else:
            fields = decode_response(response)
            print(f"{STATUS_NAMES[fields['status']]} address {fields['address']:#x} "
                  f"bytes_valid {fields['bytes_valid']} attributes {fields['attributes']:#x} word {response:032x}")
    elif arguments.command == "run":
        if arguments.script == "-":
            run_script(sys.stdin.read().splitlines(), sys.stdout)
        else:
            with open(arguments.script, encoding="ascii") as script:
                run_script(script.read().splitlines(), sys.stdout)
    else:
        self_test()


if __name__ == "__main__":
    main()
