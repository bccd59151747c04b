# Vector records for tests/cases/*.vec: encoding, reading and replay

from dataclasses import dataclass

from keta_mrp_model import KetaMrpModel, ModelError, Request, Result, ST_BUSY

KIND_REQUEST = 0x01
KIND_WRITE = 0x02
KIND_READ = 0x03
KIND_WAIT = 0x04
KIND_EXPECT = 0x05
KIND_DRAIN = 0x06
KIND_END = 0xFF

KIND_NAMES = {
    KIND_REQUEST: "request",
    KIND_WRITE: "write",
    KIND_READ: "read",
    KIND_WAIT: "wait",
    KIND_EXPECT: "expect",
    KIND_DRAIN: "drain",
    KIND_END: "end",
}

# bits each kind may use below the kind byte
USED_BITS = {
    KIND_REQUEST: (1 << 112) - 1,
    KIND_WRITE: (1 << 44) - 1,
    KIND_READ: (0xFFFFFFFF << 64) | ((1 << 44) - 1),
    KIND_WAIT: (1 << 32) - 1,
    KIND_EXPECT: (1 << 64) - 1,
    KIND_DRAIN: 0,
    KIND_END: 0,
}

WAITING_LIMIT = 4
RECORD_DIGITS = 64


class VectorError(Exception):
    pass


@dataclass(frozen=True)
class Record:
    kind: int
    body: int = 0

    @property
    def address(self):
        return (self.body >> 32) & 0xFFF

    @property
    def data(self):
        return self.body & 0xFFFFFFFF

    @property
    def mask(self):
        return (self.body >> 64) & 0xFFFFFFFF

    def line(self):
        return f"{(self.kind << 248) | self.body:0{RECORD_DIGITS}x}"


def request_record(request):
    return Record(KIND_REQUEST, request.word)


def write_record(address, data):
    return Record(KIND_WRITE, (address << 32) | data)


def read_record(address, expected, mask=0xFFFFFFFF):
    return Record(KIND_READ, (mask << 64) | (address << 32) | expected)


def wait_record(cycles):
    return Record(KIND_WAIT, cycles)


def expect_record(result):
    return Record(KIND_EXPECT, result.word)


def parse_line(line, number=0):
    text = line.strip()
    if len(text) != RECORD_DIGITS:
        raise VectorError(f"line {number}: {len(text)} digits, a record has {RECORD_DIGITS}")
    try:
        value = int(text, 16)
    except ValueError:
        raise VectorError(f"line {number}: not hexadecimal") from None
    kind = value >> 248
    body = value & ((1 << 248) - 1)
    if kind not in USED_BITS:
        raise VectorError(f"line {number}: unknown kind {kind:#04x}")
    if body & ~USED_BITS[kind]:
        raise VectorError(f"line {number}: {KIND_NAMES[kind]} record sets unused bits")
    return Record(kind, body)


def parse_text(text):
    return [parse_line(line, number) for number, line in enumerate(text.splitlines(), 1)]


def read_file(path):
    with open(path) as handle:
        records = parse_text(handle.read())
    check_rules(records)
    return records


def check_rules(records):
    if not records or records[-1].kind != KIND_END:
        raise VectorError("the file does not end with an end record")

    waiting = {}
    expected = set()
    offered = [0] * 16
    results_started = False
    for number, record in enumerate(records, 1):
        if record.kind == KIND_END and number != len(records):
            raise VectorError(f"record {number}: end record before the last line")

        if record.kind == KIND_REQUEST:
            request = Request.from_word(record.body)
            if results_started:
                raise VectorError(f"record {number}: request after expected results, before a drain")
            if request.id in waiting:
                raise VectorError(f"record {number}: id {request.id} is already waiting")
            offered[request.tenant] += 1
            if offered[request.tenant] > WAITING_LIMIT:
                raise VectorError(f"record {number}: tenant {request.tenant} has more than "
                                  f"{WAITING_LIMIT} requests since the last drain")
            waiting[request.id] = request

        elif record.kind == KIND_EXPECT:
            result = Result.from_word(record.body)
            request = waiting.get(result.id)
            if request is None or result.id in expected:
                raise VectorError(f"record {number}: result for id {result.id} matches no request")
            if result.status == ST_BUSY:
                raise VectorError(f"record {number}: busy result expected")
            if (result.tenant, result.opcode) != (request.tenant, request.opcode):
                raise VectorError(f"record {number}: result tenant or opcode differs from its request")
            expected.add(result.id)
            results_started = True

        elif record.kind in (KIND_DRAIN, KIND_END):
            missing = sorted(set(waiting) - expected)
            if missing:
                raise VectorError(f"record {number}: no expected result for ids {missing}")
            waiting.clear()
            expected.clear()
            offered = [0] * 16
            results_started = False

        elif record.kind in (KIND_WRITE, KIND_READ):
            if waiting:
                raise VectorError(f"record {number}: register access with requests outstanding")


def replay(records, model=None):
    model = model or KetaMrpModel()
    results = {}
    for number, record in enumerate(records, 1):
        if record.kind == KIND_REQUEST:
            result = model.submit(Request.from_word(record.body))
            results[result.id] = result.word
        elif record.kind == KIND_EXPECT:
            identifier = record.body >> 56
            if results.pop(identifier, None) != record.body:
                raise VectorError(f"record {number}: model disagrees on the result of id {identifier}")
        elif record.kind == KIND_WRITE:
            model.write(record.address, record.data)
        elif record.kind == KIND_READ:
            value = model.read(record.address)
            if (value ^ record.data) & record.mask:
                raise VectorError(f"record {number}: register {record.address:#05x} reads "
                                  f"{value:#010x}, file expects {record.data:#010x}")
        try:
            model.check()
        except ModelError as error:
            raise VectorError(f"record {number}: {error}") from None
    return model
