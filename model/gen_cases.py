#!/usr/bin/env python3
# Writes the testbench vector sets in tests/cases from fixed seeds

import argparse
import random
import sys
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

from keta_mrp_model import (
    CONTROL, ID_VALUE, IRQ_WRITE_REFUSED, KetaMrpModel,
    OP_APPEND_POSTED, OP_APPEND_UNEXPECTED, OP_SEARCH_POSTED, OP_SEARCH_UNEXPECTED,
    QUANTUM, QUOTA, QUOTA_RESET, QUANTUM_RESET, REG_ID, REG_IRQ_ENABLE, REG_IRQ_STATUS,
    RING_POSTED, RING_UNEXPECTED, Request, SPILL, SPILL_CLEAR, SPILL_STATE, STATUS,
    STATUS_CLEAR_REFUSED, STATUS_ENABLE_REFUSED, STATUS_QUANTUM_REFUSED, STATUS_RING_REFUSED,
    ST_APPENDED, ST_ERROR, ST_HIT, ST_MISS, ST_MISS_SPILLED, ST_SPILLED, TENANTS,
    WILD_ANY_SOURCE, WILD_ANY_TAG, make_key, ring_value, tenant_register,
)
from vectors import (
    KIND_DRAIN, KIND_END, KIND_REQUEST, Record, WAITING_LIMIT, expect_record, read_file,
    read_record, replay, request_record, wait_record, write_record,
)

REPOSITORY = Path(__file__).resolve().parent.parent
WILD_ANY = WILD_ANY_SOURCE | WILD_ANY_TAG


@dataclass
class Step:
    opcode: int
    context: int = 0
    source: int = 0
    tag: int = 0
    wild: int = 0
    handle: int = 0
    status: int = None
    match: int = None


def append_posted(handle, context=0, source=0, tag=0, wild=0, status=ST_APPENDED):
    return Step(OP_APPEND_POSTED, context, source, tag, wild, handle, status)


def append_unexpected(handle, context=0, source=0, tag=0, wild=0, status=ST_APPENDED):
    return Step(OP_APPEND_UNEXPECTED, context, source, tag, wild, handle, status)


def search_posted(context=0, source=0, tag=0, wild=0, match=None, status=None):
    if status is None:
        status = ST_MISS if match is None else ST_HIT
    return Step(OP_SEARCH_POSTED, context, source, tag, wild, 0xFFFF0000, status, match)


def search_unexpected(context=0, source=0, tag=0, wild=0, match=None, status=None):
    if status is None:
        status = ST_MISS if match is None else ST_HIT
    return Step(OP_SEARCH_UNEXPECTED, context, source, tag, wild, 0xFFFF0001, status, match)


def chunks(steps, size=WAITING_LIMIT):
    return [steps[start:start + size] for start in range(0, len(steps), size)]


class CaseBuilder:
    def __init__(self, name, seed=1):
        self.name = name
        self.random = random.Random(seed)
        self.model = KetaMrpModel()
        self.records = []
        self.group = []
        self.offered = Counter()
        self.next_id = 0

    # requests
    def request(self, tenant, step):
        if self.offered[tenant] == WAITING_LIMIT:
            self.drain()
        self.offered[tenant] += 1

        request = Request(step.opcode, tenant, self.next_id,
                          make_key(step.context, step.source, step.tag), step.wild, step.handle)
        self.next_id = (self.next_id + 1) & 0xFF
        result = self.model.submit(request)

        if step.status is not None and result.status != step.status:
            raise AssertionError(f"{self.name}: tenant {tenant} {step} gave status {result.status}")
        if step.match is not None and result.handle != step.match:
            raise AssertionError(f"{self.name}: tenant {tenant} {step} matched {result.handle:#x}")

        self.records.append(request_record(request))
        self.group.append(result)
        return result

    def run(self, tenant, steps):
        return [self.request(tenant, step) for step in steps]

    # One round takes the next chunk of every tenant and offers the chunks
    # interleaved, so every round is one back-to-back group.
    def rounds(self, plans, wait=0):
        depth = max(len(plan) for plan in plans.values())
        for index in range(depth):
            current = {tenant: plan[index] for tenant, plan in plans.items() if index < len(plan)}
            width = max(len(chunk) for chunk in current.values())
            for position in range(width):
                for tenant, chunk in current.items():
                    if position < len(chunk):
                        self.request(tenant, chunk[position])
            self.drain()
            if wait:
                self.wait(wait)

    def drain(self):
        if not self.group:
            return
        self.records.extend(expect_record(result) for result in self.group)
        self.records.append(Record(KIND_DRAIN))
        self.group = []
        self.offered.clear()
        self.model.check()

    def wait(self, cycles):
        self.records.append(wait_record(cycles))

    # registers
    def write(self, address, data):
        self.drain()
        self.model.write(address, data)
        self.records.append(write_record(address, data))

    def read(self, address, expected=None, mask=0xFFFFFFFF):
        self.drain()
        value = self.model.read(address)
        if expected is not None and (value ^ expected) & mask:
            raise AssertionError(f"{self.name}: {address:#05x} reads {value:#x}, not {expected:#x}")
        self.records.append(read_record(address, value, mask))
        return value

    def tenant_write(self, tenant, offset, data):
        self.write(tenant_register(tenant, offset), data)

    def tenant_read(self, tenant, offset, expected=None):
        return self.read(tenant_register(tenant, offset), expected)

    def enable(self, tenant, posted=None, unexpected=None, quota=None):
        posted = posted if posted is not None else (16 * tenant, 8)
        unexpected = unexpected if unexpected is not None else (16 * tenant + 8, 8)
        self.tenant_write(tenant, RING_POSTED, ring_value(*posted))
        self.tenant_write(tenant, RING_UNEXPECTED, ring_value(*unexpected))
        if quota is not None:
            self.tenant_write(tenant, QUOTA, quota)
        self.tenant_write(tenant, CONTROL, 1)
        self.tenant_read(tenant, CONTROL, 1)

    def finish(self, folder):
        self.drain()
        self.records.append(Record(KIND_END))
        self.model.check()
        path = folder / f"{self.name}.vec"
        path.write_text("".join(record.line() + "\n" for record in self.records))

        replay(read_file(path))
        requests = sum(record.kind == KIND_REQUEST for record in self.records)
        return len(self.records), requests


def handle_of(tenant, list_index, index):
    return (tenant << 24) | (list_index << 20) | index


# registers, refusals and enable effects
def build_config(case):
    case.read(REG_ID, ID_VALUE)
    case.read(REG_IRQ_STATUS, 0)
    case.read(REG_IRQ_ENABLE, 0)
    resets = {CONTROL: 0, QUOTA: QUOTA_RESET, QUANTUM: QUANTUM_RESET, RING_POSTED: 0,
              RING_UNEXPECTED: 0, SPILL: 0, SPILL_CLEAR: 0, STATUS: 0}
    for tenant in range(TENANTS):
        for offset, value in resets.items():
            case.tenant_read(tenant, offset, value)

    # unlisted and read-only addresses
    for address in (0x004, 0x010, 0x0FC, 0x300, 0x7F0, 0xFFC):
        case.write(address, 0xFFFFFFFF)
        case.read(address, 0)
    case.write(REG_ID, 0)
    case.read(REG_ID, ID_VALUE)
    case.tenant_write(2, SPILL, 0xFFFFFFFF)
    case.tenant_read(2, SPILL, 0)

    # field widths
    case.write(REG_IRQ_ENABLE, 0xFFFFFFFF)
    case.read(REG_IRQ_ENABLE, 0x1FFFF)
    case.write(REG_IRQ_ENABLE, 0)
    case.tenant_write(3, QUOTA, 0xFFFFFFFF)
    case.tenant_read(3, QUOTA, 0x3FFF)
    case.tenant_write(3, QUANTUM, 0x12345)
    case.tenant_read(3, QUANTUM, 0x45)
    case.tenant_write(3, RING_POSTED, 0xFFFFFFFF)
    case.tenant_read(3, RING_POSTED, 0x1FFFF)
    case.tenant_write(3, STATUS, 0x3FFF)
    case.tenant_read(3, STATUS, 0)
    case.tenant_write(3, CONTROL, 0xFFFFFFFE)
    case.tenant_read(3, CONTROL, 0)
    for tenant in range(TENANTS):
        quantum = case.random.randrange(1, 256)
        case.tenant_write(tenant, QUANTUM, quantum)
        case.tenant_read(tenant, QUANTUM, quantum)

    # quantum 0 refused, also with only reserved bits set
    case.tenant_write(3, QUANTUM, 0x45)
    case.tenant_write(3, QUANTUM, 0)
    case.tenant_read(3, QUANTUM, 0x45)
    case.tenant_read(3, STATUS, STATUS_QUANTUM_REFUSED)
    case.read(REG_IRQ_STATUS, IRQ_WRITE_REFUSED)
    case.tenant_write(3, STATUS, STATUS_QUANTUM_REFUSED)
    case.write(REG_IRQ_STATUS, IRQ_WRITE_REFUSED)
    case.tenant_read(3, STATUS, 0)
    case.read(REG_IRQ_STATUS, 0)
    case.tenant_write(3, QUANTUM, 0x100)
    case.tenant_read(3, QUANTUM, 0x45)
    case.tenant_read(3, STATUS, STATUS_QUANTUM_REFUSED)
    case.tenant_write(3, STATUS, 0xFFFFFFFF)

    # enable refused past row 256
    case.tenant_write(3, RING_POSTED, ring_value(250, 8))
    case.tenant_write(3, RING_UNEXPECTED, 0)
    case.tenant_write(3, CONTROL, 1)
    case.tenant_read(3, CONTROL, 0)
    case.tenant_read(3, STATUS, STATUS_ENABLE_REFUSED)
    case.read(REG_IRQ_STATUS, IRQ_WRITE_REFUSED)
    case.tenant_write(3, RING_POSTED, ring_value(0, 257))
    case.tenant_write(3, CONTROL, 1)
    case.tenant_read(3, CONTROL, 0)
    case.tenant_write(3, RING_POSTED, ring_value(0, 0))
    case.tenant_write(3, RING_UNEXPECTED, ring_value(255, 2))
    case.tenant_write(3, CONTROL, 1)
    case.tenant_read(3, CONTROL, 0)
    case.tenant_write(3, STATUS, STATUS_ENABLE_REFUSED)
    case.write(REG_IRQ_STATUS, 0xFFFFFFFF)

    # one ring of all 256 rows
    case.tenant_write(3, RING_POSTED, ring_value(0, 256))
    case.tenant_write(3, RING_UNEXPECTED, 0)
    case.tenant_write(3, CONTROL, 1)
    case.tenant_read(3, CONTROL, 1)
    case.tenant_read(3, STATUS, 0)
    case.read(REG_IRQ_STATUS, 0)

    # ring writes refused while enabled
    case.tenant_write(3, RING_POSTED, ring_value(10, 8))
    case.tenant_write(3, RING_UNEXPECTED, ring_value(20, 8))
    case.tenant_read(3, RING_POSTED, ring_value(0, 256))
    case.tenant_read(3, RING_UNEXPECTED, 0)
    case.tenant_read(3, STATUS, STATUS_RING_REFUSED)
    case.read(REG_IRQ_STATUS, IRQ_WRITE_REFUSED)
    case.tenant_write(3, STATUS, STATUS_RING_REFUSED)
    case.write(REG_IRQ_STATUS, IRQ_WRITE_REFUSED)

    # another tenant overlapping the full ring
    case.tenant_write(5, RING_POSTED, ring_value(255, 1))
    case.tenant_write(5, CONTROL, 1)
    case.tenant_read(5, CONTROL, 0)
    case.tenant_read(5, STATUS, STATUS_ENABLE_REFUSED)
    case.tenant_write(5, STATUS, STATUS_ENABLE_REFUSED)
    case.tenant_write(3, CONTROL, 0)
    case.tenant_read(3, CONTROL, 0)

    # own rings overlapping, then adjacent
    case.tenant_write(3, RING_POSTED, ring_value(10, 8))
    case.tenant_write(3, RING_UNEXPECTED, ring_value(14, 4))
    case.tenant_write(3, CONTROL, 1)
    case.tenant_read(3, CONTROL, 0)
    case.tenant_read(3, STATUS, STATUS_ENABLE_REFUSED)
    case.tenant_write(3, STATUS, STATUS_ENABLE_REFUSED)
    case.tenant_write(3, RING_UNEXPECTED, ring_value(18, 4))
    case.tenant_write(3, CONTROL, 1)
    case.tenant_read(3, CONTROL, 1)
    case.tenant_read(3, STATUS, 0)

    # other tenants against tenant 3 (rows 10 to 21)
    case.tenant_write(5, RING_POSTED, ring_value(21, 2))
    case.tenant_write(5, RING_UNEXPECTED, 0)
    case.tenant_write(5, CONTROL, 1)
    case.tenant_read(5, CONTROL, 0)
    case.tenant_write(5, RING_POSTED, ring_value(0, 10))
    case.tenant_write(5, RING_UNEXPECTED, ring_value(22, 4))
    case.tenant_write(5, CONTROL, 1)
    case.tenant_read(5, CONTROL, 1)
    case.tenant_write(6, RING_POSTED, ring_value(8, 2))
    case.tenant_write(6, CONTROL, 1)
    case.tenant_read(6, CONTROL, 0)
    case.tenant_read(6, STATUS, STATUS_ENABLE_REFUSED)
    case.tenant_write(5, CONTROL, 0)
    case.tenant_write(6, CONTROL, 1)
    case.tenant_read(6, CONTROL, 1)
    case.tenant_write(6, CONTROL, 0)
    case.write(REG_IRQ_STATUS, 0xFFFFFFFF)
    case.read(REG_IRQ_STATUS, 0)

    # a tenant with no rings enables but answers error
    case.tenant_write(7, CONTROL, 1)
    case.tenant_read(7, CONTROL, 1)
    case.run(7, [Step(opcode, handle=0x700 + opcode, status=ST_ERROR) for opcode in range(4)])

    # disabled tenant
    case.run(0, [Step(opcode, handle=opcode, status=ST_ERROR) for opcode in range(4)])

    # spill clear with nothing spilled
    case.tenant_write(5, STATUS, 0xFFFFFFFF)
    case.tenant_write(5, SPILL_CLEAR, 3)
    case.tenant_read(5, STATUS, STATUS_CLEAR_REFUSED)
    case.tenant_read(5, SPILL, 0)
    case.tenant_write(5, STATUS, STATUS_CLEAR_REFUSED)
    case.tenant_write(5, SPILL_CLEAR, 0)
    case.tenant_read(5, STATUS, 0)
    case.tenant_read(5, SPILL_CLEAR, 0)
    case.write(REG_IRQ_STATUS, 0xFFFFFFFF)

    # enable effects on lists and counts
    case.enable(5, posted=(0, 10), unexpected=(22, 4))
    steps = [append_posted(handle_of(5, 0, index), 1, 2, index) for index in range(3)]
    steps.append(append_unexpected(handle_of(5, 1, 0), 1, 2, 9))
    case.run(5, steps)
    case.tenant_read(5, STATUS, 4)
    case.tenant_write(5, CONTROL, 1)
    case.tenant_read(5, STATUS, 4)
    case.tenant_write(5, CONTROL, 0)
    case.run(5, [search_posted(1, 2, 0, status=ST_ERROR), append_posted(0x55, status=ST_ERROR)])
    case.tenant_read(5, STATUS, 4)
    case.tenant_write(5, CONTROL, 1)
    case.tenant_read(5, STATUS, 0)
    case.run(5, [search_posted(1, 2, 0), search_unexpected(1, 2, 9),
                 append_posted(0x77, 1, 2, 0), search_posted(1, 2, 0, match=0x77)])
    case.tenant_write(5, CONTROL, 0)

    # spill state and IRQ_STATUS tenant bit
    case.write(REG_IRQ_ENABLE, 0x1FFFF)
    case.tenant_write(5, QUOTA, 0)
    case.tenant_write(5, CONTROL, 1)
    result = case.request(5, Step(OP_APPEND_POSTED, 1, 2, 3, 0, 0x99, ST_SPILLED))
    case.read(REG_IRQ_STATUS, 1 << 5)
    case.tenant_read(5, SPILL, SPILL_STATE | 1)
    case.write(REG_IRQ_STATUS, 1 << 5)
    case.read(REG_IRQ_STATUS, 0)
    case.tenant_write(5, SPILL_CLEAR, 1)
    case.tenant_read(5, SPILL, 1)
    case.tenant_write(5, CONTROL, 0)
    case.tenant_read(5, SPILL, 1)
    case.tenant_write(5, CONTROL, 1)
    case.tenant_read(5, SPILL, 0)
    case.write(REG_IRQ_ENABLE, 0)
    assert result.sequence == 0


# appends and searches of both lists with wildcards
def build_basic(case):
    tenants = (0, 3, 9, 15)
    for tenant in tenants:
        case.enable(tenant)

    # hand cases on tenant 0
    case.run(0, [append_posted(0x10, 1, 5, 7),
                 append_posted(0x11, 1, 5, 7, WILD_ANY_SOURCE),
                 append_posted(0x12, 1, 5, 7, WILD_ANY_TAG),
                 append_posted(0x13, 1, 5, 7, WILD_ANY)])
    case.run(0, [search_posted(1, 6, 7, match=0x11),
                 search_posted(1, 5, 8, match=0x12),
                 search_posted(1, 6, 8, match=0x13),
                 search_posted(1, 6, 8)])
    case.run(0, [search_posted(2, 5, 7),
                 search_posted(1, 5, 6, WILD_ANY),
                 search_posted(1, 5, 7, WILD_ANY, match=0x10),
                 search_posted(1, 5, 7)])
    case.run(0, [append_unexpected(0x20, 1, 5, 7, WILD_ANY),
                 append_unexpected(0x21, 1, 6, 8),
                 search_unexpected(1, 5, 8),
                 search_unexpected(1, 9, 7, WILD_ANY_SOURCE, match=0x20)])
    case.run(0, [search_unexpected(2, 6, 8, WILD_ANY),
                 search_unexpected(1, 6, 9, WILD_ANY_TAG, match=0x21),
                 search_unexpected(1, 0, 0, WILD_ANY),
                 search_posted(1, 6, 8)])

    # oldest of several matches, in both lists
    case.run(3, [append_posted(0x30 + index, 4, 1, 1, WILD_ANY_TAG) for index in range(4)])
    case.run(3, [append_unexpected(0x40 + index, 4, 1, index) for index in range(4)])
    case.run(3, [search_posted(4, 1, 99, match=0x30), search_posted(4, 1, 98, match=0x31),
                 search_unexpected(4, 1, 0, WILD_ANY_TAG, match=0x40),
                 search_unexpected(4, 0, 3, WILD_ANY_SOURCE, match=0x43)])
    case.run(3, [search_posted(4, 2, 1), search_posted(4, 1, 1, match=0x32),
                 search_unexpected(4, 0, 0, WILD_ANY, match=0x41),
                 search_unexpected(4, 0, 0, WILD_ANY, match=0x42)])
    case.run(3, [search_posted(4, 1, 1, match=0x33), search_posted(4, 1, 1),
                 search_unexpected(4, 0, 0, WILD_ANY)])

    # mixed traffic from small key pools, so that many searches hit
    serial = Counter()
    for _ in range(80):
        for tenant in tenants:
            for _ in range(case.random.randrange(1, WAITING_LIMIT + 1)):
                context = case.random.choice((1, 2))
                source = case.random.randrange(4)
                tag = case.random.randrange(6)
                wild = case.random.choice((0, 0, WILD_ANY_SOURCE, WILD_ANY_TAG, WILD_ANY))
                kind = case.random.randrange(10)
                if kind < 3:
                    serial[tenant] += 1
                    step = Step(OP_APPEND_POSTED, context, source, tag, wild,
                                handle_of(tenant, 0, serial[tenant]))
                elif kind < 5:
                    serial[tenant] += 1
                    step = Step(OP_APPEND_UNEXPECTED, context, source, tag, wild,
                                handle_of(tenant, 1, serial[tenant]))
                elif kind < 8:
                    step = Step(OP_SEARCH_POSTED, context, source, tag, wild, 0xFFFF0000)
                else:
                    step = Step(OP_SEARCH_UNEXPECTED, context, source, tag, wild, 0xFFFF0001)
                case.request(tenant, step)
        case.drain()

    for tenant in tenants:
        case.tenant_read(tenant, STATUS)
        case.tenant_read(tenant, SPILL, 0)


# bursts of messages against receives posted just before them
def build_fifo_burst(case):
    tenants = range(12)
    for tenant in tenants:
        case.enable(tenant)

    plans = {}
    for tenant in range(4):
        steps = [append_posted(handle_of(tenant, 0, index), 1, 0, 0, WILD_ANY) for index in range(32)]
        plans[tenant] = chunks(steps)
    for tenant in range(4, 8):
        steps = [append_posted(handle_of(tenant, 0, index), 1, 7, index) for index in range(32)]
        plans[tenant] = chunks(steps)
    for tenant in range(8, 12):
        steps = [append_unexpected(handle_of(tenant, 1, index), 1, index % 3, 100 + index)
                 for index in range(32)]
        plans[tenant] = chunks(steps)
    case.rounds(plans)

    plans = {}
    for tenant in range(4):
        steps = [search_posted(1, case.random.randrange(1 << 16), case.random.randrange(1 << 32),
                               match=handle_of(tenant, 0, index)) for index in range(32)]
        plans[tenant] = chunks(steps + [search_posted(1, 0, 0)])
    for tenant in range(4, 8):
        steps = [search_posted(1, 7, index, match=handle_of(tenant, 0, index)) for index in range(32)]
        plans[tenant] = chunks(steps + [search_posted(1, 7, 0)])
    for tenant in range(8, 12):
        steps = [search_unexpected(1, 0, 0, WILD_ANY, match=handle_of(tenant, 1, index))
                 for index in range(32)]
        plans[tenant] = chunks(steps + [search_unexpected(1, 0, 0, WILD_ANY)])
    case.rounds(plans)

    # receive and message in pairs, each search right behind its append
    plans = {}
    for tenant in range(12):
        steps = []
        for index in range(16):
            handle = handle_of(tenant, 0, 0x100 + index)
            steps.append(append_posted(handle, 3, tenant, index, WILD_ANY_SOURCE))
            steps.append(search_posted(3, 0, index, match=handle))
        plans[tenant] = chunks(steps)
    case.rounds(plans)

    for tenant in tenants:
        case.tenant_read(tenant, STATUS, 0)
        case.tenant_read(tenant, SPILL, 0)


# lists longer than one slot, out-of-order matches and moves
def build_long_list(case):
    for tenant in range(6):
        case.enable(tenant)
    case.tenant_write(3, CONTROL, 0)
    case.enable(3, posted=(48, 2))

    plans = {}

    # 40 exact receives found in random order, then 40 wildcard receives in order
    receives = [append_posted(handle_of(0, 0, index), 2, 0, index, WILD_ANY_SOURCE)
                for index in range(40)]
    order = list(range(40))
    case.random.shuffle(order)
    messages = [search_posted(2, 9, index, match=handle_of(0, 0, index)) for index in order]
    second = [append_posted(handle_of(0, 0, 0x100 + index), 2, 0, 0, WILD_ANY)
              for index in range(40)]
    burst = [search_posted(2, index, 77, match=handle_of(0, 0, 0x100 + index)) for index in range(40)]
    plans[0] = chunks(receives) + chunks(messages) + chunks(second) + chunks(burst)

    # an append between two searches gives the younger one a second slot
    receives = [append_posted(handle_of(1, 0, index), 1, 0, 0, WILD_ANY) for index in range(32)]
    meet = [search_posted(1, 4, 4, match=handle_of(1, 0, 0)),
            append_posted(handle_of(1, 0, 32), 1, 0, 0, WILD_ANY),
            search_posted(1, 4, 4, match=handle_of(1, 0, 1))]
    rest = [search_posted(1, 4, 4, match=handle_of(1, 0, index)) for index in range(2, 33)]
    plans[1] = chunks(receives) + [meet] + chunks(rest + [search_posted(1, 4, 4)])

    # unexpected list with positions 1 to 3 of every slice matched first
    messages = [append_unexpected(handle_of(2, 1, index), 5, 1, index) for index in range(40)]
    middle = list(range(8, 32))
    case.random.shuffle(middle)
    exact = [search_unexpected(5, 1, index, match=handle_of(2, 1, index)) for index in middle]
    left = list(range(8)) + list(range(32, 40))
    drain = [search_unexpected(5, 0, 0, WILD_ANY, match=handle_of(2, 1, index)) for index in left]
    plans[2] = chunks(messages) + chunks(exact) + chunks(drain + [search_unexpected(5, 0, 0, WILD_ANY)])

    # one receive held at the head of slice 0 while 150 others pass
    rare = handle_of(3, 0, 0xFFF)
    steps = [append_posted(rare, 6, 5, 0xDEAD)]
    for index in range(150):
        handle = handle_of(3, 0, index)
        steps.append(append_posted(handle, 6, 0, 1, WILD_ANY_SOURCE))
        steps.append(search_posted(6, 3, 1, match=handle))
    steps.append(search_posted(6, 5, 0xDEAD, match=rare))
    plans[3] = chunks(steps)

    # heads retired while later searches need their second slot
    receives = [append_posted(handle_of(4, 0, index), 7, 0, index, WILD_ANY_SOURCE)
                for index in range(40)]
    pairs = []
    for index in range(8):
        pairs += [index, 32 + index, 8 + index, 24 + index]
    pairs += list(range(16, 24))
    searches = [search_posted(7, 1, index, match=handle_of(4, 0, index)) for index in pairs]
    plans[4] = chunks(receives) + chunks(searches)

    # posted list with positions 1 to 3 matched, then the rest in random order
    receives = [append_posted(handle_of(5, 0, index), 8, 0, index, WILD_ANY_SOURCE)
                for index in range(40)]
    middle = list(range(8, 32))
    case.random.shuffle(middle)
    first = [search_posted(8, 2, index, match=handle_of(5, 0, index)) for index in middle]
    left = list(range(8)) + list(range(32, 40))
    case.random.shuffle(left)
    more = [append_posted(handle_of(5, 0, index), 8, 0, index % 4, WILD_ANY_SOURCE)
            for index in range(40, 48)]
    second = [search_posted(8, 2, index, match=handle_of(5, 0, index)) for index in left]
    second += [search_posted(8, 2, index % 4, match=handle_of(5, 0, index)) for index in range(40, 48)]
    plans[5] = chunks(receives) + chunks(first) + chunks(more) + chunks(second)

    # The wait after each round gives the slices time for moves of the held
    # receive, which the result order does not show.
    case.rounds(plans, wait=48)

    for tenant in range(6):
        case.tenant_read(tenant, STATUS, 0)
        case.tenant_read(tenant, SPILL, 0)


# equal keys across tenants and lists, errors
def build_isolation(case):
    for tenant in range(8):
        case.enable(tenant)
    case.enable(9, posted=(144, 0), unexpected=(152, 8))
    case.enable(10, posted=(160, 0), unexpected=(168, 0))
    case.enable(11, posted=(200, 1), unexpected=(176, 4))
    case.enable(12, posted=(201, 1), unexpected=(180, 4))

    # same key in every tenant and both lists
    plans = {}
    for tenant in range(8):
        steps = [append_posted(handle_of(tenant, 0, index), 1, 2, 3) for index in range(4)]
        steps += [append_unexpected(handle_of(tenant, 1, index), 1, 2, 3) for index in range(4)]
        plans[tenant] = chunks(steps)
    case.rounds(plans)

    plans = {}
    for tenant in range(8):
        steps = [search_posted(1, 2, 3, match=handle_of(tenant, 0, index)) for index in range(4)]
        steps.append(search_posted(1, 2, 3))
        steps += [search_unexpected(1, 2, 3, match=handle_of(tenant, 1, index)) for index in range(4)]
        steps.append(search_unexpected(1, 2, 3))
        plans[tenant] = chunks(steps)
    case.rounds(plans)

    # posted entries are not seen by unexpected searches, and the reverse
    plans = {}
    for tenant in range(8):
        plans[tenant] = [[append_posted(handle_of(tenant, 0, 0x10), 4, 4, 4),
                          search_unexpected(4, 4, 4, WILD_ANY),
                          append_unexpected(handle_of(tenant, 1, 0x10), 5, 5, 5),
                          search_posted(5, 5, 5)],
                         [search_posted(4, 4, 4, match=handle_of(tenant, 0, 0x10)),
                          search_unexpected(5, 5, 5, match=handle_of(tenant, 1, 0x10))]]
    case.rounds(plans)

    # errors: disabled tenant, list without a ring, neither list
    errors = [Step(opcode, 1, 2, 3, 0, 0xE00 + opcode, ST_ERROR) for opcode in range(4)]
    plans = {
        8: [errors],
        9: [[Step(OP_SEARCH_POSTED, 1, 2, 3, 0, 0xE10, ST_ERROR),
             Step(OP_APPEND_POSTED, 1, 2, 3, 0, 0xE11, ST_ERROR),
             append_unexpected(handle_of(9, 1, 0), 1, 2, 3),
             search_unexpected(1, 2, 3, match=handle_of(9, 1, 0))]],
        10: [errors],
        0: [[append_posted(handle_of(0, 0, 0x20), 1, 2, 3), search_posted(1, 2, 3, match=handle_of(0, 0, 0x20))]],
    }
    case.rounds(plans)
    case.tenant_write(9, CONTROL, 0)
    case.run(9, [Step(opcode, 1, 2, 3, 0, 0xE20 + opcode, ST_ERROR) for opcode in range(4)])

    # neighbouring rings filled to the last position
    plans = {}
    for tenant in (11, 12):
        steps = [append_posted(handle_of(tenant, 0, index), 1, 2, 3) for index in range(32)]
        plans[tenant] = chunks(steps)
    case.rounds(plans)
    plans = {}
    for tenant in (11, 12):
        steps = [search_posted(1, 2, 3, match=handle_of(tenant, 0, index)) for index in range(32)]
        plans[tenant] = chunks(steps + [search_posted(1, 2, 3)])
    case.rounds(plans)

    # disable under traffic, then enable with empty rings
    case.run(3, [append_posted(handle_of(3, 0, 0x30), 1, 2, 3)])
    case.tenant_write(3, CONTROL, 0)
    plans = {3: [[Step(opcode, 1, 2, 3, 0, 0xE30 + opcode, ST_ERROR) for opcode in range(4)]],
             4: [[append_posted(handle_of(4, 0, 0x30), 1, 2, 3),
                  search_posted(1, 2, 3, match=handle_of(4, 0, 0x30))]]}
    case.rounds(plans)
    case.tenant_read(3, STATUS, 1)
    case.tenant_write(3, CONTROL, 1)
    case.tenant_read(3, STATUS, 0)
    result = case.run(3, [search_posted(1, 2, 3), append_posted(handle_of(3, 0, 0x31), 1, 2, 3),
                          search_posted(1, 2, 3, match=handle_of(3, 0, 0x31))])
    assert result[1].sequence == 0

    for tenant in range(13):
        case.tenant_read(tenant, STATUS)
        case.tenant_read(tenant, SPILL, 0)


# quota and room spills, clears accepted and refused
def build_spill(case):
    for tenant in range(1, 7):
        case.enable(tenant)
    case.tenant_write(3, CONTROL, 0)
    case.enable(3, posted=(48, 1))
    case.write(REG_IRQ_ENABLE, 0xFFFF)

    # quota of 10 live entries
    case.tenant_write(1, QUOTA, 10)
    case.run(1, [append_posted(handle_of(1, 0, index), 1, 0, index) for index in range(4)])
    case.run(1, [append_posted(handle_of(1, 0, index), 1, 0, index) for index in range(4, 8)])
    case.run(1, [append_posted(handle_of(1, 0, 8), 1, 0, 8),
                 append_unexpected(handle_of(1, 1, 0), 1, 0, 50),
                 Step(OP_APPEND_POSTED, 1, 0, 9, 0, handle_of(1, 0, 9), ST_SPILLED),
                 Step(OP_APPEND_UNEXPECTED, 1, 0, 51, 0, handle_of(1, 1, 1), ST_SPILLED)])
    case.read(REG_IRQ_STATUS, 1 << 1)
    case.tenant_read(1, SPILL, SPILL_STATE | 2)
    case.tenant_read(1, STATUS, 10)
    case.run(1, [search_posted(1, 0, 3, match=handle_of(1, 0, 3)),
                 search_posted(1, 0, 9, status=ST_MISS_SPILLED),
                 search_unexpected(1, 0, 50, match=handle_of(1, 1, 0)),
                 search_unexpected(1, 0, 51, status=ST_MISS_SPILLED)])

    # appends spill below quota until the clear, a stale clear is refused
    case.run(1, [Step(OP_APPEND_POSTED, 1, 0, 10, 0, handle_of(1, 0, 10), ST_SPILLED)])
    case.tenant_write(1, SPILL_CLEAR, 2)
    case.tenant_read(1, STATUS, STATUS_CLEAR_REFUSED | 8)
    case.tenant_read(1, SPILL, SPILL_STATE | 3)
    case.read(REG_IRQ_STATUS, IRQ_WRITE_REFUSED | (1 << 1))
    case.write(REG_IRQ_STATUS, 0xFFFFFFFF)
    case.tenant_write(1, STATUS, STATUS_CLEAR_REFUSED)
    case.tenant_write(1, SPILL_CLEAR, 3)
    case.tenant_read(1, SPILL, 3)
    case.tenant_read(1, STATUS, 8)
    results = case.run(1, [append_posted(handle_of(1, 0, 11), 1, 0, 11),
                           append_posted(handle_of(1, 0, 12), 1, 0, 12),
                           Step(OP_APPEND_POSTED, 1, 0, 13, 0, handle_of(1, 0, 13), ST_SPILLED),
                           search_posted(1, 0, 12, match=handle_of(1, 0, 12))])
    assert [result.sequence for result in results[:3]] == [9, 10, 3]
    case.read(REG_IRQ_STATUS, 1 << 1)

    # quota written between groups
    case.tenant_write(1, QUOTA, 20)
    case.tenant_write(1, SPILL_CLEAR, 4)
    case.run(1, [append_posted(handle_of(1, 0, 14), 1, 0, 14)])
    case.tenant_write(1, QUOTA, 5)
    case.run(1, [Step(OP_APPEND_UNEXPECTED, 1, 0, 52, 0, handle_of(1, 1, 2), ST_SPILLED),
                 search_posted(1, 0, 0, match=handle_of(1, 0, 0)),
                 search_posted(1, 0, 13, status=ST_MISS_SPILLED)])
    case.tenant_read(1, SPILL, SPILL_STATE | 5)
    case.tenant_read(1, STATUS, 9)

    # quota 0 spills every append
    case.tenant_write(2, QUOTA, 0)
    case.run(2, [Step(OP_APPEND_POSTED, 1, 0, index, WILD_ANY_TAG, handle_of(2, 0, index), ST_SPILLED)
                 for index in range(3)] + [search_posted(1, 0, 0, status=ST_MISS_SPILLED)])
    case.run(2, [Step(OP_APPEND_UNEXPECTED, 1, 0, 7, WILD_ANY, handle_of(2, 1, 0), ST_SPILLED),
                 search_unexpected(1, 0, 7, WILD_ANY, status=ST_MISS_SPILLED)])
    case.tenant_read(2, SPILL, SPILL_STATE | 4)
    case.tenant_write(2, SPILL_CLEAR, 4)
    case.tenant_read(2, SPILL, 4)
    case.run(2, [Step(OP_APPEND_POSTED, 1, 0, 9, 0, handle_of(2, 0, 9), ST_SPILLED)])
    case.tenant_read(2, SPILL, SPILL_STATE | 5)

    # one-row ring: the 33rd append finds slice 0 full
    plans = {3: chunks([append_posted(handle_of(3, 0, index), 1, 1, index) for index in range(32)])}
    case.rounds(plans)
    case.run(3, [Step(OP_APPEND_POSTED, 1, 1, 32, 0, handle_of(3, 0, 32), ST_SPILLED),
                 Step(OP_APPEND_UNEXPECTED, 1, 1, 60, 0, handle_of(3, 1, 0), ST_SPILLED),
                 search_posted(1, 1, 0, match=handle_of(3, 0, 0)),
                 search_posted(1, 1, 32, status=ST_MISS_SPILLED)])
    case.tenant_read(3, STATUS, 31)
    case.tenant_read(3, SPILL, SPILL_STATE | 2)

    # The slice reports room again only after its head walker has passed the
    # retired entry, so the clear and the next append wait well past that.
    case.wait(100)
    case.tenant_write(3, SPILL_CLEAR, 2)
    results = case.run(3, [append_posted(handle_of(3, 0, 33), 1, 1, 33),
                           Step(OP_APPEND_POSTED, 1, 1, 34, 0, handle_of(3, 0, 34), ST_SPILLED),
                           search_posted(1, 1, 33, match=handle_of(3, 0, 33))])
    assert results[0].sequence == 32 and results[1].sequence == 2
    case.tenant_read(3, SPILL, SPILL_STATE | 3)

    # two tenants spilling at once
    case.tenant_write(4, QUOTA, 2)
    case.tenant_write(5, QUOTA, 2)
    plans = {}
    for tenant in (4, 5):
        steps = [append_posted(handle_of(tenant, 0, 0), 1, 2, 3), append_posted(handle_of(tenant, 0, 1), 1, 2, 3)]
        steps += [Step(OP_APPEND_POSTED, 1, 2, 3, 0, handle_of(tenant, 0, index), ST_SPILLED)
                  for index in range(2, 8)]
        steps += [search_posted(1, 2, 3, match=handle_of(tenant, 0, 0)),
                  Step(OP_APPEND_UNEXPECTED, 1, 2, 3, 0, handle_of(tenant, 1, 0), ST_SPILLED),
                  search_posted(1, 2, 3, match=handle_of(tenant, 0, 1)),
                  search_posted(1, 2, 3, status=ST_MISS_SPILLED)]
        plans[tenant] = chunks(steps)
    case.rounds(plans)
    case.tenant_read(4, SPILL, SPILL_STATE | 7)
    case.tenant_read(5, SPILL, SPILL_STATE | 7)
    case.tenant_write(4, SPILL_CLEAR, 7)
    case.tenant_write(5, SPILL_CLEAR, 6)
    case.run(4, [append_posted(handle_of(4, 0, 8), 1, 2, 3)])

    # A refused clear holds the tenant until a clear is applied, so tenant 5
    # sends nothing until its second clear.
    case.tenant_read(5, STATUS, STATUS_CLEAR_REFUSED)
    case.tenant_write(5, SPILL_CLEAR, 7)
    case.run(5, [append_posted(handle_of(5, 0, 8), 1, 2, 3)])

    # an enable clears spill count and state
    case.tenant_write(6, QUOTA, 1)
    case.run(6, [append_posted(handle_of(6, 0, 0), 1, 0, 0),
                 Step(OP_APPEND_POSTED, 1, 0, 1, 0, handle_of(6, 0, 1), ST_SPILLED)])
    case.tenant_write(6, CONTROL, 0)
    case.tenant_read(6, SPILL, SPILL_STATE | 1)
    case.tenant_write(6, CONTROL, 1)
    case.tenant_read(6, SPILL, 0)
    case.tenant_read(6, STATUS, 0)
    results = case.run(6, [search_posted(1, 0, 0), append_posted(handle_of(6, 0, 2), 1, 0, 2)])
    assert results[1].sequence == 0

    case.read(REG_IRQ_STATUS)
    for tenant in range(1, 7):
        case.tenant_read(tenant, STATUS)
        case.tenant_read(tenant, SPILL)


SETS = [
    ("config", build_config, "register reset values, field widths, write refusals, enable effects"),
    ("basic", build_basic, "appends and searches of both lists with every wildcard, several tenants"),
    ("fifo_burst", build_fifo_burst, "32 receives, then 32 messages that match them in order"),
    ("long_list", build_long_list, "lists of 40 entries, multi-slot searches, out-of-order matches"),
    ("isolation", build_isolation, "equal keys in different tenants and lists, error results"),
    ("spill", build_spill, "quota and ring-room spills, spill clears accepted and refused"),
]


def write_readme(folder, counts):
    rows = "\n".join(f"{name:<12}  {records:>7}  {requests:>8}  {text}"
                     for name, (records, requests, text) in counts.items())
    rule = "============  =======  ========  " + "=" * 72
    text = f"""Test vectors
============

The files ``*.vec`` in this folder are generated by ``model/gen_cases.py``
from fixed seeds, and the expected results in them come from the reference
model in ``model/keta_mrp_model.py``. They must not be edited by hand. To
regenerate them, run this from the repository root and commit the result
together with any change of the generator or the model::

    python3 model/gen_cases.py

The generator reads every file back, checks the record rules below and
replays it through the model before it finishes. ``$readmemh`` takes no
comments, so this note stands in for a file header.

Records
-------

Every line is one 256-bit record in 64 hex digits. Bits 255:248 give the
kind, and every bit that a kind does not use is 0.

====  ================  ======================================================
Kind  Record            Fields
====  ================  ======================================================
0x01  request           bits 111:0 ``req_data``, offered in file order
0x02  register write    bits 43:32 byte address, bits 31:0 data
0x03  register read     bits 43:32 address, bits 31:0 expected data, bits
                        95:64 mask of the compared bits
0x04  wait              bits 31:0 clk cycles with no request offered
0x05  expected result   bits 63:0 ``rsp_data``, matched by id (bits 63:56)
0x06  drain             wait until every request offered so far has a result
0xFF  end               last line
====  ================  ======================================================

The expected results of a group of requests follow the group and come
before its drain record. Within a group the ids are unique, no tenant has
more than four requests, and no busy result is expected, so the results do
not depend on timing. Register accesses are placed only after a drain.

The four-request rule splits a burst on one list into groups of four. The
fifo_burst and long_list sets therefore offer the groups of up to twelve
tenants interleaved and back to back, which keeps several searches of one
list in flight together. A full-rate burst on a single list, which would
also draw busy results, is left to the testbench's own directed runs.

Vector sets
-----------

{rule}
Set           Records  Requests  Contents
{rule}
{rows}
{rule}

Spill words are not in the files, because the format has no record for
them. The testbench checks them against its own rule, and the model's unit
tests check the model's spill words.

Two sets wait between groups so that slice housekeeping, which the results
do not show, has finished. The long_list set waits 48 cycles after every
group, because a receive held at the head of a two-row ring needs moves to
keep its ring from filling. The spill set waits 100 cycles after a match at
the head of a full ring before it clears spill and appends to that slice
again.

Sequence wrap and the list-full bits are not covered. An entry must be
2^22 appends behind its list's count before a search flags it, and no
short run reaches that. The model's unit tests cover both with the append
count preset, and the testbench needs a directed run of its own for them.
"""
    (folder / "README.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write the Keta-MRP vector sets.")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    counts = {}
    for seed, (name, build, text) in enumerate(SETS, 1):
        case = CaseBuilder(name, seed)
        build(case)
        records, requests = case.finish(arguments.out)
        counts[name] = (records, requests, text)
        print(f"{name:<12} {records:>6} records {requests:>6} requests")

    write_readme(arguments.out, counts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
