import random
from dataclasses import dataclass

PAGE_BYTES = 4096
LINE_BYTES = 64
MAX_CLEN = 4352
MIN_MATCH = 4

STATUS_GOOD = 0
STATUS_DECODE_ERROR = 1
STATUS_READ_ERROR = 2

ERROR_KINDS = (
    "clen",
    "zero_offset",
    "far_offset",
    "output_overrun",
    "input_overrun",
    "input_left",
)


@dataclass
class Decoded:
    status: int
    data: bytes
    error: str = ""
    error_offset: int = PAGE_BYTES
    input_used: int = 0

    @property
    def lines(self):
        # lines written to staging: those before the line holding the error point
        if self.status == STATUS_GOOD:
            return PAGE_BYTES // LINE_BYTES
        return self.error_offset // LINE_BYTES

    def line(self, number):
        return self.data[number * LINE_BYTES:(number + 1) * LINE_BYTES]


class _Fail(Exception):
    def __init__(self, kind):
        super().__init__(kind)
        self.kind = kind


class _Input:
    def __init__(self, page, clen):
        self.page = page
        self.clen = clen
        self.position = 0

    def byte(self):
        if self.position >= self.clen:
            raise _Fail("input_overrun")
        value = self.page[self.position]
        self.position += 1
        return value

    def length(self, start):
        total = start
        if start == 15:
            while True:
                extension = self.byte()
                total += extension
                if extension != 255:
                    break
        return total


def decode(page, clen=None):
    # every check is made before the literal run or match it concerns is written,
    # so the error offset is the output length before that part
    if clen is None:
        clen = len(page)
    if clen == 0 or clen > MAX_CLEN:
        return Decoded(STATUS_DECODE_ERROR, b"", "clen", 0, 0)
    if clen > len(page):
        raise ValueError("clen is longer than the page given")
    return _run(page, clen, False)


def read_error_limit(page, clen, beat):
    # a read-data error on beat number `beat` ends the page at a point that depends on
    # timing; this is the most output that the beats before it can give, counting a
    # literal run that the lane streams out before the bad beat is reached
    available = min(clen, beat * LINE_BYTES)
    if available == 0:
        return 0
    return _run(page, available, True).error_offset


def _run(page, clen, stream):
    output = bytearray()
    source = _Input(page, clen)
    try:
        while True:
            token = source.byte()
            literals = source.length(token >> 4)
            if len(output) + literals > PAGE_BYTES:
                raise _Fail("output_overrun")
            if source.position + literals > clen:
                if stream:
                    output += page[source.position:clen]
                    source.position = clen
                raise _Fail("input_overrun")
            if len(output) + literals == PAGE_BYTES and source.position + literals != clen:
                raise _Fail("input_left")
            output += page[source.position:source.position + literals]
            source.position += literals
            if len(output) == PAGE_BYTES:
                return Decoded(STATUS_GOOD, bytes(output), "", PAGE_BYTES, source.position)

            offset = source.byte()
            offset |= source.byte() << 8
            if offset == 0:
                raise _Fail("zero_offset")
            if offset > len(output):
                raise _Fail("far_offset")
            length = source.length(token & 15) + MIN_MATCH
            if len(output) + length > PAGE_BYTES:
                raise _Fail("output_overrun")
            start = len(output) - offset
            for index in range(length):
                output.append(output[start + index])
    except _Fail as failure:
        return Decoded(STATUS_DECODE_ERROR, bytes(output), failure.kind, len(output), source.position)


@dataclass
class Sequence:
    literals: bytes
    offset: int = None
    length: int = None


def _length_bytes(value):
    out = bytearray()
    value -= 15
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return bytes(out)


def encode_sequences(sequences):
    # no checks here, so that error pages can be built as well as valid ones
    out = bytearray()
    for sequence in sequences:
        count = len(sequence.literals)
        if sequence.offset is None:
            field_match = 0
        else:
            field_match = min(sequence.length - MIN_MATCH, 15)
        out.append((min(count, 15) << 4) | field_match)
        if count >= 15:
            out += _length_bytes(count)
        out += sequence.literals
        if sequence.offset is not None:
            out += bytes((sequence.offset & 255, sequence.offset >> 8))
            if sequence.length - MIN_MATCH >= 15:
                out += _length_bytes(sequence.length - MIN_MATCH)
    return bytes(out)


def compress(data, max_match=PAGE_BYTES, window=PAGE_BYTES - 1):
    # greedy matcher; the last match ends at least one byte before the page end,
    # because the page must end on literals
    assert len(data) == PAGE_BYTES
    sequences = []
    table = {}
    literal_start = 0
    position = 0
    while position < PAGE_BYTES - MIN_MATCH:
        key = data[position:position + MIN_MATCH]
        candidate = table.get(key)
        table[key] = position
        if candidate is not None and position - candidate <= window:
            length = MIN_MATCH
            limit = min(max_match, PAGE_BYTES - 1 - position)
            while length < limit and data[candidate + length] == data[position + length]:
                length += 1
            if length >= MIN_MATCH and position + length < PAGE_BYTES:
                sequences.append(Sequence(data[literal_start:position], position - candidate, length))
                position += length
                literal_start = position
                continue
        position += 1
    sequences.append(Sequence(data[literal_start:]))
    return encode_sequences(sequences)


def _text(rng):
    words = [b"fault", b"page", b"line", b"lane", b"fill", b"decode", b"window", b"credit",
             b"stage", b"order", b"the", b"a", b"of", b"to", b"memory", b"expander"]
    out = bytearray()
    while len(out) < PAGE_BYTES:
        out += rng.choice(words) + rng.choice([b" ", b" ", b", ", b".\n"])
    return bytes(out[:PAGE_BYTES])


def _records(rng):
    out = bytearray()
    while len(out) < PAGE_BYTES:
        out += bytes((0x5A, 0, 0, 0)) + rng.randrange(1 << 32).to_bytes(4, "little") + bytes(8)
    return bytes(out[:PAGE_BYTES])


def page_data(kind, seed=0):
    rng = random.Random(f"{kind}:{seed}")
    if kind == "incompressible":
        return bytes(rng.randrange(256) for _ in range(PAGE_BYTES))
    if kind == "zeros":
        return bytes(PAGE_BYTES)
    if kind == "pattern":
        period = rng.randrange(1, 24)
        unit = bytes(rng.randrange(256) for _ in range(period))
        return (unit * (PAGE_BYTES // period + 1))[:PAGE_BYTES]
    if kind == "text":
        return _text(rng)
    if kind == "records":
        return _records(rng)
    if kind == "mixed":
        out = bytearray()
        while len(out) < PAGE_BYTES:
            choice = rng.randrange(3)
            if choice == 0 or len(out) < 8:
                out += bytes(rng.randrange(256) for _ in range(rng.randrange(1, 300)))
            elif choice == 1:
                back = rng.randrange(1, len(out) + 1)
                for _ in range(rng.randrange(4, 400)):
                    out.append(out[-back])
            else:
                out += bytes([rng.randrange(256)]) * rng.randrange(1, 200)
        return bytes(out[:PAGE_BYTES])
    raise ValueError(f"unknown page kind {kind}")


PAGE_KINDS = ("incompressible", "zeros", "pattern", "text", "records", "mixed")


def make_page(kind, seed=0):
    data = page_data(kind, seed)
    page = compress(data)
    assert len(page) <= MAX_CLEN
    return page, data


def make_error_page(kind, seed=0):
    # returns the compressed page and the clen to give with it
    rng = random.Random(f"error:{kind}:{seed}")
    body = bytes(rng.randrange(256) for _ in range(200))
    if kind == "clen":
        page, _ = make_page("text", seed)
        return page + bytes(MAX_CLEN + 1 - len(page)), MAX_CLEN + 1
    if kind == "zero_offset":
        page = encode_sequences([Sequence(body, 0, 8), Sequence(bytes(PAGE_BYTES - 208))])
    elif kind == "far_offset":
        page = encode_sequences([Sequence(body, 201, 8), Sequence(bytes(PAGE_BYTES - 208))])
    elif kind == "output_overrun":
        page = encode_sequences([Sequence(body, 100, PAGE_BYTES - 150), Sequence(bytes(60))])
    elif kind == "input_overrun":
        page = encode_sequences([Sequence(body, 50, 1000), Sequence(bytes(PAGE_BYTES - 1200))])
        return page, len(page) - 100
    elif kind == "input_left":
        page = encode_sequences([Sequence(body, 50, 1000), Sequence(bytes(PAGE_BYTES - 1200))])
        return page + bytes(10), len(page) + 10
    else:
        raise ValueError(f"unknown error kind {kind}")
    return page, len(page)
