from dataclasses import dataclass, field

from page_format import LINE_BYTES, STATUS_GOOD, STATUS_READ_ERROR, decode, read_error_limit

LANES = 8
ZERO_LINE = bytes(LINE_BYTES)


@dataclass
class Demand:
    tag: int
    line: int
    caddr: int
    clen: int = 0
    frame: int = 0


@dataclass
class Page:
    data: bytes
    read_error_beat: int = None
    read_error_lines: int = 0


@dataclass
class Fill:
    tag: int
    status: int
    data: bytes


@dataclass
class StagingWrite:
    address: int
    data: bytes
    last: bool


@dataclass
class Instance:
    caddr: int
    clen: int
    frame: int
    status: int
    output: bytes
    lines: int
    lane: int
    ended: bool = False
    staging: list = field(default_factory=list)


def _start(demand, page, lane):
    result = decode(page.data, demand.clen)
    status, output, lines = result.status, result.data, result.lines
    if page.read_error_beat is not None:
        # where a read-data error ends the page depends on timing, so the caller gives
        # the lines decoded before it, within what the earlier beats can carry
        limit = read_error_limit(page.data, demand.clen, page.read_error_beat) // LINE_BYTES
        if page.read_error_lines > min(limit, lines):
            raise ValueError("more lines before the read-data error than its beats can give")
        status, lines = STATUS_READ_ERROR, page.read_error_lines
    instance = Instance(demand.caddr, demand.clen, demand.frame, status, output, lines, lane)
    for number in range(lines):
        address = (demand.frame << 6) | number
        data = output[number * LINE_BYTES:(number + 1) * LINE_BYTES]
        instance.staging.append(StagingWrite(address, data, status == STATUS_GOOD and number == 63))
    return instance


def expected(events, pages, lanes=LANES):
    # events in acceptance order: ("demand", Demand), ("end", caddr) when the page's
    # end flit passes, ("free", caddr) when its lane is freed, ("enable", value) for a
    # LANE_ENABLE write
    present = (1 << lanes) - 1
    enabled = present
    resident = {}
    instances = []
    fills = []
    for kind, item in events:
        if kind == "demand":
            instance = resident.get(item.caddr)
            if instance is None:
                # next pages are left out, so a new page needs a free, enabled lane
                busy = {held.lane for held in resident.values()}
                free = [lane for lane in range(lanes) if enabled >> lane & 1 and lane not in busy]
                if not free:
                    raise ValueError("demand for a new page while no enabled lane is free")
                instance = _start(item, pages[item.caddr], free[0])
                resident[item.caddr] = instance
                instances.append(instance)
            if instance.status == STATUS_GOOD:
                fills.append(Fill(item.tag, STATUS_GOOD, instance.output[item.line * LINE_BYTES:(item.line + 1) * LINE_BYTES]))
            elif instance.ended or item.line >= instance.lines:
                fills.append(Fill(item.tag, instance.status, ZERO_LINE))
            else:
                fills.append(Fill(item.tag, STATUS_GOOD, instance.output[item.line * LINE_BYTES:(item.line + 1) * LINE_BYTES]))
        elif kind == "end":
            resident[item].ended = True
        elif kind == "free":
            if not resident[item].ended:
                raise ValueError(f"lane of page {item:#x} freed before its end")
            del resident[item]
        elif kind == "enable":
            # a write that clears every present lane is ignored
            if item & present:
                enabled = item & present
        else:
            raise ValueError(f"unknown event {kind}")
    return fills, instances
