from dataclasses import dataclass, field

from dcc_model import MASK_1024, beats, encode_block, sector_enables

TILES = 8
GROUPS = 2
TILE_LATENCY = 16
COMPRESS_LATENCY = 19
BYPASS_LATENCY = 3
POWER_GOOD_CYCLES = 64
TILE_RESET_CYCLES = 8
MASK_512 = (1 << 512) - 1

BYPASS = "BYPASS"
PG_WAIT = "PG_WAIT"
BYP_DRAIN = "BYP_DRAIN"
TILE_RESET = "TILE_RESET"
COMPRESS = "COMPRESS"
CMP_DRAIN = "CMP_DRAIN"
LOSS = "LOSS"

# in_ready, bypass select, clamp, tile reset
CONTROLS = {
    BYPASS: (1, 1, 1, 1),
    PG_WAIT: (1, 1, 1, 1),
    BYP_DRAIN: (0, 1, 1, 1),
    TILE_RESET: (0, 1, 1, 1),
    COMPRESS: (1, 0, 0, 0),
    CMP_DRAIN: (0, 0, 0, 0),
    LOSS: (0, 0, 1, 1),
}


# MODE CONTROLLER

class ModeController:
    """clk-domain state machine, fed by the synchronized request and power-good levels."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = BYPASS
        self.counter = 0
        self.power_loss = 0

    @property
    def in_ready(self):
        return CONTROLS[self.state][0]

    @property
    def bypass(self):
        return CONTROLS[self.state][1]

    @property
    def clamp(self):
        return CONTROLS[self.state][2]

    @property
    def tile_reset(self):
        return CONTROLS[self.state][3]

    def status(self, power_good):
        applied_bypass = self.clamp
        in_sequence = int(self.state not in (BYPASS, COMPRESS))
        return applied_bypass | (self.power_loss << 1) | (in_sequence << 2) | (int(power_good) << 3)

    def next_state(self, request_bypass, power_good, in_flight):
        state = self.state
        counter = 0
        if state == BYPASS:
            if not request_bypass and power_good:
                state = PG_WAIT
        elif state == PG_WAIT:
            if request_bypass:
                state = BYPASS
            elif power_good:
                counter = self.counter + 1
                if counter == POWER_GOOD_CYCLES:
                    state = BYP_DRAIN
                    counter = 0
        elif state == BYP_DRAIN:
            if request_bypass or not power_good:
                state = BYPASS
            elif not in_flight:
                state = TILE_RESET
        elif state == TILE_RESET:
            if request_bypass or not power_good:
                state = BYPASS
            else:
                counter = self.counter + 1
                if counter == TILE_RESET_CYCLES:
                    state = COMPRESS
                    counter = 0
        elif state == COMPRESS:
            if not power_good:
                state = LOSS
            elif request_bypass:
                state = CMP_DRAIN
        elif state == CMP_DRAIN:
            if not power_good:
                state = LOSS
            elif not in_flight:
                state = BYPASS
        elif state == LOSS:
            if not in_flight:
                state = BYPASS
        return state, counter

    def clock(self, request_bypass, power_good, in_flight):
        state, counter = self.next_state(request_bypass, power_good, in_flight)
        if state == LOSS:
            self.power_loss = 1
        if state == COMPRESS and self.state != COMPRESS:
            self.power_loss = 0
        self.state = state
        self.counter = counter


# TILE

class TileModel:
    """dcc_tile at its pins: result beat 0 sixteen cycles after blk_valid."""

    def __init__(self, latency=TILE_LATENCY):
        self.latency = latency
        self.pending = {}
        self.last_start = None

    def outputs(self, cycle):
        return self.pending.get(cycle, (0, 0, 0))

    def clock(self, cycle, reset, blk_valid, beat0, beat1):
        self.pending.pop(cycle, None)
        if reset:
            self.pending.clear()
            self.last_start = None
            return
        if blk_valid:
            if self.last_start is not None and cycle - self.last_start < 8:
                raise AssertionError("tile given a block %d cycles after the last" % (cycle - self.last_start))
            self.last_start = cycle
            count, data = encode_block(beat0 | (beat1 << 512))
            self.pending[cycle + self.latency] = (1, count, data & MASK_512)
            self.pending[cycle + self.latency + 1] = (0, 0, data >> 512)


# TOP

@dataclass
class Entry:
    number: int
    accepted: int
    group: int
    bypass: int
    lost: int = 0

    @property
    def beat0_cycle(self):
        return self.accepted + (1 if self.bypass else TILE_LATENCY + 1)


@dataclass
class Ports:
    in_ready: int = 0
    out_valid: int = 0
    out_data: int = 0
    out_sector_en: int = 0
    out_sector_count: int = 0


@dataclass
class Probes:
    state: str = BYPASS
    status: int = 0
    blk_valid: list = field(default_factory=lambda: [0] * TILES)
    group_bus: list = field(default_factory=lambda: [0] * GROUPS)
    result_bus: list = field(default_factory=lambda: [0] * GROUPS)
    res_valid: list = field(default_factory=lambda: [0] * TILES)
    accepted: object = None


class TopModel:
    """dcc_top at its block ports, one call per clk cycle.

    Inputs are the levels as the clk domain sees them: the synchronized core reset,
    the synchronized MODE request bit (1 = bypass) and the synchronized power good.
    """

    def __init__(self):
        self.cycle = 0
        self.controller = ModeController()
        self.tiles = [TileModel() for _ in range(TILES)]
        self.clear()

    def clear(self):
        self.controller.reset()
        self.in_reg = None
        self.hold = None
        self.record = []
        self.out_hold = None
        self.out_reg = Ports()
        self.number = 0

    def in_flight(self):
        """A block is in flight from the cycle after its acceptance to the cycle before it leaves."""
        return bool(self.record)

    def step(self, in_valid=0, in_data=0, request_bypass=1, power_good=0, core_reset=0):
        controller = self.controller
        cycle = self.cycle
        in_flight = self.in_flight()
        probes = Probes(state=controller.state, status=controller.status(power_good))

        # port outputs from registers
        ports = Ports(**vars(self.out_reg))
        ports.in_ready = int(controller.in_ready and not core_reset)
        accept = bool(in_valid and ports.in_ready)

        # input stage and group buses
        if self.in_reg is not None:
            entry, block = self.in_reg
            probes.group_bus[entry.group] |= block & MASK_512
            if not controller.bypass:
                probes.blk_valid[entry.number % TILES] = 1
        if self.hold is not None:
            entry, upper = self.hold
            probes.group_bus[entry.group] |= upper

        # tile outputs, clamps and group result buses
        result_count = [0] * GROUPS
        for i, tile in enumerate(self.tiles):
            valid, count, data = tile.outputs(cycle)
            if controller.clamp:
                valid, count, data = 0, 0, 0
            probes.res_valid[i] = valid
            probes.result_bus[i % GROUPS] |= data
            result_count[i % GROUPS] |= count
        if controller.bypass:
            for g in range(GROUPS):
                probes.result_bus[g] |= probes.group_bus[g]

        # record against res_valid
        for entry in self.record:
            if entry.bypass:
                continue
            if entry.beat0_cycle <= cycle <= entry.beat0_cycle + 1 and controller.clamp:
                entry.lost = 1
        expected_valid = [0] * TILES
        for entry in self.record:
            if not entry.bypass and not entry.lost and entry.beat0_cycle == cycle:
                expected_valid[entry.number % TILES] = 1
        if not controller.clamp and expected_valid != probes.res_valid:
            raise AssertionError("res_valid %s disagrees with the record %s" % (probes.res_valid, expected_valid))

        # output stage
        next_out = Ports()
        next_hold = None
        for entry in self.record:
            if entry.beat0_cycle == cycle:
                next_hold = (entry, probes.result_bus[entry.group], result_count[entry.group])
        if self.out_hold is not None:
            entry, low, count = self.out_hold
            if entry.bypass:
                count = 4
            if entry.lost:
                count = 0
            data = (low | (probes.result_bus[entry.group] << 512)) & MASK_1024
            data &= (1 << (256 * count)) - 1
            next_out = Ports(out_valid=1, out_data=data, out_sector_en=sector_enables(count), out_sector_count=count)
            self.record.remove(entry)

        # block numbering
        next_in_reg = None
        if accept:
            entry = Entry(self.number, cycle, self.number % GROUPS, controller.bypass)
            next_in_reg = (entry, in_data & MASK_1024)
            self.record.append(entry)
            probes.accepted = entry
            self.number += 1
        next_hold_in = None
        if self.in_reg is not None:
            entry, block = self.in_reg
            next_hold_in = (entry, block >> 512)

        # clock edge
        for i, tile in enumerate(self.tiles):
            beat0 = probes.group_bus[i % GROUPS] if probes.blk_valid[i] else 0
            beat1 = self.in_reg[1] >> 512 if probes.blk_valid[i] else 0
            tile.clock(cycle, controller.tile_reset, probes.blk_valid[i], beat0, beat1)
        if core_reset:
            self.clear()
        else:
            controller.clock(request_bypass, power_good, in_flight)
            if controller.state == COMPRESS and probes.state != COMPRESS:
                self.number = 0
            self.in_reg = next_in_reg
            self.hold = next_hold_in
            self.out_hold = next_hold
            self.out_reg = next_out
        self.cycle += 1
        return ports, probes


# RING NODE

MODE = 0
STATUS = 1
READ = 0
WRITE = 1
READ_RESPONSE = 2
WRITE_ACK = 3


def packet(hops, op, register, data):
    return (hops << 12) | (op << 10) | (register << 8) | (data & 0xFF)


def packet_fields(word):
    return (word >> 12) & 0xF, (word >> 10) & 0x3, (word >> 8) & 0x3, word & 0xFF


class RingNode:
    """ring_clk-domain node, one call per ring_clk cycle.

    status is the controller's status word after its own synchronizers (bit 3 is the
    synchronized power good as the controller sees it).
    """

    def __init__(self):
        self.mode = 1
        self.out_valid = 0
        self.out_data = 0

    def step(self, ring_reset=0, in_valid=0, in_data=0, status=0):
        ports = (self.out_valid, self.out_data)
        if ring_reset:
            self.mode = 1
            self.out_valid = 0
            self.out_data = 0
            return ports
        self.out_valid = 0
        self.out_data = 0
        if in_valid:
            hops, op, register, data = packet_fields(in_data)
            word = in_data
            if op in (READ, WRITE) and hops:
                word = packet(hops - 1, op, register, data)
            elif op == READ:
                value = {MODE: self.mode, STATUS: status & 0xF}.get(register, 0)
                word = packet(0, READ_RESPONSE, register, value)
            elif op == WRITE:
                if register == MODE:
                    self.mode = data & 1
                word = packet(0, WRITE_ACK, register, data)
            self.out_valid = 1
            self.out_data = word
        return ports
