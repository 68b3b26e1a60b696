from collections import deque

import isa
import uops as U

ALU_NAMES = {code: name for name, code in U.OP_CODES.items()}
MASK64 = (1 << 64) - 1


class Entry:
    __slots__ = ('uop', 'read', 'issued')

    def __init__(self, uop):
        self.uop = uop
        self.read = 0
        self.issued = -1


class Lane:
    def __init__(self, lane_id, depth):
        self.id = lane_id
        self.depth = depth
        self.words = [0] * 1024
        self.issue_log = None
        self.reset()

    def reset(self):
        self.arrivals = deque()
        self.queue = []
        self.issued = 0
        self.occupied = [0, 0, 0, 0]
        self.load_buffer = deque()
        self.perm_buffer = deque()
        self.row_writes = set()
        self.events = deque()
        self.count = 0
        self.first = -1
        self.partial = None

    # PORTS
    def receive(self, uop, port_cycle):
        self.arrivals.append((port_cycle + 2, uop))

    def load_share(self, data, strobes, port_cycle):
        self.load_buffer.append((port_cycle + 2, data, strobes))

    def perm_word(self, data, port_cycle):
        self.perm_buffer.append((port_cycle + 2, data))

    def events_at(self, cycle):
        out = []
        events = self.events
        while events and events[0][0] == cycle:
            out.append(events.popleft())
        return out

    # CYCLE
    def step(self, c):
        queue = self.queue
        arrivals = self.arrivals
        while arrivals and arrivals[0][0] <= c:
            queue.append(Entry(arrivals.popleft()[1]))
            if len(queue) > self.depth:
                raise RuntimeError(f'lane {self.id} queue overflow at cycle {c}')

        # Collector: one row read for the oldest entry with a read left
        filled = -1
        if c in self.row_writes:
            self.row_writes.discard(c)
        else:
            for index, entry in enumerate(queue):
                reads = entry.uop.reads
                if entry.read < len(reads):
                    operand, row = reads[entry.read]
                    if not self.occupied[operand]:
                        for older in range(index):
                            if queue[older].uop.write_row == row:
                                break
                        else:
                            entry.read += 1
                            filled = operand
                    break

        # Issue in queue order
        consumed = ()
        if self.issued < len(queue):
            entry = queue[self.issued]
            uop = entry.uop
            ready = entry.read == len(uop.reads)
            op = uop.op
            if ready:
                if op == U.LOAD or op == U.LOAD_MASK:
                    ready = bool(self.load_buffer) and self.load_buffer[0][0] <= c
                elif op == U.PERM_WRITE:
                    ready = bool(self.perm_buffer) and self.perm_buffer[0][0] <= c
                elif op == U.BARRIER:
                    ready = self.issued == 0
            if ready:
                entry.issued = c
                self.issued += 1
                consumed = [operand for operand, _ in uop.reads]
                self.execute(uop, c)
                if uop.wr_last:
                    self.row_writes.add(c + 4)
                if self.issue_log is not None:
                    self.issue_log.append((c, uop))

        if filled >= 0:
            self.occupied[filled] += 1
        for operand in consumed:
            self.occupied[operand] -= 1

        # Write-back leaves the queue
        while queue and queue[0].issued >= 0 and queue[0].issued + 4 <= c:
            queue.pop(0)
            self.issued -= 1

    # DATA
    def word64(self, address):
        return self.words[address] | self.words[address + 1] << 32

    def put64(self, address, value):
        self.words[address] = value & 0xFFFFFFFF
        self.words[address + 1] = (value >> 32) & 0xFFFFFFFF

    def mask_bit(self, bit):
        return (self.words[bit >> 5] >> (bit & 31)) & 1

    def send(self, cycle, kind, payload):
        self.events.append((cycle, kind, payload))

    def execute(self, uop, c):
        op = uop.op
        if op == U.BARRIER:
            self.send(c + 6, 'credit', 'barrier')
            return
        if op <= 0x0F or 0x18 <= op <= 0x1F:
            self.single(uop)
        elif op <= 0x17:
            self.compare(uop)
        elif op <= 0x2A:
            self.widening(uop)
        elif op <= 0x2C:
            self.narrowing(uop)
        elif op <= 0x34:
            self.mask_logic(uop)
        elif op in (U.CPOP, U.FIRST):
            self.mask_count(uop, c)
        elif op == U.REDUCE:
            self.reduce(uop, c)
        elif op == U.READ_ELEM:
            bits = 8 * uop.sew
            value = isa.sext(self.words[uop.vs2_word], bits) & 0xFFFFFFFF
            self.send(c + 5, 'red', value)
        elif op == U.WRITE_ELEM:
            mask = (1 << (8 * uop.sew)) - 1
            old = self.words[uop.vd_word]
            self.words[uop.vd_word] = (old & ~mask) | (uop.scalar & mask)
        elif op == U.LOAD:
            _, data, strobes = self.load_buffer.popleft()
            self.load(uop, data, strobes)
        elif op == U.LOAD_MASK:
            _, data, _ = self.load_buffer.popleft()
            keep = (1 << uop.body) - 1
            old = self.word64(uop.vd_word)
            self.put64(uop.vd_word, (old & ~keep) | (data & keep))
        elif op in (U.STORE, U.STORE_MASK):
            self.send(c + 5, 'store', (self.word64(uop.vs2_word), self.store_strobes(uop)))
        elif op == U.PERM_OUT:
            self.send(c + 5, 'perm', self.word64(uop.vs2_word))
        elif op == U.PERM_WRITE:
            _, data = self.perm_buffer.popleft()
            if uop.scalar_op:
                self.keep(uop, data)
            else:
                self.load(uop, data, 0xFF)
        if op == U.LOAD or op == U.LOAD_MASK:
            self.send(c + 6, 'credit', 'load')
        elif op == U.PERM_WRITE:
            self.send(c + 6, 'credit', 'perm_write')
        else:
            self.send(c + 6, 'credit', 'other')

    def active(self, uop, element):
        return not uop.masked or self.mask_bit(uop.elem + element)

    def single(self, uop):
        eb = uop.sew
        bits = 8 * eb
        mask = (1 << bits) - 1
        name = ALU_NAMES[uop.op]
        old = self.words[uop.vd_word]
        source2 = self.words[uop.vs2_word]
        source1 = self.words[uop.vs1_word]
        new = old
        for k in range(4 // eb):
            if not (uop.body >> (k * eb)) & 1:
                continue
            select = self.mask_bit(uop.elem + k) if (uop.masked or name == 'vmerge') else 1
            if uop.masked and name != 'vmerge' and not select:
                continue
            shift = k * bits
            op2 = (source2 >> shift) & mask
            op1 = uop.scalar & mask if uop.scalar_op else (source1 >> shift) & mask
            acc = (old >> shift) & mask
            if name == 'vmerge':
                value = op1 if select else op2
            elif name == 'vmv.v':
                value = op1
            elif name == 'vmacc':
                value = acc + op1 * op2
            elif name == 'vnmsac':
                value = acc - op1 * op2
            elif name == 'vmadd':
                value = op1 * acc + op2
            elif name == 'vnmsub':
                value = -(op1 * acc) + op2
            else:
                value = isa.alu(name, op1, op2, bits)
            new = (new & ~(mask << shift)) | ((value & mask) << shift)
        self.words[uop.vd_word] = new

    def compare(self, uop):
        eb = uop.sew
        bits = 8 * eb
        mask = (1 << bits) - 1
        name = ALU_NAMES[uop.op]
        source2 = self.words[uop.vs2_word]
        source1 = self.words[uop.vs1_word]
        word = self.words[uop.vd_word]
        for k in range(uop.body):
            if not self.active(uop, k):
                continue
            op2 = (source2 >> (k * bits)) & mask
            op1 = uop.scalar & mask if uop.scalar_op else (source1 >> (k * bits)) & mask
            position = (uop.elem + k) & 31
            word = (word & ~(1 << position)) | (isa.compare(name, op1, op2, bits) << position)
        self.words[uop.vd_word] = word

    def widening(self, uop):
        eb = uop.sew
        bits = 8 * eb
        mask = (1 << bits) - 1
        wide_mask = (1 << (2 * bits)) - 1
        name = ALU_NAMES[uop.op]
        source2 = self.words[uop.vs2_word]
        source1 = self.words[uop.vs1_word]
        old = self.words[uop.vd_word]
        new = old
        per_source = 4 // eb
        for k in range(2 // eb):
            if not (uop.body >> (k * 2 * eb)) & 1 or not self.active(uop, k):
                continue
            position = (uop.elem + k) % per_source
            op2 = (source2 >> (position * bits)) & mask
            op1 = uop.scalar & mask if uop.scalar_op else (source1 >> (position * bits)) & mask
            shift = k * 2 * bits
            acc = (old >> shift) & wide_mask
            value = isa.widen(name, op1, op2, acc, bits)
            new = (new & ~(wide_mask << shift)) | (value << shift)
        self.words[uop.vd_word] = new

    def narrowing(self, uop):
        eb = uop.sew
        bits = 8 * eb
        mask = (1 << bits) - 1
        wide_mask = (1 << (2 * bits)) - 1
        source2 = self.word64(uop.vs2_word)
        source1 = self.words[uop.vs1_word]
        new = self.words[uop.vd_word]
        for k in range(4 // eb):
            if not (uop.body >> (k * eb)) & 1 or not self.active(uop, k):
                continue
            op2 = (source2 >> (k * 2 * bits)) & wide_mask
            op1 = uop.scalar & mask if uop.scalar_op else (source1 >> (k * bits)) & mask
            if uop.op == 0x2C:
                op2 = isa.sext(op2, 2 * bits)
            value = (op2 >> (op1 % (2 * bits))) & mask
            new = (new & ~(mask << (k * bits))) | (value << (k * bits))
        self.words[uop.vd_word] = new

    def mask_logic(self, uop):
        name = ALU_NAMES[uop.op]
        a_word = self.words[uop.vs2_word]
        b_word = self.words[uop.vs1_word]
        word = self.words[uop.vd_word]
        for k in range(uop.body):
            value = isa.mask_logic(name, (a_word >> k) & 1, (b_word >> k) & 1)
            word = (word & ~(1 << k)) | (value << k)
        self.words[uop.vd_word] = word

    def mask_count(self, uop, c):
        source = self.words[uop.vs2_word]
        for k in range(uop.body):
            if (source >> k) & 1 and self.active(uop, k):
                self.count += 1
                if self.first < 0:
                    self.first = 4 * (uop.elem + k) + self.id
        if uop.last:
            if uop.op == U.CPOP:
                value = self.count
            else:
                value = self.first if self.first >= 0 else 0xFFFFFFFF
            self.send(c + 5, 'red', value)
            self.count, self.first = 0, -1

    def reduce(self, uop, c):
        kind = uop.scalar & 15
        eb = uop.sew
        bits = 8 * eb
        width = 2 * bits if kind >= 8 else bits
        mask = (1 << bits) - 1
        if self.partial is None:
            self.partial = neutral(kind, width)
        source = self.words[uop.vs2_word]
        for k in range(4 // eb):
            if not (uop.body >> (k * eb)) & 1 or not self.active(uop, k):
                continue
            value = (source >> (k * bits)) & mask
            if kind == 9:
                value = isa.sext(value, bits) & ((1 << width) - 1)
            self.partial = combine(kind, self.partial, value, width)
        if uop.last:
            signed = kind in (5, 7, 9)
            value = isa.sext(self.partial, width) if signed else self.partial
            self.send(c + 5, 'red', value & 0xFFFFFFFF)
            self.partial = None

    def load(self, uop, data, strobes):
        eb = uop.sew
        old = self.word64(uop.vd_word)
        new = old
        for k in range(8 // eb):
            if not (uop.body >> (k * eb)) & 1 or not self.active(uop, k):
                continue
            for b in range(k * eb, (k + 1) * eb):
                if (strobes >> b) & 1:
                    new = (new & ~(0xFF << (8 * b))) | (data & (0xFF << (8 * b)))
        self.put64(uop.vd_word, new)

    def keep(self, uop, data):
        """The complement of the instruction's writes: bytes or mask bits not body or not active."""
        if uop.sew == U.MASK_SEW:
            written = (1 << uop.body) - 1
            if uop.masked:
                written &= self.word64(uop.elem >> 5)
            kept = ~written & MASK64
        else:
            eb = uop.sew
            kept = 0
            for k in range(8 // eb):
                if not (uop.body >> (k * eb)) & 1 or not self.active(uop, k):
                    kept |= ((1 << (8 * eb)) - 1) << (8 * eb * k)
        old = self.word64(uop.vd_word)
        self.put64(uop.vd_word, (old & ~kept) | (data & kept))

    def store_strobes(self, uop):
        if uop.op == U.STORE_MASK:
            return 0xFF
        eb = uop.sew
        strobes = 0
        for k in range(8 // eb):
            if (uop.body >> (k * eb)) & 1 and self.active(uop, k):
                strobes |= ((1 << eb) - 1) << (k * eb)
        return strobes


KIND_NAMES = ['vredsum', 'vredand', 'vredor', 'vredxor', 'vredminu', 'vredmin', 'vredmaxu',
              'vredmax', 'vwredsumu', 'vwredsum']


def neutral(kind, width):
    ones = (1 << width) - 1
    if kind in (1, 4):
        return ones
    if kind == 5:
        return ones >> 1
    if kind == 7:
        return 1 << (width - 1)
    return 0


def combine(kind, acc, value, width):
    return isa.reduce_step(KIND_NAMES[kind], acc, value, width)
