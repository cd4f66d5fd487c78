#!/usr/bin/env python3
"""Reference model of Wicklow-ICB at transaction and cycle level."""

from __future__ import annotations

import argparse
from collections import deque
from dataclasses import dataclass, field

STREAMS = 8
SLOTS = 1024
RECORDS = 256
MAX_FLITS = 8
SLOT_CREDIT_CAP = 16
CREDIT_MARGIN = 8
GROUP_CREDIT_CAP = 1
QUEUE_DEPTH = 4
LOG_ENTRIES = 4
PACKET_CREDIT_MAX = 255
COUNTER_MAX = 0xFFFF
EP_BIT = 14

# Slot reserve of the second revision (CTRL bit 0). A stream holds its slots in
# use and its unspent credits, as in the SLOT_LIMIT rule.
RESERVE_FREE = 64
RESERVE_HELD = 256

# The tracker sees a verdict in the cycle after the pins, and the scheduler
# picks on it in the cycle after that.
VERDICT_TO_PICK = 2

POSTED = "posted"
NON_POSTED = "non-posted"
COMPLETION = "completion"


def tlp_kind(header: int) -> str:
    dw0 = header & 0xFFFF_FFFF
    fmt = (dw0 >> 29) & 0x7
    tlp_type = (dw0 >> 24) & 0x1F
    if tlp_type in (0b01010, 0b01011):
        return COMPLETION
    if (tlp_type == 0 and fmt & 0b010) or (tlp_type >> 3) == 0b10:
        return POSTED
    return NON_POSTED


def make_header(kind: str, tag: int = 0) -> int:
    if kind == COMPLETION:
        dw0 = (0b010 << 29) | (0b01010 << 24)
    elif kind == POSTED:
        dw0 = (0b011 << 29)
    else:
        dw0 = (0b001 << 29)
    return dw0 | ((tag & 0xFFFF_FFFF) << 32)


@dataclass
class Flit:
    stream: int
    sop: bool = False
    eop: bool = False
    group_end: bool = False
    header: int = 0
    data: int = 0


@dataclass
class Egress:
    stream: int
    sop: bool
    eop: bool
    poison: bool
    header: int
    data: int


@dataclass
class Group:
    stream: int
    closed: bool = False
    marked: bool = False
    verdict: bool | None = None
    verdict_cycle: int = 0
    stored: int = 0
    lost: bool = False


@dataclass
class Tlp:
    stream: int
    header: int
    group: Group
    kind: str
    data: list = field(default_factory=list)
    complete: bool = False
    damaged: bool = False
    dropped_flits: int = 0
    length_counted: bool = False


@dataclass
class Stream:
    queue: deque = field(default_factory=deque)
    groups: deque = field(default_factory=deque)
    in_use: int = 0
    slot_credits: int = 0
    group_credits: int = 0
    packet_credits: int = 0
    current: Tlp | None = None
    insecure: bool = False
    lost: bool = False
    lost_group: Group | None = None

    def open_group(self) -> Group | None:
        if self.lost_group is not None:
            return self.lost_group
        if self.groups and not self.groups[-1].closed:
            return self.groups[-1]
        return None


class Block:
    def __init__(self, tracker_depth: int = 32, slot_limit: int | list = 128, reserve: bool = False):
        self.tracker_depth = tracker_depth
        self.reserve = reserve
        limits = slot_limit if isinstance(slot_limit, list) else [slot_limit] * STREAMS
        self.slot_limit = list(limits)
        self.irq_status = set()
        self.log: list = [None] * LOG_ENTRIES
        self.counters = {"ERR_CREDIT": 0, "ERR_LENGTH": 0, "ERR_SOP": 0, "ERR_VERDICT": 0}
        self.insecure = [False] * STREAMS
        self.lost = [False] * STREAMS
        self.core_reset()

    # resets

    def core_reset(self) -> None:
        self.cycle = 0
        # the Insecure flags survive a core reset, the lost flags do not
        self.lost = [False] * STREAMS
        self.streams = [Stream(insecure=self.insecure[s]) for s in range(STREAMS)]
        self.records_used = 0
        self.header_queue = 0
        self.descriptor_queue = 0
        self.flight: Tlp | None = None
        self.flight_index = 0
        self.flight_purge = False
        self.release_pointer = 0
        self.group_pointer = 0
        self.ingress_stream: int | None = None
        for name in self.counters:
            self.counters[name] = 0

    def csr_reset(self) -> None:
        self.reserve = False
        self.slot_limit = [128] * STREAMS
        self.irq_status = set()

    def reset_both(self) -> None:
        self.reserve = False
        self.insecure = [False] * STREAMS
        self.lost = [False] * STREAMS
        self.log = [None] * LOG_ENTRIES
        self.irq_status = set()
        self.core_reset()

    # counts

    def slots_in_use(self) -> int:
        return sum(st.in_use for st in self.streams)

    def entries_in_use(self) -> int:
        return sum(len(st.groups) for st in self.streams)

    def _count(self, name: str) -> None:
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)
        self.irq_status.add("VERDICT" if name == "ERR_VERDICT" else "PROTOCOL")

    # credits, from the counts at the start of the cycle

    def _slot_credits_due(self) -> list:
        unspent = sum(st.slot_credits for st in self.streams)
        free_slots = SLOTS - self.slots_in_use()
        free_records = RECORDS - self.records_used
        room = free_slots >= unspent + CREDIT_MARGIN and free_records >= unspent + CREDIT_MARGIN
        short = self.reserve and free_slots < RESERVE_FREE
        due = []
        for s, st in enumerate(self.streams):
            due.append(room
                       and st.slot_credits < SLOT_CREDIT_CAP
                       and st.in_use + st.slot_credits < self.slot_limit[s]
                       and not (short and st.in_use + st.slot_credits > RESERVE_HELD))
        return due

    def _group_credit_due(self) -> int | None:
        unspent = sum(st.group_credits for st in self.streams)
        free = self.tracker_depth - self.entries_in_use()
        for offset in range(STREAMS):
            s = (self.group_pointer + offset) % STREAMS
            st = self.streams[s]
            others = sum(1 for t, other in enumerate(self.streams)
                         if t != s and not other.groups and other.group_credits == 0)
            if st.group_credits < GROUP_CREDIT_CAP and free - unspent > others:
                self.group_pointer = (s + 1) % STREAMS
                return s
        return None

    # ingress

    def _open_group(self, s: int) -> Group:
        st = self.streams[s]
        group = Group(stream=s, marked=st.insecure)
        if st.group_credits > 0:
            st.group_credits -= 1
        else:
            self._count("ERR_CREDIT")
            unspent = sum(other.group_credits for other in self.streams)
            if self.tracker_depth - self.entries_in_use() - unspent <= 0:
                group.lost = True
                st.lost = st.insecure = True
                self.lost[s] = self.insecure[s] = True
        if group.lost:
            st.lost_group = group
        else:
            st.groups.append(group)
        return group

    def _take_flit(self, flit: Flit) -> None:
        # in_stream counts only where no TLP is in progress
        open_stream = self.ingress_stream
        if open_stream is not None and self.streams[open_stream].current is None:
            open_stream = None
        s = flit.stream if open_stream is None else open_stream
        st = self.streams[s]
        within_credit = st.slot_credits > 0
        if within_credit:
            st.slot_credits -= 1
        else:
            self._count("ERR_CREDIT")

        # TLP start, or a flit without in_sop that opens a damaged TLP; an in_sop
        # inside a TLP in progress is taken as its next flit
        tlp = st.current
        if tlp is None:
            if not flit.sop:
                self._count("ERR_SOP")
            group = st.open_group() or self._open_group(s)
            tlp = Tlp(stream=s, header=flit.header, group=group,
                      kind=tlp_kind(flit.header), damaged=not flit.sop)
            st.current = tlp
            self.ingress_stream = s
            if not group.lost:
                self.records_used += 1
                self.header_queue += 1
                if st.queue:
                    self.descriptor_queue += 1
                st.queue.append(tlp)
                group.stored += 1

        # store the flit or drop it
        over_length = len(tlp.data) + tlp.dropped_flits >= MAX_FLITS
        if over_length and not tlp.length_counted:
            self._count("ERR_LENGTH")
            tlp.length_counted = True
        if within_credit and not over_length and not tlp.group.lost:
            tlp.data.append(flit.data)
            st.in_use += 1
        else:
            tlp.dropped_flits += 1
            tlp.damaged = True

        # end markers take effect on a dropped flit too
        if flit.eop:
            self._end_tlp(st, tlp, damaged=tlp.damaged)
            if flit.group_end:
                tlp.group.closed = True
                st.lost_group = None

    def _end_tlp(self, st: Stream, tlp: Tlp, damaged: bool) -> None:
        tlp.complete = True
        tlp.damaged = damaged
        st.current = None
        self.ingress_stream = None
        if not tlp.data and tlp in st.queue:
            st.queue.remove(tlp)
            tlp.group.stored -= 1
            self.records_used -= 1

    # verdicts and containment

    def _take_verdict(self, s: int, passed: bool) -> None:
        st = self.streams[s]
        group = next((g for g in st.groups if g.closed and g.verdict is None), None)
        if group is None:
            self._count("ERR_VERDICT")
            return
        group.verdict = passed
        group.verdict_cycle = self.cycle
        if not passed and not group.marked:
            index = st.groups.index(group)
            for later in list(st.groups)[index:]:
                later.marked = True
            was_insecure = st.insecure
            st.insecure = True
            self.insecure[s] = True
            if not was_insecure:
                head = next((t for t in st.queue if t.group is group), None)
                header = head.header if head else 0
                if None in self.log:
                    self.log[self.log.index(None)] = (s, header)
                    self.irq_status.add("CONTAIN")
                else:
                    self.irq_status.add("LOG_FULL")
        self._retire(s)

    def _retire(self, s: int) -> None:
        st = self.streams[s]
        while st.groups and st.groups[0].closed and st.groups[0].verdict is not None \
                and st.groups[0].stored == 0:
            st.groups.popleft()

    def rekey(self, s: int) -> None:
        if not self.streams[s].lost:
            self.streams[s].insecure = False
            self.insecure[s] = False

    # release

    def _may_go(self, s: int) -> bool:
        st = self.streams[s]
        if not st.queue:
            return False
        tlp = st.queue[0]
        if not tlp.complete:
            return False
        group = tlp.group
        released = group.verdict is True and self.cycle >= group.verdict_cycle + VERDICT_TO_PICK
        purge = group.marked or tlp.damaged
        if not (released or purge):
            return False
        if purge and tlp.kind != COMPLETION:
            return True
        return st.packet_credits > 0

    def _release(self, eg_ready: bool) -> Egress | None:
        if not eg_ready:
            return None
        if self.flight is None:
            if self.header_queue >= QUEUE_DEPTH or self.descriptor_queue >= QUEUE_DEPTH:
                self._drain_queues()
                return None
            for offset in range(STREAMS):
                s = (self.release_pointer + offset) % STREAMS
                if self._may_go(s):
                    break
            else:
                self._drain_queues()
                return None
            self.release_pointer = (s + 1) % STREAMS
            st = self.streams[s]
            tlp = st.queue.popleft()
            self.records_used -= 1
            self.flight = tlp
            self.flight_index = 0
            self.flight_purge = tlp.group.marked or tlp.damaged
            if not (self.flight_purge and tlp.kind != COMPLETION):
                st.packet_credits -= 1
        else:
            self._drain_queues()

        tlp = self.flight
        st = self.streams[tlp.stream]
        index = self.flight_index
        st.in_use -= 1
        self.flight_index += 1
        last = self.flight_index == len(tlp.data)
        if last:
            self.flight = None
            tlp.group.stored -= 1
            self._retire(tlp.stream)
        if self.flight_purge and tlp.kind != COMPLETION:
            return None
        header = tlp.header | (1 << EP_BIT) if self.flight_purge else tlp.header
        return Egress(stream=tlp.stream, sop=index == 0, eop=last, poison=self.flight_purge,
                      header=header if index == 0 else 0, data=tlp.data[index])

    def _drain_queues(self) -> None:
        if self.header_queue:
            self.header_queue -= 1
        if self.descriptor_queue:
            self.descriptor_queue -= 1

    # one cycle

    def step(self, flit: Flit | None = None, verdict: tuple | None = None,
             eg_ready: bool = True, eg_credit: tuple = ()) -> tuple:
        slot_due = self._slot_credits_due()
        group_due = self._group_credit_due()

        for s in eg_credit:
            st = self.streams[s]
            st.packet_credits = min(st.packet_credits + 1, PACKET_CREDIT_MAX)
        if flit is not None:
            self._take_flit(flit)
        if verdict is not None:
            self._take_verdict(*verdict)
        egress = self._release(eg_ready)

        for s, due in enumerate(slot_due):
            if due:
                self.streams[s].slot_credits += 1
        if group_due is not None:
            self.streams[group_due].group_credits += 1
        self.cycle += 1
        return slot_due, group_due, egress


class Engine:
    """Decrypt engine and fabric for the sustained workload."""

    def __init__(self, block: Block, tlps_per_group: int = 4, flits_per_tlp: int = 8,
                 verdict_delay: int = 600, fail_groups: set | None = None,
                 kinds: tuple = (POSTED,), packet_credits: int = 64,
                 whole_groups: bool = True, streams: tuple = tuple(range(STREAMS))):
        self.block = block
        self.tlps_per_group = tlps_per_group
        self.flits_per_tlp = flits_per_tlp
        self.verdict_delay = verdict_delay
        self.fail_groups = fail_groups or set()
        self.kinds = kinds
        self.whole_groups = whole_groups
        self.streams = streams
        self.slot_credits = [0] * STREAMS
        self.group_credits = [0] * STREAMS
        self.group_tlps = [0] * STREAMS
        self.groups_sent = [0] * STREAMS
        self.tlps_sent = [0] * STREAMS
        self.current: list | None = None
        self.pointer = 0
        self.verdicts: deque = deque()
        self.initial_credits = [packet_credits] * STREAMS
        self.credit_returns: list = []

    def _next_flit(self) -> Flit | None:
        if self.current is None:
            # a group goes out whole before the engine turns to another stream
            order = [self.pointer] if self.whole_groups and self.group_tlps[self.pointer] else \
                [(self.pointer + offset) % STREAMS for offset in range(1, STREAMS + 1)]
            for s in order:
                if s not in self.streams:
                    continue
                new_group = self.group_tlps[s] == 0
                if self.slot_credits[s] >= self.flits_per_tlp and (not new_group or self.group_credits[s] > 0):
                    break
            else:
                return None
            self.pointer = s
            if new_group:
                self.group_credits[s] -= 1
            kind = self.kinds[self.tlps_sent[s] % len(self.kinds)]
            header = make_header(kind, tag=self.tlps_sent[s])
            self.tlps_sent[s] += 1
            self.group_tlps[s] += 1
            self.current = [s, 0, header]
        s, index, header = self.current
        if self.slot_credits[s] == 0:
            return None
        self.slot_credits[s] -= 1
        eop = index == self.flits_per_tlp - 1
        group_end = eop and self.group_tlps[s] == self.tlps_per_group
        flit = Flit(stream=s, sop=index == 0, eop=eop, group_end=group_end,
                    header=header if index == 0 else 0, data=(s << 32) | index)
        self.current[1] += 1
        if eop:
            self.current = None
            if group_end:
                self.group_tlps[s] = 0
                passed = (s, self.groups_sent[s]) not in self.fail_groups
                self.groups_sent[s] += 1
                self.verdicts.append((self.block.cycle + self.verdict_delay, s, passed))
        return flit

    def run(self, cycles: int, start: int = 0) -> dict:
        entries = slots = samples = 0
        in_window = out_window = 0
        for _ in range(cycles):
            flit = self._next_flit()
            verdict = None
            if self.verdicts and self.verdicts[0][0] <= self.block.cycle:
                _, s, passed = self.verdicts.popleft()
                verdict = (s, passed)
            credits = tuple(s for s in range(STREAMS) if self.initial_credits[s] > 0)
            for s in credits:
                self.initial_credits[s] -= 1
            returned = tuple(s for due, s in self.credit_returns if due <= self.block.cycle and s not in credits)
            self.credit_returns = [(due, s) for due, s in self.credit_returns
                                   if not (due <= self.block.cycle and s in returned)]
            slot_due, group_due, egress = self.block.step(flit, verdict, True, credits + returned)
            for s, due in enumerate(slot_due):
                if due:
                    self.slot_credits[s] += 1
            if group_due is not None:
                self.group_credits[group_due] += 1
            if egress is not None:
                if egress.sop:
                    self.credit_returns.append((self.block.cycle + 4, egress.stream))
            if self.block.cycle > start:
                samples += 1
                entries += self.block.entries_in_use()
                slots += self.block.slots_in_use()
                in_window += flit is not None
                out_window += egress is not None
        return {
            "in_rate": in_window / samples,
            "out_rate": out_window / samples,
            "entries": entries / samples,
            "slots": slots / samples,
        }


def sustained(depth: int, cycles: int = 24000, warmup: int = 8000,
              whole_groups: bool = True) -> dict:
    engine = Engine(Block(tracker_depth=depth), whole_groups=whole_groups)
    return engine.run(cycles, start=warmup)


def alone(depth: int, slot_limit: int = 128, cycles: int = 24000, warmup: int = 8000) -> dict:
    """Stream 0 alone, while the idle streams collect and keep their group credits."""
    block = Block(tracker_depth=depth, slot_limit=[slot_limit] + [128] * (STREAMS - 1))
    engine = Engine(block, streams=(0,))
    return engine.run(cycles, start=warmup)


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, nargs="*", default=[16, 32, 48])
    parser.add_argument("--cycles", type=int, default=24000)
    parser.add_argument("--interleave", action="store_true",
                        help="engine sends the streams' TLPs in turn instead of whole groups")
    args = parser.parse_args()
    print(f"{'TRACKER_DEPTH':>13} {'egress rate':>12} {'entries':>8} {'slots':>7}"
          f" {'alone, limit 128':>17} {'alone, limit 1024':>18}")
    for depth in args.depth:
        result = sustained(depth, args.cycles, whole_groups=not args.interleave)
        single = alone(depth, 128, args.cycles)
        single_wide = alone(depth, 1024, args.cycles)
        print(f"{depth:>13} {result['out_rate'] * 100:>11.1f}% {result['entries']:>8.1f} {result['slots']:>7.0f}"
              f" {single['out_rate'] * 100:>16.1f}% {single_wide['out_rate'] * 100:>17.1f}%")


if __name__ == "__main__":
    main()
