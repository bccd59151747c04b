# Keta-MRP transaction-level reference model

from dataclasses import dataclass, field

# sizes
SLICES = 8
BANKS = 4
ROWS = 256
TENANTS = 16

# sequence arithmetic
SEQ_MASK = (1 << 24) - 1
STALE_AGE = 1 << 22
RESULT_SEQ_MASK = (1 << 15) - 1

# request opcodes
OP_SEARCH_POSTED = 0
OP_SEARCH_UNEXPECTED = 1
OP_APPEND_POSTED = 2
OP_APPEND_UNEXPECTED = 3

# result status
ST_HIT = 0
ST_MISS = 1
ST_MISS_SPILLED = 2
ST_APPENDED = 3
ST_SPILLED = 4
ST_BUSY = 5
ST_ERROR = 6

# lists and wildcard bits
LIST_POSTED = 0
LIST_UNEXPECTED = 1
WILD_ANY_TAG = 1
WILD_ANY_SOURCE = 2

# global registers
REG_ID = 0x000
REG_IRQ_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
ID_VALUE = 0x4D525001

# tenant registers, offsets from 0x100 + 0x20 * tenant
TENANT_BASE = 0x100
TENANT_STRIDE = 0x20
CONTROL = 0x00
QUOTA = 0x04
QUANTUM = 0x08
RING_POSTED = 0x0C
RING_UNEXPECTED = 0x10
SPILL = 0x14
SPILL_CLEAR = 0x18
STATUS = 0x1C

# reset values
QUOTA_RESET = 0x2000
QUOTA_MASK = 0x3FFF
QUANTUM_RESET = 1

# STATUS and IRQ_STATUS bits
STATUS_LIVE_MASK = 0x3FFF
STATUS_ENABLE_REFUSED = 1 << 16
STATUS_QUANTUM_REFUSED = 1 << 17
STATUS_RING_REFUSED = 1 << 18
STATUS_CLEAR_REFUSED = 1 << 19
STATUS_POSTED_FULL = 1 << 20
STATUS_UNEXPECTED_FULL = 1 << 21
IRQ_WRITE_REFUSED = 1 << 16
IRQ_MASK = 0x1FFFF
SPILL_STATE = 1 << 31


class ModelError(Exception):
    pass


def tenant_register(tenant, offset):
    return TENANT_BASE + TENANT_STRIDE * tenant + offset


def ring_value(base, rows):
    return (base & 0xFF) | ((rows & 0x1FF) << 8)


def make_key(context, source, tag):
    return ((context & 0xFFFF) << 48) | ((source & 0xFFFF) << 32) | (tag & 0xFFFFFFFF)


def _field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def _put(value, lsb, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"value {value:#x} does not fit {width} bits")
    return value << lsb


@dataclass(frozen=True)
class Request:
    opcode: int
    tenant: int
    id: int
    key: int
    wild: int
    handle: int

    @property
    def context(self):
        return _field(self.key, 48, 16)

    @property
    def source(self):
        return _field(self.key, 32, 16)

    @property
    def tag(self):
        return _field(self.key, 0, 32)

    @property
    def list(self):
        return self.opcode & 1

    @property
    def is_search(self):
        return self.opcode < OP_APPEND_POSTED

    @property
    def word(self):
        return (_put(self.opcode, 110, 2) | _put(self.tenant, 106, 4) | _put(self.id, 98, 8)
                | _put(self.key, 34, 64) | _put(self.wild, 32, 2) | _put(self.handle, 0, 32))

    @classmethod
    def from_word(cls, word):
        if not 0 <= word < (1 << 112):
            raise ValueError(f"request word {word:#x} is wider than 112 bits")
        return cls(_field(word, 110, 2), _field(word, 106, 4), _field(word, 98, 8),
                   _field(word, 34, 64), _field(word, 32, 2), _field(word, 0, 32))


@dataclass(frozen=True)
class Result:
    id: int
    status: int
    tenant: int
    opcode: int
    handle: int
    sequence: int

    @property
    def word(self):
        return (_put(self.id, 56, 8) | _put(self.status, 53, 3) | _put(self.tenant, 49, 4)
                | _put(self.opcode, 47, 2) | _put(self.handle, 15, 32) | _put(self.sequence, 0, 15))

    @classmethod
    def from_word(cls, word):
        if not 0 <= word < (1 << 64):
            raise ValueError(f"result word {word:#x} is wider than 64 bits")
        return cls(_field(word, 56, 8), _field(word, 53, 3), _field(word, 49, 4),
                   _field(word, 47, 2), _field(word, 15, 32), _field(word, 0, 15))


@dataclass
class Entry:
    key: int
    wild: int
    list: int
    tenant: int
    sequence: int
    handle: int

    @property
    def slice(self):
        return self.sequence % SLICES

    @property
    def word(self):
        return (_put(self.key, 64, 64) | _put(self.wild, 62, 2) | _put(self.list, 61, 1)
                | _put(self.tenant, 57, 4) | _put(self.sequence, 33, 24) | _put(self.handle, 1, 32))


def key_matches(entry_key, search_key, wild):
    if _field(entry_key, 48, 16) != _field(search_key, 48, 16):
        return False
    if not wild & WILD_ANY_SOURCE and _field(entry_key, 32, 16) != _field(search_key, 32, 16):
        return False
    if not wild & WILD_ANY_TAG and _field(entry_key, 0, 32) != _field(search_key, 0, 32):
        return False
    return True


@dataclass
class ListState:
    ring: int = 0
    entries: list = field(default_factory=list)
    append_count: int = 0
    slice_live: list = field(default_factory=lambda: [0] * SLICES)
    full: bool = False

    @property
    def base(self):
        return self.ring & 0xFF

    @property
    def rows(self):
        return (self.ring >> 8) & 0x1FF

    def empty(self):
        self.entries = []
        self.append_count = 0
        self.slice_live = [0] * SLICES
        self.full = False


@dataclass
class TenantState:
    enabled: bool = False
    quota: int = QUOTA_RESET
    quantum: int = QUANTUM_RESET
    spill_count: int = 0
    spilling: bool = False
    refused: int = 0
    live: int = 0
    lists: list = field(default_factory=lambda: [ListState(), ListState()])

    def status(self):
        value = (self.live & STATUS_LIVE_MASK) | self.refused
        if self.lists[LIST_POSTED].full:
            value |= STATUS_POSTED_FULL
        if self.lists[LIST_UNEXPECTED].full:
            value |= STATUS_UNEXPECTED_FULL
        return value


def rings_overlap(first, second):
    if first.rows == 0 or second.rows == 0:
        return False
    return first.base < second.base + second.rows and second.base < first.base + first.rows


class KetaMrpModel:
    def __init__(self):
        self.tenants = [TenantState() for _ in range(TENANTS)]
        self.irq_status = 0
        self.irq_enable = 0
        self.spill_words = []

    # register decode
    def decode(self, address):
        if address & 3 or not 0 <= address < 0x1000:
            return None
        if address in (REG_ID, REG_IRQ_STATUS, REG_IRQ_ENABLE):
            return (None, address)
        if TENANT_BASE <= address < TENANT_BASE + TENANT_STRIDE * TENANTS:
            offset = address - TENANT_BASE
            return (offset // TENANT_STRIDE, offset % TENANT_STRIDE)
        return None

    def access_error(self, address):
        return self.decode(address) is None

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # register read
    def read(self, address):
        place = self.decode(address)
        if place is None:
            return 0
        tenant_index, offset = place
        if tenant_index is None:
            return {REG_ID: ID_VALUE, REG_IRQ_STATUS: self.irq_status,
                    REG_IRQ_ENABLE: self.irq_enable}[offset]

        tenant = self.tenants[tenant_index]
        if offset == CONTROL:
            return int(tenant.enabled)
        if offset == QUOTA:
            return tenant.quota
        if offset == QUANTUM:
            return tenant.quantum
        if offset == RING_POSTED:
            return tenant.lists[LIST_POSTED].ring
        if offset == RING_UNEXPECTED:
            return tenant.lists[LIST_UNEXPECTED].ring
        if offset == SPILL:
            return tenant.spill_count | (SPILL_STATE if tenant.spilling else 0)
        if offset == SPILL_CLEAR:
            return 0
        return tenant.status()

    # register write, returns False where apb_pslverr is given
    def write(self, address, data):
        if not 0 <= data < (1 << 32):
            raise ValueError(f"register data {data:#x} is wider than 32 bits")
        place = self.decode(address)
        if place is None:
            return False
        tenant_index, offset = place
        if tenant_index is None:
            if offset == REG_IRQ_STATUS:
                self.irq_status &= ~data & IRQ_MASK
            elif offset == REG_IRQ_ENABLE:
                self.irq_enable = data & IRQ_MASK
            return True

        tenant = self.tenants[tenant_index]
        if offset == CONTROL:
            self._write_control(tenant_index, data & 1)
        elif offset == QUOTA:
            tenant.quota = data & QUOTA_MASK
        elif offset == QUANTUM:
            if data & 0xFF == 0:
                self._refuse(tenant, STATUS_QUANTUM_REFUSED)
            else:
                tenant.quantum = data & 0xFF
        elif offset in (RING_POSTED, RING_UNEXPECTED):
            if tenant.enabled:
                self._refuse(tenant, STATUS_RING_REFUSED)
            else:
                list_index = LIST_POSTED if offset == RING_POSTED else LIST_UNEXPECTED
                tenant.lists[list_index].ring = data & 0x1FFFF
        elif offset == SPILL_CLEAR:
            if data & SEQ_MASK != tenant.spill_count:
                self._refuse(tenant, STATUS_CLEAR_REFUSED)
            else:
                tenant.spilling = False
        elif offset == STATUS:
            tenant.refused &= ~data
            if data & STATUS_POSTED_FULL:
                tenant.lists[LIST_POSTED].full = False
            if data & STATUS_UNEXPECTED_FULL:
                tenant.lists[LIST_UNEXPECTED].full = False
        return True

    def _refuse(self, tenant, bit):
        tenant.refused |= bit
        self.irq_status |= IRQ_WRITE_REFUSED

    def _write_control(self, tenant_index, enable):
        tenant = self.tenants[tenant_index]
        if not enable:
            tenant.enabled = False
            return
        if tenant.enabled:
            return

        if not self._rings_allowed(tenant_index):
            self._refuse(tenant, STATUS_ENABLE_REFUSED)
            return

        tenant.enabled = True
        tenant.live = 0
        tenant.spill_count = 0
        tenant.spilling = False
        for state in tenant.lists:
            state.empty()

    def _rings_allowed(self, tenant_index):
        own = self.tenants[tenant_index].lists
        if any(state.base + state.rows > ROWS for state in own if state.rows):
            return False
        if rings_overlap(own[0], own[1]):
            return False
        for other_index, other in enumerate(self.tenants):
            if other_index == tenant_index or not other.enabled:
                continue
            for mine in own:
                if any(rings_overlap(mine, theirs) for theirs in other.lists):
                    return False
        return True

    # requests, in acceptance order
    def request(self, word):
        return self.submit(Request.from_word(word)).word

    def submit(self, request):
        tenant = self.tenants[request.tenant]
        state = tenant.lists[request.list]
        if not tenant.enabled or state.rows == 0:
            return self._result(request, ST_ERROR, request.handle, 0)
        if request.is_search:
            return self._search(request, tenant, state)
        return self._append(request, tenant, state)

    def _result(self, request, status, handle, sequence):
        return Result(request.id, status, request.tenant, request.opcode, handle,
                      sequence & RESULT_SEQ_MASK)

    def _search(self, request, tenant, state):
        bound = state.append_count
        best = None
        best_age = 0
        for entry in state.entries:
            age = (bound - entry.sequence) & SEQ_MASK
            if age >= STALE_AGE:
                state.full = True
                continue
            if age == 0:
                continue
            wild = entry.wild if request.opcode == OP_SEARCH_POSTED else request.wild
            if key_matches(entry.key, request.key, wild) and age > best_age:
                best = entry
                best_age = age

        if best is None:
            status = ST_MISS_SPILLED if tenant.spilling else ST_MISS
            return self._result(request, status, request.handle, 0)

        state.entries.remove(best)
        state.slice_live[best.slice] -= 1
        tenant.live -= 1
        return self._result(request, ST_HIT, best.handle, best.sequence)

    def _append(self, request, tenant, state):
        wild = request.wild if request.opcode == OP_APPEND_POSTED else 0
        target = state.append_count % SLICES
        room = state.slice_live[target] < BANKS * state.rows
        if tenant.spilling or state.full or tenant.live >= tenant.quota or not room:
            if not tenant.spilling:
                tenant.spilling = True
                self.irq_status |= 1 << request.tenant
            used = tenant.spill_count
            spilled = Entry(request.key, wild, request.list, request.tenant, used, request.handle)
            self.spill_words.append((request.tenant, spilled.word))
            tenant.spill_count = (used + 1) & SEQ_MASK
            return self._result(request, ST_SPILLED, request.handle, used)

        entry = Entry(request.key, wild, request.list, request.tenant, state.append_count,
                      request.handle)
        state.entries.append(entry)
        state.slice_live[target] += 1
        state.append_count = (state.append_count + 1) & SEQ_MASK
        tenant.live += 1
        return self._result(request, ST_APPENDED, request.handle, entry.sequence)

    # Moves the append count of one list for wrap and list-full tests, because
    # no short run reaches 2^22 appends. Not a register, the hardware has no such path.
    def preset_append_count(self, tenant_index, list_index, count):
        state = self.tenants[tenant_index].lists[list_index]
        if state.entries:
            raise ModelError("append count can only be preset on an empty list")
        state.append_count = count & SEQ_MASK

    # consistency
    def check(self):
        for tenant_index, tenant in enumerate(self.tenants):
            where = f"tenant {tenant_index}"
            live = 0
            for list_index, state in enumerate(tenant.lists):
                here = f"{where} list {list_index}"
                counts = [0] * SLICES
                last_age = None
                for entry in state.entries:
                    if entry.tenant != tenant_index or entry.list != list_index:
                        raise ModelError(f"{here}: entry of tenant {entry.tenant} list {entry.list}")
                    counts[entry.slice] += 1
                    age = (state.append_count - entry.sequence) & SEQ_MASK
                    if last_age is not None and age >= last_age:
                        raise ModelError(f"{here}: entries out of append order at {entry.sequence}")
                    last_age = age
                if counts != state.slice_live:
                    raise ModelError(f"{here}: slice counts {state.slice_live}, entries give {counts}")
                if max(counts) > BANKS * state.rows:
                    raise ModelError(f"{here}: a slice holds more entries than its ring")
                if not 0 <= state.append_count <= SEQ_MASK:
                    raise ModelError(f"{here}: append count out of range")
                live += len(state.entries)
            if live != tenant.live:
                raise ModelError(f"{where}: live count {tenant.live}, lists hold {live}")
            if tenant.live > STATUS_LIVE_MASK or not 0 <= tenant.spill_count <= SEQ_MASK:
                raise ModelError(f"{where}: counter out of range")
            if tenant.quantum == 0:
                raise ModelError(f"{where}: quantum is 0")

        enabled = [index for index, tenant in enumerate(self.tenants) if tenant.enabled]
        for position, first in enumerate(enabled):
            rings = self.tenants[first].lists
            if rings_overlap(rings[0], rings[1]):
                raise ModelError(f"tenant {first}: rings overlap")
            for second in enabled[position + 1:]:
                for mine in rings:
                    if any(rings_overlap(mine, theirs) for theirs in self.tenants[second].lists):
                        raise ModelError(f"tenants {first} and {second}: rings overlap")
