import random

import pytest

from dcc_model import encode_block, flat_block, mixed_block, random_block, sector_enables, worst_block
from dcc_top_model import (
    BYP_DRAIN,
    BYPASS,
    BYPASS_LATENCY,
    CMP_DRAIN,
    COMPRESS,
    COMPRESS_LATENCY,
    LOSS,
    MODE,
    PG_WAIT,
    POWER_GOOD_CYCLES,
    READ,
    READ_RESPONSE,
    STATUS,
    TILE_LATENCY,
    TILE_RESET,
    WRITE,
    WRITE_ACK,
    RingNode,
    TileModel,
    TopModel,
    packet,
)


class Bench:
    """Drives the top model and checks every cycle of its output port."""

    def __init__(self, seed=1):
        self.top = TopModel()
        self.rng = random.Random(seed)
        self.request_bypass = 1
        self.power_good = 1
        self.core_reset = 0
        self.expected = {}
        self.accepted = []
        self.results = []
        self.states = []
        self.last_ports = None

    def block(self):
        kind = self.rng.randrange(4)
        if kind == 0:
            return random_block(self.rng)
        if kind == 1:
            return flat_block(self.rng.getrandbits(32))
        return mixed_block(self.rng, max_delta=self.rng.choice([1, 3, 20]))

    def cycle(self, in_valid=1, block=None):
        if block is None:
            block = self.block()
        cycle = self.top.cycle
        ports, probes = self.top.step(in_valid, block, self.request_bypass, self.power_good, self.core_reset)
        self.states.append(probes.state)
        self.last_ports = ports
        if probes.accepted is not None:
            entry = probes.accepted
            latency = BYPASS_LATENCY if entry.bypass else COMPRESS_LATENCY
            result = encode_block(block) if not entry.bypass else (4, block)
            self.expected[cycle + latency] = (entry.number, result)
            self.accepted.append((cycle, entry.number, entry.bypass))
        if ports.out_valid:
            self.results.append((cycle, ports.out_sector_count, ports.out_data))
        else:
            assert (ports.out_data, ports.out_sector_en, ports.out_sector_count) == (0, 0, 0)
        assert ports.out_sector_en == sector_enables(ports.out_sector_count)
        return ports, probes

    def run(self, cycles, in_valid=1):
        for _ in range(cycles):
            self.cycle(in_valid)

    def until(self, state, limit=400):
        for _ in range(limit):
            if self.top.controller.state == state:
                return
            self.cycle()
        raise AssertionError("state %s not reached" % state)

    def enter_compress(self):
        self.request_bypass = 0
        self.until(COMPRESS)


def check_in_order(bench, lost_from=None):
    """Every accepted block leaves once, at its latency, in order."""
    by_cycle = {cycle: (count, data) for cycle, count, data in bench.results}
    for cycle, (number, (count, data)) in sorted(bench.expected.items()):
        if cycle >= bench.top.cycle:
            continue
        assert cycle in by_cycle, "block %d missing at cycle %d" % (number, cycle)
        got = by_cycle.pop(cycle)
        if lost_from is not None and cycle in lost_from:
            assert got == (0, 0)
        else:
            assert got == (count, data), "block %d wrong at cycle %d" % (number, cycle)
    assert not by_cycle, "results without a block: %s" % sorted(by_cycle)


# LATENCY AND NUMBERING

def test_bypass_latency_and_raw_result():
    bench = Bench()
    ports, probes = bench.cycle(block=worst_block())
    assert ports.in_ready == 1 and probes.state == BYPASS
    bench.request_bypass = 1
    bench.run(BYPASS_LATENCY + 2, in_valid=0)
    assert bench.results[0][0] == BYPASS_LATENCY
    check_in_order(bench)


def test_compress_latency_and_round_robin():
    bench = Bench()
    bench.enter_compress()
    start = bench.top.cycle
    targets = []
    for k in range(24):
        ports, probes = bench.cycle()
        assert ports.in_ready
        if k:
            targets.append(probes.blk_valid.index(1))
            assert sum(probes.blk_valid) == 1
    bench.run(COMPRESS_LATENCY + 2, in_valid=0)
    assert targets == [n % 8 for n in range(23)]
    assert bench.accepted[-24][1] == 0
    assert [r[0] for r in bench.results if r[0] >= start][0] == start + COMPRESS_LATENCY
    check_in_order(bench)


def test_two_beat_groups():
    bench = Bench()
    bench.enter_compress()
    blocks = [bench.block() for _ in range(3)]
    seen = []
    for block in blocks + [0, 0, 0]:
        ports, probes = bench.cycle(in_valid=1 if block else 0, block=block)
        seen.append(list(probes.group_bus))
    low = (1 << 512) - 1
    assert seen[1] == [blocks[0] & low, 0]
    assert seen[2] == [blocks[0] >> 512, blocks[1] & low]
    assert seen[3] == [blocks[2] & low, blocks[1] >> 512]
    assert seen[4] == [blocks[2] >> 512, 0]
    assert seen[5] == [0, 0]


def test_sustained_rate_is_one_block_per_cycle():
    bench = Bench()
    bench.enter_compress()
    start = bench.top.cycle
    bench.run(400)
    accepted = sum(1 for cycle, _, _ in bench.accepted if cycle >= start)
    assert accepted == 400
    check_in_order(bench)


def test_outputs_zero_when_idle_and_padding_masked():
    bench = Bench()
    bench.enter_compress()
    for _ in range(12):
        bench.cycle(block=flat_block(bench.rng.getrandbits(32)))
        bench.cycle(in_valid=0)
    bench.run(COMPRESS_LATENCY + 1, in_valid=0)
    counts = [count for _, count, _ in bench.results]
    assert 1 in counts
    for _, count, data in bench.results:
        assert data >> (256 * count) == 0
    check_in_order(bench)


# MODE CONTROLLER

def test_power_good_must_hold_64_cycles():
    bench = Bench()
    bench.request_bypass = 0
    bench.run(1)
    assert bench.top.controller.state == PG_WAIT
    bench.run(40)
    bench.power_good = 0
    bench.run(1)
    bench.power_good = 1
    entered = bench.top.cycle
    bench.until(BYP_DRAIN)
    assert bench.top.cycle - entered == POWER_GOOD_CYCLES
    bench.until(COMPRESS)
    assert bench.states.count(TILE_RESET) == 8


def test_mode_switch_under_traffic_loses_no_block():
    bench = Bench(seed=5)
    for _ in range(3):
        bench.enter_compress()
        bench.run(37)
        bench.request_bypass = 1
        bench.until(BYPASS)
        bench.run(21)
    bench.run(COMPRESS_LATENCY + 2, in_valid=0)
    assert CMP_DRAIN in bench.states and BYP_DRAIN in bench.states
    assert len(bench.results) == len(bench.accepted)
    assert all(count != 0 for _, count, _ in bench.results)
    check_in_order(bench)


def test_request_during_drain_is_held_until_bypass():
    bench = Bench()
    bench.enter_compress()
    bench.run(10)
    bench.request_bypass = 1
    bench.run(2)
    assert bench.top.controller.state == CMP_DRAIN
    bench.request_bypass = 0
    for _ in range(COMPRESS_LATENCY + 2):
        bench.cycle()
        assert bench.top.controller.state in (CMP_DRAIN, BYPASS, PG_WAIT)
    bench.until(COMPRESS)
    check_in_order(bench)


def test_power_good_fall_gives_lost_blocks_in_order():
    bench = Bench(seed=9)
    bench.enter_compress()
    bench.run(30)
    fall = bench.top.cycle
    bench.power_good = 0
    bench.run(1)
    assert bench.top.controller.state == LOSS
    assert bench.top.controller.clamp == 1
    bench.until(BYPASS)
    bench.run(10)
    bench.run(COMPRESS_LATENCY, in_valid=0)

    # blocks still in flight in the first LOSS cycle (fall + 1)
    lost = set()
    for cycle, number, bypass in bench.accepted:
        if not bypass and fall + 1 - (COMPRESS_LATENCY - 1) <= cycle <= fall:
            lost.add(cycle + COMPRESS_LATENCY)
    assert len(lost) == COMPRESS_LATENCY - 1
    zero = [cycle for cycle, count, data in bench.results if count == 0]
    assert zero == sorted(lost)
    assert bench.top.controller.status(0) & 0b0010
    check_in_order(bench, lost_from=lost)


def test_power_good_fall_in_each_sequence():
    for state, back in ((PG_WAIT, PG_WAIT), (BYP_DRAIN, BYPASS), (TILE_RESET, BYPASS), (CMP_DRAIN, LOSS)):
        bench = Bench()
        if state == CMP_DRAIN:
            bench.enter_compress()
            bench.run(5)
            bench.request_bypass = 1
        else:
            bench.request_bypass = 0
        bench.until(state)
        bench.power_good = 0
        bench.run(1)
        assert bench.top.controller.state == back, state


def test_sticky_loss_clears_on_next_compress():
    bench = Bench()
    bench.enter_compress()
    bench.power_good = 0
    bench.run(2)
    bench.until(BYPASS)
    assert bench.top.controller.power_loss == 1
    bench.power_good = 1
    bench.until(TILE_RESET)
    assert bench.top.controller.power_loss == 1
    bench.until(COMPRESS)
    assert bench.top.controller.power_loss == 0


# CORE RESET

def test_core_reset_mid_traffic_then_first_cycle_transfer():
    bench = Bench(seed=3)
    bench.enter_compress()
    bench.run(25)
    bench.core_reset = 1
    ports, _ = bench.cycle()
    assert ports.in_ready == 0
    bench.run(2)
    bench.core_reset = 0
    bench.expected = {c: v for c, v in bench.expected.items() if c < bench.top.cycle - 2}
    first = bench.top.cycle
    ports, probes = bench.cycle()
    assert ports.in_ready == 1 and probes.accepted.number == 0 and probes.accepted.bypass == 1
    bench.request_bypass = 1
    bench.run(COMPRESS_LATENCY + 2, in_valid=0)
    after = [r for r in bench.results if r[0] > first - 3]
    assert after[0][0] == first + BYPASS_LATENCY and after[0][1] == 4
    assert len(after) == 1


# BROKEN MODELS ARE CAUGHT

def test_wrong_tile_latency_is_caught():
    bench = Bench()
    bench.top.tiles[3] = TileModel(latency=TILE_LATENCY - 1)
    with pytest.raises(AssertionError):
        bench.enter_compress()
        bench.run(30)


def test_tile_refuses_blocks_closer_than_eight_cycles():
    tile = TileModel()
    tile.clock(0, 0, 1, 0, 0)
    with pytest.raises(AssertionError):
        tile.clock(7, 0, 1, 0, 0)


# RING NODE

def test_ring_forwarding_and_access():
    node = RingNode()
    assert node.step(in_valid=1, in_data=packet(2, READ, MODE, 0)) == (0, 0)
    assert node.step() == (1, packet(1, READ, MODE, 0))
    node.step(in_valid=1, in_data=packet(0, WRITE, MODE, 0))
    assert node.step(in_valid=1, in_data=packet(0, READ, MODE, 0xAA)) == (1, packet(0, WRITE_ACK, MODE, 0))
    assert node.mode == 0
    assert node.step(in_valid=1, in_data=packet(0, READ_RESPONSE, STATUS, 7)) == (1, packet(0, READ_RESPONSE, MODE, 0))
    assert node.step(in_valid=1, in_data=packet(0, READ, STATUS, 0), status=0b1001) == (1, packet(0, READ_RESPONSE, STATUS, 7))
    assert node.step() == (1, packet(0, READ_RESPONSE, STATUS, 0b1001))
    node.step(in_valid=1, in_data=packet(0, READ, 3, 0))
    assert node.step() == (1, packet(0, READ_RESPONSE, 3, 0))


def test_ring_reset_drops_packets_then_answers_first_cycle():
    node = RingNode()
    node.step(in_valid=1, in_data=packet(0, WRITE, MODE, 0))
    node.step(ring_reset=1, in_valid=1, in_data=packet(0, WRITE, MODE, 0))
    assert node.mode == 1
    assert node.step(in_valid=1, in_data=packet(0, READ, MODE, 0)) == (0, 0)
    assert node.step() == (1, packet(0, READ_RESPONSE, MODE, 1))


def test_drains_end_the_cycle_after_the_last_block_leaves():
    bench = Bench()
    bench.enter_compress()
    bench.run(10)
    bench.request_bypass = 1
    last = bench.top.cycle
    bench.run(1)
    assert bench.states[-1] == COMPRESS and bench.top.controller.state == CMP_DRAIN
    bench.until(BYPASS)
    assert bench.top.cycle == last + COMPRESS_LATENCY + 1
    assert bench.results[-1][0] == last + COMPRESS_LATENCY

    bench.request_bypass = 0
    bench.until(BYP_DRAIN)
    last = bench.top.cycle - 1
    bench.until(TILE_RESET)
    assert bench.top.cycle == last + BYPASS_LATENCY + 1


def test_loss_ends_the_cycle_after_the_last_lost_block():
    bench = Bench()
    bench.enter_compress()
    bench.run(30)
    fall = bench.top.cycle
    bench.power_good = 0
    bench.until(BYPASS)
    assert bench.top.cycle == fall + COMPRESS_LATENCY + 1
    assert bench.states.count(LOSS) == COMPRESS_LATENCY
