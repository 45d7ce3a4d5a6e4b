# ----------------------------------------------------------------------------
# lcu_env.py : cores, L2, ring master and resets around the model
# ----------------------------------------------------------------------------

import bisect
import heapq
import random

from model.lcu_layout import FIELDS, FIELD_INDEX, SUBFIELDS, pack_bundle

CORE_PERIOD_PS = 1176
RING_PERIOD_PS = 5000
RING_OFFSET_PS = 2500

REGISTERS = 96
EMPTY_SLOT = 127
PC_SLOT = 96
STATUS_SLOT = 97
SKID_BUNDLES = 3
COUNT_SHIFT = 32
STATUS_MASK = 0xFFFFFFFF
LINK_CREDITS = 16

SIDES = ("lead", "trail")


class ProtocolError(Exception):
    pass


def parity16(value):
    return bin(value & 0xFFFF).count("1") & 1


def initial_byte(address):
    return (((address ^ (address >> 13)) * 0x2545F491) >> 11) & 0xFF


def subfield_mask(field, sub):
    lsb = FIELDS[FIELD_INDEX[field]][1]
    offset, width = SUBFIELDS[field][sub]
    return ((1 << width) - 1) << (lsb + offset)


# Payload bits of the fields with an enable
PAYLOAD_MASKS = {}
for _name in ("wb0", "wb1", "st0", "st1", "ld0", "ld1"):
    PAYLOAD_MASKS[_name] = sum(subfield_mask(_name, sub) for sub in SUBFIELDS[_name] if sub != "en")
LOAD_ID_MASKS = (subfield_mask("ld0", "id"), subfield_mask("ld1", "id"))
LOAD_ID_MASK = LOAD_ID_MASKS[0] | LOAD_ID_MASKS[1]


# ----------------------------------------------------------------------------
# Program of the core pair
# ----------------------------------------------------------------------------

class Bundle:
    __slots__ = ("position", "value", "pc0", "pc1", "wb", "st", "ld", "flags", "gap")


class ReferenceMemory:
    """Memory as each program position sees it, from the stores in program order."""

    def __init__(self, base):
        self.base = base
        self.history = {}

    def record_store(self, position, address, data, byte_enable):
        line = address & ~7
        for byte in range(8):
            if byte_enable >> byte & 1:
                self.history.setdefault(line + byte, []).append((position, (data >> (8 * byte)) & 0xFF))

    def byte_at(self, address, position):
        for written_at, value in reversed(self.history.get(address, ())):
            if written_at < position:
                return value
        return self.base.get(address, initial_byte(address))

    def block_at(self, address, position):
        block = address & ~31
        return sum(self.byte_at(block + byte, position) << (8 * byte) for byte in range(32))


class Program:
    """Retire stream of one reset epoch, extended on demand by a scenario's maker."""

    def __init__(self, rng, maker, memory_base):
        self.rng = rng
        self.maker = maker
        self.memory = ReferenceMemory(memory_base)
        self.bundles = []
        self.pc_position = {0: 0}
        self.next_pc = 0
        self.next_load_id = 0
        self.stores = []
        self.store_positions = []
        self.faults = {}
        self.busy_ids = None

    def bundle(self, position):
        while len(self.bundles) <= position:
            self._extend()
        return self.bundles[position]

    def _fresh_pc(self):
        while True:
            pc = self.rng.getrandbits(62) << 2
            if pc not in self.pc_position:
                return pc

    def _extend(self):
        position = len(self.bundles)
        spec = self.maker(self, position)
        bundle = Bundle()
        bundle.position = position
        bundle.pc0 = self.next_pc
        bundle.pc1 = self._fresh_pc()
        self.pc_position[bundle.pc1] = position + 1
        self.next_pc = bundle.pc1
        bundle.flags = spec.get("flags", self.rng.getrandbits(32))
        bundle.gap = spec.get("gap", 0)
        parts = {"pc0": bundle.pc0, "pc1": bundle.pc1, "flags": bundle.flags}

        bundle.wb = list(spec.get("wb", (None, None)))
        for slot, item in enumerate(bundle.wb):
            if item is not None:
                index, data = item
                parts.update({"wb%d_en" % slot: 1, "wb%d_idx" % slot: index, "wb%d_data" % slot: data})

        bundle.st = list(spec.get("st", (None, None)))
        for slot, item in enumerate(bundle.st):
            if item is not None:
                attr, byte_enable, address, data = item
                parts.update({"st%d_en" % slot: 1, "st%d_attr" % slot: attr, "st%d_be" % slot: byte_enable,
                              "st%d_addr" % slot: address, "st%d_data" % slot: data})
                self.stores.append((position, slot, address, data, byte_enable, attr))
                self.store_positions.append(position)
                self.memory.record_store(position, address, data, byte_enable)

        loads = []
        for slot, item in enumerate(spec.get("ld", (None, None))):
            if item is None:
                loads.append(None)
                continue
            attr, size, address = item[:3]
            ident = self._free_load_id() if len(item) == 3 else item[3]
            loads.append((attr, size, address, ident))
            parts.update({"ld%d_en" % slot: 1, "ld%d_attr" % slot: attr, "ld%d_size" % slot: size,
                          "ld%d_id" % slot: ident, "ld%d_addr" % slot: address})
        bundle.ld = loads
        bundle.value = pack_bundle(**parts)
        self.bundles.append(bundle)

    def _free_load_id(self):
        # A core never reuses the id of a load it still waits for
        busy = self.busy_ids() if self.busy_ids else ()
        for _ in range(256):
            ident = self.next_load_id
            self.next_load_id = (ident + 1) & 0xFF
            if ident not in busy:
                return ident
        raise ProtocolError("every load id is outstanding")

    def registers_at(self, position):
        registers = [0] * REGISTERS
        for bundle in self.bundles[:position]:
            for item in bundle.wb:
                if item is not None and item[0] < REGISTERS:
                    registers[item[0]] = item[1]
        return registers

    def status_at(self, position):
        return self.bundles[position - 1].flags if position > 0 else 0

    def add_fault(self, side, position, mask, occurrence=1):
        # The cores take returns by the leading core's ids, so a trailing copy with another id would
        # wait for a return that never comes
        if mask & LOAD_ID_MASK and side != "lead":
            raise ValueError("only the leading core's load ids may be faulted")
        self.faults[(side, position, occurrence)] = mask

    def id_fault(self, position, occurrence, slot):
        return bool(self.faults.get(("lead", position, occurrence), 0) & LOAD_ID_MASKS[slot])

    def faulted(self, position, occurrence):
        return any((side, position, occurrence) in self.faults for side in SIDES)


# ----------------------------------------------------------------------------
# Core model
# ----------------------------------------------------------------------------

class LoadRecord:
    __slots__ = ("ident", "position", "slot", "address", "size", "attr", "checked", "kept", "sent_row")

    def __init__(self, ident, position, slot, address, size, attr, checked):
        self.ident = ident
        self.position = position
        self.slot = slot
        self.address = address
        self.size = size
        self.attr = attr
        self.checked = checked
        self.kept = False
        self.sent_row = None


class Core:
    """One core of the pair: delivers its program, skids three bundles, takes flush and restore."""

    def __init__(self, env, side, delay):
        self.env = env
        self.side = side
        self.delay = delay
        self.skid = SKID_BUNDLES
        self.stalls = []
        self.last_value = 0
        self.delivered_row = {}
        self.reset()

    def reset(self):
        self.alarmed = False
        self.mode = "reset"
        self.position = 0
        self.wait = 0
        self.occurrence = {}
        self.outstanding = {}
        self.doubled = {}
        self.cancelled = {}
        self.beats = {}
        self.answered = {}

    def start(self):
        self.mode = "run"
        self.position = 0
        self.wait = self.env.program.bundle(0).gap

    def _stall_at(self, row):
        return self.stalls[row] if 0 <= row < len(self.stalls) else 1

    def next_delivery(self, row):
        if self.mode != "run" or self.wait > 0 or self._stall_at(row - self.skid):
            return None
        return self.position

    def drive(self, row):
        env = self.env
        if env.rst_n_at(row - self.delay) == 0:
            if self.mode != "reset":
                self.reset()
            return 0, self.last_value
        if self.mode == "reset":
            self.start()
        if self.mode != "run" or row - self.delay in env.core_pauses:
            return 0, self.last_value
        if self.wait > 0:
            self.wait -= 1
            return 0, self.last_value
        if self._stall_at(row - self.skid):
            return 0, self.last_value

        program = env.program
        position = self.position
        bundle = program.bundle(position)
        occurrence = self.occurrence.get(position, 0) + 1
        self.occurrence[position] = occurrence
        value = bundle.value ^ program.faults.get((self.side, position, occurrence), 0)
        value |= env.junk(value)
        checked = not program.faulted(position, occurrence)
        for slot in (0, 1):
            lsb = FIELDS[FIELD_INDEX["ld%d" % slot]][1]
            field = value >> lsb
            if not field & 1:
                continue
            attr = field >> 1 & 3
            size = field >> 3 & 3
            ident = field >> 5 & 0xFF
            address = field >> 13 & ((1 << 40) - 1)
            record = LoadRecord(ident, position, slot, address, size, attr, checked)
            if ident not in self.outstanding:
                self.outstanding[ident] = record
            elif program.id_fault(position, occurrence, slot):
                env.double_id(ident)
                self.doubled.setdefault(ident, []).append(record)
            else:
                raise ProtocolError("%s core: load id %#x reused while outstanding (row %d)"
                                    % (self.side, ident, row))
            if self.side == "lead":
                env.issued[ident] = (position, occurrence)
        self.delivered_row[(position, occurrence)] = row
        self.position = position + 1
        self.wait = program.bundle(self.position).gap
        self.last_value = value
        return 1, value

    def observe(self, row, out):
        side = self.side
        self.stalls.append(out[side + "_stall"])
        if self.mode == "reset":
            return
        if out["alarm_p"]:
            self.alarmed = True

        if out[side + "_rd_valid"]:
            ident = out[side + "_rd_id"]
            record = self.outstanding.pop(ident, None)
            if self.doubled.get(ident):
                self.outstanding[ident] = self.doubled[ident].pop(0)
            if record is not None:
                self.answered.setdefault((record.position, record.slot), []).append(row)
                if record.checked:
                    expected = self.env.program.memory.block_at(record.address, record.position)
                    if out[side + "_rd_data"] != expected:
                        raise ProtocolError("%s core row %d: load id %#x of bundle %d read %#x, "
                                            "the newest store in program order gives %#x"
                                            % (side, row, ident, record.position, out[side + "_rd_data"],
                                               expected))
            elif ident in self.cancelled:
                del self.cancelled[ident]
            elif ident in self.env.doubled_ids:
                # the second return of an id that a faulty leading core gave twice
                pass
            elif ident in self.env.issued and self.env.issued[ident] not in self.delivered_row:
                # a load of a leading bundle whose own copy this core never delivered before a flush
                pass
            else:
                raise ProtocolError("%s core row %d: read return for id %#x, which is not outstanding"
                                    % (side, row, ident))

        # Every return at the L2 pins reaches each core that waits for it
        returned = self.env.l2.returned_at.get(row - 2 - self.delay)
        if returned in self.outstanding and returned not in self.env.doubled_ids:
            record = self.outstanding[returned]
            raise ProtocolError("%s core row %d: the return of id %#x (bundle %d) at the L2 pins in row %d "
                                "never reached the core" % (side, row, returned, record.position,
                                                            row - 2 - self.delay))

        if out[side + "_rs_flush"]:
            self.mode = "flushed"
            self.beats = {}

        if out[side + "_rs_valid"]:
            if self.mode != "flushed":
                raise ProtocolError("%s core row %d: restore beat without a flush" % (side, row))
            self._take_beat(row, out)

        # Once the stall pin is low after a restore, no return of a given-up load can follow
        elif self.cancelled and self.mode == "run" and not out[side + "_stall"]:
            self.cancelled = {}

    def _take_beat(self, row, out):
        side = self.side
        slots = ((out[side + "_rs_idx0"], out[side + "_rs_data0"]),
                 (out[side + "_rs_idx1"], out[side + "_rs_data1"]))
        if out[side + "_rs_last"]:
            if slots[0][0] != PC_SLOT or slots[1][0] != STATUS_SLOT:
                raise ProtocolError("%s core row %d: last beat carries slots %d and %d"
                                    % (side, row, slots[0][0], slots[1][0]))
            # After an alarm the pair waits for a reset and takes nothing from the restore
            if not self.alarmed:
                self._resume(row, slots[0][1], slots[1][1])
            return
        for parity, (index, data) in enumerate(slots):
            if index == EMPTY_SLOT:
                if data:
                    raise ProtocolError("%s core row %d: empty restore slot with data" % (side, row))
                continue
            if index >= REGISTERS or index % 2 != parity or index in self.beats:
                raise ProtocolError("%s core row %d: restore slot %d carries register %d"
                                    % (side, row, parity, index))
            self.beats[index] = data

    def _resume(self, row, pc, word):
        side = self.side
        program = self.env.program
        count = word >> COUNT_SHIFT
        status = word & STATUS_MASK
        position = program.pc_position.get(pc)
        if position is None or position > len(program.bundles):
            raise ProtocolError("%s core row %d: resume PC %#x is not in the program" % (side, row, pc))
        if count != position:
            raise ProtocolError("%s core row %d: resume count %d, but the resume PC %#x follows bundle %d"
                                % (side, row, count, pc, position - 1))
        expected = program.registers_at(position)
        for index in range(REGISTERS):
            if index not in self.beats:
                raise ProtocolError("%s core row %d: register %d not restored" % (side, row, index))
            if self.beats[index] != expected[index]:
                raise ProtocolError("%s core row %d: register %d restored as %#x, committed value %#x "
                                    "(resume at bundle %d)" % (side, row, index, self.beats[index],
                                                               expected[index], position))
        if status != program.status_at(position):
            raise ProtocolError("%s core row %d: resume status %#x, expected %#x"
                                % (side, row, status, program.status_at(position)))
        # Bundles are numbered by program position, so the resume count names the first one replayed. Loads
        # of the bundles before it stay outstanding until their data arrives, the others are given up.
        for ident, record in list(self.outstanding.items()):
            if record.position >= count:
                self.cancelled[ident] = self.outstanding.pop(ident)
            else:
                record.kept = True
        self.env.note_restore(side, row, position)
        self.mode = "run"
        self.position = position
        self.wait = program.bundle(position).gap
        self.beats = {}

    def records(self, ident):
        found = [self.outstanding.get(ident), self.cancelled.get(ident)] + self.doubled.get(ident, [])
        return [record for record in found if record is not None]

    def check_kept(self, l2):
        for record in self.outstanding.values():
            if record.kept:
                returned = l2.return_rows.get(record.ident)
                raise ProtocolError("%s core: the load of committed bundle %d (id %#x, link %d) never reached it; "
                                    "at the L2 pins %s, returned %s"
                                    % (self.side, record.position, record.ident, record.slot,
                                       "never" if record.sent_row is None else "in row %d" % record.sent_row,
                                       "never" if returned is None else "in row %d" % returned))


# ----------------------------------------------------------------------------
# L2 model
# ----------------------------------------------------------------------------

class Link:
    def __init__(self, name, delay):
        self.name = name
        self.delay = delay
        self.available = 0
        self.pending = []
        self.held = []

    def reset(self):
        self.available = 0
        self.pending = []

    def is_held(self, row):
        return any(start <= row < end for start, end in self.held)

    def pulse(self, row):
        if self.pending and self.pending[0] <= row and not self.is_held(row):
            heapq.heappop(self.pending)
            self.available += 1
            return 1
        return 0

    def take(self, row, release=True):
        if self.available <= 0:
            raise ProtocolError("L2 row %d: request on %s beyond the credits granted" % (row, self.name))
        self.available -= 1
        if release:
            self.release(row)

    def release(self, row):
        heapq.heappush(self.pending, row + self.delay)


class L2:
    """Memory behind the store and load links, with credits, read latency and ordering checks."""

    def __init__(self, env, store_delay=3, load_delay=3, latency=(6, 14)):
        self.env = env
        self.memory = {}
        self.store_links = [Link("store link %d" % k, store_delay) for k in (0, 1)]
        self.load_links = [Link("load link %d" % k, load_delay) for k in (0, 1)]
        self.latency = latency
        self.latency_of = {}
        self.returns = []
        self.return_order = 0
        self.in_reset = True
        self.store_pointer = 0
        self.corrupt_stores = set()
        self.store_rows = {}
        self.device_loads = {}
        self.device_spacing = []
        self.return_rows = {}
        self.returned_at = {}
        self.last_data = 0

    def read_block(self, address):
        block = address & ~31
        return sum(self.memory.get(block + byte, initial_byte(block + byte)) << (8 * byte)
                   for byte in range(32))

    def hold_credits(self, kind, link, start, end):
        links = self.store_links if kind == "store" else self.load_links
        links[link].held.append((start, end))

    def drive(self, row):
        if self.in_reset:
            return 0, 0, None
        store_credits = self.store_links[0].pulse(row) | self.store_links[1].pulse(row) << 1
        load_credits = self.load_links[0].pulse(row) | self.load_links[1].pulse(row) << 1
        read = None
        if self.returns and self.returns[0][0] <= row:
            # A load holds its credit until its data leaves on the single return port
            _, _, ident, data, link = heapq.heappop(self.returns)
            self.load_links[link].release(row)
            self.return_rows[ident] = row
            self.returned_at[row] = ident
            read = (ident, data)
        return store_credits, load_credits, read

    def observe(self, row, out, rst_n):
        env = self.env
        if not rst_n:
            self.in_reset = True
            for link in self.store_links + self.load_links:
                link.reset()
            self.returns = []
            return
        if self.in_reset:
            self.in_reset = False
            self.store_pointer = 0
            self.device_loads = {}
            for link in self.store_links + self.load_links:
                link.pending = [row + 2 + credit for credit in range(LINK_CREDITS)]

        blocks = set()
        stores_before = self.store_pointer
        for k in (0, 1):
            prefix = "l2_st%d_" % k
            if not out[prefix + "valid"]:
                continue
            self.store_links[k].take(row)
            address = out[prefix + "addr"]
            data = out[prefix + "data"]
            byte_enable = out[prefix + "be"]
            attr = out[prefix + "attr"]
            self._check_store(row, k, address, data, byte_enable, attr)
            line = address & ~7
            for byte in range(8):
                if byte_enable >> byte & 1:
                    self.memory[line + byte] = (data >> (8 * byte)) & 0xFF
            blocks.add(address & ~31)

        for k in (0, 1):
            prefix = "l2_ld%d_" % k
            if not out[prefix + "valid"]:
                continue
            self.load_links[k].take(row, release=False)
            address = out[prefix + "addr"]
            ident = out[prefix + "id"]
            if address & ~31 in blocks:
                raise ProtocolError("L2 row %d: load and store to block %#x in one cycle" % (row, address & ~31))
            self._check_load(row, k, ident, address, out[prefix + "size"], out[prefix + "attr"], stores_before)
            low, high = self.latency_of.get(ident, self.latency)
            due = row + env.rng.randint(low, high)
            heapq.heappush(self.returns, (due, self.return_order, ident, self.read_block(address), k))
            self.return_order += 1

    def _check_store(self, row, link, address, data, byte_enable, attr):
        program = self.env.program
        if self.store_pointer >= len(program.stores):
            raise ProtocolError("L2 row %d: store on link %d beyond the program's stores" % (row, link))
        position, slot, want_address, want_data, want_be, want_attr = program.stores[self.store_pointer]
        self.store_pointer += 1
        self.store_rows[(position, slot)] = row
        if slot != link:
            raise ProtocolError("L2 row %d: store of bundle %d lane %d arrived on link %d"
                                % (row, position, slot, link))
        if (position, slot) in self.corrupt_stores:
            return
        if (address, data, byte_enable, attr) != (want_address, want_data, want_be, want_attr):
            raise ProtocolError("L2 row %d: store on link %d is not the next in program order "
                                "(bundle %d lane %d expected)" % (row, link, position, slot))

    def _check_load(self, row, link, ident, address, size, attr, stores_before):
        lead = self.env.cores[0]
        # A load decided before the flush may still leave in the rollback cycle
        matching = [record for record in lead.records(ident)
                    if (record.address, record.size, record.attr, record.slot) == (address, size, attr, link)]
        if not matching:
            raise ProtocolError("L2 row %d: load id %#x on link %d was not issued by the leading core"
                                % (row, ident, link))
        record = matching[0]
        record.sent_row = row
        if attr & 1:
            self._check_device_load(row, record, stores_before)

    def _check_device_load(self, row, record, stores_before):
        program = self.env.program
        lead = self.env.cores[0]
        position = record.position
        occurrence = lead.occurrence.get(position, 0)
        compared = self.env.cores[1].delivered_row.get((position, occurrence))
        if compared is None or row <= compared + 3:
            raise ProtocolError("L2 row %d: device load of bundle %d left before its bundle compared"
                                % (row, position))

        # A device read reaches the L2 once, whatever rollbacks come between
        key = (position, record.slot)
        if key in self.device_loads:
            raise ProtocolError("L2 row %d: device load of bundle %d link %d reached the L2 a second time "
                                "(first in row %d)" % (row, position, record.slot, self.device_loads[key]))
        self.device_loads[key] = row

        # Every older store is at the pins in an earlier cycle, whatever its line, and no younger one
        older = bisect.bisect_left(program.store_positions, position)
        if stores_before < older:
            store_position, slot = program.stores[stores_before][:2]
            arrived = self.store_rows.get((store_position, slot))
            raise ProtocolError("L2 row %d: device load of bundle %d link %d at the pins %s the older store of "
                                "bundle %d lane %d" % (row, position, record.slot,
                                                       "with" if arrived == row else "before",
                                                       store_position, slot))
        if self.store_pointer > older:
            store_position, slot = program.stores[older][:2]
            raise ProtocolError("L2 row %d: device load of bundle %d link %d at the pins after the younger store "
                                "of bundle %d lane %d" % (row, position, record.slot, store_position, slot))
        if older:
            self.device_spacing.append((position, row - self.store_rows[program.stores[older - 1][:2]]))


# ----------------------------------------------------------------------------
# Ring master
# ----------------------------------------------------------------------------

class RingMaster:
    """Neighbour node that sends register packets and collects the answers."""

    def __init__(self, env, node_id):
        self.env = env
        self.node_id = node_id
        self.queue = []
        self.data_flit = None
        self.sent = []
        self.responses = []
        self.header = None

    def write(self, address, data, time_ps=0, bad_parity=False, node=None, ring_row=None):
        parity = parity16(data) ^ (1 if bad_parity else 0)
        self._queue(node, 1, address, data, parity, time_ps, ring_row, None)

    def read(self, address, time_ps=0, expect=None, node=None, ring_row=None):
        self._queue(node, 0, address, 0, 0, time_ps, ring_row, expect)

    def raw(self, node, op, address, data, time_ps=0):
        self._queue(node, op, address, data, parity16(data), time_ps, None, None)

    def _queue(self, node, op, address, data, parity, time_ps, ring_row, expect):
        node = self.node_id if node is None else node
        header = (node & 0x3F) << 10 | (op & 3) << 8 | parity << 7 | (address & 0x7F)
        self.queue.append({"header": header, "data": data & 0xFFFF, "time": time_ps, "row": ring_row,
                           "expect": expect, "op": op, "address": address & 0x7F, "node": node})

    def idle(self):
        return not self.queue and self.data_flit is None

    def drive(self, ring_row, start_ps):
        env = self.env
        if env.ring_rst_n_at(ring_row) == 0:
            self.data_flit = None
            return 0, 0
        if self.data_flit is not None:
            flit = self.data_flit
            self.data_flit = None
            return 1, flit
        exact = [packet for packet in self.queue if packet["row"] is not None]
        for packet in exact:
            if packet["row"] < ring_row:
                raise ProtocolError("ring packet for ring cycle %d missed" % packet["row"])
            if packet["row"] == ring_row:
                return self._send(packet)
        # The node ignores flits until two ring cycles after its reset pin rises
        if env.ring_rst_n_at(ring_row - 1) == 0 or env.ring_rst_n_at(ring_row - 2) == 0:
            return 0, 0
        if any(packet["row"] == ring_row + 1 for packet in exact):
            return 0, 0
        for packet in self.queue:
            if packet["row"] is None:
                if packet["time"] > start_ps:
                    break
                return self._send(packet)
        return 0, 0

    def _send(self, packet):
        self.queue.remove(packet)
        self.data_flit = packet["data"]
        self.sent.append(packet)
        return 1, packet["header"]

    def observe(self, ring_row, out):
        env = self.env
        if out["ring_out_valid"]:
            if self.header is None:
                self.header = out["ring_out_data"]
            else:
                self._answer(ring_row, self.header, out["ring_out_data"])
                self.header = None
        if env.ring_rst_n_at(ring_row - 2) == 0:
            self.header = None
            self.sent = []

    def _answer(self, ring_row, header, data):
        node = header >> 10
        op = header >> 8 & 3
        address = header & 0x7F
        if node != self.node_id:
            return
        packet = None
        for index, candidate in enumerate(self.sent):
            if candidate["address"] == address and candidate["node"] == node:
                packet = self.sent.pop(index)
                break
        if op == 2:
            if header >> 7 & 1 != parity16(data):
                raise ProtocolError("ring cycle %d: read answer with bad parity" % ring_row)
            self.responses.append((ring_row, address, data))
            if packet is not None and packet["expect"] is not None:
                expect = packet["expect"]
                ok = expect(data) if callable(expect) else data == expect
                if not ok:
                    raise ProtocolError("ring cycle %d: register %#x read %#x, not as expected"
                                        % (ring_row, address, data))


# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

class Environment:
    """Runs one scenario through the model and records every cycle of both domains."""

    def __init__(self, model, scenario, seed, stagger):
        self.model = model
        self.scenario = scenario
        self.stagger = stagger
        self.rng = random.Random(seed)
        self.program_rng = random.Random(seed + 1)
        self.junk_rng = random.Random(seed + 2)
        self.junk_rate = scenario.junk_rate
        self.core_resets = []
        self.ring_resets = []
        self.test_mode = []
        self.flips = {}
        self.flip_log = []
        self.core_pauses = set()
        self.issued = {}
        self.doubled_ids = set()
        self.reset_noise = scenario.reset_noise
        self.program = None
        self.epochs = []
        self.l2 = L2(self, **scenario.l2)
        self.cores = (Core(self, "lead", 0), Core(self, "trail", stagger))
        self.ring = RingMaster(self, scenario.node_id)
        self.core_rows = []
        self.ring_rows = []
        self.row = 0
        self.ring_row = 0
        self.events = {"flush": [], "alarm": [], "restore": [], "latency": [], "resume": []}
        self.window = scenario.window
        self.window_bundles = 0
        self.window_stores = 0
        self.pending_markers = []
        self.flush_row = None
        self.alarm_level = 0
        self.start_epoch(0)

    # Controls used by scenarios

    def core_reset(self, row, length):
        self.core_resets.append((row, row + length))

    def ring_reset(self, ring_row, length):
        self.ring_resets.append((ring_row, ring_row + length))

    def pause_cores(self, first, last):
        # The leading core delivers nothing in these rows, the trailing core STAGGER rows later
        self.core_pauses.update(range(first, last + 1))

    def flip(self, row, tag, address, mask):
        self.flips.setdefault(row, []).append((tag, address, mask))

    def test_mode_at(self, row):
        return 1 if any(start <= row < end for start, end in self.test_mode) else 0

    def rst_n_at(self, row):
        if row < 0:
            return 0
        return 0 if any(start <= row < end for start, end in self.core_resets) else 1

    def ring_rst_n_at(self, ring_row):
        return 0 if any(start <= ring_row < end for start, end in self.ring_resets) else 1

    def core_reset_active(self, row):
        return self.rst_n_at(row - 2) == 0

    def start_epoch(self, row):
        self.program = Program(self.program_rng, self.scenario.maker, dict(self.l2.memory))
        self.program.busy_ids = self.busy_ids
        self.issued = {}
        self.doubled_ids = set()
        self.epochs.append(row)

    def double_id(self, ident):
        # Two loads with one id take returns that cannot be told apart, so neither is checked
        self.doubled_ids.add(ident)
        for core in self.cores:
            for record in core.records(ident):
                record.checked = False

    def busy_ids(self):
        busy = set()
        for core in self.cores:
            busy.update(core.outstanding)
            busy.update(core.cancelled)
            busy.update(core.doubled)
        return busy

    def junk(self, value):
        # Disabled fields carry random payload now and then, which the compare must mask
        if not self.junk_rate or self.junk_rng.random() >= self.junk_rate:
            return 0
        extra = 0
        for name, mask in PAYLOAD_MASKS.items():
            if not value >> FIELDS[FIELD_INDEX[name]][1] & 1:
                extra |= self.junk_rng.getrandbits(640) & mask
        return extra

    def skid_count(self):
        return len(self.model.skid)

    def note_restore(self, side, row, position):
        self.events["resume"].append((side, row, position))

    # Main loop

    def run(self):
        scenario = self.scenario
        scenario.setup(self)
        cycles = scenario.cycles
        core_inputs = self._prepare_core(0)
        ring_inputs = self._prepare_ring(0)
        while self.row < cycles:
            core_edge = (self.row + 1) * CORE_PERIOD_PS
            ring_edge = self.ring_row * RING_PERIOD_PS + RING_OFFSET_PS
            if core_edge < ring_edge:
                self._core_edge(core_inputs)
                self.row += 1
                if self.row < cycles:
                    core_inputs = self._prepare_core(self.row)
            else:
                self._ring_edge(ring_inputs)
                self.ring_row += 1
                ring_inputs = self._prepare_ring(self.ring_row)
        scenario.finish(self)
        for core in self.cores:
            core.check_kept(self.l2)
        if self.pending_markers:
            raise ProtocolError("mismatching bundles at rows %s never stalled both cores" % self.pending_markers)

    def _prepare_core(self, row):
        rst_n = self.rst_n_at(row)
        if rst_n and row > 0 and not self.rst_n_at(row - 1):
            self.start_epoch(row)
        self.scenario.core_row(self, row)
        lead, trail = self.cores
        lead_valid, lead_data = lead.drive(row)
        trail_position = trail.position
        trail_valid, trail_data = trail.drive(row)
        marker = 0
        if trail_valid:
            occurrence = trail.occurrence[trail_position]
            if self.program.faulted(trail_position, occurrence):
                marker = 1
        store_credits, load_credits, read = self.l2.drive(row)
        inputs = {
            "rst_n": rst_n, "test_mode": self.test_mode_at(row), "scan_en": 0,
            "lead_rb_valid": lead_valid, "lead_rb_data": lead_data,
            "trail_rb_valid": trail_valid, "trail_rb_data": trail_data,
            "l2_credit_st": store_credits, "l2_credit_ld": load_credits,
            "l2_rd_valid": 0, "l2_rd_id": 0, "l2_rd_data": self.l2.last_data,
        }
        if read is not None:
            inputs.update({"l2_rd_valid": 1, "l2_rd_id": read[0], "l2_rd_data": read[1]})
            self.l2.last_data = read[1]
        if self.reset_noise and self.core_reset_active(row) and row >= 2 and not inputs["test_mode"]:
            noise = self.rng
            inputs.update({
                "lead_rb_valid": noise.getrandbits(1), "lead_rb_data": noise.getrandbits(640),
                "trail_rb_valid": noise.getrandbits(1), "trail_rb_data": noise.getrandbits(640),
                "l2_credit_st": noise.getrandbits(2), "l2_credit_ld": noise.getrandbits(2),
                "l2_rd_valid": noise.getrandbits(1), "l2_rd_id": noise.getrandbits(8),
                "l2_rd_data": noise.getrandbits(256),
            })
        flags = {
            "compare": row >= first_compare(self.core_resets),
            "window": self.window is not None and self.window[0] <= row < self.window[1],
            "marker": marker,
        }
        return inputs, flags

    def _core_edge(self, prepared):
        inputs, flags = prepared
        row = self.row
        out = self.model.core_outputs()
        if flags["compare"]:
            self._check_outputs(row, out)
            self._measure(row, inputs, out, flags)
        self.core_rows.append((inputs, out, flags))
        self.l2.observe(row, out, inputs["rst_n"])
        for core in self.cores:
            core.observe(row, out)
        self.scenario.core_observe(self, row, out)
        self.model.core_edge(inputs)
        for tag, address, mask in self.flips.get(row, ()):
            self.model.flip(tag, address, mask)
            self.flip_log.append((row, tag, address, mask))

    def _prepare_ring(self, ring_row):
        start = max(0, (ring_row - 1) * RING_PERIOD_PS + RING_OFFSET_PS)
        self.scenario.ring_row(self, ring_row)
        valid, data = self.ring.drive(ring_row, start)
        inputs = {"ring_rst_n": self.ring_rst_n_at(ring_row), "ring_in_valid": valid,
                  "ring_in_data": data, "ring_node_id": self.ring.node_id}
        flags = {"compare": ring_row >= first_compare(self.ring_resets)}
        return inputs, flags

    def _ring_edge(self, prepared):
        inputs, flags = prepared
        out = self.model.ring_outputs()
        if flags["compare"]:
            if not out["ring_out_valid"] and out["ring_out_data"]:
                raise ProtocolError("ring cycle %d: ring_out_data without ring_out_valid" % self.ring_row)
            self.ring.observe(self.ring_row, out)
        self.ring_rows.append((inputs, out, flags))
        self.model.ring_edge(inputs)

    # Checks and figures on the model's outputs

    def _check_outputs(self, row, out):
        if out["alarm_p"] == out["alarm_n"]:
            raise ProtocolError("row %d: alarm rails equal (%d)" % (row, out["alarm_p"]))
        for side in SIDES:
            if not out[side + "_rd_valid"] and (out[side + "_rd_id"] or out[side + "_rd_data"]):
                raise ProtocolError("row %d: %s read data without valid" % (row, side))
            if not out[side + "_rs_valid"]:
                if out[side + "_rs_last"] or out[side + "_rs_idx0"] or out[side + "_rs_idx1"] \
                        or out[side + "_rs_data0"] or out[side + "_rs_data1"]:
                    raise ProtocolError("row %d: %s restore slots without valid" % (row, side))
        for k in (0, 1):
            for kind, fields in (("st", ("addr", "data", "be", "attr")), ("ld", ("addr", "size", "attr", "id"))):
                prefix = "l2_%s%d_" % (kind, k)
                if not out[prefix + "valid"] and any(out[prefix + name] for name in fields):
                    raise ProtocolError("row %d: %s fields without valid" % (row, prefix[:-1]))

    def _measure(self, row, inputs, out, flags):
        lead = self.cores[0]
        if flags["window"]:
            if inputs["lead_rb_valid"] and not lead._stall_at(row - SKID_BUNDLES):
                self.window_bundles += 1
            self.window_stores += out["l2_st0_valid"] + out["l2_st1_valid"]
        if flags["marker"]:
            self.pending_markers.append(row)
        if self.pending_markers and out["lead_stall"] and out["trail_stall"] \
                and (out["lead_rs_flush"] or out["alarm_p"]):
            for marker in self.pending_markers:
                self.events["latency"].append(row - marker)
            self.pending_markers = []
        if out["lead_rs_flush"]:
            self.events["flush"].append(row)
            self.flush_row = row
        if out["trail_rs_valid"] and out["trail_rs_last"] and self.flush_row is not None:
            self.events["restore"].append(row - self.flush_row + 1)
            self.flush_row = None
        if out["alarm_p"] and not self.alarm_level:
            self.events["alarm"].append(row)
        self.alarm_level = out["alarm_p"]

    def figures(self):
        result = {}
        if self.window is not None:
            length = self.window[1] - self.window[0]
            result["bundles_per_kcycle"] = self.window_bundles * 1000 // length
            result["stores_per_kcycle"] = self.window_stores * 1000 // length
        if self.events["latency"]:
            result["stall_latency_cycles"] = max(self.events["latency"])
        if self.events["restore"]:
            result["restore_cycles"] = max(self.events["restore"])
        return result


def first_compare(resets):
    # Outputs count from the cycle after the internal reset has acted for a full cycle
    if not resets:
        return 1 << 60
    return min(start for start, _ in resets) + 3
