# ----------------------------------------------------------------------------
# lcu_model.py : cycle-level reference model of the LCU
# ----------------------------------------------------------------------------

from collections import deque

from .lcu_ecc import LOG_CODE, STORE_CODE
from .lcu_layout import FIELDS
from .lcu_ring import RW_RESET, RingNode, parity, parity_bad

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

INIT = 0
RUN = 1
HOLD = 2
ROLLBACK = 3
RESTORE = 4

CODE_MISMATCH = 1
CODE_SECOND = 2
CODE_SELFTEST = 3
CODE_DBE = 4
CODE_CPARITY = 5
CODE_CFGPARITY = 6
CODE_PROTOCOL = 7

LANE_ENTRIES = 128
LOG_ENTRIES = 128
SKID_ENTRIES = 4
DQ_ENTRIES = 10
DQ_STALL = 2
QUEUE_ENTRIES = 4
FILTER_FIELDS = ((6, 1024),)
FILTER_MAX = 7
LINE_INDEX = 1023
BANK_QUEUE_ENTRIES = 4
REGISTERS = 96
INIT_CYCLES = 48
IDLE_CLOSE = 16
SATURATE = 0xFFFF
INTERVALS = (16, 32, 48, 48)

ALL_REGISTERS = (1 << REGISTERS) - 1
EVEN_REGISTERS = int("01" * (REGISTERS // 2), 2)
ODD_REGISTERS = ALL_REGISTERS ^ EVEN_REGISTERS

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1
BUNDLE_MASK = (1 << 640) - 1
STORE_ENTRY = (1 << 114) - 1
STORE_WORD = (1 << 57) - 1
LOG_WORD = (1 << 72) - 1

# deferred-load queue entry fields
DQ_ORDER = 0
DQ_SLOT = 1
DQ_ATTR = 4
DQ_ID = 5
DQ_OPEN = 6
DQ_COMMITTED = 7
DQ_CLEAR = 8

LOAD_ENABLES = (502, 555)

FIELD_SPANS = tuple((lsb, (1 << width) - 1) for _, lsb, width in FIELDS)
INJECT_LSBS = tuple(lsb for _, lsb, _ in FIELDS)

# compare operand mask for each combination of the six enable bits
OPERAND_MASKS = tuple(
    BUNDLE_MASK & ~sum(((1 << width) - 1) << lsb
                       for bit, (_, lsb, width) in enumerate(FIELDS[2:8]) if not (key >> bit) & 1)
    for key in range(64))


def interval_of(control):
    return INTERVALS[control & 3]


def seq_ge(a, b):
    return ((a - b) & 255) < 128


def operand(bundle):
    key = (((bundle >> 128) & 1) | ((bundle >> 199) & 2) | ((bundle >> 270) & 4)
           | ((bundle >> 384) & 8) | ((bundle >> 498) & 16) | ((bundle >> 550) & 32))
    return bundle & OPERAND_MASKS[key]


class LcuModel:
    """One LCU. Call core_edge and ring_edge in time order, once per rising edge of each clock; core_outputs
    and ring_outputs give the pin values of the cycle that follows the last edge of that clock."""

    def __init__(self, stagger=2, filter_fields=FILTER_FIELDS, close_on_deferred=False, dq_entries=DQ_ENTRIES,
                 eco=False):
        if stagger not in (1, 2, 3):
            raise ValueError("stagger must be 1, 2 or 3")
        self.stagger = stagger

        # device-store close request of the ECO revision
        self.eco = eco

        # alternatives for throughput studies; the defaults are the specified block
        self.filter_fields = tuple(filter_fields)
        self.close_on_deferred = close_on_deferred
        self.dq_entries = dq_entries
        self.ring = RingNode()
        self.cycle = 0
        self.test_mode = 0

        # synchronisers, plain flops without reset
        self.reset_sync1 = 0
        self.reset_sync2 = 0
        self.ack_sync1 = 0
        self.ack_sync2 = 0
        self.cfg_error_sync1 = 0
        self.cfg_error_sync2 = 0

        # macro contents: written word and flip mask of each codeword
        self.lane_mem = [[[0, 0, 0, 0] for _ in range(LANE_ENTRIES)] for _ in range(2)]
        self.log_mem = [[0, 0, 0, 0] for _ in range(LOG_ENTRIES)]
        self.cs_value = [0] * REGISTERS
        self.cs_parity = [0] * REGISTERS

        self.lin_data = 0
        self.tin_data = 0
        self.log_live = [0] * LOG_ENTRIES
        self.log_banks = [0] * LOG_ENTRIES

        # holding register of the handshake, without reset
        self.core_hold = (0,) * 6

        self.figures = {
            "pops": 0,
            "accepted": 0,
            "commits": 0,
            "rollbacks": 0,
            "corrected": 0,
            "stall_latency_cycles": [],
            "restore_cycles": [],
            "alarm_code": 0,
            "alarm_cycle": None,
        }
        self.rollback_cycle = None
        self.reset_core()

    # ------------------------------------------------------------------------
    # Reset values of the core domain
    # ------------------------------------------------------------------------

    def reset_core(self):
        stagger = self.stagger
        self.state = INIT
        self.hold_alarm = False
        self.init_count = 0

        # ingress, stagger line, compare
        self.lin_valid = 0
        self.skid = deque()
        self.stagger_line = deque([(0, 0)] * stagger, maxlen=stagger)
        self.tin_valid = 0
        self.result_stage1 = None
        self.result_stage2 = None

        # intervals
        self.seq_pop = 0
        self.seq_start = 0
        self.seq_clean = 0
        self.seq_committed = 0
        self.open_count = 0
        self.n_open = interval_of(RW_RESET[0])
        self.idle = 0
        self.device_close = 0
        self.closing = None
        self.second_flag = 0
        self.open_log_start = 0
        self.open_written = 0
        self.open_last = 0
        self.resume_pc = 0
        self.resume_status = 0
        self.bundle_count = 0
        self.resume_count = 0

        # log and apply; a pass is [log start, log end, unread live entries, PEND, unread writes per bank]
        self.log_alloc = 0
        self.log_freed = 0
        self.log_committed = 0
        self.last_writer = {}
        self.passes = []
        self.apply_m = None
        self.apply_m_events = None
        self.apply_m_banks = (0, 0)
        self.apply_q = None
        self.apply_q_banks = (0, 0)
        self.bank_queue = (deque(), deque())

        # store buffer, credits, loads
        self.lane_alloc = [0, 0]
        self.lane_commit = [0, 0]
        self.lane_release = [0, 0]
        self.order_fifo = deque()
        self.order_head = 0
        self.order_tail = 0
        self.order_commit = 0
        self.st_credit = [0, 0]
        self.ld_credit = [0, 0]
        self.credit_st_in = 0
        self.credit_ld_in = 0
        self.release_stage = None
        self.st_out = (None, None)
        self.ld_out = (None, None)
        self.dq = deque()
        self.last_stores = None
        self.filters = [[0] * lines for _, lines in self.filter_fields]
        self.filter_pending = 0
        self.outstanding = 0
        self.stale = 0
        self.rd_stage = None

        # restore
        self.restore_sent = 0
        self.restore_pc_issued = 0
        self.restore_done = 0
        self.restore_stage = None

        # toward the cores; the trailing line carries (flush, restore beat, read return)
        self.lead_stall = 1
        self.trail_stall = deque([1] * stagger, maxlen=stagger)
        self.lead_flush = 0
        self.lead_rs = None
        self.lead_rd = None
        self.trail_line = deque([(0, None, None)] * stagger, maxlen=stagger)

        # self-test
        self.inject_count = 0
        self.inject_armed = 0
        self.inject_stall = 0

        # alarm and recorder
        self.alarm = 0
        self.alarm_code = 0
        self.first_code = 0
        self.first_vector = 0
        self.first_seq = 0
        self.mismatch_count = 0
        self.corrected_count = 0
        self.selftest_count = 0
        self.compared_count = 0
        self.corrected_in = 0
        self.decode_errors = ()

        # configuration copy and handshake, core side
        self.req = 0
        self.copy_primed = 0
        self.copy_regs = RW_RESET
        self.copy_bad = False

        self._outputs = None

    # ------------------------------------------------------------------------
    # Fault hook
    # ------------------------------------------------------------------------

    def flip(self, tag, addr, mask):
        """XOR mask into word addr of the macro named by tag, as an upset after the last edge's writes."""
        mask &= MASK64
        if tag in ("st0_lo", "st0_hi", "st1_lo", "st1_hi"):
            entry = self.lane_mem[int(tag[2])][addr % LANE_ENTRIES]
            entry[3 if tag.endswith("hi") else 1] ^= mask
        elif tag == "log0":
            self.log_mem[addr % LOG_ENTRIES][1] ^= mask
        elif tag == "log1":
            entry = self.log_mem[addr % LOG_ENTRIES]
            entry[1] ^= (mask & 0xFFFF) << 64
            entry[3] ^= mask >> 16
        elif tag == "log2":
            # bits 63:32 of this macro belong to no codeword
            self.log_mem[addr % LOG_ENTRIES][3] ^= (mask & 0xFFFFFFFF) << 48
        elif tag in ("cs_even", "cs_odd"):
            register = 2 * (addr % 64) + (tag == "cs_odd")
            if register < REGISTERS:
                self.cs_value[register] ^= mask
        else:
            raise ValueError("unknown macro tag %r" % tag)

    # ------------------------------------------------------------------------
    # Store filter, counting held bundles per line
    # ------------------------------------------------------------------------

    def may_match(self, line):
        for (shift, lines), counters in zip(self.filter_fields, self.filters):
            if not counters[(line >> (shift - 6)) & (lines - 1)]:
                return False
        return True

    def count_lines(self, lines_of_bundle, step):
        # distinct lines only, because both stores of a bundle count once
        top = FILTER_MAX
        for (shift, lines), counters in zip(self.filter_fields, self.filters):
            for index in {(line >> (shift - 6)) & (lines - 1) for line in lines_of_bundle}:
                if counters[index] != top:
                    counters[index] += step

    # ------------------------------------------------------------------------
    # Ring clock
    # ------------------------------------------------------------------------

    def ring_edge(self, pins):
        self.ring.edge(pins, self.req, self.core_hold, self.test_mode)

    def ring_outputs(self):
        return {"ring_out_valid": self.ring.out_valid, "ring_out_data": self.ring.out_data}

    # ------------------------------------------------------------------------
    # Recorder values
    # ------------------------------------------------------------------------

    def status_word(self):
        return self.state | (self.alarm << 3) | (self.alarm_code << 4)

    def recorder_values(self):
        return (
            self.status_word(),
            self.first_code | (self.first_vector << 4),
            self.first_seq,
            self.mismatch_count,
            self.corrected_count,
            self.selftest_count,
        )

    # ------------------------------------------------------------------------
    # Core clock
    # ------------------------------------------------------------------------

    def core_edge(self, pins):
        self._outputs = None
        now = self.cycle
        self.cycle = now + 1
        ring = self.ring
        figures = self.figures

        # synchronisers
        test_mode = pins.get("test_mode", 0) & 1
        self.test_mode = test_mode
        reset_pin = pins["rst_n"] & 1
        in_reset = (not reset_pin) if test_mode else (not self.reset_sync2)
        self.reset_sync2 = self.reset_sync1
        self.reset_sync1 = reset_pin
        ack_sync2 = self.ack_sync2
        self.ack_sync2 = self.ack_sync1
        self.ack_sync1 = ring.ack
        cfg_error_sync2 = self.cfg_error_sync2
        self.cfg_error_sync2 = self.cfg_error_sync1
        self.cfg_error_sync1 = ring.parity_error

        if in_reset:
            self.reset_core()
            self.rollback_cycle = None
            return

        # start-of-cycle values read after their registers change
        state = self.state
        running = state == RUN
        taking = running or (state == HOLD and not self.hold_alarm)
        control, inject_mask, inject_bit, inject_period = self.copy_regs
        lane_alloc = self.lane_alloc
        lane_release = self.lane_release
        lanes_empty = lane_alloc[0] == lane_release[0] and lane_alloc[1] == lane_release[1]
        stale_start = self.stale
        filter_pending_start = self.filter_pending
        restore_done_start = self.restore_done
        compared_start = self.compared_count
        handshake = ack_sync2 == self.req
        if handshake:
            hold_values = self.recorder_values()

        # decode errors registered last cycle
        errors = {}
        for code in self.decode_errors:
            errors[code] = 0
        found = set()
        corrected = 0
        if cfg_error_sync2 or self.copy_bad:
            errors[CODE_CFGPARITY] = 0

        # ----------------------------------------------------------------------------
        # Compare result, controller stage
        # ----------------------------------------------------------------------------

        rollback = 0
        clean = 0
        mismatch_stamp = None
        result = self.result_stage2
        if result is not None and taking:
            injected, vector, stamp = result
            if injected:
                if vector == inject_mask & 0x1FF:
                    self.selftest_count = min(self.selftest_count + 1, SATURATE)
                else:
                    errors[CODE_SELFTEST] = vector
            else:
                self.compared_count = (compared_start + 1) & 0xFFFF
                if vector == 0:
                    clean = 1
                else:
                    self.mismatch_count = min(self.mismatch_count + 1, SATURATE)
                    if self.second_flag:
                        errors[CODE_SECOND] = vector
                    else:
                        rollback = 1
                        mismatch_stamp = stamp
                        errors[CODE_MISMATCH] = vector

        # restore read, parity check
        lead_rs_next = None
        beat = self.restore_stage
        if beat is not None:
            if beat[5]:
                found.add(CODE_CPARITY)
            lead_rs_next = beat[:5]

        # store release, decode
        filter_down = None
        st_out_next = (None, None)
        stage = self.release_stage
        if stage is not None:
            filter_down = set()
            st_out_next = [None, None]
            for lane, low, low_error, high, high_error in stage:
                if low_error:
                    low, fixed, bad = STORE_CODE.decode(low, low_error)
                    corrected += fixed
                    if bad:
                        found.add(CODE_DBE)
                if high_error:
                    high, fixed, bad = STORE_CODE.decode(high, high_error)
                    corrected += fixed
                    if bad:
                        found.add(CODE_DBE)
                entry = low | (high << 57)
                addr = (entry >> 10) & MASK40
                st_out_next[lane] = (addr, entry >> 50, (entry >> 2) & 0xFF, entry & 3)
                filter_down.add(addr >> 6)

        # ----------------------------------------------------------------------------
        # Pop decision
        # ----------------------------------------------------------------------------

        skid = self.skid
        dq = self.dq
        order_fifo = self.order_fifo
        ld_credit = self.ld_credit
        st_credit = self.st_credit
        dq_entries = self.dq_entries
        lin_valid = self.lin_valid
        from_skid = bool(skid)
        head = skid[0] if from_skid else (self.lin_data if lin_valid else None)
        open_count = self.open_count
        n_open = self.n_open
        closing = self.closing
        seq_pop = self.seq_pop
        bundle_count = self.bundle_count

        fix = False
        if closing is None and open_count and taking:
            if open_count >= n_open or control & 8 or self.idle >= IDLE_CLOSE or self.device_close:
                fix = True
            else:
                every_load = self.close_on_deferred
                for entry in dq:
                    if entry[DQ_OPEN] and (every_load or entry[DQ_ATTR] & 1):
                        fix = True
                        break

        # ----------------------------------------------------------------------------
        # Deferred-load send decision
        # ----------------------------------------------------------------------------

        # The send is decided from registers alone, ahead of the pop. With the stall low the head
        # pops and keeps its load links. With the stall high the send takes its link, and a head
        # that loads on that link waits.
        order_head = self.order_head
        dq_send = None
        link_taken = False
        if dq and state != ROLLBACK:
            entry = dq[0]
            head_on_link = head is not None and (head >> LOAD_ENABLES[entry[DQ_SLOT]]) & 1
            if (entry[DQ_ORDER] == order_head and (entry[DQ_COMMITTED] or not entry[DQ_ATTR] & 1)
                    and (stage is None or entry[DQ_CLEAR])
                    and (self.lead_stall or not head_on_link)):
                dq_send = entry
                link_taken = head_on_link

        # a low stall register already guarantees room for a worst-case bundle
        pop = False
        if head is not None and running and (open_count < n_open or fix) and not link_taken:
            has_wb = ((head >> 128) | (head >> 200)) & 1
            store0 = (head >> 272) & 1
            store1 = (head >> 387) & 1
            load0 = (head >> 502) & 1
            load1 = (head >> 555) & 1
            pop = not self.lead_stall or (
                LOG_ENTRIES - (self.log_alloc - self.log_freed) >= has_wb
                and LANE_ENTRIES - (lane_alloc[0] - lane_release[0]) >= store0
                and LANE_ENTRIES - (lane_alloc[1] - lane_release[1]) >= store1
                and ld_credit[0] >= load0
                and ld_credit[1] >= load1
                and dq_entries - len(dq) >= load0 + load1)

        fresh = (None, None)
        deferred = None
        if pop and (load0 or load1):
            fresh = [None, None]
            deferred = []

            # A load id that the block still holds can only come from a faulty core, and its return would
            # reach a kept load of the same id, so the clash raises PROTOCOL in the next cycle
            held = self.outstanding
            for entry in dq:
                held |= 1 << entry[DQ_ID]
            ident0 = (head >> 507) & 255
            ident1 = (head >> 560) & 255
            if ((load0 and (held >> ident0) & 1) or (load1 and (held >> ident1) & 1)
                    or (load0 and load1 and ident0 == ident1)):
                found.add(CODE_PROTOCOL)

            for slot, lsb in ((0, 502), (1, 555)):
                if (head >> lsb) & 1:
                    load = head >> lsb
                    attr = (load >> 1) & 3
                    addr = (load >> 13) & MASK40
                    if attr & 1 or self.may_match(addr >> 6):
                        # A clear load may go out right after the release of the last older bundle with
                        # stores, which reaches L2 beside it, so it must miss both of their line indices.
                        # A device load never does, because device accesses keep program order.
                        last = self.last_stores
                        clear = last is not None and not attr & 1 and (addr >> 6) & LINE_INDEX not in last
                        deferred.append([self.order_tail, slot, addr, (load >> 3) & 3, attr, (load >> 5) & 255,
                                         1, 0, int(clear)])
                    else:
                        fresh[slot] = (addr, (load >> 3) & 3, attr, (load >> 5) & 255)

        if fix:
            closing_next = {
                "end": seq_pop,
                "log_start": self.open_log_start,
                "log_end": self.log_alloc,
                "alloc": (lane_alloc[0], lane_alloc[1]),
                "order": self.order_tail,
                "written": self.open_written,
                "last": self.open_last,
                "count": bundle_count,
            }

        # ----------------------------------------------------------------------------
        # Store release decision
        # ----------------------------------------------------------------------------

        release = None
        if order_fifo and order_head < self.order_commit:
            order_seq, uses0, uses1 = order_fifo[0]
            # the head may leave beside the send it waited for, one cycle behind it at the pins
            if dq_send is not None:
                blocked = len(dq) > 1 and dq[1][DQ_ORDER] == order_head
            else:
                blocked = dq and dq[0][DQ_ORDER] == order_head
            if not blocked and (not uses0 or st_credit[0]) and (not uses1 or st_credit[1]):
                release = (uses0, uses1)

        # ----------------------------------------------------------------------------
        # Restore beat selection
        # ----------------------------------------------------------------------------

        passes = self.passes
        restore_next = None
        if state == RESTORE:
            sent = self.restore_sent
            if sent != ALL_REGISTERS:
                pending = 0
                for item in passes:
                    pending |= item[3]
                avail = ALL_REGISTERS & ~pending & ~sent
                even = avail & EVEN_REGISTERS
                odd = avail & ODD_REGISTERS
                if even or odd:
                    idx0, data0, idx1, data1, bad = 127, 0, 127, 0, False
                    cs_value = self.cs_value
                    cs_parity = self.cs_parity
                    if even:
                        idx0 = (even & -even).bit_length() - 1
                        data0 = cs_value[idx0]
                        bad = parity(data0) != cs_parity[idx0]
                        sent |= 1 << idx0
                    if odd:
                        idx1 = (odd & -odd).bit_length() - 1
                        data1 = cs_value[idx1]
                        bad = bad or parity(data1) != cs_parity[idx1]
                        sent |= 1 << idx1
                    self.restore_sent = sent
                    restore_next = (0, idx0, data0, idx1, data1, bad)
            elif not self.restore_pc_issued:
                restore_next = (1, 96, self.resume_pc, 97, self.resume_count << 32 | self.resume_status, False)
                self.restore_pc_issued = 1

        # ----------------------------------------------------------------------------
        # Log apply pipeline
        # ----------------------------------------------------------------------------

        cs_writes = None
        draining = bool(passes) and not passes[0][2]
        pass_ended = False
        if passes:
            current = passes[0]
            bank_queue = self.bank_queue
            queue0, queue1 = bank_queue
            apply_m = self.apply_m
            apply_q = self.apply_q
            flight_banks = ((self.apply_q_banks, apply_q), (self.apply_m_banks, apply_m))
            unread = current[2]
            if not unread and apply_m is None and apply_q is None and not queue0 and not queue1:
                pass_ended = True
            else:
                # W: each bank queue writes its head
                occupancy0 = len(queue0)
                occupancy1 = len(queue1)
                if occupancy0 or occupancy1:
                    cs_writes = []
                    if occupancy0:
                        cs_writes.append(queue0.popleft())
                    if occupancy1:
                        cs_writes.append(queue1.popleft())

                # Q: every live slot, slot 1 first, consumed only if all fit
                q_consumed = False
                if apply_q is not None:
                    count0 = occupancy0
                    count1 = occupancy1
                    for idx, _ in apply_q:
                        if idx & 1:
                            count1 += 1
                        else:
                            count0 += 1
                    if count0 <= BANK_QUEUE_ENTRIES and count1 <= BANK_QUEUE_ENTRIES:
                        q_consumed = True
                        for idx, data in apply_q:
                            bank_queue[idx & 1].append((idx, data))

                # M: decode events count in its first cycle
                m_consumed = False
                if apply_m is not None:
                    events = self.apply_m_events
                    if events is not None:
                        corrected += events[0]
                        if events[1]:
                            found.add(CODE_DBE)
                        self.apply_m_events = None
                    if apply_q is None or q_consumed:
                        m_consumed = True
                        self.apply_q = apply_m
                        self.apply_q_banks = self.apply_m_banks
                if q_consumed and not m_consumed:
                    self.apply_q = None

                # R: oldest unread live entry, preferred bank first
                if unread and (apply_m is None or m_consumed):
                    flight0 = occupancy0
                    flight1 = occupancy1
                    for entry_banks, held in flight_banks:
                        if held is not None:
                            flight0 += entry_banks[0]
                            flight1 += entry_banks[1]
                    waiting = current[4]
                    if flight0 >= BANK_QUEUE_ENTRIES and flight1 < BANK_QUEUE_ENTRIES:
                        want = 2
                    elif flight1 >= BANK_QUEUE_ENTRIES and flight0 < BANK_QUEUE_ENTRIES:
                        want = 1
                    elif waiting[0] != waiting[1]:
                        want = 2 if waiting[1] > waiting[0] else 1
                    else:
                        want = 2 if flight0 > flight1 else 1
                    pick = 0
                    for position, item in enumerate(unread):
                        if item[1] & want:
                            pick = position
                            break
                    item = unread.pop(pick)
                    index = item[0] % LOG_ENTRIES
                    self.apply_m_banks = item[2]
                    waiting[0] -= item[2][0]
                    waiting[1] -= item[2][1]
                    word0, error0, word1, error1 = self.log_mem[index]
                    fixed = 0
                    bad = 0
                    if error0:
                        word0, fixed0, bad0 = LOG_CODE.decode(word0, error0)
                        fixed += fixed0
                        bad |= bad0
                    if error1:
                        word1, fixed1, bad1 = LOG_CODE.decode(word1, error1)
                        fixed += fixed1
                        bad |= bad1
                    self.apply_m_events = (fixed, bad) if error0 or error1 else None
                    live = self.log_live[index]
                    pushes = []
                    if live & 2:
                        idx = (word1 >> 1) & 0x7F
                        if idx < REGISTERS:
                            pushes.append((idx, word1 >> 8))
                    if live & 1:
                        idx = (word0 >> 1) & 0x7F
                        if idx < REGISTERS:
                            pushes.append((idx, word0 >> 8))
                    self.apply_m = pushes
                elif m_consumed:
                    self.apply_m = None

        # ----------------------------------------------------------------------------
        # Read return
        # ----------------------------------------------------------------------------

        rd_next = None
        if pins["l2_rd_valid"] & 1:
            ident = pins["l2_rd_id"] & 255
            bit = 1 << ident
            if self.stale & bit:
                self.stale &= ~bit
            else:
                self.outstanding &= ~bit
            rd_next = (ident, pins["l2_rd_data"])

        # ----------------------------------------------------------------------------
        # Skid FIFO
        # ----------------------------------------------------------------------------

        if running or state == HOLD:
            if pop and from_skid:
                skid.popleft()
            if lin_valid:
                if pop and not from_skid:
                    figures["accepted"] += 1
                elif len(skid) < SKID_ENTRIES:
                    skid.append(self.lin_data)
                    figures["accepted"] += 1
                else:
                    errors[CODE_PROTOCOL] = 0
        elif skid:
            skid.clear()

        # ----------------------------------------------------------------------------
        # Alarm and recorder
        # ----------------------------------------------------------------------------

        alarm_now = False
        if errors:
            if not self.first_code:
                code = min(errors)
                self.first_code = code
                self.first_vector = errors[code]
                self.first_seq = compared_start
            alarm_codes = [code for code in errors if code != CODE_MISMATCH]
            if alarm_codes:
                alarm_now = True
                rollback = 0
                if not self.alarm:
                    self.alarm = 1
                    self.alarm_code = min(alarm_codes)
                    figures["alarm_code"] = self.alarm_code
                    figures["alarm_cycle"] = now
        if self.corrected_in:
            self.corrected_count = min(self.corrected_count + self.corrected_in, SATURATE)
            figures["corrected"] += self.corrected_in
        self.corrected_in = corrected
        self.decode_errors = tuple(sorted(found))

        # filter: a cycle that starts with both lanes empty clears it, saturated counters hold
        if lanes_empty:
            self.filters = [[0] * lines for _, lines in self.filter_fields]
            self.filter_pending = 0
        elif filter_down:
            self.count_lines(filter_down, -1)

        # ----------------------------------------------------------------------------
        # Pop effects
        # ----------------------------------------------------------------------------

        written = 0
        if fix:
            self.last_writer = {}
            for entry in dq:
                entry[DQ_OPEN] = 0
        if pop:
            figures["pops"] += 1
            self.seq_pop = (seq_pop + 1) & 255
            self.bundle_count = (bundle_count + 1) & MASK32
            if has_wb:
                writebacks = head >> 128
                entry_index = self.log_alloc
                position = entry_index % LOG_ENTRIES
                self.log_mem[position] = [writebacks & LOG_WORD, 0, (writebacks >> 72) & LOG_WORD, 0]
                self.log_alloc = entry_index + 1
                log_live = self.log_live
                last_writer = self.last_writer
                live = 0
                banks = 0
                for slot, shift in ((0, 0), (1, 72)):
                    if (writebacks >> shift) & 1:
                        idx = (writebacks >> (shift + 1)) & 0x7F
                        if idx < REGISTERS:
                            written |= 1 << idx
                            previous = last_writer.get(idx)
                            if previous is not None:
                                if previous[0] == entry_index:
                                    live &= ~(1 << previous[1])
                                else:
                                    log_live[previous[0] % LOG_ENTRIES] &= ~(1 << previous[1])
                            last_writer[idx] = (entry_index, slot)
                            live |= 1 << slot
                            banks |= (idx & 1) << slot
                log_live[position] = live
                self.log_banks[position] = banks
            if store0 or store1:
                if store0:
                    entry = (head >> 273) & STORE_ENTRY
                    self.lane_mem[0][lane_alloc[0] % LANE_ENTRIES] = [entry & STORE_WORD, 0, entry >> 57, 0]
                    lane_alloc[0] += 1
                if store1:
                    entry = (head >> 388) & STORE_ENTRY
                    self.lane_mem[1][lane_alloc[1] % LANE_ENTRIES] = [entry & STORE_WORD, 0, entry >> 57, 0]
                    lane_alloc[1] += 1
                lines = set()
                if store0:
                    lines.add((head >> 283 & MASK40) >> 6)
                if store1:
                    lines.add((head >> 398 & MASK40) >> 6)
                self.count_lines(lines, 1)
                self.last_stores = {line & LINE_INDEX for line in lines}
                order_fifo.append((seq_pop, store0, store1))
                self.order_tail += 1
            if load0:
                ld_credit[0] -= 1
            if load1:
                ld_credit[1] -= 1
            if deferred:
                dq.extend(deferred)
            if fresh[0] is not None:
                self.outstanding |= 1 << fresh[0][3]
            if fresh[1] is not None:
                self.outstanding |= 1 << fresh[1][3]
            self.open_last = head

        # store release effects
        if release is not None:
            new_stage = []
            for lane in (0, 1):
                if release[lane]:
                    st_credit[lane] -= 1
                    word = self.lane_mem[lane][lane_release[lane] % LANE_ENTRIES]
                    new_stage.append((lane, word[0], word[1], word[2], word[3]))
                    lane_release[lane] += 1
            order_fifo.popleft()
            self.order_head += 1
            self.release_stage = new_stage
        else:
            self.release_stage = None

        # deferred-load send effects
        ld_out_next = fresh
        if dq_send is not None:
            dq.popleft()
            ld_out_next = list(fresh)
            ld_out_next[dq_send[DQ_SLOT]] = tuple(dq_send[2:6])
            self.outstanding |= 1 << dq_send[DQ_ID]

        # credits, registered at the ports
        credit = self.credit_st_in
        self.credit_st_in = pins["l2_credit_st"] & 3
        if credit:
            if credit & 1:
                st_credit[0] = (st_credit[0] + 1) & 31
            if credit & 2:
                st_credit[1] = (st_credit[1] + 1) & 31
        credit = self.credit_ld_in
        self.credit_ld_in = pins["l2_credit_ld"] & 3
        if credit:
            if credit & 1:
                ld_credit[0] = (ld_credit[0] + 1) & 31
            if credit & 2:
                ld_credit[1] = (ld_credit[1] + 1) & 31

        # committed-state writes
        if cs_writes:
            cs_value = self.cs_value
            cs_parity = self.cs_parity
            current = passes[0]
            for idx, data in cs_writes:
                cs_value[idx] = data
                cs_parity[idx] = data.bit_count() & 1
                current[3] &= ~(1 << idx)
        if state == INIT:
            register = 2 * self.init_count
            self.cs_value[register] = 0
            self.cs_value[register + 1] = 0
            self.cs_parity[register] = 0
            self.cs_parity[register + 1] = 0
            self.init_count += 1

        # ----------------------------------------------------------------------------
        # Intervals: commit and fix
        # ----------------------------------------------------------------------------

        commit = False
        if closing is not None and taking and seq_ge(self.seq_clean, closing["end"]):
            if not passes or (len(passes) == 1
                              and (closing["log_end"] - closing["log_start"] <= QUEUE_ENTRIES or draining)):
                commit = True

        if pass_ended:
            self.log_freed = passes.pop(0)[1]

        if commit:
            figures["commits"] += 1
            self.lane_commit[0], self.lane_commit[1] = closing["alloc"]
            self.order_commit = closing["order"]
            log_live = self.log_live
            log_banks = self.log_banks
            unread = []
            for entry_index in range(closing["log_start"], closing["log_end"]):
                live = log_live[entry_index % LOG_ENTRIES]
                if live:
                    banks = log_banks[entry_index % LOG_ENTRIES]
                    mask = 0
                    counts = [0, 0]
                    for slot in (0, 1):
                        if live >> slot & 1:
                            bank = banks >> slot & 1
                            mask |= 1 << bank
                            counts[bank] += 1
                    unread.append((entry_index, mask, tuple(counts)))
            pass_written = closing["written"]
            waiting = [(pass_written & EVEN_REGISTERS).bit_count(), (pass_written & ODD_REGISTERS).bit_count()]
            passes.append([closing["log_start"], closing["log_end"], unread, pass_written, waiting])
            for entry in dq:
                if not entry[DQ_OPEN]:
                    entry[DQ_COMMITTED] = 1
            self.log_committed = closing["log_end"]
            self.resume_pc = (closing["last"] >> 64) & MASK64
            self.resume_status = (closing["last"] >> 608) & 0xFFFFFFFF
            self.seq_committed = closing["end"]
            self.resume_count = closing["count"]
            self.second_flag = 0
            self.closing = None

        if fix:
            self.closing = closing_next
            self.seq_start = seq_pop
            self.open_log_start = closing_next["log_end"]
            self.open_written = written
            self.open_count = 1 if pop else 0
        elif pop:
            self.open_written |= written
            self.open_count = open_count + 1
        if open_count == 0 or fix:
            self.n_open = interval_of(control)

        if pop or open_count == 0:
            self.idle = 0
        elif self.idle < IDLE_CLOSE:
            self.idle += 1

        # a device store popped in a fix cycle belongs to the new interval, so its request survives the fix
        if self.eco:
            device_store = pop and ((store0 and (head >> 273) & 1) or (store1 and (head >> 388) & 1))
            self.device_close = int(bool(device_store) or (self.device_close and not fix))

        if clean:
            self.seq_clean = (self.seq_clean + 1) & 255

        # ----------------------------------------------------------------------------
        # Self-test injection timing
        # ----------------------------------------------------------------------------

        stagger_line = self.stagger_line
        lead_valid, lead_data = stagger_line[-1]
        trail_valid = self.tin_valid
        armed = self.inject_armed
        fire = armed and running and not trail_valid and not lead_valid
        if armed or (control & 16 and running):
            hit = False
            if control & 16 and running:
                hit = inject_period != 0 and self.inject_count >= inject_period
                self.inject_count = 0 if hit else (self.inject_count + 1) & 0xFFFF
            self.inject_armed = int((armed and not fire) or hit)
            self.inject_stall = int((self.inject_stall or (hit and armed and not fire)) and not fire)

        # ----------------------------------------------------------------------------
        # Compare operand stage
        # ----------------------------------------------------------------------------

        self.result_stage2 = self.result_stage1
        if lead_valid and trail_valid and lead_data == self.tin_data:
            self.result_stage1 = (0, 0, now - 1)
        elif lead_valid or trail_valid or fire:
            lead = operand(lead_data) if lead_valid else 0
            trail = operand(self.tin_data) if trail_valid else 0
            if fire:
                for index in range(9):
                    if (inject_mask >> index) & 1:
                        trail ^= 1 << (INJECT_LSBS[index] + inject_bit)
            difference = lead ^ trail
            vector = 0
            if difference:
                for index, (lsb, span) in enumerate(FIELD_SPANS):
                    if (difference >> lsb) & span:
                        vector |= 1 << index
            if lead_valid != trail_valid:
                vector |= 1 << 9
            self.result_stage1 = (1 if fire else 0, vector, now - 1)
        else:
            self.result_stage1 = None

        # ----------------------------------------------------------------------------
        # Ingress, stagger line, trailing ingress
        # ----------------------------------------------------------------------------

        # stage data is kept only with its valid; consumers mask by valid
        stagger_line.appendleft((lin_valid, self.lin_data) if lin_valid else (0, 0))
        self.lin_valid = pins["lead_rb_valid"] & 1
        if self.lin_valid:
            self.lin_data = pins["lead_rb_data"] & BUNDLE_MASK
        self.tin_valid = pins["trail_rb_valid"] & 1
        if self.tin_valid:
            self.tin_data = pins["trail_rb_data"] & BUNDLE_MASK

        # ----------------------------------------------------------------------------
        # Next state
        # ----------------------------------------------------------------------------

        if alarm_now or (state == HOLD and self.hold_alarm):
            next_state = HOLD
            self.hold_alarm = True
        elif state == INIT:
            next_state = RUN if self.init_count == INIT_CYCLES else INIT
        elif state == ROLLBACK:
            next_state = RESTORE
        elif state == RESTORE:
            done = restore_done_start and not stale_start and not filter_pending_start
            next_state = RUN if done else RESTORE
        elif rollback:
            next_state = ROLLBACK
        else:
            next_state = HOLD if control & 4 else RUN

        if state == ROLLBACK:
            self.discard_intervals(control)

        if rollback:
            figures["rollbacks"] += 1
            figures["stall_latency_cycles"].append(now + 1 - mismatch_stamp)
            self.second_flag = 1
            self.restore_sent = 0
            self.restore_pc_issued = 0
            self.restore_done = 0
            self.filter_pending = 1
            self.rollback_cycle = now + 1

        self.state = next_state

        # ----------------------------------------------------------------------------
        # Stalls and outputs
        # ----------------------------------------------------------------------------

        lead_stall = self.lead_stall
        self.lead_stall = int(
            next_state != RUN
            or len(skid) > 0
            or LOG_ENTRIES - (self.log_alloc - self.log_freed) < 1
            or LANE_ENTRIES - (lane_alloc[0] - lane_release[0]) < 1
            or LANE_ENTRIES - (lane_alloc[1] - lane_release[1]) < 1
            or ld_credit[0] < 1
            or ld_credit[1] < 1
            or dq_entries - len(dq) < DQ_STALL
            or (self.open_count == self.n_open and self.closing is not None)
            or self.inject_stall)
        if rollback or alarm_now:
            self.trail_stall.extend((1,) * self.stagger)
        else:
            self.trail_stall.appendleft(lead_stall)

        self.trail_line.appendleft((self.lead_flush, self.lead_rs, self.lead_rd))
        self.lead_flush = rollback
        self.lead_rs = lead_rs_next
        if lead_rs_next is not None and lead_rs_next[0]:
            self.restore_done = 1
        self.lead_rd = self.rd_stage
        self.restore_stage = restore_next
        self.rd_stage = rd_next
        self.st_out = st_out_next
        self.ld_out = ld_out_next

        if self.rollback_cycle is not None:
            beat = self.trail_line[-1][1]
            if beat is not None and beat[0]:
                figures["restore_cycles"].append(now + 2 - self.rollback_cycle)
                self.rollback_cycle = None

        # handshake, core side
        # The first handshake after a reset only starts a fresh one, because the ring side
        # loaded its holding register before the reset and would miss writes made during it
        if handshake:
            if self.copy_primed:
                regs, parities = ring.hold
                self.copy_regs = regs
                self.copy_bad = parity_bad(regs, parities)
            self.copy_primed = 1
            self.core_hold = hold_values
            self.req ^= 1

    # ------------------------------------------------------------------------
    # End of the ROLLBACK cycle
    # ------------------------------------------------------------------------

    def discard_intervals(self, control):
        self.lane_alloc[0], self.lane_alloc[1] = self.lane_commit
        while self.order_tail > self.order_commit:
            self.order_fifo.pop()
            self.order_tail -= 1
        self.log_alloc = self.log_committed
        self.open_log_start = self.log_committed
        self.open_written = 0
        self.open_count = 0
        self.closing = None
        self.n_open = interval_of(control)
        # deferred loads of committed bundles stay queued and are sent later
        kept = [entry for entry in self.dq if entry[DQ_COMMITTED]]
        for entry in self.dq:
            if not entry[DQ_COMMITTED]:
                self.ld_credit[entry[DQ_SLOT]] = (self.ld_credit[entry[DQ_SLOT]] + 1) & 31
        self.dq.clear()
        self.dq.extend(kept)
        self.last_stores = None
        self.last_writer = {}
        self.stale |= self.outstanding
        self.outstanding = 0
        self.seq_pop = self.seq_committed
        self.bundle_count = self.resume_count
        self.seq_clean = self.seq_committed
        self.seq_start = self.seq_committed
        self.skid.clear()
        self.idle = 0
        self.device_close = 0
        self.inject_count = 0
        self.inject_armed = 0
        self.inject_stall = 0

    # ------------------------------------------------------------------------
    # Port values
    # ------------------------------------------------------------------------

    def core_outputs(self):
        if self._outputs is not None:
            return self._outputs
        trail_flush, trail_rs, trail_rd = self.trail_line[-1]
        lead_rs = self.lead_rs or (0, 0, 0, 0, 0)
        trail_rs_fields = trail_rs or (0, 0, 0, 0, 0)
        lead_rd = self.lead_rd or (0, 0)
        trail_rd_fields = trail_rd or (0, 0)
        st0 = self.st_out[0] or (0, 0, 0, 0)
        st1 = self.st_out[1] or (0, 0, 0, 0)
        ld0 = self.ld_out[0] or (0, 0, 0, 0)
        ld1 = self.ld_out[1] or (0, 0, 0, 0)
        self._outputs = {
            "lead_stall": self.lead_stall,
            "trail_stall": self.trail_stall[-1],
            "lead_rd_valid": int(self.lead_rd is not None),
            "lead_rd_id": lead_rd[0],
            "lead_rd_data": lead_rd[1],
            "trail_rd_valid": int(trail_rd is not None),
            "trail_rd_id": trail_rd_fields[0],
            "trail_rd_data": trail_rd_fields[1],
            "lead_rs_flush": self.lead_flush,
            "lead_rs_valid": int(self.lead_rs is not None),
            "lead_rs_last": lead_rs[0],
            "lead_rs_idx0": lead_rs[1],
            "lead_rs_data0": lead_rs[2],
            "lead_rs_idx1": lead_rs[3],
            "lead_rs_data1": lead_rs[4],
            "trail_rs_flush": trail_flush,
            "trail_rs_valid": int(trail_rs is not None),
            "trail_rs_last": trail_rs_fields[0],
            "trail_rs_idx0": trail_rs_fields[1],
            "trail_rs_data0": trail_rs_fields[2],
            "trail_rs_idx1": trail_rs_fields[3],
            "trail_rs_data1": trail_rs_fields[4],
            "l2_st0_valid": int(self.st_out[0] is not None),
            "l2_st0_addr": st0[0],
            "l2_st0_data": st0[1],
            "l2_st0_be": st0[2],
            "l2_st0_attr": st0[3],
            "l2_st1_valid": int(self.st_out[1] is not None),
            "l2_st1_addr": st1[0],
            "l2_st1_data": st1[1],
            "l2_st1_be": st1[2],
            "l2_st1_attr": st1[3],
            "l2_ld0_valid": int(self.ld_out[0] is not None),
            "l2_ld0_addr": ld0[0],
            "l2_ld0_size": ld0[1],
            "l2_ld0_attr": ld0[2],
            "l2_ld0_id": ld0[3],
            "l2_ld1_valid": int(self.ld_out[1] is not None),
            "l2_ld1_addr": ld1[0],
            "l2_ld1_size": ld1[1],
            "l2_ld1_attr": ld1[2],
            "l2_ld1_id": ld1[3],
            "alarm_p": self.alarm,
            "alarm_n": 1 - self.alarm,
            "scan_out": 0,
        }
        return self._outputs
