import random
from collections import deque

import pytest

from icb_model import (COMPLETION, EP_BIT, GROUP_CREDIT_CAP, NON_POSTED, POSTED, RESERVE_FREE,
                       RESERVE_HELD, SLOTS, STREAMS,
                       Block, Engine, Flit, alone, make_header, sustained)


class Harness:
    """Sends scripted TLPs within credit and collects the egress."""

    def __init__(self, block: Block | None = None, packet_credits: int = 32):
        self.block = block or Block()
        self.slot_credits = [0] * STREAMS
        self.group_credits = [0] * STREAMS
        self.pending_packet = [packet_credits] * STREAMS
        self.flits: deque = deque()
        self.verdicts: deque = deque()
        self.out: list = []
        self.group_open = [False] * STREAMS
        self.closed = [0] * STREAMS
        self.judged = [0] * STREAMS

    def tlp(self, stream: int, kind: str, flits: int = 1, group_end: bool = False, tag: int = 0):
        header = make_header(kind, tag)
        for index in range(flits):
            last = index == flits - 1
            self.flits.append(Flit(stream=stream, sop=index == 0, eop=last,
                                   group_end=group_end and last,
                                   header=header if index == 0 else 0,
                                   data=(tag << 8) | index))

    def group(self, stream: int, kinds: list, flits: int = 1, tag: int = 0):
        for number, kind in enumerate(kinds):
            self.tlp(stream, kind, flits, group_end=number == len(kinds) - 1, tag=tag + number)

    def verdict(self, stream: int, passed: bool):
        self.verdicts.append((stream, passed))

    def _ready(self, flit: Flit) -> bool:
        s = flit.stream
        if self.slot_credits[s] == 0:
            return False
        if flit.sop and not self.group_open[s] and self.group_credits[s] == 0:
            return False
        return True

    def run(self, cycles: int, send_verdicts: bool = True) -> list:
        for _ in range(cycles):
            flit = None
            if self.flits and self._ready(self.flits[0]):
                flit = self.flits.popleft()
                self.slot_credits[flit.stream] -= 1
                if flit.sop and not self.group_open[flit.stream]:
                    self.group_credits[flit.stream] -= 1
                    self.group_open[flit.stream] = True
                if flit.group_end:
                    self.group_open[flit.stream] = False
                    self.closed[flit.stream] += 1
            verdict = None
            # a verdict waits for its group, unless nothing is left to send
            if send_verdicts and self.verdicts:
                stream = self.verdicts[0][0]
                if self.closed[stream] > self.judged[stream] or not self.flits:
                    verdict = self.verdicts.popleft()
                    self.judged[stream] += 1
            credit = tuple(s for s in range(STREAMS) if self.pending_packet[s] > 0)
            for s in credit:
                self.pending_packet[s] -= 1
            slot_due, group_due, egress = self.block.step(flit, verdict, True, credit)
            for s, due in enumerate(slot_due):
                self.slot_credits[s] += due
            if group_due is not None:
                self.group_credits[group_due] += 1
            if egress is not None:
                self.out.append(egress)
                if egress.sop:
                    self.pending_packet[egress.stream] += 1
        return self.out


def first_flits(out, stream=None):
    return [e for e in out if e.sop and (stream is None or e.stream == stream)]


# sustained workload

def test_full_rate_at_depth_32():
    result = sustained(32)
    assert result["out_rate"] == pytest.approx(1.0, abs=0.005)
    assert 18 <= result["entries"] <= 24


def test_depth_16_runs_at_about_80_percent():
    result = sustained(16)
    assert 0.70 <= result["out_rate"] <= 0.90


def test_full_rate_at_depth_24():
    result = sustained(24)
    assert result["out_rate"] == pytest.approx(1.0, abs=0.005)


def test_stream_alone_is_not_held_to_one_entry_by_idle_streams():
    # One entry held for a group lifetime of about 670 cycles gives 32 / 670, under 5%
    for depth in (16, 24):
        limited = alone(depth, slot_limit=128)
        assert limited["out_rate"] == pytest.approx(0.20, abs=0.02)
    wide = alone(24, slot_limit=1024)
    assert wide["out_rate"] >= 0.75
    assert wide["entries"] >= 14


def test_idle_streams_keep_capped_group_credits():
    block = Block(tracker_depth=24)
    engine = Engine(block, streams=(0,))
    engine.run(4000)
    assert [st.group_credits for st in block.streams[1:]] == [GROUP_CREDIT_CAP] * (STREAMS - 1)


def test_one_flit_tlps_go_one_every_two_cycles():
    engine = Engine(Block(tracker_depth=32), flits_per_tlp=1, verdict_delay=50)
    result = engine.run(6000, start=2000)
    assert result["out_rate"] == pytest.approx(0.5, abs=0.05)


# containment

def test_failed_group_drops_requests_and_poisons_completions():
    bench = Harness()
    bench.group(2, [POSTED, COMPLETION, NON_POSTED], flits=2, tag=10)
    bench.group(2, [COMPLETION], flits=1, tag=20)
    bench.group(5, [POSTED], flits=1, tag=30)
    bench.verdict(2, False)
    bench.verdict(2, True)
    bench.verdict(5, True)
    out = bench.run(400)

    stream2 = first_flits(out, 2)
    assert [e.header >> 32 for e in stream2] == [11, 20]
    assert all(e.poison for e in out if e.stream == 2)
    assert all(e.header >> EP_BIT & 1 for e in stream2)
    assert [e.data for e in out if e.stream == 2] == [(11 << 8), (11 << 8) | 1, 20 << 8]
    assert [e.poison for e in first_flits(out, 5)] == [False]
    assert bench.block.insecure[2] and not bench.block.insecure[5]
    assert bench.block.log[0][0] == 2 and "CONTAIN" in bench.block.irq_status
    assert bench.block.entries_in_use() == 0 and bench.block.slots_in_use() == 0


def test_group_opened_while_insecure_is_purged_until_rekey():
    bench = Harness()
    bench.group(1, [POSTED], tag=1)
    bench.verdict(1, False)
    bench.run(100)
    bench.group(1, [COMPLETION], tag=2)
    bench.verdict(1, True)
    bench.run(100)
    bench.block.rekey(1)
    bench.group(1, [COMPLETION], tag=3)
    bench.verdict(1, True)
    out = bench.run(100)
    assert [(e.header >> 32, e.poison) for e in first_flits(out, 1)] == [(2, True), (3, False)]


def test_late_failure_of_marked_group_after_rekey_does_not_recontain():
    bench = Harness()
    bench.group(3, [POSTED], tag=1)
    bench.group(3, [COMPLETION], tag=2)
    bench.verdict(3, False)
    bench.run(100)
    bench.block.rekey(3)
    bench.group(3, [COMPLETION], tag=3)
    bench.run(50, send_verdicts=False)
    bench.verdict(3, False)
    bench.verdict(3, True)
    out = bench.run(100)
    assert [(e.header >> 32, e.poison) for e in first_flits(out, 3)] == [(2, True), (3, False)]
    assert not bench.block.insecure[3]
    assert bench.block.log[1] is None


def test_core_reset_keeps_insecure_flag_and_both_resets_clear_it():
    bench = Harness()
    bench.group(6, [POSTED], tag=1)
    bench.verdict(6, False)
    bench.run(100)
    bench.block.core_reset()
    bench = Harness(bench.block)
    bench.group(6, [COMPLETION], tag=2)
    bench.verdict(6, True)
    out = bench.run(100)
    assert [e.poison for e in first_flits(out, 6)] == [True]
    assert bench.block.log[0][0] == 6
    bench.block.reset_both()
    assert not any(bench.block.insecure) and bench.block.log == [None] * 4


def test_verdict_without_group_is_counted():
    bench = Harness()
    bench.verdict(4, True)
    bench.run(10)
    assert bench.block.counters["ERR_VERDICT"] == 1
    assert "VERDICT" in bench.block.irq_status


def test_over_long_tlp_is_purged_whole_and_group_closes():
    bench = Harness()
    bench.tlp(0, POSTED, flits=10, group_end=True, tag=1)
    bench.group(0, [COMPLETION], tag=2)
    bench.verdict(0, True)
    bench.verdict(0, True)
    out = bench.run(200)
    assert bench.block.counters["ERR_LENGTH"] == 1
    assert [e.header >> 32 for e in first_flits(out, 0)] == [2]
    assert bench.block.entries_in_use() == 0 and bench.block.slots_in_use() == 0


# order

def test_release_order_per_stream_matches_arrival():
    random.seed(7)
    bench = Harness()
    sent = {s: [] for s in range(STREAMS)}
    tag = 0
    for _ in range(40):
        stream = random.randrange(STREAMS)
        count = random.randint(1, 3)
        kinds = [random.choice([POSTED, NON_POSTED, COMPLETION]) for _ in range(count)]
        bench.group(stream, kinds, flits=random.randint(1, 4), tag=tag)
        sent[stream].extend(range(tag, tag + count))
        bench.verdict(stream, True)
        tag += count
    out = bench.run(3000)
    for s in range(STREAMS):
        assert [e.header >> 32 for e in first_flits(out, s)] == sent[s]
    assert bench.block.slots_in_use() == 0


# slot reserve (CTRL bit 0)

class ReserveBlock(Block):
    """Records, for every cycle, the counts that the credit decision starts from."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.trace = []

    def step(self, *args, **kwargs):
        free = SLOTS - self.slots_in_use()
        held = [st.in_use + st.slot_credits for st in self.streams]
        result = super().step(*args, **kwargs)
        self.trace.append((self.reserve, free, held, result[0]))
        return result


def send_flits(bench, stream, total, tag=0):
    """Groups of up to eight 8-flit TLPs, the last TLP taking the remainder."""
    sizes = [8] * (total // 8) + ([total % 8] if total % 8 else [])
    for start in range(0, len(sizes), 8):
        chunk = sizes[start:start + 8]
        for number, flits in enumerate(chunk):
            bench.tlp(stream, POSTED, flits, group_end=number == len(chunk) - 1, tag=tag + start + number)


def fill(free, held, reserve=True):
    """Verdicts held, streams 1 to 7 at their limits, then stream 0 to exactly held slots."""
    others = SLOTS - free - held
    limits = [held, 128, 128, 128, 128, 64, 64, others - 512 - 128]
    block = ReserveBlock(tracker_depth=24, slot_limit=limits, reserve=reserve)
    bench = Harness(block)
    for stream in range(1, STREAMS):
        send_flits(bench, stream, limits[stream], tag=100 * stream)
    bench.run(1500, send_verdicts=False)
    send_flits(bench, 0, held)
    bench.run(1000, send_verdicts=False)
    assert not bench.flits
    assert [st.in_use for st in block.streams] == limits
    assert block.streams[0].slot_credits == 0
    # the limit no longer holds stream 0 back, only the reserve can
    block.slot_limit[0] = 1024
    return bench


def credits_given(bench, stream, cycles):
    before = bench.block.streams[stream].slot_credits
    bench.run(cycles, send_verdicts=False)
    return bench.block.streams[stream].slot_credits - before


def reserve_violations(block):
    return [(cycle, s) for cycle, (reserve, free, held, due) in enumerate(block.trace)
            for s in range(STREAMS)
            if reserve and free < RESERVE_FREE and held[s] > RESERVE_HELD and due[s]]


def test_reserve_is_off_by_default():
    assert Block().reserve is False
    assert Block(tracker_depth=24, slot_limit=1024).reserve is False


@pytest.mark.parametrize("free, held, given", [
    (63, 257, 0),
    (64, 257, 16),
    (63, 256, 1),
])
def test_reserve_boundaries(free, held, given):
    bench = fill(free, held)
    assert credits_given(bench, 0, 200) == given
    assert reserve_violations(bench.block) == []


@pytest.mark.parametrize("free, held", [(63, 257), (64, 257), (63, 256)])
def test_reserve_off_gives_credits_at_every_boundary(free, held):
    bench = fill(free, held, reserve=False)
    assert credits_given(bench, 0, 200) == 16


def test_reserve_spares_streams_holding_256_or_fewer():
    bench = fill(63, 257)
    # stream 1 sits at its limit of 128 and gets credits again once it is raised
    bench.block.slot_limit[1] = 200
    assert credits_given(bench, 1, 200) == 16
    assert credits_given(bench, 0, 200) == 0


def test_reserve_bit_changed_mid_traffic():
    bench = fill(63, 257)
    block = bench.block
    assert credits_given(bench, 0, 50) == 0

    # cleared: a credit in each of the next cycles until some are unspent
    block.reserve = False
    assert credits_given(bench, 0, 5) == 5

    # set again: credits stop at once, and the five given stay unspent
    block.reserve = True
    assert credits_given(bench, 0, 100) == 0
    assert block.streams[0].slot_credits == 5
    assert reserve_violations(block) == []


def test_credits_given_before_the_stop_can_still_be_spent():
    bench = fill(63, 257)
    block = bench.block
    block.reserve = False
    credits_given(bench, 0, 20)
    block.reserve = True
    send_flits(bench, 0, 16, tag=900)
    bench.run(200, send_verdicts=False)
    assert block.streams[0].in_use == 257 + 16
    assert block.streams[0].slot_credits == 0
    assert SLOTS - block.slots_in_use() == 63 - 16
    assert reserve_violations(block) == []


def test_released_slots_end_the_stop():
    bench = fill(63, 257)
    assert credits_given(bench, 0, 100) == 0

    # the first group of stream 0 passes and leaves, so the stream drops below 256
    bench.verdict(0, True)
    bench.run(200)
    assert bench.block.streams[0].in_use < RESERVE_HELD
    assert bench.block.streams[0].slot_credits == 16
    assert reserve_violations(bench.block) == []


def test_reserve_stops_credits_while_filling():
    # the buffer runs short while stream 0 already holds twice the reserve line
    limits = [1024] + [64] * (STREAMS - 1)
    block = ReserveBlock(tracker_depth=24, slot_limit=limits, reserve=True)
    bench = Harness(block)
    for stream in range(1, STREAMS):
        send_flits(bench, stream, 64, tag=100 * stream)
    send_flits(bench, 0, 600)
    bench.run(3000, send_verdicts=False)
    assert reserve_violations(block) == []
    stopped = [cycle for cycle, (reserve, free, held, due) in enumerate(block.trace)
               if free < RESERVE_FREE and held[0] > RESERVE_HELD]
    assert stopped, "the buffer never reached the reserve"

    # stream 0 spends what it held at the stop, then waits with the buffer short
    assert block.streams[0].slot_credits == 0
    assert RESERVE_FREE - 16 <= SLOTS - block.slots_in_use() < RESERVE_FREE
    assert bench.flits


def test_core_reset_keeps_reserve_and_csr_reset_clears_it():
    block = Block(reserve=True)
    block.core_reset()
    assert block.reserve
    block.csr_reset()
    assert not block.reserve
    block.reserve = True
    block.reset_both()
    assert not block.reserve


def test_full_rate_at_depth_24_with_reserve():
    engine = Engine(Block(tracker_depth=24, reserve=True))
    result = engine.run(24000, start=8000)
    assert result["out_rate"] == pytest.approx(1.0, abs=0.005)


def test_reserve_off_is_the_default_and_the_rule_is_its_only_change():
    traces = []
    for kwargs in ({}, {"reserve": False}, {"reserve": True}):
        block = ReserveBlock(tracker_depth=24, slot_limit=[1024] + [64] * (STREAMS - 1), **kwargs)
        bench = Harness(block)
        for stream in range(1, STREAMS):
            send_flits(bench, stream, 64, tag=100 * stream)
        send_flits(bench, 0, 600)
        bench.run(3000, send_verdicts=False)
        traces.append([(free, held, due) for _, free, held, due in block.trace])
    assert traces[0] == traces[1]
    assert traces[0] != traces[2]
