# Unit tests of the Keta-MRP reference model and the vector reader

import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

from keta_mrp_model import (  # noqa: E402
    CONTROL, ID_VALUE, IRQ_WRITE_REFUSED, KetaMrpModel, LIST_POSTED, LIST_UNEXPECTED,
    ModelError, OP_APPEND_POSTED, OP_APPEND_UNEXPECTED, OP_SEARCH_POSTED, OP_SEARCH_UNEXPECTED,
    QUANTUM, QUOTA, REG_ID, REG_IRQ_ENABLE, REG_IRQ_STATUS, RING_POSTED, RING_UNEXPECTED,
    Request, Result, SPILL, SPILL_CLEAR, SPILL_STATE, STATUS, STATUS_CLEAR_REFUSED,
    STATUS_ENABLE_REFUSED, STATUS_POSTED_FULL, STATUS_QUANTUM_REFUSED, STATUS_RING_REFUSED,
    ST_APPENDED, ST_ERROR, ST_HIT, ST_MISS, ST_MISS_SPILLED, ST_SPILLED, WILD_ANY_SOURCE,
    WILD_ANY_TAG, make_key, ring_value, tenant_register,
)
from vectors import (  # noqa: E402
    KIND_DRAIN, KIND_END, Record, VectorError, check_rules, expect_record, parse_line,
    read_file, replay, request_record,
)

WILD_ANY = WILD_ANY_SOURCE | WILD_ANY_TAG
CASES = sorted((REPOSITORY / "tests" / "cases").glob("*.vec"))


class Bench:
    def __init__(self):
        self.model = KetaMrpModel()
        self.next_id = 0

    def enable(self, tenant, posted=(0, 8), unexpected=(8, 8)):
        self.model.write(tenant_register(tenant, RING_POSTED), ring_value(*posted))
        self.model.write(tenant_register(tenant, RING_UNEXPECTED), ring_value(*unexpected))
        self.model.write(tenant_register(tenant, CONTROL), 1)
        return self.model.read(tenant_register(tenant, CONTROL)) == 1

    def send(self, opcode, tenant=0, context=1, source=2, tag=3, wild=0, handle=0):
        request = Request(opcode, tenant, self.next_id & 0xFF, make_key(context, source, tag),
                          wild, handle)
        self.next_id += 1
        result = self.model.submit(request)
        self.model.check()
        return result

    def reg(self, tenant, offset):
        return self.model.read(tenant_register(tenant, offset))

    def set(self, tenant, offset, data):
        return self.model.write(tenant_register(tenant, offset), data)


@pytest.fixture
def bench():
    return Bench()


# word formats
def test_request_fields():
    request = Request(OP_APPEND_UNEXPECTED, 0xA, 0x5C, make_key(0x1234, 0x5678, 0x9ABCDEF0),
                      WILD_ANY_SOURCE, 0xCAFEF00D)
    word = request.word
    assert word >> 110 == 3
    assert (word >> 106) & 0xF == 0xA
    assert (word >> 98) & 0xFF == 0x5C
    assert (word >> 82) & 0xFFFF == 0x1234
    assert (word >> 66) & 0xFFFF == 0x5678
    assert (word >> 34) & 0xFFFFFFFF == 0x9ABCDEF0
    assert (word >> 33) & 1 == 1 and (word >> 32) & 1 == 0
    assert word & 0xFFFFFFFF == 0xCAFEF00D
    assert Request.from_word(word) == request


def test_result_fields():
    result = Result(0x81, ST_SPILLED, 7, OP_APPEND_POSTED, 0x12345678, 0x7FFF)
    word = result.word
    assert word == (0x81 << 56) | (4 << 53) | (7 << 49) | (2 << 47) | (0x12345678 << 15) | 0x7FFF
    assert Result.from_word(word) == result


def test_field_overflow_is_refused():
    with pytest.raises(ValueError):
        Request.from_word(1 << 112)
    with pytest.raises(ValueError):
        Request(4, 0, 0, 0, 0, 0).word


# matching and order
def test_entry_wildcards_for_search_posted(bench):
    bench.enable(0)
    bench.send(OP_APPEND_POSTED, source=5, tag=7, handle=0x10)
    bench.send(OP_APPEND_POSTED, source=5, tag=7, wild=WILD_ANY_SOURCE, handle=0x11)
    bench.send(OP_APPEND_POSTED, source=5, tag=7, wild=WILD_ANY_TAG, handle=0x12)

    assert bench.send(OP_SEARCH_POSTED, source=6, tag=7).handle == 0x11
    assert bench.send(OP_SEARCH_POSTED, source=5, tag=8).handle == 0x12
    miss = bench.send(OP_SEARCH_POSTED, source=6, tag=8, wild=WILD_ANY, handle=0x99)
    assert (miss.status, miss.handle, miss.sequence) == (ST_MISS, 0x99, 0)
    assert bench.send(OP_SEARCH_POSTED, context=2, source=5, tag=7).status == ST_MISS
    assert bench.send(OP_SEARCH_POSTED, source=5, tag=7).handle == 0x10


def test_request_wildcards_for_search_unexpected(bench):
    bench.enable(0)
    bench.send(OP_APPEND_UNEXPECTED, source=5, tag=7, wild=WILD_ANY, handle=0x20)
    assert bench.send(OP_SEARCH_UNEXPECTED, source=5, tag=8).status == ST_MISS
    assert bench.send(OP_SEARCH_UNEXPECTED, source=5, tag=8, wild=WILD_ANY_TAG).handle == 0x20


def test_oldest_match_is_retired_once(bench):
    bench.enable(0)
    for handle in range(3):
        assert bench.send(OP_APPEND_POSTED, wild=WILD_ANY, handle=handle).sequence == handle
    results = [bench.send(OP_SEARCH_POSTED, source=index, tag=index) for index in range(4)]
    assert [result.status for result in results] == [ST_HIT, ST_HIT, ST_HIT, ST_MISS]
    assert [result.handle for result in results[:3]] == [0, 1, 2]
    assert [result.sequence for result in results[:3]] == [0, 1, 2]
    assert bench.reg(0, STATUS) == 0


def test_search_sees_only_earlier_appends(bench):
    bench.enable(0)
    assert bench.send(OP_SEARCH_POSTED).status == ST_MISS
    bench.send(OP_APPEND_POSTED, handle=5)
    assert bench.send(OP_SEARCH_POSTED).handle == 5


def test_younger_search_takes_next_entry(bench):
    # two-slot search behind an older search of the same list
    bench.enable(0)
    for handle in range(32):
        bench.send(OP_APPEND_POSTED, wild=WILD_ANY, handle=handle)
    first = bench.send(OP_SEARCH_POSTED)
    bench.send(OP_APPEND_POSTED, wild=WILD_ANY, handle=32)
    second = bench.send(OP_SEARCH_POSTED)
    assert (first.handle, second.handle) == (0, 1)


def test_tenants_and_lists_are_separate(bench):
    bench.enable(0)
    bench.enable(1, posted=(16, 8), unexpected=(24, 8))
    bench.send(OP_APPEND_POSTED, tenant=0, handle=0xA)
    bench.send(OP_APPEND_UNEXPECTED, tenant=1, handle=0xB)
    assert bench.send(OP_SEARCH_POSTED, tenant=1).status == ST_MISS
    assert bench.send(OP_SEARCH_UNEXPECTED, tenant=0).status == ST_MISS
    assert bench.send(OP_SEARCH_UNEXPECTED, tenant=1).handle == 0xB
    assert bench.send(OP_SEARCH_POSTED, tenant=0).handle == 0xA


# errors
def test_error_for_disabled_tenant_and_missing_ring(bench):
    for opcode in range(4):
        result = bench.send(opcode, tenant=2, handle=0x42)
        assert (result.status, result.handle, result.sequence) == (ST_ERROR, 0x42, 0)

    bench.enable(2, posted=(0, 0), unexpected=(0, 4))
    assert bench.send(OP_APPEND_POSTED, tenant=2).status == ST_ERROR
    assert bench.send(OP_SEARCH_POSTED, tenant=2).status == ST_ERROR
    assert bench.send(OP_APPEND_UNEXPECTED, tenant=2).status == ST_APPENDED

    bench.set(2, CONTROL, 0)
    assert bench.send(OP_SEARCH_UNEXPECTED, tenant=2).status == ST_ERROR
    assert bench.reg(2, STATUS) == 1


# appends, rotation and room
def test_appends_rotate_over_slices(bench):
    bench.enable(0, posted=(0, 1))
    for index in range(32):
        result = bench.send(OP_APPEND_POSTED, tag=index, handle=index)
        assert (result.status, result.sequence) == (ST_APPENDED, index)
    assert bench.model.tenants[0].lists[LIST_POSTED].slice_live == [4] * 8

    spilled = bench.send(OP_APPEND_POSTED, tag=32, handle=32)
    assert (spilled.status, spilled.sequence) == (ST_SPILLED, 0)
    assert bench.reg(0, SPILL) == SPILL_STATE | 1


def test_room_returns_after_a_match(bench):
    bench.enable(0, posted=(0, 1))
    for index in range(32):
        bench.send(OP_APPEND_POSTED, tag=index, handle=index)
    assert bench.send(OP_APPEND_POSTED, tag=99).status == ST_SPILLED
    assert bench.send(OP_SEARCH_POSTED, tag=8).handle == 8
    assert bench.set(0, SPILL_CLEAR, 1)

    # append 32 goes to slice 0, which now has room, and 33 finds slice 1 full
    assert bench.send(OP_APPEND_POSTED, tag=32).sequence == 32
    assert bench.send(OP_APPEND_POSTED, tag=33).status == ST_SPILLED


def test_sequence_wraps_at_two_to_the_24(bench):
    bench.enable(0)
    bench.model.preset_append_count(0, LIST_POSTED, (1 << 24) - 2)
    sequences = [bench.send(OP_APPEND_POSTED, wild=WILD_ANY, handle=index).sequence
                 for index in range(4)]
    assert sequences == [0x7FFE, 0x7FFF, 0, 1]
    assert [bench.send(OP_SEARCH_POSTED).handle for _ in range(4)] == [0, 1, 2, 3]


# quota and spill
def test_quota_spill_and_clear(bench):
    bench.enable(3, posted=(0, 8), unexpected=(8, 8))
    bench.set(3, QUOTA, 2)
    bench.send(OP_APPEND_POSTED, tenant=3, tag=1, handle=1)
    bench.send(OP_APPEND_UNEXPECTED, tenant=3, tag=2, handle=2)
    spilled = bench.send(OP_APPEND_POSTED, tenant=3, source=9, tag=3, wild=WILD_ANY_TAG, handle=3)
    assert (spilled.status, spilled.handle, spilled.sequence) == (ST_SPILLED, 3, 0)
    assert bench.model.read(REG_IRQ_STATUS) == 1 << 3

    tenant, word = bench.model.spill_words[-1]
    assert tenant == 3
    assert word >> 64 == make_key(1, 9, 3)
    assert (word >> 62) & 3 == WILD_ANY_TAG
    assert (word >> 61) & 1 == LIST_POSTED
    assert (word >> 57) & 0xF == 3
    assert (word >> 33) & 0xFFFFFF == 0
    assert (word >> 1) & 0xFFFFFFFF == 3
    assert word & 1 == 0

    assert bench.send(OP_SEARCH_POSTED, tenant=3, tag=3).status == ST_MISS_SPILLED
    assert bench.send(OP_SEARCH_POSTED, tenant=3, tag=1).status == ST_HIT
    assert bench.send(OP_APPEND_POSTED, tenant=3, tag=4).sequence == 1
    assert bench.reg(3, SPILL) == SPILL_STATE | 2

    bench.set(3, SPILL_CLEAR, 1)
    assert bench.reg(3, STATUS) == STATUS_CLEAR_REFUSED | 1
    assert bench.reg(3, SPILL) == SPILL_STATE | 2
    bench.set(3, SPILL_CLEAR, 2)
    assert bench.reg(3, SPILL) == 2
    assert bench.reg(3, SPILL_CLEAR) == 0

    # spilled appends take no append count
    assert bench.send(OP_APPEND_POSTED, tenant=3, tag=5).sequence == 1
    assert bench.send(OP_APPEND_POSTED, tenant=3, tag=6).status == ST_SPILLED


def test_quota_zero_spills_every_append(bench):
    bench.enable(0)
    bench.set(0, QUOTA, 0)
    assert bench.send(OP_APPEND_UNEXPECTED).status == ST_SPILLED
    assert bench.send(OP_SEARCH_UNEXPECTED).status == ST_MISS_SPILLED
    assert bench.model.spill_words[0][1] >> 61 & 1 == LIST_UNEXPECTED


def test_stale_entry_sets_list_full(bench):
    bench.enable(0)
    bench.send(OP_APPEND_POSTED, tag=1, handle=1)
    bench.model.tenants[0].lists[LIST_POSTED].append_count = 1 << 22
    assert bench.send(OP_SEARCH_POSTED, tag=1).status == ST_MISS
    assert bench.reg(0, STATUS) == STATUS_POSTED_FULL | 1
    assert bench.send(OP_APPEND_POSTED, tag=2).status == ST_SPILLED
    assert bench.send(OP_APPEND_UNEXPECTED, tag=2).status == ST_SPILLED

    bench.set(0, STATUS, STATUS_POSTED_FULL)
    bench.set(0, SPILL_CLEAR, 2)
    assert bench.send(OP_APPEND_UNEXPECTED, tag=2).status == ST_APPENDED


# registers
def test_register_reset_values():
    model = KetaMrpModel()
    assert model.read(REG_ID) == ID_VALUE
    assert model.read(REG_IRQ_STATUS) == 0 and model.read(REG_IRQ_ENABLE) == 0
    assert model.read(tenant_register(15, QUOTA)) == 0x2000
    assert model.read(tenant_register(15, QUANTUM)) == 1
    assert model.read(0x004) == 0 and model.access_error(0x004)
    assert not model.write(0x300, 1)
    assert not model.access_error(tenant_register(15, STATUS))


def test_enable_refusals(bench):
    assert not bench.enable(0, posted=(250, 7), unexpected=(0, 0))
    assert bench.reg(0, STATUS) == STATUS_ENABLE_REFUSED
    assert bench.model.read(REG_IRQ_STATUS) == IRQ_WRITE_REFUSED
    assert not bench.enable(0, posted=(0, 8), unexpected=(7, 2))
    assert bench.enable(0, posted=(0, 8), unexpected=(8, 2))

    assert not bench.enable(1, posted=(9, 1), unexpected=(0, 0))
    assert bench.enable(2, posted=(9, 1), unexpected=(10, 246)) is False
    assert bench.enable(2, posted=(10, 1), unexpected=(11, 245))
    assert bench.enable(3, posted=(0, 0), unexpected=(0, 0))


def test_overlap_with_disabled_tenant_is_allowed(bench):
    bench.set(1, RING_POSTED, ring_value(0, 8))
    assert bench.enable(0, posted=(0, 8), unexpected=(8, 8))


def test_refused_writes_keep_the_register(bench):
    bench.set(0, QUANTUM, 9)
    bench.set(0, QUANTUM, 0x100)
    assert bench.reg(0, QUANTUM) == 9
    assert bench.reg(0, STATUS) == STATUS_QUANTUM_REFUSED

    bench.enable(0)
    bench.set(0, RING_POSTED, ring_value(100, 1))
    assert bench.reg(0, RING_POSTED) == ring_value(0, 8)
    assert bench.reg(0, STATUS) & STATUS_RING_REFUSED

    bench.set(0, STATUS, 0xFFFFFFFF)
    assert bench.reg(0, STATUS) == 0
    bench.model.write(REG_IRQ_ENABLE, IRQ_WRITE_REFUSED)
    assert bench.model.irq()
    bench.model.write(REG_IRQ_STATUS, IRQ_WRITE_REFUSED)
    assert not bench.model.irq()


def test_enable_empties_lists_and_counts(bench):
    bench.enable(0)
    bench.set(0, QUOTA, 1)
    bench.send(OP_APPEND_POSTED, handle=1)
    bench.send(OP_APPEND_POSTED, handle=2)
    bench.set(0, CONTROL, 1)
    assert bench.reg(0, SPILL) == SPILL_STATE | 1

    bench.set(0, CONTROL, 0)
    bench.set(0, CONTROL, 1)
    assert bench.reg(0, SPILL) == 0 and bench.reg(0, STATUS) == 0
    assert bench.send(OP_SEARCH_POSTED).status == ST_MISS
    assert bench.send(OP_APPEND_POSTED, handle=3).sequence == 0


# consistency checks that must fail
def test_check_catches_a_corrupted_live_count(bench):
    bench.enable(0)
    bench.send(OP_APPEND_POSTED)
    bench.model.tenants[0].live += 1
    with pytest.raises(ModelError, match="live count"):
        bench.model.check()


def test_check_catches_an_entry_in_the_wrong_slice(bench):
    bench.enable(0)
    bench.send(OP_APPEND_POSTED)
    bench.model.tenants[0].lists[LIST_POSTED].slice_live = [0, 1, 0, 0, 0, 0, 0, 0]
    with pytest.raises(ModelError, match="slice counts"):
        bench.model.check()


def test_preset_needs_an_empty_list(bench):
    bench.enable(0)
    bench.send(OP_APPEND_POSTED)
    with pytest.raises(ModelError):
        bench.model.preset_append_count(0, LIST_POSTED, 5)


# vector reader
def group(requests, model=None):
    model = model or KetaMrpModel()
    records = [request_record(request) for request in requests]
    records += [expect_record(model.submit(request)) for request in requests]
    return records + [Record(KIND_DRAIN), Record(KIND_END)]


def test_reader_accepts_a_legal_group():
    requests = [Request(OP_SEARCH_POSTED, 0, index, 0, 0, 0) for index in range(4)]
    records = group(requests)
    check_rules(records)
    text = "".join(record.line() + "\n" for record in records)
    assert [parse_line(line) for line in text.splitlines()] == records
    replay(records)


def test_reader_refuses_a_fifth_request_of_one_tenant():
    requests = [Request(OP_SEARCH_POSTED, 0, index, 0, 0, 0) for index in range(5)]
    with pytest.raises(VectorError, match="more than 4"):
        check_rules(group(requests))


def test_reader_refuses_a_missing_result_and_a_bad_line():
    records = group([Request(OP_SEARCH_POSTED, 0, 1, 0, 0, 0)])
    with pytest.raises(VectorError, match="no expected result"):
        check_rules(records[:1] + records[2:])
    with pytest.raises(VectorError, match="digits"):
        parse_line("01" + "0" * 61)
    with pytest.raises(VectorError, match="unknown kind"):
        parse_line("07" + "0" * 62)
    with pytest.raises(VectorError, match="unused bits"):
        parse_line(f"{(0x06 << 248) | 1:064x}")
    with pytest.raises(VectorError, match="end record"):
        check_rules(records[:-1])


def test_replay_catches_a_wrong_expected_result():
    records = group([Request(OP_SEARCH_POSTED, 0, 1, 0, 0, 0)])
    wrong = Result.from_word(records[1].body)
    records[1] = expect_record(Result(wrong.id, ST_HIT, wrong.tenant, wrong.opcode, 0, 0))
    check_rules(records)
    with pytest.raises(VectorError, match="disagrees"):
        replay(records)


def test_vector_sets_are_present():
    names = {path.stem for path in CASES}
    assert {"config", "basic", "fifo_burst", "long_list", "isolation", "spill"} <= names


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_vector_set_parses_and_replays(path):
    records = read_file(path)
    assert records[-1].kind == KIND_END
    replay(records)
