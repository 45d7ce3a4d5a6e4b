# ----------------------------------------------------------------------------
# lcu_scenarios.py : testbench runs of the lockstep compare unit
# ----------------------------------------------------------------------------

from model.lcu_env import LINK_CREDITS, ProtocolError, REGISTERS, RING_PERIOD_PS, RING_OFFSET_PS, CORE_PERIOD_PS
from model.lcu_model import (ALL_REGISTERS, DQ_ATTR, DQ_COMMITTED, DQ_ENTRIES, DQ_ID, FILTER_MAX, ODD_REGISTERS,
                             RESTORE, ROLLBACK, RUN)

# Ring register map
CONTROL = 0x00
INJ_MASK = 0x01
INJ_BIT = 0x02
INJ_PERIOD = 0x03
STATUS = 0x08
FIRST_ERROR = 0x09
FIRST_SEQ = 0x0A
MISMATCH_COUNT = 0x0B
CORRECTED_COUNT = 0x0C
SELFTEST_COUNT = 0x0D

REGISTER_MAP = (CONTROL, INJ_MASK, INJ_BIT, INJ_PERIOD, FIRST_ERROR, FIRST_SEQ, MISMATCH_COUNT,
                CORRECTED_COUNT, SELFTEST_COUNT)

INTERVAL_16 = 0
INTERVAL_32 = 1
INTERVAL_48 = 2
RUN_STATE = 1
HOLD_STATE = 2
HOLD = 1 << 2
CLOSE = 1 << 3
INJECT = 1 << 4

# Alarm cause codes
SECOND = 2
SELFTEST = 3
DBE = 4
CPARITY = 5
CFGPARITY = 6
PROTOCOL = 7

# Bundle bit positions used by faults
PC0_BIT = 0
ST0_DATA_BIT = 272 + 51
FLAGS_BIT = 608
LD0_ADDR_BIT = 502 + 13
LOAD_ID_BITS = (502 + 5, 555 + 5)


# ----------------------------------------------------------------------------
# Bundle contents
# ----------------------------------------------------------------------------

def writeback(rng, registers=REGISTERS):
    return (rng.randrange(registers), rng.getrandbits(64))


def store(rng, attr=0, address=None):
    if address is None:
        address = rng.getrandbits(37) << 3
    return (attr, rng.randrange(1, 256), address, rng.getrandbits(64))


def load(rng, attr=0, address=None, size=None):
    if size is None:
        size = rng.randrange(4)
    if address is None:
        address = rng.getrandbits(40)
    return (attr, size, address >> size << size)


def full_bundle(rng, load_slot=None, registers=REGISTERS):
    loads = [None, None]
    if load_slot is not None:
        loads[load_slot] = load(rng)
    return {"wb": (writeback(rng, registers), writeback(rng, registers)),
            "st": (store(rng), store(rng)), "ld": tuple(loads)}


def workload_bundle(rng, position):
    # A load in one bundle of four, on either link
    load_slot = rng.randrange(2) if position % 4 == 3 else None
    return full_bundle(rng, load_slot)


def sparse_bundle(rng):
    parts = {}
    if rng.random() < 0.7:
        parts["wb"] = (writeback(rng) if rng.random() < 0.8 else None,
                       writeback(rng) if rng.random() < 0.5 else None)
    if rng.random() < 0.5:
        parts["st"] = (store(rng, attr=rng.randrange(4)) if rng.random() < 0.7 else None,
                       store(rng, attr=rng.randrange(4)) if rng.random() < 0.5 else None)
    if rng.random() < 0.3:
        parts["ld"] = (load(rng, attr=rng.randrange(2) * 2) if rng.random() < 0.6 else None,
                       load(rng) if rng.random() < 0.4 else None)
    parts["gap"] = rng.choice((0, 0, 0, 0, 1, 2, 5))
    return parts


# ----------------------------------------------------------------------------
# Base run
# ----------------------------------------------------------------------------

class Scenario:
    """A run: program, configuration and a script that advances one step per core cycle."""

    name = None
    title = ""
    cycles = 2000
    window = None
    rate_floor = None
    first_reset = 16
    node_id = 0x15
    junk_rate = 0.125
    reset_noise = False
    flushes = 0
    alarms = 0

    def __init__(self):
        self.l2 = {"store_delay": 3, "load_delay": 3, "latency": (6, 14)}
        self.notes = []
        self.steps = None
        self.env = None

    def maker(self, program, position):
        return workload_bundle(program.rng, position)

    def setup(self, env):
        # The core domain leaves reset only after the ring reset has acted, because the
        # ring side's parity error crosses into the core domain from power-up on
        env.ring_reset(0, 3)
        env.core_reset(0, self.first_reset)

    def script(self, env):
        return None

    def core_row(self, env, row):
        if self.env is None:
            self.env = env
            self.steps = self.script(env)
        if self.steps is not None:
            try:
                next(self.steps)
            except StopIteration:
                self.steps = None

    def ring_row(self, env, ring_row):
        pass

    def core_observe(self, env, row, out):
        pass

    def finish(self, env):
        if self.steps is not None:
            raise ProtocolError("%s: the script did not reach its end" % self.name)
        flushes = len(env.events["flush"])
        if flushes != self.flushes:
            raise ProtocolError("%s: %d rollbacks, %d planned" % (self.name, flushes, self.flushes))
        if len(env.events["alarm"]) != self.alarms:
            raise ProtocolError("%s: %d alarms, %d planned" % (self.name, len(env.events["alarm"]), self.alarms))

    # Script steps

    def note(self, text):
        self.notes.append("cycle %d: %s" % (self.env.row, text))

    def wait_rows(self, count):
        for _ in range(count):
            yield

    def wait_until(self, condition):
        while not condition():
            yield

    def wait_clean(self):
        # Until no unexpected mismatch is held against the open interval
        env = self.env
        yield from self.wait_until(lambda: not env.model.second_flag and env.cores[1].mode == "run"
                                   and env.cores[0].mode == "run")

    def wait_resume(self, after):
        env = self.env
        yield from self.wait_until(lambda: any(side == "trail" and row > after
                                               for side, row, _ in env.events["resume"]))

    def wait_alarm(self, after):
        env = self.env
        yield from self.wait_until(lambda: any(row > after for row in env.events["alarm"]))

    def wait_trail_delivery(self):
        env = self.env
        yield from self.wait_until(lambda: env.cores[1].next_delivery(env.row) is not None)

    def trail_fault(self, mask):
        env = self.env
        trail = env.cores[1]
        position = trail.position
        occurrence = trail.occurrence.get(position, 0) + 1
        env.program.add_fault("trail", position, mask, occurrence)
        self.note("fault in the trailing copy of bundle %d" % position)
        return position

    @property
    def first_r0(self):
        return self.first_reset + 2

    def read_registers(self, cause=None):
        # Every register once the snapshot has caught up
        env = self.env
        yield from self.wait_rows(40)
        if cause is None:
            expect = lambda value: value >> 3 & 1
        else:
            expect = lambda value: value >> 3 & 1 and value >> 4 & 0xF == cause
        env.ring.read(STATUS, time_ps=env.row * CORE_PERIOD_PS, expect=expect)
        for address in REGISTER_MAP:
            env.ring.read(address, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.wait_until(lambda: env.ring.idle())

    def recover(self, cause=None, prepare=None):
        # Read every register, then a core reset clears the alarm
        env = self.env
        yield from self.read_registers(cause)
        yield from self.wait_rows(20)
        if prepare is not None:
            prepare(env.row + 1)
        env.core_reset(env.row + 1, 4)
        yield from self.wait_rows(8)
        yield from self.wait_until(lambda: env.cores[0].mode == "run" and env.cores[0].position > 20)

    @staticmethod
    def core_row_of_ring_edge(ring_row):
        # First core row that starts after the edge that ends ring cycle ring_row
        return (ring_row * RING_PERIOD_PS + RING_OFFSET_PS) // CORE_PERIOD_PS + 1

    @staticmethod
    def ring_row_after(row):
        time_ps = row * CORE_PERIOD_PS
        ring_row = 0
        while max(0, (ring_row - 1) * RING_PERIOD_PS + RING_OFFSET_PS) < time_ps:
            ring_row += 1
        return ring_row

    @staticmethod
    def lane_address(program, position, lane):
        count = sum(1 for bundle in program.bundles[:position] if bundle.st[lane] is not None)
        return count % 128

    @staticmethod
    def log_address(program, position):
        count = sum(1 for bundle in program.bundles[:position]
                    if bundle.wb[0] is not None or bundle.wb[1] is not None)
        return count % 128


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------

class Workload(Scenario):
    name = "workload"
    title = "sustained traffic at interval 48"
    cycles = 3000
    window = (800, 2800)
    rate_floor = (990, 1980)

    def __init__(self):
        super().__init__()
        self.l2 = {"store_delay": 3, "load_delay": 3, "latency": (8, 24)}


# Seeds of the workload run that are measured against its rate floor without vectors. The first nine are
# every seed from 1 to 200 that falls below 990 bundles per 1,000 cycles when each deferred-load send costs
# a release cycle, so they load the send rules hardest.
WORKLOAD_SEEDS = (63, 77, 97, 102, 107, 123, 124, 199, 200, 1, 2, 3)


class Interval16(Workload):
    name = "interval16"
    title = "sustained traffic at interval 16, then changes of the interval in mid-traffic"
    cycles = 2100
    window = (500, 1500)
    rate_floor = None

    def setup(self, env):
        super().setup(env)
        env.ring.write(CONTROL, INTERVAL_16)
        env.ring.read(CONTROL, time_ps=200 * CORE_PERIOD_PS, expect=INTERVAL_16)

    def script(self, env):
        ring = env.ring
        yield from self.wait_rows(1500)
        for control in (INTERVAL_32, 3, INTERVAL_16, INTERVAL_48, INTERVAL_32, INTERVAL_16):
            ring.write(CONTROL, control, time_ps=env.row * CORE_PERIOD_PS)
            yield from self.wait_rows(97)


# ----------------------------------------------------------------------------
# Stall latency with the skid FIFO holding 0 to 3 bundles, then a second mismatch
# ----------------------------------------------------------------------------

class Latency(Scenario):
    name = "latency"
    title = "stall latency with 0 to 3 bundles in the skid FIFO, second mismatch"
    cycles = 1600
    flushes = 5
    alarms = 1

    def maker(self, program, position):
        # A load on link 0 in every bundle, so withheld load credits stop the pops
        return full_bundle(program.rng, load_slot=0)

    def script(self, env):
        trail = env.cores[1]
        yield from self.wait_rows(200)
        for level in range(4):
            yield from self.wait_clean()
            start = env.row
            if level:
                env.l2.hold_credits("load", 0, start, start + 30)
            yield from self.wait_until(lambda: trail.next_delivery(env.row) is not None
                                       and env.skid_count() == level and env.row > start + 5)
            self.trail_fault(1 << (PC0_BIT + 4 + level))
            self.note("%d bundles in the skid FIFO" % level)
            yield from self.wait_resume(env.row)
            yield from self.wait_rows(120)

        # Second mismatch, with the first replayed bundle failing again before any close. The
        # ring close request is held, so every bundle closes its own interval and passes queue,
        # but an interval with no bundle must never close and clear the second-mismatch flag.
        env.ring.write(CONTROL, INTERVAL_48 | CLOSE, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.wait_rows(80)
        yield from self.wait_clean()
        yield from self.wait_trail_delivery()
        self.trail_fault(1 << FLAGS_BIT)
        first = env.row
        yield from self.wait_resume(first)
        resume = [position for side, row, position in env.events["resume"] if side == "trail"][-1]
        env.program.add_fault("trail", resume, 1 << (ST0_DATA_BIT + 7),
                              trail.occurrence.get(resume, 0) + 1)
        self.note("second fault in the replay of bundle %d" % resume)
        yield from self.wait_alarm(first)
        yield from self.recover(SECOND)


# ----------------------------------------------------------------------------
# Skid FIFO overflow
# ----------------------------------------------------------------------------

class Protocol(Scenario):
    name = "protocol"
    title = "skid FIFO overflow by a core pair that skids four bundles"
    cycles = 700
    alarms = 1

    def script(self, env):
        ring = env.ring
        yield from self.wait_rows(250)
        # A ring hold stops the pops, and the fourth skid bundle finds the FIFO full
        for core in env.cores:
            core.skid = 4
        ring.write(CONTROL, INTERVAL_48 | HOLD, time_ps=env.row * CORE_PERIOD_PS)
        start = env.row
        yield from self.wait_alarm(start)
        self.note("skid FIFO overflow")
        for core in env.cores:
            core.skid = 3
        ring.write(CONTROL, INTERVAL_48, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.recover(PROTOCOL, self.after_overflow)

    def after_overflow(self, row):
        pass


# ----------------------------------------------------------------------------
# Leading loads whose ids the block still holds
# ----------------------------------------------------------------------------

class HeldLoadIds(Protocol):
    """Protocol run, then four epochs in each of which the leading core gives a load an id that is still held,
    and one in which every load takes an id one bit from a held one."""

    title = ("skid FIFO overflow by a core pair that skids four bundles, then leading loads whose ids are "
             "outstanding, doubled in one bundle, queued, or kept through a rollback, then ids one bit from held ones")
    cycles = 2260
    alarms = 5
    flushes = 1
    slow_latency = 150

    # Each case has its own epoch, started by the core reset after the alarm before it. The plain
    # bundles store with address bit 13 low and the loads read with it high, so no load is deferred
    # unless a case puts a store on its line.
    cases = ("outstanding", "pair", "queued", "kept")
    first = 30
    kept_slow = 3
    kept_store = 4
    kept_load = 5
    kept_fault = 60
    kept_resume = 48
    kept_reuse = 74
    kept_clash = 76
    line = 0x12_3456_6000

    # The last epoch gives loads ids next to held ones, which must raise nothing. The ids are
    # words of a code with distance 4 and their neighbours, so no two of them are equal and no
    # id is next to two held ones. A word and its complement cover each bit at both values.
    pair_first = 10
    pair_words = (0x0F, 0x33, 0x55, 0x69, 0xF0, 0x3C, 0x66, 0x96)
    queue_rounds = ((0x0F, 0x33, 0x55, 0x66, 0x3C), (0x69, 0x00, 0x33, 0x55, 0x66),
                    (0xF0, 0xCC, 0xAA, 0x99, 0xC3), (0x96, 0xFF, 0xCC, 0xAA, 0x99))
    slow_words = (0x5A, 0xA5)
    queue_line = 0x12_3456_4000
    queue_places = 10

    def __init__(self):
        super().__init__()
        self.case = None
        self.clashes = {}
        self.captured = {}
        self.credit_hold = None
        self.kept_at_rollback = None
        self.plan = None
        self.near_start = None
        self.near_seen = set()
        self.near_places = []
        self.near_pushes = 0
        self.near_view = None

    @staticmethod
    def plain_store(rng):
        return store(rng, address=rng.getrandbits(37) << 3 & ~(1 << 13))

    @staticmethod
    def far_load(rng, address=None):
        return load(rng, address=(rng.getrandbits(40) if address is None else address) | 1 << 13)

    def case_bundle(self, program, position):
        rng = program.rng
        bundle = {"wb": (writeback(rng), None), "st": (self.plain_store(rng), None)}
        case = self.case
        first = self.first
        if case == "outstanding" and position in (first, first + 4):
            bundle["ld"] = (self.far_load(rng) + (0x5A + position - first,), None)
        elif case == "pair" and position == first:
            bundle["ld"] = (self.far_load(rng) + (0xA5,), self.far_load(rng) + (0x1E,))
        elif case == "queued" and position == first:
            bundle["st"] = (store(rng, address=self.line), None)
        elif case == "queued" and position == first + 1:
            bundle["ld"] = (load(rng, address=self.line, size=3) + (0xC3,), None)
        elif case == "queued" and position == first + 3:
            bundle["ld"] = (self.far_load(rng, address=self.line + 0x1000) + (0x2D,), None)
        elif case == "kept" and position == self.kept_slow:
            bundle["ld"] = (None, self.far_load(rng) + (0x3C,))
        elif case == "kept" and position == self.kept_store:
            bundle["st"] = (store(rng, address=self.line), None)
        elif case == "kept" and position == self.kept_load:
            bundle["ld"] = (load(rng, address=self.line, size=3) + (0x96,), None)
        elif case == "kept" and position == self.kept_reuse:
            # A fault-free core may take the id of the slow load again once its return has come
            bundle["ld"] = (self.far_load(rng) + (0x3C,), None)
        elif case == "kept" and position == self.kept_clash:
            bundle["ld"] = (self.far_load(rng) + (0x69,), None)
        return bundle

    def near_plan(self):
        # Loads by position in the epoch, each as (link, id, kind). The L2 returns one load per
        # cycle, so an id comes back at least 40 bundles after its last use.
        plan = {}
        for bit, word in enumerate(self.pair_words):
            plan[self.pair_first + bit] = {"ld": ((0, word, "far"), (1, word ^ 1 << bit, "far"))}
            plan[self.pair_first + 40 + bit] = {"ld": ((0, word ^ 1 << bit, "far"), (1, word, "far"))}

        # Each round fills one interval: a store, five loads queued behind it, then two loads a
        # bundle, every id next to a queued one once on each link. Two rounds fill the ten places.
        for number, words in enumerate(self.queue_rounds):
            first = 48 * (number + 2)
            plan[first] = {"st": number % 2, "gap": 40}
            for index, word in enumerate(words):
                plan[first + 1 + index] = {"ld": ((index % 2, word, "queued"),)}
            neighbours = [word ^ 1 << bit for word in words for bit in range(8)]
            half = len(neighbours) // 2
            for index, word in enumerate(neighbours):
                plan[first + 6 + index] = {"ld": ((0, word, "far"),
                                                  (1, neighbours[(index + half) % len(neighbours)], "far"))}

        first = 48 * (len(self.queue_rounds) + 2)
        low, high = self.slow_words
        plan[first] = {"ld": ((0, low, "far"), (1, high, "far")), "gap": 20}
        for bit in range(8):
            plan[first + 4 + bit] = {"ld": ((0, low ^ 1 << bit, "far"), (1, high ^ 1 << bit, "far"))}
            plan[first + 44 + bit] = {"ld": ((0, high ^ 1 << bit, "far"), (1, low ^ 1 << bit, "far"))}
        return plan

    def near_bundle(self, rng, position):
        if self.plan is None:
            self.plan = self.near_plan()
        bundle = {"wb": (writeback(rng), None)}
        planned = self.plan.get(position, {})
        line = self.queue_line + 0x40 * (position // 48)
        if "st" in planned:
            stores = [None, None]
            stores[planned["st"]] = store(rng, address=line)
            bundle["st"] = tuple(stores)
        loads = [None, None]
        for link, ident, kind in planned.get("ld", ()):
            item = load(rng, address=line, size=3) if kind == "queued" else self.far_load(rng)
            loads[link] = item + (ident,)
        bundle["ld"] = tuple(loads)
        bundle["gap"] = planned.get("gap", 0)
        return bundle

    def maker(self, program, position):
        if self.case is None:
            return super().maker(program, position)
        if self.case == "near":
            return self.near_bundle(program.rng, position)
        return self.case_bundle(program, position)

    def clash(self, case, position, slot, ident, sources):
        # The leading copy of the bundle's load takes the given id, the trailing copy keeps its own
        env = self.env
        lead = env.cores[0]
        bundle = env.program.bundle(position)
        occurrence = lead.occurrence.get(position, 0) + 1
        env.program.add_fault("lead", position, (bundle.ld[slot][3] ^ ident) << LOAD_ID_BITS[slot], occurrence)
        self.clashes[case] = (position, occurrence, ident, sources)
        self.note("%s: the leading copy of bundle %d gives link %d id %#x" % (case, position, slot, ident))

    def next_case(self, case, latency=(6, 14)):
        def prepare(row):
            self.case = case
            self.env.l2.latency = latency
        return prepare

    def after_overflow(self, row):
        self.next_case("outstanding", (self.slow_latency, self.slow_latency))(row)

    def hold_link0(self, row):
        self.next_case("kept", (self.slow_latency, self.slow_latency))(row)
        link = self.env.l2.store_links[0]
        link.held.append((row, 1 << 40))
        self.credit_hold = (link, len(link.held) - 1, row)

    def script(self, env):
        lead = env.cores[0]
        yield from super().script(env)

        env.program.bundle(self.first + 4)
        self.clash("outstanding", self.first + 4, 0, env.program.bundles[self.first].ld[0][3], ("outstanding",))
        yield from self.wait_alarm(env.row)
        yield from self.recover(PROTOCOL, self.next_case("pair"))

        env.program.bundle(self.first)
        pair = env.program.bundles[self.first]
        self.clash("pair", self.first, 1, pair.ld[0][3], ())
        yield from self.wait_alarm(env.row)
        yield from self.recover(PROTOCOL, self.next_case("queued"))

        env.program.bundle(self.first + 3)
        self.clash("queued", self.first + 3, 0, env.program.bundles[self.first + 1].ld[0][3], ("queued",))
        yield from self.wait_alarm(env.row)
        yield from self.recover(PROTOCOL, self.hold_link0)

        # Bundles 0 to 47 commit with the load of bundle 5 queued behind the store of bundle 4, which
        # waits for a store credit, and the load of bundle 3 at the L2. Bundle 60 fails.
        program = env.program
        program.add_fault("trail", self.kept_fault, 1 << (PC0_BIT + 13))
        self.note("kept: bundle %d fails with the load of bundle %d queued and that of bundle %d at the L2"
                  % (self.kept_fault, self.kept_load, self.kept_slow))
        yield from self.wait_until(lambda: env.events["flush"] and env.events["flush"][-1] > self.credit_hold[2])
        link, index, start = self.credit_hold
        link.held[index] = (start, env.row)
        self.note("kept: store credits of link 0 return at the flush")
        if lead.occurrence.get(self.kept_reuse) or lead.occurrence.get(self.kept_clash):
            raise ProtocolError("protocol: bundles %d and %d must first be delivered after the rollback"
                                % (self.kept_reuse, self.kept_clash))
        self.clash("kept", self.kept_clash, 0, program.bundle(self.kept_load).ld[0][3], ("outstanding",))
        yield from self.wait_alarm(env.row)
        yield from self.recover(PROTOCOL, self.next_near)

        # Ids one bit away from a held id, with nothing held twice
        last = max(self.plan or self.near_plan())
        yield from self.wait_until(lambda: env.program is not None and self.case == "near"
                                   and lead.position > last + 10)
        self.note("near: epoch ended at bundle %d" % lead.position)

    def next_near(self, row):
        self.next_case("near")(row)
        self.plan = None
        self.near_start = row
        for word in self.slow_words:
            self.env.l2.latency_of[word] = (80, 80)

    def observe_near(self, model):
        # Places of the queue entries, counted from the reset that started the epoch
        places = []
        for entry in model.dq:
            for old, place in self.near_places:
                if old is entry:
                    break
            else:
                place = self.near_pushes % self.queue_places
                self.near_pushes += 1
            places.append((entry, place))
        self.near_places = places

        # The head seen before the last edge popped in it when the pop count moved
        if self.near_view is not None and model.figures["pops"] > self.near_view[0]:
            _, head, outstanding, queued = self.near_view
            ids = [(head >> lsb) >> 5 & 0xFF if (head >> lsb) & 1 else None for lsb in (502, 555)]
            if None not in ids and bin(ids[0] ^ ids[1]).count("1") == 1:
                bit = (ids[0] ^ ids[1]).bit_length() - 1
                self.near_seen.add(("pair", bit, ids[0] >> bit & 1))
            for slot, ident in enumerate(ids):
                if ident is None:
                    continue
                for held in range(256):
                    if outstanding >> held & 1 and bin(held ^ ident).count("1") == 1:
                        bit = (held ^ ident).bit_length() - 1
                        self.near_seen.add(("outstanding", slot, bit, held >> bit & 1))
                for place, held in queued:
                    if bin(held ^ ident).count("1") == 1:
                        bit = (held ^ ident).bit_length() - 1
                        self.near_seen.add(("queued", place, slot, bit, held >> bit & 1))
        head = model.skid[0] if model.skid else (model.lin_data if model.lin_valid else 0)
        self.near_view = (model.figures["pops"], head, model.outstanding,
                          [(place, entry[DQ_ID]) for entry, place in self.near_places])

    def core_observe(self, env, row, out):
        super().core_observe(env, row, out)
        model = env.model
        lead = env.cores[0]
        if self.case == "near" and env.epochs[-1] > self.near_start:
            self.observe_near(model)
        if self.case == "kept" and model.state == ROLLBACK and self.kept_at_rollback is None:
            program = env.program
            slow = program.bundles[self.kept_slow].ld[1][3]
            queued = program.bundles[self.kept_load].ld[0][3]
            self.kept_at_rollback = (bool(model.outstanding >> slow & 1),
                                     any(entry[DQ_ID] == queued and entry[DQ_COMMITTED] for entry in model.dq))
        watched = list(self.clashes.items())
        if self.case == "kept":
            bundle = env.program.bundles[self.kept_reuse] if len(env.program.bundles) > self.kept_reuse else None
            if bundle is not None:
                watched.append(("reuse", (self.kept_reuse, lead.occurrence.get(self.kept_reuse, 0),
                                          bundle.ld[0][3], ())))
        for case, (position, occurrence, ident, _) in watched:
            if case in self.captured or lead.delivered_row.get((position, occurrence)) != row - 1:
                continue
            # The bundle delivered in the last row pops in this one, and the check reads the tables here
            sources = []
            if model.outstanding >> ident & 1:
                sources.append("outstanding")
            if model.stale >> ident & 1:
                sources.append("stale")
            if any(entry[DQ_ID] == ident for entry in model.dq):
                sources.append("queued")
            popping = model.state == RUN and not model.skid and model.lin_valid and not model.lead_stall
            record = lead.outstanding.get(ident)
            kept = record is not None and record.kept
            self.captured[case] = (row, tuple(sources), popping, kept)

    def finish(self, env):
        super().finish(env)
        alarms = env.events["alarm"]
        for case in self.cases + ("reuse",):
            if case not in self.captured:
                raise ProtocolError("protocol: the %s case never popped its bundle" % case)
            row, sources, popping, kept = self.captured[case]
            expected = self.clashes[case][3] if case in self.clashes else ()
            if not popping or sources != expected:
                raise ProtocolError("protocol: the %s case popped in row %d with the id %s, expected %s"
                                    % (case, row, "held by %s" % ", ".join(sources) if sources else "free",
                                       ", ".join(expected) or "free"))
            alarm = [later for later in alarms if later > row]
            self.notes.append("%s: bundle popped in cycle %d with its id %s, next alarm at the pins in cycle %s"
                              % (case, row, "held by %s" % ", ".join(sources) if sources else "free",
                                 alarm[0] if alarm else "never"))
            if case != "reuse" and alarm[:1] != [row + 2]:
                raise ProtocolError("protocol: no alarm two cycles after the %s pop" % case)
        if self.kept_at_rollback != (True, True):
            raise ProtocolError("protocol: at the rollback of bundle %d the load of bundle %d was not at the L2 or "
                                "that of bundle %d not queued and committed (%s)"
                                % (self.kept_fault, self.kept_slow, self.kept_load, self.kept_at_rollback))
        reuse_row = self.captured["reuse"][0]
        kept_row = self.captured["kept"][0]
        if any(reuse_row < row <= kept_row for row in alarms) or not self.captured["kept"][3]:
            raise ProtocolError("protocol: the reuse of a returned id raised the alarm, or bundle %d's load "
                                "was not kept" % self.kept_load)
        resumes = [position for side, row, position in env.events["resume"] if side == "lead"]
        if resumes[-1:] != [self.kept_resume]:
            raise ProtocolError("protocol: the rollback of bundle %d resumed at %s, not at bundle %d"
                                % (self.kept_fault, resumes[-1:], self.kept_resume))

        # Every bit at both values, on both links, beside the other link, the outstanding table
        # and every place of the queue
        wanted = {("pair", bit, value) for bit in range(8) for value in (0, 1)}
        wanted |= {("outstanding", slot, bit, value) for slot in (0, 1) for bit in range(8) for value in (0, 1)}
        wanted |= {("queued", place, slot, bit, value) for place in range(self.queue_places) for slot in (0, 1)
                   for bit in range(8) for value in (0, 1)}
        missing = sorted(wanted - self.near_seen)
        self.notes.append("near: %d of %d pops with an id one bit from a held one (pair, outstanding, queue place), "
                          "no alarm after the reset" % (len(wanted & self.near_seen), len(wanted)))
        if missing:
            raise ProtocolError("protocol: no pop with an id one bit from a held one for %s" % missing[:8])
        if any(row > self.near_start + 10 for row in alarms):
            raise ProtocolError("protocol: an alarm in the epoch of ids next to held ones")


# ----------------------------------------------------------------------------
# Rollback right after a close, and with slow loads outstanding
# ----------------------------------------------------------------------------

class Rollback(Scenario):
    name = "rollback"
    title = ("rollback after a close, in a closing interval and with slow loads outstanding, "
             "and for every load id a restore that ends with its return")
    cycles = 20900
    flushes = 3

    # Rollbacks that each end with the return of one load id, until every id has
    last_latency = 64
    last_gap = 6
    last_rollbacks = 300
    last_address = 0x23_4567_8900

    def __init__(self):
        super().__init__()
        self.last_first = None
        self.last_ids = set()
        self.sent_rows = {}
        self.in_table = 0

    def maker(self, program, position):
        # Each interval whose apply runs beside a restore writes every register of one bank,
        # so the first beats carry only the other bank while the apply starts
        rng = program.rng
        if self.last_first is not None and position >= self.last_first:
            loads = [None, None]
            loads[position % 2] = load(rng, address=self.last_address, size=3)
            return {"wb": (writeback(rng), None), "ld": tuple(loads), "gap": self.last_gap, "flags": 0}
        bundle = full_bundle(rng, load_slot=0 if position >= 280 else None)
        if 96 <= position < 144 or 240 <= position < 288:
            bank = 0 if position < 144 else 1
            step = 2 * (position % 48)
            bundle["wb"] = tuple((2 * ((step + slot) % 48) + bank, rng.getrandbits(64)) for slot in (0, 1))
        return bundle

    def script(self, env):
        lead, trail = env.cores
        model = env.model
        # The first bundle after the third interval fails, and its result comes in the cycle
        # after the commit, so the restore runs beside the whole apply of that interval
        yield from self.wait_rows(100)
        env.program.add_fault("trail", 144, 1 << (PC0_BIT + 9))
        yield from self.wait_until(lambda: trail.position > 144)
        yield from self.wait_resume(env.row)
        resume = env.events["resume"][-1][2]
        if resume != 144:
            raise ProtocolError("rollback: resumed at bundle %d, expected 144" % resume)

        # Bundle 239, the last of its interval, fails after that interval is fixed, so the resume
        # PC and status come from the commit before it and not from the closing record
        env.program.add_fault("trail", 239, 1 << (FLAGS_BIT + 30), trail.occurrence.get(239, 0) + 1)
        yield from self.wait_until(lambda: trail.position > 239)
        yield from self.wait_rows(3)
        if model.closing is None or model.closing["end"] != 240:
            raise ProtocolError("rollback: bundle 239 was not in the closing interval")
        yield from self.wait_resume(env.row)
        resume = env.events["resume"][-1][2]
        if resume != 192:
            raise ProtocolError("rollback: resumed at bundle %d, expected 192" % resume)

        # Wrong load address from the leading core, with slow returns outstanding
        yield from self.wait_until(lambda: lead.next_delivery(env.row) == 280)
        env.l2.latency = (80, 90)
        yield from self.wait_until(lambda: lead.next_delivery(env.row) == 288)
        env.program.add_fault("lead", 288, 1 << (LD0_ADDR_BIT + 20), lead.occurrence.get(288, 0) + 1)
        self.note("the leading core sends the load of bundle 288 to a wrong address")
        yield from self.wait_resume(env.row)
        self.note("resumed at bundle %d" % env.events["resume"][-1][2])

        # One load in every bundle and no store. Each bundle fails in its first trailing copy,
        # and its replay closes its own interval under the held close request before the next
        # bundle comes, so every mismatch is a first one. All loads return after the restore
        # beats, the newest last, so each restore ends with the return of the failing bundle's
        # load, whose id then is the only one stale. The stretch ends once every id has been.
        env.ring.write(CONTROL, INTERVAL_48 | CLOSE, time_ps=env.row * CORE_PERIOD_PS)
        # The stretch's bundles carry no status, no junk and one load address, which keeps its
        # vectors small
        env.l2.latency = (self.last_latency, self.last_latency)
        yield from self.wait_rows(40)
        self.last_first = len(env.program.bundles)
        env.junk_rate = 0
        first_flush = self.flushes
        while len(self.last_ids) < 256:
            if self.flushes - first_flush >= self.last_rollbacks:
                raise ProtocolError("rollback: load ids never the last stale one: %s"
                                    % sorted(set(range(256)) - self.last_ids)[:20])
            yield from self.wait_clean()
            yield from self.wait_until(lambda: trail.position >= self.last_first
                                       and trail.next_delivery(env.row) is not None
                                       and not trail.occurrence.get(trail.position))
            self.trail_fault(1 << (PC0_BIT + 40))
            self.flushes += 1
            yield from self.wait_resume(env.row)
        self.last_first = 1 << 30
        self.note("every load id the last one stale at the end of a restore, in %d rollbacks"
                  % (self.flushes - first_flush))
        env.junk_rate = self.junk_rate
        env.ring.write(CONTROL, INTERVAL_48, time_ps=env.row * CORE_PERIOD_PS)
        env.l2.latency = (6, 12)
        self.note("%d rollbacks in all" % self.flushes)

    def core_observe(self, env, row, out):
        # An id decides the end of a restore when it alone is stale once the beats are done and
        # the filter is clear. It must have been in the outstanding table at the rollback, and
        # not only in the load registers of the cycle before.
        model = env.model
        for link in (0, 1):
            if out["l2_ld%d_valid" % link]:
                self.sent_rows[out["l2_ld%d_id" % link]] = row
        if model.state == ROLLBACK:
            self.in_table = 0
            for ident in range(256):
                if model.outstanding >> ident & 1 and self.sent_rows.get(ident, row) < row:
                    self.in_table |= 1 << ident
        stale = model.stale
        if (self.last_first is not None and model.state == RESTORE and model.restore_done
                and not model.filter_pending and stale and not stale & (stale - 1) and stale & self.in_table):
            self.last_ids.add(stale.bit_length() - 1)


# ----------------------------------------------------------------------------
# Self-test injection
# ----------------------------------------------------------------------------

class SelfTest(Scenario):
    name = "selftest"
    title = "self-test injections, then a wrong result in an injected cycle"
    cycles = 2400
    alarms = 1

    def maker(self, program, position):
        if position < 200:
            return sparse_bundle(program.rng)
        return workload_bundle(program.rng, position)

    def setup(self, env):
        super().setup(env)
        ring = env.ring
        ring.write(INJ_MASK, 0x1FF)
        ring.write(INJ_BIT, 0)
        ring.write(INJ_PERIOD, 12)
        ring.write(CONTROL, INTERVAL_48 | INJECT)

    def script(self, env):
        ring = env.ring
        yield from self.wait_rows(250)
        ring.write(INJ_MASK, 0x0A5, time_ps=env.row * CORE_PERIOD_PS)
        ring.write(INJ_BIT, 31, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.wait_rows(200)
        ring.write(INJ_MASK, 0x000, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.wait_rows(100)
        ring.write(INJ_MASK, 0x100, time_ps=env.row * CORE_PERIOD_PS)
        ring.write(INJ_BIT, 17, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.wait_rows(150)

        # A long period, then one below the running count, which arms at once
        ring.write(INJ_PERIOD, 1000, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.wait_rows(150)
        ring.write(INJ_PERIOD, 9, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.wait_rows(60)
        ring.read(SELFTEST_COUNT, time_ps=env.row * CORE_PERIOD_PS, expect=lambda value: value >= 20)

        # Every bit index into every field; a pass counted three cycles after the copy changed
        # was injected with the new index
        model = env.model
        ring.write(INJ_MASK, 0x1FF, time_ps=env.row * CORE_PERIOD_PS)
        ring.write(INJ_PERIOD, 3, time_ps=env.row * CORE_PERIOD_PS)
        for bit in range(32):
            ring.write(INJ_BIT, bit, time_ps=env.row * CORE_PERIOD_PS)
            yield from self.wait_until(lambda: model.copy_regs[1:4] == (0x1FF, bit, 3))
            yield from self.wait_rows(3)
            passes = model.selftest_count
            yield from self.wait_until(lambda: model.selftest_count > passes)
        ring.write(INJ_PERIOD, 9, time_ps=env.row * CORE_PERIOD_PS)

        # Change the mask while injections fire, until a result meets the other mask
        start = env.row
        toggle = 0
        while not any(row > start for row in env.events["alarm"]):
            if ring.idle():
                toggle ^= 1
                ring.write(INJ_MASK, 0x003 if toggle else 0x00C, time_ps=env.row * CORE_PERIOD_PS)
            yield
        self.note("self-test alarm")
        ring.write(CONTROL, INTERVAL_48, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.recover(SELFTEST)


# ----------------------------------------------------------------------------
# ECC and parity
# ----------------------------------------------------------------------------

class Ecc(Scenario):
    name = "ecc"
    title = "store and log ECC, committed-state and configuration parity"
    cycles = 2600
    flushes = 2
    alarms = 4

    def __init__(self):
        super().__init__()
        self.tagged = (None, None)
        self.all_live = False

    def maker(self, program, position):
        # Outside the log sweep registers 94 and 95 are never written, so an upset there survives
        # until a restore reads it. Registers 92 and 93 belong to the tagged bundle alone, which
        # keeps both slots of its log entry live, so the apply reads the entry.
        rng = program.rng
        if self.tagged == (program, position):
            writebacks = ((92, rng.getrandbits(64)), (93, rng.getrandbits(64)))
        elif self.all_live:
            # Any 48 bundles in a row write each register once, so every slot stays live
            register = 2 * (position % 48)
            writebacks = ((register, rng.getrandbits(64)), (register + 1, rng.getrandbits(64)))
        else:
            writebacks = (writeback(rng, 92), writeback(rng, 92))
        return {"wb": writebacks, "st": (store(rng), store(rng)), "ld": (None, None)}

    def upset(self, tag, address_of, mask):
        # Hit the entry of the next leading bundle a few cycles after it is written
        env = self.env
        lead = env.cores[0]
        yield from self.wait_until(lambda: lead.next_delivery(env.row) is not None)
        position = lead.position
        address = address_of(env.program, position)
        yield from self.wait_rows(8)
        env.flip(env.row, tag, address, mask)
        self.note("upset of %s entry %d, mask %#x, bundle %d" % (tag, address, mask, position))
        return position

    def log_upset(self, mask):
        # Tag the first bundle not yet made, and hit its log entry after the pop
        env = self.env
        program = env.program
        lead = env.cores[0]
        position = len(program.bundles)
        self.tagged = (program, position)
        yield from self.wait_until(lambda: lead.position > position)
        address = self.log_address(program, position)
        yield from self.wait_rows(8)
        env.flip(env.row, "log0", address, mask)
        self.note("upset of log0 entry %d, mask %#x, bundle %d" % (address, mask, position))

    def store_sweep(self):
        # One single error at every codeword bit of both words of both lanes, each in an entry
        # of its own, so every column of every store decoder corrects once
        env = self.env
        model = env.model
        flipped = [0, 0]
        for batch in range(4):
            yield from self.wait_until(lambda: all(
                model.lane_alloc[lane] - max(model.lane_release[lane] + 4, flipped[lane]) > 17 for lane in (0, 1)))
            for lane in (0, 1):
                first = max(model.lane_release[lane] + 4, flipped[lane])
                for index in range(16):
                    bit = 16 * batch + index
                    address = (first + index) % 128
                    env.flip(env.row, "st%d_lo" % lane, address, 1 << bit)
                    env.flip(env.row, "st%d_hi" % lane, address, 1 << (63 - bit))
                flipped[lane] = first + 16
            yield from self.wait_rows(24)
        self.note("store decoder sweep done")

    def log_sweep(self):
        # One single error at every codeword bit of both log words, each in an entry of its
        # own, in open intervals whose slots are all live
        env = self.env
        model = env.model
        lead = env.cores[0]
        self.all_live = True
        start = len(env.program.bundles)
        yield from self.wait_until(lambda: lead.position > start)
        flipped = start
        for batch in range(5):
            yield from self.wait_until(lambda: model.log_alloc - max(model.open_log_start, flipped) > 17)
            first = max(model.open_log_start, flipped)
            for index in range(16):
                bit = 16 * batch + index
                address = (first + index) % 128
                if bit < 64:
                    env.flip(env.row, "log0", address, 1 << bit)
                else:
                    env.flip(env.row, "log1", address, 1 << (bit - 64))
                if bit < 48:
                    env.flip(env.row, "log1", address, 1 << (bit + 16))
                else:
                    env.flip(env.row, "log2", address, 1 << (bit - 48))
            flipped = first + 16
        yield from self.wait_until(lambda: model.open_log_start >= flipped)
        self.all_live = False
        self.note("log decoder sweep done")

    def script(self, env):
        ring = env.ring
        lead = env.cores[0]
        yield from self.wait_until(lambda: lead.position >= 70)

        # Store lanes with a data bit, a check bit, then a double error
        yield from self.upset("st0_lo", lambda program, p: self.lane_address(program, p, 0), 1 << 20)
        yield from self.wait_rows(40)
        yield from self.upset("st1_hi", lambda program, p: self.lane_address(program, p, 1), 1 << 60)
        yield from self.wait_rows(120)
        ring.read(CORRECTED_COUNT, time_ps=env.row * CORE_PERIOD_PS, expect=2)
        yield from self.wait_rows(60)
        yield from self.store_sweep()
        yield from self.wait_rows(150)
        ring.read(CORRECTED_COUNT, time_ps=env.row * CORE_PERIOD_PS, expect=2 + 256)
        position = yield from self.upset("st1_hi", lambda program, p: self.lane_address(program, p, 1), 0x3 << 30)
        env.l2.corrupt_stores.add((position, 1))
        yield from self.wait_alarm(env.row - 10)
        yield from self.recover(DBE)

        # Single error in a log register index, shown by the next restore
        yield from self.wait_until(lambda: lead.position >= 70)
        yield from self.log_upset(1 << 2)
        yield from self.wait_rows(150)
        ring.read(CORRECTED_COUNT, time_ps=env.row * CORE_PERIOD_PS, expect=1)
        yield from self.wait_clean()
        yield from self.wait_trail_delivery()
        self.trail_fault(1 << (PC0_BIT + 2))
        yield from self.wait_resume(env.row)
        yield from self.wait_rows(100)
        yield from self.log_sweep()
        yield from self.wait_rows(200)
        ring.read(CORRECTED_COUNT, time_ps=env.row * CORE_PERIOD_PS, expect=1 + 160)

        # Double error in a log register index
        yield from self.log_upset(0x3 << 3)
        yield from self.wait_alarm(env.row - 10)
        yield from self.recover(DBE)

        # Committed-state parity error, found by the restore
        yield from self.wait_rows(30)
        env.flip(env.row, "cs_odd", 47, 1 << 11)
        self.note("upset of register 95 in the committed state")
        yield from self.wait_rows(20)
        yield from self.wait_trail_delivery()
        self.trail_fault(1 << (FLAGS_BIT + 3))
        yield from self.wait_alarm(env.row)
        yield from self.recover(CPARITY)

        # Configuration parity from a write with bad parity
        yield from self.wait_rows(30)
        ring.write(INJ_BIT, 0x5, time_ps=env.row * CORE_PERIOD_PS, bad_parity=True)
        self.note("configuration write with bad parity")
        yield from self.wait_alarm(env.row)
        ring.write(INJ_BIT, 0x5, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.recover(CFGPARITY)


# ----------------------------------------------------------------------------
# Each reset alone in mid-traffic
# ----------------------------------------------------------------------------

class Reset(Scenario):
    name = "reset"
    title = ("core and ring resets alone in mid-traffic, then configuration writes during core resets: "
             "the repair of a parity error, early and late in the reset, and a hold request")
    cycles = 2600
    reset_noise = True
    alarms = 2

    # The ring side reloads its holding register for the falling req 12 to 15 cycles after rst_n falls, so
    # the early repair lands before that reload and the late one after it
    repair_delays = (7, 16)
    write_hold = 20
    settle = 30

    def __init__(self):
        super().__init__()
        self.l2 = {"store_delay": 5, "load_delay": 4, "latency": (20, 40)}
        self.quiet_from = None
        self.hold_from = None
        self.hold_until = None

    def maker(self, program, position):
        return full_bundle(program.rng, load_slot=position % 2)

    def setup(self, env):
        super().setup(env)
        # Ring traffic throughout, also while the core domain is in reset
        for start in range(300, 1500, 30):
            env.ring.read(STATUS if start % 60 else MISMATCH_COUNT, time_ps=start * CORE_PERIOD_PS)
        env.ring.write(CONTROL, INTERVAL_32, time_ps=320 * CORE_PERIOD_PS)
        env.core_reset(500, 6)

        # Ring reset alone, with an access in its first cycle after the reset ends
        ring_start = self.ring_row_after(900)
        env.ring_reset(ring_start, 3)
        env.ring.read(CONTROL, ring_row=ring_start + 3 + 2, expect=INTERVAL_48)
        env.ring.write(CONTROL, INTERVAL_16, time_ps=1100 * CORE_PERIOD_PS)

        # A core reset in test mode, where the reset synchroniser is bypassed
        env.test_mode.append((1330, 1360))
        env.core_reset(1340, 6)

    def script(self, env):
        ring = env.ring
        lead = env.cores[0]
        model = env.model
        yield from self.wait_until(lambda: env.row >= 1560 and lead.mode == "run" and lead.position > 20)

        # A bad parity bit raises CFGPARITY, and the repair is written during the core reset that follows
        for delay in self.repair_delays:
            ring.write(INJ_BIT, 1, time_ps=env.row * CORE_PERIOD_PS, bad_parity=True)
            yield from self.wait_alarm(env.row)
            yield from self.read_registers(CFGPARITY)
            r0 = yield from self.reset_with_write(INJ_BIT, 1, delay)
            self.quiet_from = r0
            yield from self.wait_until(lambda: env.row >= r0 + 48 + self.settle)
            if model.copy_regs[INJ_BIT] != 1 or model.copy_bad:
                raise ProtocolError("reset: the core copy holds INJ_BIT %d%s after INIT, not the repair written "
                                    "during the reset" % (model.copy_regs[INJ_BIT], " with bad parity"
                                                          if model.copy_bad else ""))
            ring.read(INJ_BIT, time_ps=env.row * CORE_PERIOD_PS, expect=1)
            ring.read(STATUS, time_ps=env.row * CORE_PERIOD_PS, expect=lambda value: value & 0xF == RUN_STATE)
            yield from self.wait_until(lambda: ring.idle())
            self.quiet_from = None
            yield from self.wait_rows(40)

        # A hold request written during a core reset holds the block from the end of INIT
        r0 = yield from self.reset_with_write(CONTROL, INTERVAL_48 | HOLD, self.repair_delays[-1])
        self.hold_from = r0 + 48 + 2
        yield from self.wait_until(lambda: env.row >= r0 + 48 + self.settle)
        if not model.copy_regs[CONTROL] & HOLD:
            raise ProtocolError("reset: the hold request written during the reset is not in the core copy "
                                "after INIT")
        ring.read(STATUS, time_ps=env.row * CORE_PERIOD_PS, expect=lambda value: value & 0xF == HOLD_STATE)
        ring.read(CONTROL, time_ps=env.row * CORE_PERIOD_PS, expect=INTERVAL_48 | HOLD)
        yield from self.wait_until(lambda: ring.idle())
        self.hold_until = env.row
        ring.write(CONTROL, INTERVAL_48, time_ps=env.row * CORE_PERIOD_PS)
        start = lead.position
        yield from self.wait_until(lambda: lead.position > start + 20)
        self.notes.append("traffic resumed after the hold in row %d" % env.row)

    def reset_with_write(self, address, value, delay):
        # rst_n falls in row start and the data flit is taken by the first ring edge at least delay rows later.
        # The packet is planned ahead, because its header leaves a ring cycle before that edge.
        env = self.env
        for start in range(env.row + 10, env.row + 20):
            edge = -(-((start + delay - 1) * CORE_PERIOD_PS - RING_OFFSET_PS) // RING_PERIOD_PS)
            written = self.core_row_of_ring_edge(edge)
            if written - start == delay:
                break
        env.ring.write(address, value, ring_row=edge - 1)
        env.core_reset(start, written - start + self.write_hold)
        self.note("rst_n low from cycle %d for %d cycles, register %#x written %d cycles after it fell"
                  % (start, written - start + self.write_hold, address, written - start))
        r0 = written + self.write_hold + 2
        yield from self.wait_until(lambda: env.row >= r0)
        return r0

    def core_observe(self, env, row, out):
        if self.quiet_from is not None and row >= self.quiet_from and out["alarm_p"]:
            raise ProtocolError("reset: alarm (cause %d) in R0+%d after a core reset during which the "
                                "configuration was repaired" % (env.model.alarm_code, row - self.quiet_from))
        if self.hold_from is not None and row >= self.hold_from and self.hold_until is None \
                and not out["lead_stall"]:
            raise ProtocolError("reset: lead_stall low in R0+%d under a hold request written during the reset"
                                % (row - self.hold_from + 48 + 2))

    def finish(self, env):
        super().finish(env)
        if len(env.epochs) < 7:
            raise ProtocolError("reset: a core reset did not start a new epoch")


# ----------------------------------------------------------------------------
# Two ring holds in one interval, register map
# ----------------------------------------------------------------------------

class Hold(Scenario):
    name = "hold"
    title = "two ring holds in one interval, register map"
    cycles = 1300

    def maker(self, program, position):
        # A bundle every other cycle and no loads, so only the holds stop the pops and
        # one interval spans both holds
        bundle = full_bundle(program.rng)
        bundle["gap"] = 1
        return bundle

    def setup(self, env):
        super().setup(env)
        ring = env.ring
        early = 100 * CORE_PERIOD_PS
        for address in (CONTROL, INJ_MASK, INJ_BIT, INJ_PERIOD, 0x04, STATUS, FIRST_ERROR, FIRST_SEQ,
                        MISMATCH_COUNT, CORRECTED_COUNT, SELFTEST_COUNT, 0x0E, 0x7F):
            ring.read(address, time_ps=early)
        ring.write(INJ_MASK, 0x1FF, time_ps=early)
        ring.write(INJ_BIT, 0x1F, time_ps=early)
        ring.write(INJ_PERIOD, 0xFFFF, time_ps=early)
        ring.write(0x05, 0x1234, time_ps=early)
        ring.write(STATUS, 0x00FF, time_ps=early)
        for address in (INJ_MASK, INJ_BIT, INJ_PERIOD, 0x05, STATUS):
            ring.read(address, time_ps=early)

        # INJ_PERIOD also takes a value of odd parity, so its parity bit is seen to follow a write
        ring.write(INJ_PERIOD, 0x8000, time_ps=early)
        ring.read(INJ_PERIOD, time_ps=early)

        ring.write(INJ_MASK, 0, time_ps=early)
        ring.write(INJ_BIT, 0, time_ps=early)
        ring.write(INJ_PERIOD, 0, time_ps=early)

        # Packets for other nodes, and answers, pass unchanged
        ring.raw(0x3F, 0, CONTROL, 0, time_ps=early)
        ring.raw(0x00, 1, CONTROL, 0xFFFF, time_ps=early)
        ring.raw(self.node_id, 2, CONTROL, 0x5555, time_ps=early)
        ring.raw(self.node_id, 3, CONTROL, 0xAAAA, time_ps=early)

    def script(self, env):
        ring = env.ring
        lead = env.cores[0]
        yield from self.wait_rows(400)

        # Two holds inside one interval. A hold lasts one handshake round when its release
        # follows at once, shorter than the idle close, so the interval stays open.
        model = env.model
        while True:
            yield from self.wait_until(lambda: model.open_count == 1 and env.ring.idle())
            opened = model.seq_start
            holds = 0
            while holds < 2 and model.seq_start == opened:
                ring.write(CONTROL, INTERVAL_48 | HOLD, time_ps=env.row * CORE_PERIOD_PS)
                ring.write(CONTROL, INTERVAL_48, time_ps=env.row * CORE_PERIOD_PS)
                start = env.row
                yield from self.wait_until(lambda: env.row > start + 30 or model.state == 2)
                if model.state == 2:
                    holds += 1
                    yield from self.wait_until(lambda: model.state == 1)
            if holds == 2 and model.seq_start == opened:
                break
        self.note("two holds inside the interval opened at sequence %d" % opened)

        # Close request, then the other interval lengths
        yield from self.wait_rows(100)
        ring.write(CONTROL, INTERVAL_32 | CLOSE, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.wait_rows(40)
        ring.write(CONTROL, INTERVAL_32, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.wait_rows(200)
        ring.write(CONTROL, 3, time_ps=env.row * CORE_PERIOD_PS)
        yield from self.wait_rows(100)
        ring.read(CONTROL, time_ps=env.row * CORE_PERIOD_PS, expect=3)
        ring.read(STATUS, time_ps=env.row * CORE_PERIOD_PS, expect=lambda value: value & 0xF == 1)


# ----------------------------------------------------------------------------
# Load ordering against held stores
# ----------------------------------------------------------------------------

class Order(Scenario):
    name = "order"
    title = ("a device load after a device store to another line, loads against held stores, device accesses, "
             "idle close, random device traffic")
    cycles = 1500
    idle_store = 520
    idle_bound = 120

    # Bundles 0 to 5 after the first reset, leading bundle 0 at R0+52, trailing copies one cycle later
    device_pair = (1, 2)
    device_first = 52
    device_quiet = 40
    random_device = (600, 800)
    device_base = 0x40_0001_0000

    def __init__(self):
        super().__init__()
        # each store credit comes back one cycle after its store
        self.l2 = {"store_delay": 1, "load_delay": 3, "latency": (6, 14)}
        self.plan = None
        self.deepest_queue = 0
        self.queue_seen = []
        self.queue_pushes = 0
        self.wrapped_pairs = 0

    def setup(self, env):
        super().setup(env)
        # The leading core is ready at R0+51, one cycle before the case wants bundle 0
        pause = self.first_r0 + self.device_first - 1
        env.pause_cores(pause, pause)

    def core_observe(self, env, row, out):
        queue = env.model.dq
        self.deepest_queue = max(self.deepest_queue, len(queue))

        # Queue places follow the pushes since reset, because the run has no rollback
        seen = {id(entry) for entry in self.queue_seen}
        pushed = sum(1 for entry in queue if id(entry) not in seen)
        if pushed == 2 and self.queue_pushes % DQ_ENTRIES == DQ_ENTRIES - 1:
            self.wrapped_pairs += 1
        self.queue_pushes += pushed
        self.queue_seen = list(queue)

    def maker(self, program, position):
        rng = program.rng
        if self.plan is None:
            self.plan = self._plan(rng)
        if position in self.plan:
            parts = dict(self.plan[position])
            parts.setdefault("wb", (writeback(rng), None))
            return parts
        if self.random_device[0] <= position < self.random_device[1]:
            return self.device_bundle(rng)
        # Filler with writebacks and stores far from the addresses under test; address bit 15
        # stays low, so the filler never shares a filter line with the saturation cases
        filler = 0x80_0000_0000 | rng.getrandbits(20) << 3
        return {"wb": (writeback(rng), writeback(rng)),
                "st": (store(rng, address=filler & ~(1 << 15)), None),
                "gap": self.device_quiet if position == 6 else rng.choice((0, 0, 0, 1))}

    def device_bundle(self, rng):
        # Device stores and device loads in 64 lines, mostly in different lines, among ordinary traffic
        stores = [None, None]
        loads = [None, None]
        roll = rng.random()
        if roll < 0.35:
            address = self.device_base + (rng.randrange(64) << 6) + (rng.randrange(8) << 3)
            stores[rng.randrange(2)] = store(rng, attr=1 | rng.randrange(2) << 1, address=address)
        elif roll < 0.6:
            stores[rng.randrange(2)] = store(rng, address=0x80_0000_0000 | rng.getrandbits(20) << 3)
        roll = rng.random()
        if roll < 0.35:
            address = self.device_base + (rng.randrange(64) << 6) + rng.randrange(64)
            loads[rng.randrange(2)] = load(rng, attr=1 | rng.randrange(2) << 1, address=address)
        elif roll < 0.45:
            loads[rng.randrange(2)] = load(rng)
        return {"wb": (writeback(rng), None), "st": tuple(stores), "ld": tuple(loads),
                "gap": rng.choice((0, 0, 0, 1, 2))}

    def _plan(self, rng):
        base = 0x12_3456_7000
        device = 0x40_0000_1000
        plan = {}
        # Device load to the line after a device store, with nothing else enabled around them
        empty = {"wb": (None, None)}
        for position in range(6):
            plan[position] = dict(empty)
        plan[1]["st"] = (None, (1, 0xFF, 0x06_0000_0000, rng.getrandbits(64)))
        plan[2]["ld"] = (None, (1, 3, 0x06_0000_0040))
        # Store then load to one address inside an interval
        plan[70] = {"st": (store(rng, address=base), None)}
        plan[71] = {"ld": (load(rng, address=base, size=3), None)}
        # Loads on both links, to lines of both lanes and to free lines
        plan[80] = {"st": (store(rng, address=base + 0x40), store(rng, address=base + 0x80))}
        plan[81] = {"ld": (load(rng, address=base + 0x80, size=2), load(rng, address=base + 0x48, size=1))}
        plan[82] = {"ld": (load(rng, address=base + 0x1000), load(rng, address=base + 0x2000))}
        # Device store then device load
        plan[150] = {"st": (store(rng, attr=1, address=device), None)}
        plan[152] = {"ld": (load(rng, attr=1, address=device, size=3), None)}
        # A younger store after a deferred load to the same address
        plan[230] = {"st": (None, store(rng, address=base + 0x100))}
        plan[231] = {"ld": (None, load(rng, address=base + 0x100, size=3))}
        plan[232] = {"st": (store(rng, address=base + 0x100), None)}
        plan[233] = {"ld": (load(rng, address=base + 0x100, size=3), None)}
        # A device load alone waits until its bundle has compared clean and committed
        plan[300] = {"ld": (None, load(rng, attr=1, address=device + 0x20, size=2))}
        # Device load behind a held device load
        plan[360] = {"ld": (load(rng, attr=1, address=device + 0x40), load(rng, attr=3, address=device + 0x80))}
        # Enough deferred loads to fill the queue
        for offset in range(6):
            plan[420 + 2 * offset] = {"st": (store(rng, address=base + 0x200 + 0x40 * offset), None)}
            plan[421 + 2 * offset] = {"ld": (load(rng, address=base + 0x200 + 0x40 * offset),
                                             load(rng, address=base + 0x208 + 0x40 * offset))}
        # Seven held bundles saturate one filter line, which then stays may-match after their
        # release; four bundles with both stores in another line count four, not eight
        saturated = 0x20_0000_8000
        counted = 0x20_0000_8400
        for step in range(7):
            lanes = ((True, True), (False, True), (True, False))[step % 3]
            plan[370 + step] = {"st": tuple(store(rng, address=saturated + 8 * ((2 * step + slot) % 8)) if used
                                            else None for slot, used in enumerate(lanes))}
        for step in range(4):
            plan[377 + step] = {"st": (store(rng, address=counted + 0x10 * step),
                                       store(rng, address=counted + 0x10 * step + 8))}
        plan[445] = {"ld": (load(rng, address=saturated + 0x20), None)}
        plan[447] = {"ld": (None, load(rng, address=counted + 0x8))}
        # Retirement stops right after a store
        plan[self.idle_store] = {"st": (store(rng, address=base + 0x3000), None)}
        plan[self.idle_store + 1] = {"gap": 200}
        # One more deferred load, so that two pairs of deferred loads wrap from the last queue place to the first
        plan[340] = {"st": (store(rng, address=base + 0x3400), None)}
        plan[341] = {"ld": (None, load(rng, address=base + 0x3400, size=3))}
        return plan

    def finish(self, env):
        super().finish(env)
        self.finish_device_pair(env)
        l2 = env.l2
        spacing = [cycles for position, cycles in l2.device_spacing if self.random_device[0] <= position]
        self.notes.append("random device traffic: %d device loads, %d of them one cycle after the last older store"
                          % (len(spacing), spacing.count(1)))
        if spacing.count(1) < 5:
            raise ProtocolError("order: random traffic sent fewer than five device loads right behind a store")

        delivered = env.cores[0].delivered_row.get((self.idle_store, 1))
        arrived = env.l2.store_rows.get((self.idle_store, 0))
        if delivered is None or arrived is None:
            raise ProtocolError("order: the store before the idle period never reached L2")
        self.notes.append("the store before the idle period reached L2 %d cycles after it retired"
                          % (arrived - delivered))
        if arrived - delivered > self.idle_bound:
            raise ProtocolError("order: the idle close took %d cycles" % (arrived - delivered))
        if self.deepest_queue < 4:
            raise ProtocolError("order: the deferred-load queue never filled")
        if not self.wrapped_pairs:
            raise ProtocolError("order: no pop deferred two loads across the end of the deferred-load queue")

    def finish_device_pair(self, env):
        lead, trail = env.cores
        r0 = self.first_r0
        stored, loaded = self.device_pair
        timing = [lead.delivered_row.get((0, 1)), trail.delivered_row.get((0, 1)),
                  lead.delivered_row.get((loaded, 1))]
        want = [r0 + self.device_first, r0 + self.device_first + env.stagger, r0 + self.device_first + loaded]
        if timing != want:
            raise ProtocolError("order: bundles 0 and %d at rows %s instead of %s" % (loaded, timing, want))
        store_row = env.l2.store_rows.get((stored, 1))
        for rows in (lead.answered.get((loaded, 1)), trail.answered.get((loaded, 1))):
            if not rows:
                raise ProtocolError("order: the device load of bundle %d never returned" % loaded)
        self.notes.append("device store of bundle %d at the L2 pins in R0+%d, device load of bundle %d in R0+%d"
                          % (stored, store_row - r0, loaded, env.l2.device_loads[(loaded, 1)] - r0))


# ----------------------------------------------------------------------------
# Every filter line
# ----------------------------------------------------------------------------

class FaultyCounters:
    """Filter counters beside the model's, each with one operand bit of its step forced or inverted."""

    kinds = tuple((step, bit, force) for step in ("count_up", "count_down") for bit in range(3)
                  for force in ("stuck at 0", "stuck at 1", "inverted"))

    def __init__(self, lines):
        self.lines = lines
        self.counts = {}
        self.caught = [0] * lines
        self.ups = set()
        self.downs = set()
        self.table = None

    @staticmethod
    def faulty_step(kind, count, up):
        step, bit, force = kind
        operand = count
        if step == ("count_up" if up else "count_down"):
            if force == "stuck at 0":
                operand &= ~(1 << bit)
            elif force == "stuck at 1":
                operand |= 1 << bit
            else:
                operand ^= 1 << bit
        return (operand + (1 if up else -1)) & 7

    def hook(self, model):
        count_lines = model.count_lines
        may_match = model.may_match

        def counted(lines_of_bundle, step):
            (self.ups if step > 0 else self.downs).update(line & (self.lines - 1) for line in lines_of_bundle)
            count_lines(lines_of_bundle, step)

        def looked_up(line):
            found = may_match(line)
            index = line & (self.lines - 1)
            counts = self.counts.get(index)
            for number in range(len(self.kinds)):
                faulty = counts[number] if counts else 0
                if bool(faulty) != bool(found):
                    self.caught[index] |= 1 << number
            return found

        model.count_lines = counted
        model.may_match = looked_up

    def cycle(self, model):
        # Steps of the last core edge. A clear loads 1 or 0 without a step, so every copy takes it.
        if model.filters[0] is not self.table:
            self.table = model.filters[0]
            self.counts = {line: [1] * len(self.kinds) for line in self.ups}
        else:
            for line in self.ups ^ self.downs:
                counts = self.counts.setdefault(line, [0] * len(self.kinds))
                for number, kind in enumerate(self.kinds):
                    if counts[number] != 7:
                        counts[number] = self.faulty_step(kind, counts[number], line in self.ups)
        self.ups = set()
        self.downs = set()

    def missed(self, number):
        return [line for line in range(self.lines) if not self.caught[line] >> number & 1]


class Filter(Scenario):
    name = "filter"
    title = ("a load on a held store and on a saturated, drained line in every filter line, then every line "
             "stepped through 6 and back to 0, close request held")
    cycles = 9200
    flushes = 1
    first = 30
    lines = 1024
    drain_pairs = 24
    depth = FILTER_MAX
    step_depth = 6
    step_lag = 4
    quiet = 4

    def __init__(self):
        super().__init__()
        self.deferred_lines = set()
        self.sweep_first = None
        self.step_first = None
        self.faulty = FaultyCounters(self.lines)
        self.wrapping_counts = [0] * self.lines
        self.table = None
        self.counts_start = None
        self.queue_start = []
        self.hold_lines = set()

    @staticmethod
    def line_address(rng, line, size=3):
        return (rng.getrandbits(24) << 16 | line << 6 | rng.getrandbits(6)) >> size << size

    def maker(self, program, position):
        rng = program.rng
        if self.step_first is not None and position >= self.step_first:
            return self.step_bundle(rng, position - self.step_first)
        if self.sweep_first is not None and position >= self.sweep_first:
            return self.sweep_bundle(rng, position - self.sweep_first)
        step = position - self.first
        if not 0 <= step <= self.lines // 2:
            return workload_bundle(rng, position)
        # Stores in lines 2i and 2i+1, loads in the lines of the bundle before; a writeback in
        # one bundle of three keeps the closed intervals small, so apply passes queue
        stores = (None, None)
        if step < self.lines // 2:
            stores = tuple(store(rng, address=self.line_address(rng, 2 * step + slot)) for slot in (0, 1))
        loads = (None, None)
        if step:
            loads = tuple(load(rng, address=self.line_address(rng, 2 * step - 2 + slot), size=2) for slot in (0, 1))
        writebacks = (writeback(rng), None) if step % 3 == 0 else (None, None)
        return {"wb": writebacks, "st": stores, "ld": loads}

    def sweep_bundle(self, rng, step):
        # As many bundles in a row as the counter's top value store to lines 2i and 2i+1 and
        # saturate both. Once they have been released, a load in either line must still be
        # deferred, because the lanes never drain. The two loads go in different bundles, so
        # each send can leave beside a store release.
        pairs = self.lines // 2
        pair = step // self.depth
        if pair >= pairs + self.drain_pairs:
            return workload_bundle(rng, step)
        stored = pair % pairs
        stores = tuple(store(rng, address=self.line_address(rng, 2 * stored + slot)) for slot in (0, 1))
        loads = [None, None]
        loaded = pair - self.drain_pairs
        slot = {0: 0, self.depth // 2: 1}.get(step % self.depth)
        if slot is not None and 0 <= loaded < pairs:
            loads[slot] = load(rng, address=self.line_address(rng, 2 * loaded + slot), size=2)
        return {"st": stores, "ld": tuple(loads), "flags": 0}

    def step_bundle(self, rng, step):
        # A few store-less bundles after a pause let the lanes drain, which clears the saturated
        # counters. Then six bundles in a row store to lines 2i and 2i+1, so their counters step
        # up through 4 to 6 and back to 0 as the stores leave. A load in each line while its
        # stores leave, and one after they have all left, must find the counter of a held line
        # nonzero and that of a drained line zero, while the next pairs keep the lanes busy.
        if step < self.quiet:
            return {"wb": (writeback(rng), None), "gap": 100 if step == 0 else 0}
        pairs = self.lines // 2
        pair, offset = divmod(step - self.quiet, self.step_depth)
        if pair >= pairs + self.step_lag:
            return workload_bundle(rng, step)
        stored = pair % pairs
        stores = tuple(store(rng, address=self.line_address(rng, 2 * stored + slot)) for slot in (0, 1))
        loads = [None, None]
        loaded = {0: pair - self.step_lag, 1: pair - 1, 3: pair - self.step_lag, 4: pair - 1}.get(offset)
        if loaded is not None and 0 <= loaded < pairs:
            slot = 0 if offset < 3 else 1
            loads[slot] = load(rng, address=self.line_address(rng, 2 * loaded + slot), size=2)
        return {"st": stores, "ld": tuple(loads), "flags": 0}

    def setup(self, env):
        super().setup(env)
        env.ring.write(CONTROL, INTERVAL_48 | CLOSE)
        self.faulty.hook(env.model)

        # Counters that wrap instead of holding at the top are kept beside the model's, so the
        # run knows in which lines a counter that fails to hold would send a deferred load early
        model = env.model
        count_lines = model.count_lines
        wrapping = self.wrapping_counts

        def count_both(lines_of_bundle, step):
            for index in {line & (self.lines - 1) for line in lines_of_bundle}:
                wrapping[index] = (wrapping[index] + step) % (self.depth + 1)
            count_lines(lines_of_bundle, step)

        model.count_lines = count_both

    def script(self, env):
        lead = env.cores[0]
        yield from self.wait_until(lambda: lead.position > self.first + self.lines // 2 + 8)

        # A rollback with the close request still held, while passes queue
        yield from self.wait_clean()
        yield from self.wait_trail_delivery()
        self.trail_fault(1 << (PC0_BIT + 33))
        yield from self.wait_resume(env.row)
        yield from self.wait_rows(60)

        # Every line saturated and drained while the lanes stay busy. The sweeps' bundles carry
        # no status and no junk, which keeps their vectors small.
        env.junk_rate = 0
        self.sweep_first = len(env.program.bundles)
        self.note("saturation sweep from bundle %d" % self.sweep_first)
        last = self.sweep_first + self.depth * (self.lines // 2 + self.drain_pairs)
        yield from self.wait_until(lambda: lead.position > last)
        yield from self.wait_rows(60)

        # Every line stepped up through 4 to 6 and back while the lanes stay busy
        self.step_first = len(env.program.bundles)
        self.note("step sweep from bundle %d" % self.step_first)
        last = self.step_first + self.quiet + self.step_depth * (self.lines // 2 + self.step_lag)
        yield from self.wait_until(lambda: lead.position > last)
        env.junk_rate = self.junk_rate
        yield from self.wait_rows(60)

    def core_observe(self, env, row, out):
        model = env.model
        self.faulty.cycle(model)
        for _, _, address, _, attr, *_ in model.dq:
            if not attr & 1:
                self.deferred_lines.add((address >> 6) & (self.lines - 1))

        # A clear or a reset leaves no counter at the top
        counters = model.filters[0]
        if counters is not self.table:
            self.table = counters
            self.wrapping_counts[:] = counters

        # Loads deferred by the last pop, against its start-of-cycle counters
        for entry in model.dq:
            if any(entry is old for old in self.queue_start):
                continue
            line = (entry[2] >> 6) & (self.lines - 1)
            if not entry[4] & 1 and self.counts_start is not None and self.counts_start[line] == 0:
                self.hold_lines.add(line)
        self.queue_start = list(model.dq)
        self.counts_start = list(self.wrapping_counts)

    def finish(self, env):
        super().finish(env)
        self.notes.append("loads deferred in %d of %d filter lines" % (len(self.deferred_lines), self.lines))
        self.notes.append("loads deferred only by the hold at %d in %d of %d filter lines"
                          % (self.depth, len(self.hold_lines), self.lines))
        if len(self.deferred_lines) < self.lines:
            raise ProtocolError("filter: lines never deferred: %s"
                                % sorted(set(range(self.lines)) - self.deferred_lines)[:20])
        if len(self.hold_lines) < self.lines:
            raise ProtocolError("filter: lines whose hold at %d no load tested: %s"
                                % (self.depth, sorted(set(range(self.lines)) - self.hold_lines)[:20]))
        missed = {kind: self.faulty.missed(number) for number, kind in enumerate(self.faulty.kinds)}
        self.notes.append("a load sees each of %d faulty counter steps in %d of %d filter lines"
                          % (len(missed), min(self.lines - len(lines) for lines in missed.values()), self.lines))
        for (step, bit, force), lines in missed.items():
            if lines:
                raise ProtocolError("filter: count bit %d %s in %s seen by no load in lines %s"
                                    % (bit, force, step, lines[:20]))


# ----------------------------------------------------------------------------
# Credits, lanes and skid
# ----------------------------------------------------------------------------

class Credit(Scenario):
    name = "credit"
    title = "the log, each lane and load link and the deferred-load queue run out while the core skids"
    cycles = 2000

    def __init__(self):
        super().__init__()
        self.phase = "log"
        self.recent = []
        self.low = {}

    # Stores keep address bit 13 low and free loads keep it high, so the filter never
    # matches them and only the withheld credits stop the pops
    @staticmethod
    def store_address(rng):
        return (rng.getrandbits(37) << 3) & ~(1 << 13)

    @staticmethod
    def load_address(rng):
        return rng.getrandbits(40) | 1 << 13

    def maker(self, program, position):
        rng = program.rng
        phase = self.phase
        stores = [None, None]
        loads = [None, None]
        if phase in ("lane0", "lane1"):
            stores[int(phase[-1])] = store(rng, address=self.store_address(rng))
        elif phase == "log":
            pass
        else:
            stores = [store(rng, address=self.store_address(rng)), store(rng, address=self.store_address(rng))]
        if phase in ("load0", "load1"):
            loads[int(phase[-1])] = load(rng, address=self.load_address(rng))
        elif phase == "queue" and self.recent:
            loads = [load(rng, address=self.recent[0]), load(rng, address=self.recent[-1])]
        elif phase == "all":
            loads = [load(rng, address=self.load_address(rng)), load(rng, address=self.load_address(rng))]
        self.recent = [item[2] for item in stores if item is not None]
        if phase == "log":
            # Any 48 bundles in a row write all 96 registers once, which makes every apply pass
            # read 48 entries and take longer than its interval took to fill
            register = 2 * (position % 48)
            writebacks = ((register, rng.getrandbits(64)), (register + 1, rng.getrandbits(64)))
        else:
            writebacks = (writeback(rng), writeback(rng))
        return {"wb": writebacks, "st": tuple(stores), "ld": tuple(loads)}

    def script(self, env):
        l2 = env.l2
        steps = (
            ("log", lambda row: None, 350),
            ("lane0", lambda row: l2.hold_credits("store", 0, row + 20, row + 260), 300),
            ("lane1", lambda row: l2.hold_credits("store", 1, row + 20, row + 260), 300),
            ("load0", lambda row: l2.hold_credits("load", 0, row + 20, row + 80), 150),
            ("load1", lambda row: l2.hold_credits("load", 1, row + 20, row + 80), 150),
            ("queue", lambda row: None, 200),
            ("all", lambda row: [l2.hold_credits(kind, link, row + 20, row + 120)
                                 for kind in ("store", "load") for link in (0, 1)], 250),
        )
        yield from self.wait_rows(120)
        for phase, hold, length in steps:
            self.phase = phase
            self.note("phase %s" % phase)
            hold(env.row)
            yield from self.wait_rows(length)

    def core_observe(self, env, row, out):
        model = env.model
        free = {
            "log": 128 - (model.log_alloc - model.log_freed),
            "lane0": 128 - (model.lane_alloc[0] - model.lane_release[0]),
            "lane1": 128 - (model.lane_alloc[1] - model.lane_release[1]),
            "load0": model.ld_credit[0],
            "load1": model.ld_credit[1],
            "queue": model.dq_entries - len(model.dq),
            "skid": 4 - len(model.skid),
        }
        for key, value in free.items():
            self.low[key] = min(self.low.get(key, value), value)

    def finish(self, env):
        super().finish(env)
        self.notes.append("least free: " + " ".join("%s %d" % item for item in sorted(self.low.items())))
        if any(value > 0 for value in self.low.values()):
            raise ProtocolError("credit: not every resource ran out")


# ----------------------------------------------------------------------------
# Restore beside both apply passes, every live write in the even bank
# ----------------------------------------------------------------------------

class RestoreWorst(Rollback):
    """Rollback run, then a rollback with a running pass of 48 and a queued pass of 4 entries pending."""

    title = ("rollback after a close, in a closing interval and with slow loads outstanding, "
             "and for every load id a restore that ends with its return, "
             "then a restore beside two pending apply passes in one bank")
    cycles = 20920

    # Interval Z writes all 96 registers, and its pass holds back the commit of interval A (the 48
    # even registers). The pause before B lets A commit as Z's pass ends, two cycles before the
    # mismatch of M, which is the latest start of a running pass that still leaves a cycle each for
    # the fix and the commit of B (eight more even registers). B closes by its device loads, and
    # they fill the deferred-load queue, so M waits in the skid FIFO outside every interval. Each
    # bundle that B needs beyond four to fill the queue delays M, and the pause is two cycles shorter.
    worst_gap = 3

    def __init__(self):
        super().__init__()
        self.worst = None
        self.worst_state = None
        self.worst_running = None

    def worst_plan(self, rng, start):
        device = 0x40_0000_4000
        # A pause longer than the idle close makes Z's first bundle open an interval
        zone = start
        plan = {}
        for step in range(48):
            plan[zone + step] = {"wb": ((2 * step, rng.getrandbits(64)), (2 * step + 1, rng.getrandbits(64)))}
        plan[zone]["gap"] = 40
        first = zone + 48
        for step in range(48):
            plan[first + step] = {"wb": ((2 * step, rng.getrandbits(64)), None)}
        queued = first + 48
        for step in range(4):
            plan[queued + step] = {
                "wb": tuple((4 * step + 2 * slot, rng.getrandbits(64)) for slot in (0, 1)),
                "ld": tuple(load(rng, attr=1, address=device + 0x100 * step + 0x40 * slot, size=3)
                            for slot in (0, 1)),
            }
        # Bundles with device loads alone fill the rest of the queue without adding log entries
        filled = queued + 4
        for step in range((self.env.model.dq_entries - 8) // 2):
            plan[filled] = {"ld": tuple(load(rng, attr=1, address=device + 0x400 + 0x100 * step + 0x40 * slot,
                                             size=3) for slot in (0, 1))}
            filled += 1
        plan[queued]["gap"] = self.worst_gap - 2 * (filled - queued - 4)
        faulty = filled
        plan[faulty] = {"wb": ((0, rng.getrandbits(64)), None), "ld": (load(rng), None)}
        return plan, {"z": zone, "a": first, "b": queued, "m": faulty}

    def maker(self, program, position):
        if self.worst is not None and position in self.worst[0]:
            parts = dict(self.worst[0][position])
            parts.setdefault("st", (None, None))
            parts.setdefault("ld", (None, None))
            return parts
        return super().maker(program, position)

    def script(self, env):
        yield from super().script(env)
        yield from self.wait_rows(20)
        yield from self.wait_clean()
        program = env.program
        start = len(program.bundles) + 1
        self.worst = self.worst_plan(program.rng, start)
        positions = self.worst[1]
        program.add_fault("trail", positions["m"], 1 << (PC0_BIT + 17))
        self.flushes += 1
        self.note("restore worst case planned from bundle %d" % start)
        yield from self.wait_until(lambda: env.cores[1].position > positions["m"])
        yield from self.wait_resume(env.row)
        self.note("resumed at bundle %d" % env.events["resume"][-1][2])

    def core_observe(self, env, row, out):
        super().core_observe(env, row, out)
        if self.worst is None or self.worst_state is not None:
            return
        model = env.model
        passes = model.passes
        if passes and (self.worst_running is None or passes[0] is not self.worst_running[1]):
            self.worst_running = (row, passes[0])
        if model.state == ROLLBACK and passes:
            running, queued = (passes + [None, None])[:2]
            self.worst_state = {
                "rollback_row": row,
                "running_commit_row": self.worst_running[0],
                "running": None if running is None else (running[1] - running[0], bin(running[3]).count("1"),
                                                         running[3] & ODD_REGISTERS),
                "queued": None if queued is None else (queued[1] - queued[0], bin(queued[3]).count("1"),
                                                       queued[3] & ODD_REGISTERS),
            }

    def finish(self, env):
        super().finish(env)
        state = self.worst_state
        if state is None:
            raise ProtocolError("rollback: the restore worst case never reached ROLLBACK")
        lead = state["rollback_row"] - state["running_commit_row"]
        self.notes.append("worst case: pass of %s and queued pass of %s (entries, pending registers, odd) "
                          "pending at ROLLBACK, first read of the running pass %d cycles before it"
                          % (state["running"], state["queued"], lead))
        if state["running"] != (48, 48, 0) or state["queued"] != (4, 8, 0) or lead != 2:
            raise ProtocolError("rollback: the restore worst case was not built (%s)" % state)


# ----------------------------------------------------------------------------
# Loads of committed bundles at a rollback
# ----------------------------------------------------------------------------

class RollbackCommitted(RestoreWorst):
    """Restore run, then after a core reset a slow load and a device load of committed bundles at a rollback."""

    title = ("rollback after a close, in a closing interval and with slow loads outstanding, "
             "and for every load id a restore that ends with its return, "
             "then a restore beside two pending apply passes in one bank, "
             "then a slow load and a device load of committed bundles at a rollback")
    cycles = 21800

    # Bundles 0 to 47 commit, the load of bundle 5 is still at the L2 when bundle 60 fails
    slow_load = 5
    slow_latency = 150
    slow_fault = 60
    slow_resume = 48
    # Bundle 111 has a device load behind the store of bundle 110, which no store credit lets out
    held_store = 110
    device_load = 111
    device_address = 0x40_0000_6000

    def __init__(self):
        super().__init__()
        self.earlier_program = None
        self.epoch_start = None
        self.credit_hold = None
        self.rollback_rows = []

    def committed_bundle(self, rng, position):
        bundle = {"wb": (writeback(rng), None)}
        if position == self.slow_load:
            bundle["ld"] = (load(rng), None)
        elif position == self.held_store:
            bundle["st"] = (store(rng), None)
        elif position == self.device_load:
            bundle["ld"] = (None, load(rng, attr=1, address=self.device_address, size=3))
        return bundle

    def maker(self, program, position):
        if self.earlier_program is not None and program is not self.earlier_program:
            return self.committed_bundle(program.rng, position)
        return super().maker(program, position)

    def script(self, env):
        yield from super().script(env)
        lead, trail = env.cores
        model = env.model
        l2 = env.l2
        yield from self.wait_rows(40)

        # New epoch: no store credit on link 0 until the device load has been held at a rollback
        self.earlier_program = env.program
        start = env.row + 1
        link = l2.store_links[0]
        link.held.append((start, 1 << 40))
        self.credit_hold = (link, len(link.held) - 1, start)
        env.core_reset(start, 20)
        l2.latency = (self.slow_latency, self.slow_latency)
        yield from self.wait_until(lambda: env.program is not self.earlier_program and lead.position > 8)
        l2.latency = (6, 14)
        self.epoch_start = env.epochs[-1]
        env.program.add_fault("trail", self.slow_fault, 1 << (PC0_BIT + 11))
        self.flushes += 1
        self.note("bundle %d fails while the load of bundle %d is at the L2" % (self.slow_fault, self.slow_load))
        yield from self.wait_until(lambda: trail.position > self.slow_fault)
        yield from self.wait_resume(env.row)

        # The device load's bundle commits, and its load waits behind the store of bundle 110
        yield from self.wait_until(lambda: any(entry[DQ_ATTR] & 1 and entry[DQ_COMMITTED] for entry in model.dq))
        yield from self.wait_trail_delivery()
        self.trail_fault(1 << (PC0_BIT + 12))
        self.flushes += 1
        yield from self.wait_resume(env.row)
        link, index, first = self.credit_hold
        link.held[index] = (first, env.row)
        self.note("store credits of link 0 return")
        released = env.row
        yield from self.wait_until(lambda: (self.device_load, 1) in trail.answered or env.row > released + 300)
        yield from self.wait_until(lambda: lead.position > 200)

    def core_observe(self, env, row, out):
        super().core_observe(env, row, out)
        if out["lead_rs_flush"]:
            self.rollback_rows.append(row)

    def finish(self, env):
        super().finish(env)
        lead, trail = env.cores
        resumes = [(row, position) for side, row, position in env.events["resume"]
                   if side == "lead" and row > self.epoch_start]
        if [position for _, position in resumes][:1] != [self.slow_resume]:
            raise ProtocolError("rollback: the rollback of bundle %d resumed at %s, not at bundle %d"
                                % (self.slow_fault, resumes[:1], self.slow_resume))
        for position, slot in ((self.slow_load, 0), (self.device_load, 1)):
            for core in (lead, trail):
                rows = core.answered.get((position, slot), [])
                if len(rows) != 1:
                    raise ProtocolError("rollback: the load of committed bundle %d reached the %s core %d times"
                                        % (position, core.side, len(rows)))
            self.notes.append("load of committed bundle %d at the %s pins in row %d and %d, %d cycles after the "
                              "flush before it" % (position, "lead_rd and trail_rd", lead.answered[(position, slot)][0],
                                                   trail.answered[(position, slot)][0],
                                                   lead.answered[(position, slot)][0]
                                                   - max(row for row in self.rollback_rows
                                                         if row < lead.answered[(position, slot)][0])))
        sent = env.l2.device_loads.get((self.device_load, 1))
        self.notes.append("device load of bundle %d at the L2 pins once, in row %s" % (self.device_load, sent))


# ----------------------------------------------------------------------------
# Restores beside a running pass whose entries each write one bank twice
# ----------------------------------------------------------------------------

class RestorePauses(RollbackCommitted):
    """Rollback run, then twelve restores beside a running pass whose entries each write one bank twice."""

    title = ("rollback after a close, in a closing interval and with slow loads outstanding, "
             "and for every load id a restore that ends with its return, "
             "then a restore beside two pending apply passes in one bank, "
             "then a slow load and a device load of committed bundles at a rollback, "
             "then restores beside a running apply pass whose every entry writes two registers of one bank and a "
             "queued pass of four entries, after pauses of 0 to 8 cycles and at the latest start of the running pass")
    cycles = 23680
    restore_limit = 72

    # The first case waits for the last interval of the committed bundles to close by idle and for its
    # pass of up to 48 entries to end
    restore_lead_in = 80

    # Each later case starts after a pause long enough for the tail of the case before to close by idle
    # and for its pass to end, so every case starts from an idle block
    restore_gap = 36
    restore_pause_range = tuple(range(9))

    # In the last cases the running pass waits behind a pass of all 96 registers, so it makes its
    # first read as late as the commit of the short interval allows. Each entry gives the pause
    # before the short interval and the cycles from that first read to ROLLBACK.
    restore_late_cases = ((3, 3), (2, 2), (1, 1))

    restore_tail = 8
    restore_device_address = 0x40_0000_8000

    def __init__(self):
        super().__init__()
        self.restore_cases = None
        self.restore_program = None
        self.restore_events = None
        self.restore_head = None
        self.restore_starts = {}
        self.restore_rollbacks = []

    def restore_plan(self, start):
        cases = []
        position = start
        for pause in self.restore_pause_range:
            cases.append(self.restore_layout(position, pause, None))
            position = cases[-1]["end"]
        for pause, lead in self.restore_late_cases:
            cases.append(self.restore_layout(position, pause, lead))
            position = cases[-1]["end"]
        return cases

    def restore_layout(self, first, pause, lead):
        running = first if lead is None else first + 48
        short = running + 48
        fault = short + 4
        return {"first": first, "running": running, "short": short, "fault": fault, "end": fault + self.restore_tail,
                "pause": pause, "lead": lead}

    def restore_bundle(self, program, position):
        cases = self.restore_cases
        case = next((case for case in cases if case["first"] <= position < case["end"]), None)
        if case is None:
            # The cores deliver nothing after the last case
            return {"gap": 1 << 30}
        rng = program.rng
        if position < case["running"]:
            step = position - case["first"]
            registers = (2 * step, 2 * step + 1)
        elif position < case["running"] + 24:
            step = position - case["running"]
            registers = (4 * step, 4 * step + 2)
        elif position < case["short"]:
            step = position - case["running"] - 24
            registers = (4 * step + 1, 4 * step + 3)
        elif position < case["fault"]:
            step = position - case["short"]
            registers = (8 * step, 8 * step + 2)
        else:
            registers = (rng.randrange(REGISTERS),)
        writes = [(register, rng.getrandbits(64)) for register in registers]
        bundle = {"wb": tuple(writes + [None] * (2 - len(writes)))}

        # Only the last bundle of the short interval carries a status, which the final beat returns.
        # The others carry none, which keeps the vectors small.
        if position != case["fault"] - 1:
            bundle["flags"] = 0
        if position == case["first"]:
            bundle["gap"] = self.restore_lead_in if case is cases[0] else self.restore_gap
        if position == case["short"]:
            bundle["gap"] = case["pause"]
        if position == case["fault"] - 1:
            # The device load closes the short interval at once
            address = self.restore_device_address + 0x40 * cases.index(case)
            bundle["ld"] = (load(rng, attr=1, address=address, size=3), None)
        if position == case["fault"]:
            program.add_fault("trail", position, 1 << (PC0_BIT + 23))
        return bundle

    def maker(self, program, position):
        if program is self.restore_program and position >= self.restore_cases[0]["first"]:
            return self.restore_bundle(program, position)
        return super().maker(program, position)

    def script(self, env):
        yield from super().script(env)
        trail = env.cores[1]
        program = env.program
        start = len(program.bundles) + 1
        self.restore_cases = self.restore_plan(start)
        self.restore_program = program
        self.restore_events = (len(env.events["restore"]), len(env.events["resume"]))
        self.flushes += len(self.restore_cases)
        env.junk_rate = 0
        self.note("restores beside one-bank passes planned from bundle %d" % start)
        yield from self.wait_until(lambda: len(self.restore_rollbacks) == len(self.restore_cases))
        yield from self.wait_resume(env.row)
        yield from self.wait_until(lambda: not trail.stalls[-1])

    @staticmethod
    def busy(model):
        found = []
        if model.state != RUN:
            found.append("state %d" % model.state)
        if model.passes:
            found.append("%d apply passes" % len(model.passes))
        if model.closing is not None or model.open_count:
            found.append("an interval")
        if model.skid or model.dq:
            found.append("bundles or loads waiting")
        if model.outstanding or model.stale:
            found.append("load ids")
        if model.st_credit != [LINK_CREDITS] * 2 or model.ld_credit != [LINK_CREDITS] * 2:
            found.append("credits %s %s" % (model.st_credit, model.ld_credit))
        return found

    def core_observe(self, env, row, out):
        super().core_observe(env, row, out)
        if self.restore_cases is None:
            return
        model = env.model
        lead = env.cores[0]
        passes = model.passes
        if passes and (self.restore_head is None or passes[0] is not self.restore_head[1]):
            self.restore_head = (row, passes[0])
        for index, case in enumerate(self.restore_cases):
            if index not in self.restore_starts and lead.delivered_row.get((case["first"], 1)) == row:
                self.restore_starts[index] = (row, self.busy(model))
        if model.state == ROLLBACK:
            running, queued = (passes + [None, None])[:2]
            self.restore_rollbacks.append({
                "row": row,
                "first_read": None if running is None else self.restore_head[0],
                "running": None if running is None else (running[0], running[1], running[3]),
                "queued": None if queued is None else (queued[0], queued[1], queued[3]),
            })

    def finish(self, env):
        super().finish(env)
        cases = self.restore_cases
        first_restore, first_resume = self.restore_events
        restores = env.events["restore"][first_restore:]
        resumes = [(row, position) for side, row, position in env.events["resume"][first_resume:]
                   if side == "trail"]
        count = len(cases)
        if len(self.restore_rollbacks) != count or len(restores) != count or len(resumes) != count:
            raise ProtocolError("rollback: %d rollbacks, %d restores and %d resumes for %d restore cases"
                                % (len(self.restore_rollbacks), len(restores), len(resumes), count))

        # Every bundle of the epoch has a writeback, so the log entry of a bundle is numbered by its position
        short_mask = sum(1 << (8 * step + offset) for step in range(4) for offset in (0, 2))
        for index, case in enumerate(cases):
            if case["lead"] is None:
                label = "pause %d" % case["pause"]
            else:
                label = "late start, pause %d" % case["pause"]
            _, busy = self.restore_starts.get(index, (None, ["no first bundle"]))
            rollback = self.restore_rollbacks[index]
            running = rollback["running"]
            queued = rollback["queued"]
            lead = None if running is None else rollback["row"] - rollback["first_read"]
            self.notes.append("%-20s ROLLBACK in cycle %5d, running pass of entries %s with %s registers pending "
                              "and its first read %s cycles before, queued pass of entries %s with %s, "
                              "restore %d cycles"
                              % (label, rollback["row"], running and "%d to %d" % (running[0], running[1] - 1),
                                 running and bin(running[2]).count("1"), lead,
                                 queued and "%d to %d" % (queued[0], queued[1] - 1),
                                 queued and bin(queued[2]).count("1"), restores[index]))
            if busy:
                raise ProtocolError("rollback: the restore case at %s started with %s" % (label, ", ".join(busy)))
            if index + 1 < count and self.restore_starts.get(index + 1, (0,))[0] <= resumes[index][0]:
                raise ProtocolError("rollback: the restore case at %s did not resume before the next one" % label)
            if resumes[index][1] != case["fault"]:
                raise ProtocolError("rollback: the restore case at %s resumed at bundle %d, not %d"
                                    % (label, resumes[index][1], case["fault"]))
            if running is None or running[:2] != (case["running"], case["short"]) or not running[2] \
                    or queued != (case["short"], case["fault"], short_mask):
                raise ProtocolError("rollback: the restore case at %s did not have the pass of bundles %d to %d "
                                    "running and that of bundles %d to %d queued at ROLLBACK (%s)"
                                    % (label, case["running"], case["short"] - 1, case["short"], case["fault"] - 1,
                                       rollback))
            if case["lead"] is not None and (lead != case["lead"] or running[2] != ALL_REGISTERS):
                raise ProtocolError("rollback: the restore case at %s made the first read of its running pass %d "
                                    "cycles before ROLLBACK with %d registers pending, planned %d cycles and 96"
                                    % (label, lead, bin(running[2]).count("1"), case["lead"]))

        over = [figure for figure in restores if figure > self.restore_limit]
        if over:
            raise ProtocolError("rollback: %d of %d restores beside one-bank passes take more than %d cycles, "
                                "the longest %d" % (len(over), count, self.restore_limit, max(over)))


# ----------------------------------------------------------------------------
# Store credits withheld over both full lanes
# ----------------------------------------------------------------------------

class CreditWithheld(Credit):
    """Credit run, then store credits withheld over 256 single-store bundles and 100 store-less ones."""

    title = ("the log, each lane and load link and the deferred-load queue run out while the core skids, "
             "then store credits withheld over both full lanes")
    cycles = 2580
    store_base = 0x30_0000_0000
    device_base = 0x40_0000_8000
    storeless_bundles = 100

    def __init__(self):
        super().__init__()
        self.withheld = 0
        self.storeless = 0
        self.holds = []
        self.deepest_order = 0
        self.pushed = {}
        self.oldest_load = 0
        self.farthest_order = 0
        self.oldest_store = 0
        self.withheld_start = None

    def withheld_store(self, index):
        return self.store_base + 0x40 * index

    def maker(self, program, position):
        rng = program.rng
        if self.phase == "withheld":
            index = self.withheld
            self.withheld += 1
            stores = [None, None]
            stores[index % 2] = store(rng, address=self.withheld_store(index))
            loads = (None, None)
            if index in (100, 240):
                loads = (load(rng, address=self.withheld_store(index - 90), size=3), None)
            elif index == 200:
                loads = (None, load(rng, attr=1, address=self.device_base, size=3))
            return {"wb": (writeback(rng), None), "st": tuple(stores), "ld": loads}
        if self.phase == "settle":
            return {"wb": (writeback(rng), None)}
        if self.phase == "storeless":
            index = self.storeless
            self.storeless += 1
            loads = (None, None)
            if index == 5:
                loads = (None, load(rng, address=self.withheld_store(250) + 8, size=2))
            elif index % 8 == 3:
                loads = (load(rng, address=self.load_address(rng) | 1 << 15), None)
            return {"wb": (writeback(rng), writeback(rng)), "st": (None, None), "ld": loads}
        if self.phase == "drain":
            bundle = super().maker(program, position)
            bundle["gap"] = 260 if self.storeless else 0
            self.storeless = 0
            return bundle
        return super().maker(program, position)

    def hold_stores(self, row):
        for link in self.env.l2.store_links:
            link.held.append((row, 1 << 40))
            self.holds.append((link, len(link.held) - 1, row))

    def release_stores(self, row):
        for link, index, start in self.holds:
            link.held[index] = (start, row)
        self.holds = []

    def script(self, env):
        yield from super().script(env)
        model = env.model

        # Both lanes fill while no store credit returns
        self.phase = "settle"
        yield from self.wait_until(lambda: not model.order_fifo)
        self.phase = "withheld"
        self.note("phase withheld")
        self.hold_stores(env.row)
        yield from self.wait_until(lambda: len(model.order_fifo) == 256)
        self.note("order FIFO holds 256 bundles")
        yield from self.wait_rows(20)

        # Sixteen releases make room, then store-less bundles pop far past the held stores
        self.release_stores(env.row)
        released = model.order_head
        yield from self.wait_until(lambda: model.order_head >= released + 16)
        self.hold_stores(env.row)
        self.phase = "storeless"
        self.note("phase storeless")
        yield from self.wait_until(lambda: self.storeless >= self.storeless_bundles)

        # Everything drains in program order, the deferred loads among the stores
        self.phase = "drain"
        yield from self.wait_rows(20)
        self.release_stores(env.row)
        self.note("phase drain")
        yield from self.wait_until(lambda: not model.order_fifo and not model.dq)
        self.note("order FIFO and deferred-load queue empty")

    def core_observe(self, env, row, out):
        super().core_observe(env, row, out)
        model = env.model
        self.deepest_order = max(self.deepest_order, len(model.order_fifo))
        if self.phase not in ("settle", "withheld", "storeless", "drain"):
            return
        pops = model.figures["pops"]
        present = {}
        for entry in model.dq:
            key = id(entry)
            if key not in self.pushed:
                self.pushed[key] = (pops, entry[0] - model.order_head)
                self.farthest_order = max(self.farthest_order, entry[0] - model.order_head)
            present[key] = self.pushed[key]
            self.oldest_load = max(self.oldest_load, pops - self.pushed[key][0])
        self.pushed = present
        # Every bundle of the withheld phase holds one store, so the order-FIFO head
        # gives the pop count of the oldest held store
        if self.phase == "withheld" and self.withheld_start is None:
            self.withheld_start = (pops, model.order_head)
        if self.withheld_start is not None and model.order_fifo and self.phase != "drain":
            first_pops, first_head = self.withheld_start
            self.oldest_store = max(self.oldest_store, pops - first_pops - (model.order_head - first_head))

    def finish(self, env):
        super().finish(env)
        self.notes.append("withheld store credits: order FIFO held %d bundles, a deferred load waited with %d "
                          "older bundles with stores ahead and while %d bundles popped after it, a held store "
                          "lay %d bundles back" % (self.deepest_order, self.farthest_order, self.oldest_load,
                                                   self.oldest_store))
        if self.deepest_order != 256:
            raise ProtocolError("credit: the order FIFO never held 256 bundles")
        if self.farthest_order <= 128 or self.oldest_load <= 128 or self.oldest_store <= 128:
            raise ProtocolError("credit: no deferred load or held store lay more than 128 back")


# ----------------------------------------------------------------------------
# Device stores
# ----------------------------------------------------------------------------

class Device(Scenario):
    name = "device"
    title = ("device stores after idle, mid-traffic, back to back, behind a running apply and as a queued pass, "
             "then a rollback while a device store waits behind a closing record")
    cycles = 900
    flushes = 2

    # Each segment follows an idle gap, which closes the open interval in both revisions, so every
    # segment opens a new interval at the same bundle. The last gap waits for the long passes.
    gaps = {20: 40, 40: 40, 80: 40, 100: 40, 176: 80, 250: 40}

    # (case, bundle, lane) of every device store measured
    cases = (
        ("after idle", 20, 0),
        ("mid-traffic", 60, 1),
        ("first of two", 80, 0),
        ("second of two", 81, 1),
        ("behind apply", 155, 0),
        ("queued pass", 227, 0),
    )
    failing = 228

    # Held request at a rollback. Bundles 250 to 297 write all 96 registers, so the record of
    # 298 to 305 (closed by the device store of 305) waits for their pass. The device store of
    # 309 then sets DEVICE_CLOSE, which holds until 311 fails and ROLLBACK clears it. The replay
    # starts at 298 with its own store, which stays held until 305 closes the interval again.
    held_zone = 250
    held_devices = {305: 0, 309: 1}
    held_failing = 311
    held_first = 298

    # Bounds of the ECO revision, from the trailing bundle at the pins to the store at the L2 pins
    bounds = {"after idle": 7, "mid-traffic": 27, "first of two": 7, "second of two": 10,
              "behind apply": 52, "queued pass": 7}

    def __init__(self):
        super().__init__()
        self.held_rollback = None

    def maker(self, program, position):
        rng = program.rng
        bundle = {"wb": (writeback(rng), writeback(rng)), "st": (store(rng), None)}
        if 100 <= position < 148 or 176 <= position < 224:
            # 48 bundles without stores write all 96 registers once, so their pass reads 48 entries
            first = 100 if position < 148 else 176
            register = 2 * (position - first)
            bundle = {"wb": ((register, rng.getrandbits(64)), (register + 1, rng.getrandbits(64)))}
        elif 148 <= position < 155:
            bundle = {"wb": (writeback(rng), writeback(rng))}
        elif 224 <= position < 228:
            # Eight writes to even registers keep the queued pass busy after the long one ends
            register = 4 * (position - 224)
            bundle = {"wb": ((register, rng.getrandbits(64)), (register + 2, rng.getrandbits(64)))}
        elif self.held_zone <= position < self.held_zone + 48:
            register = 2 * (position - self.held_zone)
            bundle = {"wb": ((register, rng.getrandbits(64)), (register + 1, rng.getrandbits(64)))}
        for case, device, lane in self.cases:
            if position == device:
                stores = list(bundle.get("st", (None, None)))
                stores[lane] = store(rng, attr=1 | rng.randrange(2) << 1, address=0x40_0000_2000 + 0x40 * position)
                bundle["st"] = tuple(stores)
        if position in self.held_devices:
            stores = list(bundle["st"])
            stores[self.held_devices[position]] = store(rng, attr=1, address=0x40_0000_2000 + 0x40 * position)
            bundle["st"] = tuple(stores)
        if position in self.gaps:
            bundle["gap"] = self.gaps[position]
        return bundle

    def script(self, env):
        trail = env.cores[1]
        yield from self.wait_until(lambda: trail.position == self.failing)
        self.trail_fault(1 << (PC0_BIT + 21))
        yield from self.wait_resume(env.row)
        self.note("resumed at bundle %d" % env.events["resume"][-1][2])

        yield from self.wait_until(lambda: trail.position == self.held_failing)
        self.trail_fault(1 << (PC0_BIT + 33))
        yield from self.wait_resume(env.row)
        self.note("resumed at bundle %d" % env.events["resume"][-1][2])

    def core_observe(self, env, row, out):
        model = env.model
        if model.state == ROLLBACK and self.held_rollback is None and env.cores[1].position > self.held_failing:
            self.held_rollback = (row, model.device_close, model.closing is not None)

    def finish(self, env):
        super().finish(env)
        trail = env.cores[1]
        if self.held_rollback is None:
            raise ProtocolError("device: bundle %d never rolled back" % self.held_failing)
        row, flag, closing = self.held_rollback
        resume = env.events["resume"][-1][2]
        compared = trail.delivered_row.get((self.held_first, trail.occurrence.get(self.held_first, 0)))
        arrived = env.l2.store_rows.get((self.held_first, 0))
        if compared is None or arrived is None:
            raise ProtocolError("device: the store of bundle %d never reached L2" % self.held_first)
        self.notes.append("rollback in cycle %d with DEVICE_CLOSE %d and a closing record %s, resumed at bundle %d, "
                          "its store at the L2 pins %d cycles after its trailing bundle"
                          % (row, flag, "waiting" if closing else "absent", resume, arrived - compared))
        if env.model.eco and not (flag and closing and resume == self.held_first):
            raise ProtocolError("device: no held device-store request at the rollback of bundle %d"
                                % self.held_failing)
        for case, position, lane in self.cases:
            occurrence = trail.occurrence.get(position, 0)
            compared = trail.delivered_row.get((position, occurrence))
            arrived = env.l2.store_rows.get((position, lane))
            if compared is None or arrived is None:
                raise ProtocolError("device: the device store of bundle %d never reached L2" % position)
            cycles = arrived - compared
            self.notes.append("device store %-13s bundle %3d lane %d: trailing bundle at the pins in cycle %d, "
                              "store at the L2 pins %d cycles later" % (case, position, lane, compared, cycles))
            if env.model.eco and cycles > self.bounds[case]:
                raise ProtocolError("device: the %s device store took %d cycles, bound %d"
                                    % (case, cycles, self.bounds[case]))


SCENARIOS = (Workload, Interval16, Latency, RestorePauses, SelfTest, Ecc, Reset, Hold, Order, CreditWithheld,
             HeldLoadIds, Filter)
ECO_SCENARIOS = (Device,)
