# ----------------------------------------------------------------------------
# lcu_ring.py : ring node, configuration registers, ring-side handshake
# ----------------------------------------------------------------------------

CONTROL_RESET = 0x0002
RW_MASKS = (0x001F, 0x01FF, 0x001F, 0xFFFF)
RW_RESET = (CONTROL_RESET, 0, 0, 0)
SNAPSHOT_BASE = 0x08
SNAPSHOT_COUNT = 6

OP_READ = 0
OP_WRITE = 1
OP_READ_RESPONSE = 2
OP_WRITE_RESPONSE = 3


def parity(value):
    return value.bit_count() & 1


def parity_bad(values, parities):
    return any(parity(value) != bit for value, bit in zip(values, parities))


class RingNode:
    def __init__(self):
        self.reset_sync1 = 0
        self.reset_sync2 = 0
        self.req_sync1 = 0
        self.req_sync2 = 0
        self.reset()

    def reset(self):
        self.out_valid = 0
        self.out_data = 0
        self.expect_data = 0
        self.match = False
        self.op = 0
        self.addr = 0
        self.header_parity = 0
        self.read_value = 0
        self.regs = list(RW_RESET)
        self.parities = [parity(value) for value in RW_RESET]
        self.parity_bad = False
        self.parity_error = 0
        self.hold = (tuple(self.regs), tuple(self.parities))
        self.snapshot = (0,) * SNAPSHOT_COUNT
        self.ack = 0

    def read(self, addr):
        if addr < 4:
            return self.regs[addr]
        if SNAPSHOT_BASE <= addr < SNAPSHOT_BASE + SNAPSHOT_COUNT:
            return self.snapshot[addr - SNAPSHOT_BASE]
        return 0

    def edge(self, pins, core_req, core_hold, test_mode):
        reset_pin = pins["ring_rst_n"] & 1
        in_reset = (not reset_pin) if test_mode else (not self.reset_sync2)
        self.reset_sync2 = self.reset_sync1
        self.reset_sync1 = reset_pin

        # request synchroniser, no reset
        req_sync2 = self.req_sync2
        self.req_sync2 = self.req_sync1
        self.req_sync1 = core_req

        if in_reset:
            self.reset()
            return

        # parity error register, the source of the core-side synchroniser
        self.parity_error = int(self.parity_bad)

        # flit hop
        write = None
        if pins["ring_in_valid"] & 1:
            data = pins["ring_in_data"] & 0xFFFF
            if not self.expect_data:
                op = (data >> 8) & 3
                self.match = (data >> 10) == (pins["ring_node_id"] & 0x3F) and op <= OP_WRITE
                self.op = op
                self.addr = data & 0x7F
                self.header_parity = (data >> 7) & 1
                if self.match and op == OP_READ:
                    self.read_value = self.read(self.addr)
                    data = (data & ~0x0380) | (OP_READ_RESPONSE << 8) | (parity(self.read_value) << 7)
                elif self.match:
                    data = (data & ~0x0300) | (OP_WRITE_RESPONSE << 8)
                self.expect_data = 1
            else:
                if self.match and self.op == OP_READ:
                    data = self.read_value
                elif self.match and self.addr < 4:
                    write = (self.addr, data)
                self.expect_data = 0
            self.out_valid = 1
            self.out_data = data
        else:
            self.out_valid = 0
            self.out_data = 0

        # handshake, ring side
        if req_sync2 != self.ack:
            self.snapshot = core_hold
            self.hold = (tuple(self.regs), tuple(self.parities))
            self.ack = req_sync2

        # register write
        if write is not None:
            addr, data = write
            self.regs[addr] = data & RW_MASKS[addr]
            self.parities[addr] = self.header_parity
            self.parity_bad = parity_bad(self.regs, self.parities)
