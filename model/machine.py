"""Tile array, Boys server and reduction, driven cycle by cycle by the sequencer's output.

Cycle numbers are those of the sequencer's output registers. A micro-op or feed beat that
leaves the sequencer in cycle w is in every tile's input register in w + 3, so all tile
latencies carry over unchanged.
"""

from . import fp64

NOP, MUL, ADD, SUB, ACC, SPLIT, SEL, MAX, RSQ, SETW, CLR, LANEOFF = range(12)
OP_NAMES = ["NOP", "MUL", "ADD", "SUB", "ACC", "SPLIT", "SEL", "MAX", "RSQ", "SETW", "CLR", "LANEOFF"]
WRITES = {MUL, ADD, SUB, SPLIT, SEL, MAX, RSQ}
READS_A = {MUL, ADD, SUB, ACC, SPLIT, SEL, MAX, RSQ}
READS_B = {MUL, ADD, SUB, SEL, MAX}

LAT_FP = 6
BOYS_GRANT = 8
BOYS_SPACING = 3
BOYS_FIRST_BEAT = 10
RED_DELAY = 7
ACC_KEEP_BEFORE = 7
ACC_KEEP_AFTER = 1

CONSTANTS = [0.0, 1.0, 0.5, 1.5, 2.0, 1.0 / 3.0, 0.25, 0.2, 1.0 / 6.0, 1.0 / 7.0, 0.125,
             31.9375, 0.88622692545275801364908374167057, 3.0, 2.5, 3.5]
CONSTANT_BITS = [fp64.from_float(c) for c in CONSTANTS]

MASK128 = (1 << 128) - 1

WRAP_BITS = 14


class ScheduleError(Exception):
    pass


def pack_uop(op, dst=0, src_a=0, src_b=0, acc=0, buf=0, red_en=0, red_tile=0, red_acc=0, imm=0):
    return ((op << 44) | (dst << 38) | (src_a << 31) | (src_b << 24) | (acc << 22) | (buf << 21)
            | (red_en << 20) | (red_tile << 16) | (red_acc << 14) | (imm & 0x3FFF))


def unpack_uop(word):
    return dict(op=(word >> 44) & 0xF, dst=(word >> 38) & 0x3F, src_a=(word >> 31) & 0x7F,
                src_b=(word >> 24) & 0x7F, acc=(word >> 22) & 3, buf=(word >> 21) & 1,
                red_en=(word >> 20) & 1, red_tile=(word >> 16) & 0xF, red_acc=(word >> 14) & 3,
                imm=word & 0x3FFF)


def land_source(address):
    """(buffer, order) for a landing buffer source address, else None."""
    if 64 <= address < 76:
        return 0, address - 64
    if 80 <= address < 92:
        return 1, address - 80
    return None


class Tile:
    def __init__(self):
        self.operand = [0] * 16
        self.work = [0] * 48
        self.land = [[0] * 12 for _ in range(2)]
        self.lane = [False, False]
        self.flag = [False, False]
        self.acc = [0] * 4
        self.wrap = [0] * 4
        self.overflow = [False] * 4
        self.window = 0


class Machine:
    def __init__(self, num_tiles, boys, wrap_bits=None):
        self.num_tiles = num_tiles
        self.boys = boys
        wrap_bits = wrap_bits or WRAP_BITS
        self.wrap_min = -(1 << (wrap_bits - 1))
        self.wrap_max = (1 << (wrap_bits - 1)) - 1
        self.tiles = [Tile() for _ in range(num_tiles)]
        self.pending = []
        self.busy = {}
        self.flag_busy = [-1, -1]
        self.lookups = [[None] * num_tiles for _ in range(2)]
        self.west_boys = set()
        self.last_grant = -100
        self.acc_times = [[] for _ in range(4)]
        self.keepout = [-100] * 4
        self.readouts = {}
        self.commands = {}
        self.uops = 0
        self.cycle = -1
        self.last_readout = -1

    def read_source(self, tile, index, address, t):
        if address < 16:
            key = ("operand", address)
        elif address < 64:
            key = ("work", address - 16)
        else:
            key = None
        if key is not None:
            ready = self.busy.get(key, -1)
            if ready > t:
                raise ScheduleError(f"cycle {t}: source {address} read before its producer's result is visible")
            if key[0] == "operand":
                return tile.operand[address]
            return tile.work[address - 16]
        land = land_source(address)
        if land is not None:
            buf, order = land
            lookup = self.lookups[buf][index]
            if lookup is None:
                raise ScheduleError(f"cycle {t}: landing buffer {buf} read in tile {index} before any lookup")
            if lookup[0] < t < lookup[1]:
                raise ScheduleError(f"cycle {t}: landing buffer {buf} read in tile {index} while a lookup is in flight")
            return tile.land[buf][order]
        if 96 <= address < 112:
            return CONSTANT_BITS[address - 96]
        return 0

    def step(self, t, uop, feed, command):
        """One sequencer output cycle: uop is a packed word or None, feed a dict or None."""
        self.cycle = t
        self.apply_pending(t)
        if feed is not None:
            if t + 1 in self.west_boys:
                raise ScheduleError(f"cycle {t}: feed beat collides with a Boys beat in the west register")
            self.do_feed(t, feed)
        if command is not None:
            self.commands[t] = command
        if uop is not None:
            self.do_uop(t, uop)

    def apply_pending(self, t):
        keep = []
        for item in self.pending:
            if item[0] <= t:
                item[1]()
            else:
                keep.append(item)
        self.pending = keep

    def schedule(self, when, action):
        self.pending.append((when, action))

    def do_feed(self, t, feed):
        kind = feed["kind"]
        targets = range(self.num_tiles) if feed["bcast"] else [feed["tile"]]
        values = [(feed["data"] >> (64 * i)) & fp64.MASK64 for i in range(4)]
        for index in targets:
            if index >= self.num_tiles:
                continue
            tile = self.tiles[index]
            if kind == 0:
                base = 4 * feed["beat"]
                for i in range(4):
                    self.mark(("operand", base + i), t + 1)
                self.schedule(t + 1, self.writer(tile.operand, base, values))
            elif kind == 1:
                base = feed["addr"]
                if base + 4 > 48:
                    raise ScheduleError(f"cycle {t}: work word beyond the work registers")
                for i in range(4):
                    self.mark(("work", base + i), t + 1)
                self.schedule(t + 1, self.writer(tile.work, base, values))
            else:
                raise ScheduleError(f"cycle {t}: the sequencer offered a Boys beat")
            if feed["setlane"]:
                self.schedule(t + 1, self.lane_setter(tile, feed["buf"], True))

    def mark(self, key, ready):
        self.busy[key] = max(self.busy.get(key, -1), ready)

    @staticmethod
    def writer(target, base, values):
        def action():
            for i, value in enumerate(values):
                target[base + i] = value
        return action

    @staticmethod
    def lane_setter(tile, buf, value):
        def action():
            tile.lane[buf] = value
        return action

    def do_uop(self, t, word):
        u = unpack_uop(word)
        op = u["op"]
        if op > LANEOFF:
            raise ScheduleError(f"cycle {t}: undefined operation {op}")
        if op != NOP:
            self.uops += sum(1 for tile in self.tiles if tile.lane[u["buf"]])
        if u["red_en"]:
            self.do_readout(t, u["red_tile"], u["red_acc"])
        if op == ACC:
            if self.keepout[u["acc"]] >= t:
                raise ScheduleError(f"cycle {t}: ACC into accumulator {u['acc']} inside a read-out's keep-out")
            self.acc_times[u["acc"]].append(t)
        if op == SEL and self.flag_busy[u["buf"]] > t:
            raise ScheduleError(f"cycle {t}: SEL before the select flag of its SPLIT is visible")
        if op == SPLIT:
            self.start_lookup(t, u["buf"])
        operands = []
        for index, tile in enumerate(self.tiles):
            a = self.read_source(tile, index, u["src_a"], t) if op in READS_A else 0
            b = self.read_source(tile, index, u["src_b"], t) if op in READS_B else 0
            operands.append((a, b))
        if op in WRITES:
            if u["dst"] >= 48:
                raise ScheduleError(f"cycle {t}: destination {u['dst']} is not a work register")
            self.mark(("work", u["dst"]), t + LAT_FP)
        for index, tile in enumerate(self.tiles):
            self.execute(t, index, tile, u, *operands[index])

    def execute(self, t, index, tile, u, a, b):
        op = u["op"]
        result = None
        if op == MUL:
            result = fp64.mul(a, b)
        elif op == ADD:
            result = fp64.add(a, b)
        elif op == SUB:
            result = fp64.sub(a, b)
        elif op == MAX:
            result = fp64.fmax(a, b)
        elif op == RSQ:
            result = fp64.rsq(a)
        elif op == SEL:
            result = b if tile.flag[u["buf"]] else a
        elif op == SPLIT:
            grid, flag, result = fp64.split(a)
            self.request(t, index, tile, u["buf"], grid, flag)
        elif op == ACC:
            if tile.lane[u["buf"]]:
                self.accumulate(tile, u["acc"], a)
        elif op == SETW:
            window = u["imm"]
            tile.window = window - (1 << 14) if window & (1 << 13) else window
        elif op == CLR:
            tile.acc = [0] * 4
            tile.wrap = [0] * 4
            tile.overflow = [False] * 4
        elif op == LANEOFF:
            self.schedule(t + 1, self.lane_setter(tile, u["buf"], False))
        if result is not None:
            self.schedule(t + LAT_FP, self.writer(tile.work, u["dst"], [result]))

    def start_lookup(self, t, buf):
        arrival = t + BOYS_GRANT
        if arrival <= self.last_grant:
            raise ScheduleError(f"cycle {t}: SPLIT before the server has granted the previous batch")
        self.flag_busy[buf] = t + LAT_FP
        for g in range(self.num_tiles):
            grant = arrival + BOYS_SPACING * g
            self.west_boys.update(range(grant + 3, grant + 6))
            self.lookups[buf][g] = (t, grant + 5)
            self.last_grant = grant

    def request(self, t, index, tile, buf, grid, flag):
        grant = t + BOYS_GRANT + BOYS_SPACING * index
        first = grant + 2
        words = [self.boys[k][grid] for k in range(3)]
        for k in range(3):
            values = [(words[k] >> (64 * i)) & fp64.MASK64 for i in range(4)]
            self.schedule(first + k + 1, self.writer(tile.land[buf], 4 * k, values))
        self.schedule(t + LAT_FP, self.flag_setter(tile, buf, flag))

    @staticmethod
    def flag_setter(tile, buf, flag):
        def action():
            tile.flag[buf] = flag
        return action

    def accumulate(self, tile, k, a):
        if fp64.is_nan(a) or fp64.is_inf(a):
            tile.overflow[k] = True
            return
        if fp64.is_zero(a):
            return
        sign, mant, exp = fp64.decode(a)
        shift = exp - tile.window
        if shift >= 0 and mant.bit_length() + shift > 127:
            tile.overflow[k] = True
            return
        magnitude = mant << shift if shift >= 0 else mant >> -shift
        contribution = -magnitude if sign else magnitude
        value = to_signed128(tile.acc[k]) + contribution
        step = 0
        if value >= 1 << 127:
            step = 1
        elif value < -(1 << 127):
            step = -1
        tile.acc[k] = value & MASK128
        if step:
            if self.wrap_min <= tile.wrap[k] + step <= self.wrap_max:
                tile.wrap[k] += step
            else:
                tile.overflow[k] = True

    def do_readout(self, t, index, k):
        for when in self.acc_times[k]:
            if t - ACC_KEEP_BEFORE <= when <= t:
                raise ScheduleError(f"cycle {t}: read-out of accumulator {k} within 7 cycles of an ACC")
        self.keepout[k] = t + ACC_KEEP_AFTER
        self.acc_times[k] = [w for w in self.acc_times[k] if w > t - 16]
        if index >= self.num_tiles:
            raise ScheduleError(f"cycle {t}: read-out of tile {index}, which does not exist")
        tile = self.tiles[index]
        beat = (to_signed128(tile.acc[k]) + (tile.wrap[k] << 128), tile.overflow[k], k)
        tile.acc[k] = 0
        tile.wrap[k] = 0
        tile.overflow[k] = False
        self.readouts[t] = (index, beat)
        self.last_readout = max(self.last_readout, t)

    def reduce(self, count, window):
        """Exact sums and rounding for every read-out command; returns (results, overflow)."""
        results = [None] * count
        overflow = False
        for t, (element, last) in sorted(self.commands.items()):
            total = 0
            acc_index = None
            for index in range(self.num_tiles):
                entry = self.readouts.get(t + index)
                if entry is None or entry[0] != index:
                    raise ScheduleError(f"cycle {t + index}: element {element} misses tile {index}'s read-out")
                value, flag, k = entry[1]
                if acc_index is None:
                    acc_index = k
                elif k != acc_index:
                    raise ScheduleError(f"cycle {t + index}: element {element} mixes accumulators")
                total += value
                overflow = overflow or flag
            if not -(1 << 127) <= total < 1 << 127:
                overflow = True
            if element >= count or results[element] is not None:
                raise ScheduleError(f"cycle {t}: element index {element} out of order or repeated")
            results[element] = round_sum(total, window)
        if any(r is None for r in results):
            raise ScheduleError("some elements were never read out")
        return results, overflow


def to_signed128(x):
    x &= MASK128
    return x - (1 << 128) if x >> 127 else x


def round_sum(total, window):
    if total == 0:
        return 0
    return fp64.round_exact(1 if total < 0 else 0, abs(total), window)
