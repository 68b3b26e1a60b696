from collections import deque
from fractions import Fraction

import isa
import layout as L
import uops as U
from lane import Lane

LANES = 4
INSTR_QUEUE = 8
LANE_FIFO = 2
INFO_FIFO = 4
LOAD_BUFFER = 8
STORE_BUFFER = 8
RESULT_QUEUE = 4
PERM_BUFFER = 8
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
DISCARD = 'discard'   # information entry of a failed access whose beats are dropped or sent empty


class Sequence:
    """A cross-lane operation in progress at the head of the instruction queue."""

    def __init__(self, kind, packet, ins=None):
        self.kind = kind
        self.packet = packet
        self.ins = ins
        self.sew = self.lmul = self.vl = None
        self.register = self.source = self.target = None    # registers to reshuffle, layouts
        self.count = 1
        self.group = None                                   # overlap group of a reduction
        self.written = ()
        self.pushed = 0                                     # keep sequence: instruction, keep write
        self.held = None                                    # reduction result held back
        self.stage = 'drain'
        self.started = None                                 # cycle the first phase is pushed
        self.timer = 0
        self.acks = [0] * LANES
        self.recorded = False
        self.finish = None                                  # cycle the sequence ends
        self.expect = None                                  # red_ transfers per lane
        self.values = [[] for _ in range(LANES)]
        self.last_arrival = -1
        self.first_words = 0                                # first-phase words per lane
        self.words = {}                                     # permute buffer, (lane, word)
        self.arrived = [0] * LANES
        self.inputs = [None] * LANES                        # word of each lane's input register
        self.spills = [None] * LANES                        # word of each lane's spill register
        self.lost = [None] * LANES                          # cycle in which that word lost its bank
        self.indices = [deque() for _ in range(LANES)]      # vrgather.vv index words
        self.z = None                                       # first cycle of the second phase
        self.steps = None                                   # second-phase steps left
        self.free = None                                    # earliest cycle of the next step
        self.in_buffer = [0] * LANES                        # words sent, PERM_WRITE not retired

    def whole_registers(self):
        return self.kind in ('reshuffle', 'keep') or self.held is not None


class Snapshot:
    """State at the start of a cycle, which every condition of that cycle reads."""

    __slots__ = ('iq_len', 'fifo_len', 'seq_empty', 'outstanding', 'limits', 'expected',
                 'load_count', 'store_busy', 'store_discard', 'results', 'load_info', 'store_info',
                 'pin_full', 'phase')


def required_layouts(ins, sew, lmul):
    """(register, layout) in the order decode checks them: vs2, vs1, v0, vd groups."""
    def group(base, emul):
        return list(range(base, base + max(1, int(emul))))

    eb = L.of_bytes(sew)
    masked = ins.vm == 0
    cls = ins.cls
    vs2 = vs1 = vd = []
    vs2_layout = vs1_layout = vd_layout = eb
    if cls in ('alu', 'mul', 'macc', 'merge'):
        vs2, vd = group(ins.vs2, lmul), group(ins.vd, lmul)
        vs1 = group(ins.vs1, lmul) if ins.form == 'V' else []
    elif cls == 'move':
        vd = group(ins.vd, lmul)
        vs1 = group(ins.vs1, lmul) if ins.form == 'V' else []
    elif cls == 'compare':
        vs2, vd, vd_layout = group(ins.vs2, lmul), [ins.vd], L.MASK
        vs1 = group(ins.vs1, lmul) if ins.form == 'V' else []
    elif cls in ('widen', 'wmacc'):
        vs2, vd, vd_layout = group(ins.vs2, lmul), group(ins.vd, 2 * lmul), L.of_bytes(2 * sew)
        vs1 = group(ins.vs1, lmul) if ins.form == 'V' else []
    elif cls == 'narrow':
        vs2, vs2_layout, vd = group(ins.vs2, 2 * lmul), L.of_bytes(2 * sew), group(ins.vd, lmul)
        vs1 = group(ins.vs1, lmul) if ins.form == 'V' else []
    elif cls == 'masklogic':
        vs2, vs1, vd = [ins.vs2], [ins.vs1], [ins.vd]
        vs2_layout = vs1_layout = vd_layout = L.MASK
    elif cls in ('cpop', 'first'):
        vs2, vs2_layout = [ins.vs2], L.MASK
    elif cls in ('reduce', 'wreduce'):
        wide = L.of_bytes(2 * sew) if cls == 'wreduce' else eb
        vs2, vs1, vd = group(ins.vs2, lmul), [ins.vs1], [ins.vd]
        vs1_layout = vd_layout = wide
    elif cls == 'slide':
        vs2, vd = group(ins.vs2, lmul), group(ins.vd, lmul)
    elif cls == 'gather':
        vs2, vd = group(ins.vs2, lmul), group(ins.vd, lmul)
        vs1 = group(ins.vs1, lmul) if ins.form == 'V' else []
    elif cls == 'mvxs':
        vs2 = [ins.vs2]
    elif cls == 'mvsx':
        vd = [ins.vd]
    elif cls in ('load', 'store'):
        vd, vd_layout = group(ins.vd, Fraction(ins.eew, sew) * lmul), L.of_bytes(ins.eew)
    elif cls in ('loadmask', 'storemask'):
        vd, vd_layout = [ins.vd], L.MASK
    order = [(r, vs2_layout) for r in vs2] + [(r, vs1_layout) for r in vs1]
    if masked:
        order.append((0, L.MASK))
    order += [(r, vd_layout) for r in vd]
    return order, (vd if isa.writes_vector(ins) else []), vd_layout


def overlap_group(ins, sew, lmul):
    """(first register, registers, source layout) that the keep sequence carries, or None. Register
    numbers alone decide, and aligned groups that share a register lie one inside the other."""
    size = max(1, int(lmul))
    wide = max(1, int(2 * lmul))

    def inside(inner, inner_size, outer, outer_size):
        return inner_size <= outer_size and inner // outer_size == outer // outer_size

    vector = ins.form == 'V'
    if ins.cls == 'widen':
        for source in (ins.vs2, ins.vs1) if vector else (ins.vs2,):
            if inside(source, size, ins.vd, wide):
                return source, size, L.of_bytes(sew)
    elif ins.cls == 'narrow':
        if inside(ins.vd, size, ins.vs2, wide):
            return ins.vd, size, L.of_bytes(2 * sew)
    elif ins.cls == 'compare':
        for source in (ins.vs2, ins.vs1) if vector else (ins.vs2,):
            if inside(ins.vd, 1, source, size):
                return ins.vd, 1, L.of_bytes(sew)
    elif ins.cls in ('reduce', 'wreduce'):
        in_vs2 = inside(ins.vd, 1, ins.vs2, size)
        if ins.cls == 'wreduce' and in_vs2:
            return ins.vd, 1, L.of_bytes(sew)
        # a masked reduction into v0, its own mask
        if ins.vm == 0 and ins.vd == 0 and not in_vs2:
            return 0, 1, L.MASK
    return None


class Model:
    def __init__(self, packets, ports=None, resets=(), depth=16, trace=False):
        self.packets = packets
        self.depth = depth
        ports = ports or {}
        self.result_pattern = ports.get('result', (0, 0))
        self.store_pattern = ports.get('store', (0, 0))
        self.load_pattern = ports.get('load', (0, 0))
        self.reset_requests = {r['after']: r for r in resets}
        self.reset_events = []
        self.pending_reset = None
        self.lanes = [Lane(l, depth) for l in range(LANES)]
        self.trace = [] if trace else None
        if trace:
            for lane in self.lanes:
                lane.issue_log = []

        # PORT RECORDS
        self.next_packet = 0
        self.instr_cycles = [None] * len(packets)
        self.results = []
        self.stores = []
        self.store_full = []   # per store beat: its data is checked in full, not under its strobes only
        self.loads = []
        self.spills = []   # (cycle, lane, word, packet) of each word that enters a spill register

        # RESET PIPELINE
        self.first_reg = 1
        self.stretch = 0
        self.second_reg = 1
        self.third_reg = 1
        self.reset_state()

    # RESET
    def reset_state(self):
        self.iq = deque()
        self.fifos = [deque() for _ in range(LANES)]
        self.current = [None] * LANES
        self.position = [0] * LANES
        self.outstanding = [0] * LANES
        self.limits = [self.depth] * LANES
        self.store_credits = [STORE_BUFFER] * LANES
        self.load_counts = [0] * LANES
        self.expected = 0
        self.load_info = deque()
        self.beat_sources = deque()
        self.load_pin = None
        self.store_info = deque()
        self.store_buffers = [deque() for _ in range(LANES)]
        self.store_pin = None
        self.result_queue = deque()
        self.sequence = None
        self.phase = 0
        self.timeout = 1024
        self.status = 0
        self.counters = {0x08: 0, 0x09: 0, 0x0A: 0, 0x0B: 0, 0x0C: 0, 0x0D: 0}
        self.layouts = [L.UNKNOWN] * 32
        self.pending_write = None
        for lane in self.lanes:
            lane.reset()

    def rst_n(self, t):
        for start, length in self.reset_events:
            if start <= t < start + length:
                return 0
        return 1

    # MAIN LOOP
    def run(self, quiet=20000):
        t = 0
        last = (0, 0, 0, 0, 0)
        since = 0
        while not self.done(t):
            self.cycle(t)
            t += 1
            progress = (self.next_packet, len(self.results), len(self.loads), len(self.stores),
                        self.counters[0x09])
            if progress != last:
                last, since = progress, t
            elif t - since > quiet:
                raise RuntimeError(f'no progress since cycle {since}: {self.describe()}')
        self.end_cycle = t
        return self

    def describe(self):
        head = self.packets[self.iq[0]]['line'] if self.iq else None
        seq = self.sequence
        return (f'head={head!r} sequence={seq.kind if seq else None}/'
                f'{seq.stage if seq else None} fifos={[len(f) for f in self.fifos]} '
                f'current={[len(c) if c is not None else None for c in self.current]} '
                f'position={self.position} outstanding={self.outstanding} '
                f'expected={self.expected} loads={self.load_counts} '
                f'store_buffers={[len(b) for b in self.store_buffers]} pin={self.store_pin is not None} '
                f'queues={[len(lane.queue) for lane in self.lanes]}')

    def done(self, t):
        if self.next_packet < len(self.packets) or self.iq or self.sequence or self.pending_reset:
            return False
        if any(start + length + 6 >= t for start, length in self.reset_events):
            return False
        if self.result_queue or self.store_pin or self.expected or self.load_pin or self.store_info:
            return False
        for l in range(LANES):
            if self.fifos[l] or self.current[l] or self.outstanding[l] or self.store_buffers[l]:
                return False
        return True

    def cycle(self, t):
        # A requested reset waits for a full instruction queue, so that no later packet is
        # taken before it.
        if self.pending_reset and t >= self.pending_reset[0] and len(self.iq) == INSTR_QUEUE:
            if self.next_packet != self.pending_reset[2] + 1:
                raise RuntimeError(f'packet {self.pending_reset[2] + 1} was taken before the '
                                   'reset; make the traffic ahead of it longer')
            self.reset_events.append((t, self.pending_reset[1]))
            self.pending_reset = None
        in_reset = not self.third_reg
        block = not self.first_reg or not self.second_reg
        if not in_reset:
            for lane in self.lanes:
                lane.step(t)
            self.top(t, block)

        # reset registers
        sample = self.rst_n(t)
        second = self.first_reg if self.stretch == 0 else self.second_reg
        stretch = 3 if not self.first_reg else max(0, self.stretch - 1)
        self.third_reg = self.second_reg
        self.second_reg = second
        self.stretch = stretch
        self.first_reg = sample
        if in_reset:
            self.reset_state()

    # TOP
    def snapshot(self):
        s = Snapshot()
        s.iq_len = len(self.iq)
        s.fifo_len = [len(f) for f in self.fifos]
        s.seq_empty = [c is None for c in self.current]
        s.outstanding = list(self.outstanding)
        s.limits = list(self.limits)
        s.expected = self.expected
        s.load_count = list(self.load_counts)
        s.store_discard = bool(self.store_info) and self.store_info[0][0] == DISCARD
        s.store_busy = self.store_pin is not None or any(self.store_buffers) or s.store_discard
        s.results = len(self.result_queue)
        s.load_info = len(self.load_info)
        s.store_info = len(self.store_info)
        s.pin_full = self.store_pin is not None
        s.phase = self.phase
        return s

    def top(self, t, block):
        s = self.snapshot()
        events = [lane.events_at(t) for lane in self.lanes]

        # result port
        if not block and s.results and pattern(self.result_pattern, t):
            value, error, index = self.result_queue.popleft()
            self.results.append((value, error, t, index))

        stalled = self.sequencers(t, s)
        self.decode(t, s, events)

        # instruction port
        if not block and s.iq_len < INSTR_QUEUE and self.next_packet < len(self.packets):
            self.take_packet(t)

        self.load_path(t, s, block)
        self.store_path(t, s, block, events)
        self.credits(t, events)

        self.counters[0x08] = (self.counters[0x08] + 1) & MASK32
        if self.pending_write is not None:
            self.apply_write(*self.pending_write)
            self.pending_write = None

        # A stall sets STALLED after the write, so it wins over a clear in the same cycle
        if stalled:
            self.status |= 4
        self.phase ^= 1

    def take_packet(self, t):
        index = self.next_packet
        packet = self.packets[index]
        self.instr_cycles[index] = t
        self.iq.append(index)
        self.next_packet += 1
        request = self.reset_requests.get(index)
        if request is not None:
            self.pending_reset = (t + request['delay'], request['length'], index)

    # SEQUENCERS AND CREDITS
    def sequencers(self, t, s):
        stalled = False
        for l in range(LANES):
            current = self.current[l]
            take = current is None
            if current is not None:
                if not current:
                    take = True
                else:
                    uop = current[self.position[l]]
                    if s.outstanding[l] >= s.limits[l]:
                        stalled = True
                    elif uop.op in (U.STORE, U.STORE_MASK) and self.store_credits[l] == 0:
                        stalled = True
                    elif uop.op == U.PERM_OUT and uop.first_phase and s.phase != l // 2:
                        pass
                    else:
                        self.dispatch(t, l, uop)
                        self.position[l] += 1
                        take = self.position[l] == len(current)
            if take:
                if s.fifo_len[l]:
                    self.current[l] = self.fifos[l].popleft()
                else:
                    self.current[l] = None
                self.position[l] = 0
        if stalled:
            self.counters[0x0D] = (self.counters[0x0D] + 1) & MASK32
        return stalled

    def dispatch(self, t, l, uop):
        self.outstanding[l] += 1
        if uop.op in (U.STORE, U.STORE_MASK):
            self.store_credits[l] -= 1
        self.lanes[l].receive(uop, t + 1)
        if self.trace is not None:
            self.trace.append((t, l, uop))

    def credits(self, t, events):
        retired = 0
        for l in range(LANES):
            for _, kind, payload in events[l]:
                if kind != 'credit':
                    continue
                retired += 1
                self.outstanding[l] -= 1
                if payload == 'load':
                    self.load_counts[l] -= 1
                elif payload == 'barrier' and self.sequence and self.sequence.stage == 'barrier':
                    self.sequence.acks[l] = 1
        self.counters[0x09] = (self.counters[0x09] + retired) & MASK32

    # LOAD PATH
    def load_path(self, t, s, block):
        if self.load_pin is not None:
            data, strobes = self.load_pin
            self.load_pin = None
            info = self.load_info[0]
            if info[0] == DISCARD:
                # a dropped beat frees its place in every lane at the end of this cycle
                for l in range(LANES):
                    self.load_counts[l] -= 1
            else:
                words = L.split(data, info[0])
                lane_strobes = L.split_strobes(strobes, info[0])
                for l in range(LANES):
                    self.lanes[l].load_share(words[l], lane_strobes[l], t + 1)
            info[1] -= 1
            if info[1] == 0:
                self.load_info.popleft()

        ready = not block and s.expected > 0 and all(n < LOAD_BUFFER for n in s.load_count)
        if ready and pattern(self.load_pattern, t):
            source = self.beat_sources[0]
            beat = source['next']
            data = int.from_bytes(source['memory'][32 * beat:32 * beat + 32], 'little')
            strobes = 0
            for k in range(32):
                if 32 * beat + k < source['limit']:
                    strobes |= 1 << k
            self.loads.append((strobes, data, t))
            source['next'] += 1
            if source['next'] == source['beats']:
                self.beat_sources.popleft()
            self.load_pin = (data, strobes)
            self.expected -= 1
            for l in range(LANES):
                self.load_counts[l] += 1

    # STORE PATH
    def store_path(self, t, s, block, events):
        emptied = False
        if s.pin_full and not block and pattern(self.store_pattern, t):
            strobes, data, full = self.store_pin
            self.stores.append((strobes, data, t))
            self.store_full.append(full)
            self.store_pin = None
            emptied = True
        if s.store_discard and (not s.pin_full or emptied):
            # a failed store at the head sends a beat with every strobe low and leaves the buffers
            self.store_pin = (0, 0, True)
            info = self.store_info[0]
            info[1] -= 1
            if info[1] == 0:
                self.store_info.popleft()
        elif all(self.store_buffers) and (not s.pin_full or emptied):
            shares = [buffer.popleft() for buffer in self.store_buffers]
            info = self.store_info[0]
            mode = info[0]
            data = L.join([share[0] for share in shares], mode)
            if mode == L.MASK:
                beat = info[3] - info[1]
                strobes = 0
                for k in range(32):
                    if 32 * beat + k < info[2]:
                        strobes |= 1 << k
            else:
                strobes = L.join_strobes([share[1] for share in shares], mode)
            self.store_pin = (strobes, data, False)
            for l in range(LANES):
                self.store_credits[l] += 1
            info[1] -= 1
            if info[1] == 0:
                self.store_info.popleft()
        for l in range(LANES):
            for _, kind, payload in events[l]:
                if kind == 'store':
                    self.store_buffers[l].append(payload)
                    if len(self.store_buffers[l]) > STORE_BUFFER:
                        raise RuntimeError(f'store buffer {l} overflow at cycle {t}')

    # CONFIGURATION
    def config_value(self, address, s):
        if address < 4:
            return self.limits[address], 0
        if address == 0x04:
            return self.timeout, 0
        if address == 0x05:
            return self.status, 0
        if address == 0x06:
            value = 0
            for l in range(LANES):
                value |= ((s.limits[l] - s.outstanding[l]) & 0xFF) << (8 * l)
            return value, 0
        if address == 0x07:
            return self.depth | LANES << 8 | isa.REVISION << 16, 0
        if address in self.counters:
            return self.counters[address], 0
        return 0, 1

    def apply_write(self, address, value):
        if address < 4:
            self.limits[address] = max(1, min(self.depth, value))
        elif address == 0x04:
            self.timeout = value & MASK32
        elif address == 0x05:
            self.status &= ~(value & 0xF7)
        elif address in self.counters:
            self.counters[address] = value & MASK32
        else:
            self.status |= 1

    # DECODE
    def decode(self, t, s, events):
        if self.sequence is not None:
            self.cross_lane(t, s, events)
            return
        if not s.iq_len:
            return
        index = self.iq[0]
        packet = self.packets[index]
        kind = packet['kind']
        if kind == isa.KIND_RESERVED:
            self.status |= 1
            self.iq.popleft()
            return
        if kind == isa.KIND_WRITE:
            self.pending_write = (packet['insn'] & 0xFF, packet['scalar'])
            self.iq.popleft()
            return
        if kind == isa.KIND_READ:
            if self.idle(s) and s.results < RESULT_QUEUE:
                value, error = self.config_value(packet['insn'] & 0xFF, s)
                self.result_queue.append((value, error, index))
                self.iq.popleft()
            return

        ins, verdict = packet['decoded']
        if verdict != 'ok':
            if verdict == 'fail' and ins is not None and ins.cls in isa.RESULT_CLASSES:
                if s.results < RESULT_QUEUE:
                    self.result_queue.append((0, 1, index))
                    self.pop_instruction()
                return
            # A failed access that the load-store unit serves still moves its beats.
            form = isa.lsu_form(packet['insn'], packet['vl'])
            if form is not None and form[1]:
                direction, beats, size = form
                if direction == 'load':
                    if s.load_info >= INFO_FIFO:
                        return
                    self.load_info.append([DISCARD, beats])
                    self.beat_sources.append({'memory': packet['memory'], 'limit': size,
                                              'beats': beats, 'next': 0})
                    self.expected += beats
                else:
                    if s.store_info >= INFO_FIFO:
                        return
                    self.store_info.append([DISCARD, beats, size, beats])
            self.status |= 1
            self.pop_instruction()
            return
        sew, lmul = isa.vtype_fields(packet['vtype'])
        vl = packet['vl']
        if vl == 0 and ins.cls not in isa.RESULT_CLASSES:
            self.pop_instruction()
            return

        order, written, written_layout = required_layouts(ins, sew, lmul)
        checked = set()
        for register, needed in order:
            if register in checked:
                continue
            checked.add(register)
            have = self.layouts[register]
            if have != L.UNKNOWN and have != needed:
                self.sequence = Sequence('reshuffle', index)
                self.sequence.register = register
                self.sequence.source = have
                self.sequence.target = needed
                self.cross_lane(t, s, events)
                return

        group = overlap_group(ins, sew, lmul)
        if ins.cls in isa.CROSS_LANE_CLASSES:
            self.sequence = Sequence(ins.cls, index, ins)
            self.sequence.sew, self.sequence.lmul, self.sequence.vl = sew, lmul, vl
            self.sequence.group = group
            self.cross_lane(t, s, events)
            return
        if group is not None:
            seq = Sequence('keep', index, ins)
            seq.sew, seq.lmul, seq.vl = sew, lmul, vl
            seq.register, seq.count, seq.source = group
            seq.target = written_layout
            seq.written = written
            self.sequence = seq
            self.cross_lane(t, s, events)
            return

        # lane-local
        if any(n >= LANE_FIFO for n in s.fifo_len):
            return
        if ins.cls in ('load', 'loadmask') and s.load_info >= INFO_FIFO:
            return
        if ins.cls in ('store', 'storemask') and s.store_info >= INFO_FIFO:
            return
        per_lane = []
        for l in range(LANES):
            if ins.cls in ('load', 'store', 'loadmask', 'storemask'):
                per_lane.append(U.memory_uops(ins, sew, vl, l))
            elif ins.cls == 'mvsx':
                per_lane.append(U.write_elem_uops(ins.vd, sew, packet['scalar']) if l == 0 else [])
            else:
                per_lane.append(U.arith_uops(ins, sew, vl, l, packet['scalar']))
        for l in range(LANES):
            self.fifos[l].append(per_lane[l])
        if ins.cls in ('load', 'loadmask'):
            mask = ins.cls == 'loadmask'
            size = -(-vl // 8) if mask else vl * ins.eew
            beats = -(-size // 32)
            self.load_info.append([L.MASK if mask else L.of_bytes(ins.eew), beats])
            self.beat_sources.append({'memory': packet['memory'], 'limit': size, 'beats': beats,
                                      'next': 0})
            self.expected += beats
        if ins.cls in ('store', 'storemask'):
            mask = ins.cls == 'storemask'
            size = -(-vl // 8) if mask else vl * ins.eew
            beats = -(-size // 32)
            self.store_info.append([L.MASK if mask else L.of_bytes(ins.eew), beats, size, beats])
        for register in written:
            self.layouts[register] = written_layout
        self.pop_instruction()

    def pop_instruction(self):
        self.iq.popleft()
        self.counters[0x0A] = (self.counters[0x0A] + 1) & MASK32

    def idle(self, s):
        for l in range(LANES):
            if s.fifo_len[l] or not s.seq_empty[l] or s.outstanding[l]:
                return False
        return s.expected == 0 and not s.store_busy

    # CROSS-LANE SEQUENCE
    def cross_lane(self, t, s, events):
        seq = self.sequence
        if seq.stage == 'drain':
            room = seq.kind not in isa.RESULT_CLASSES or s.results < RESULT_QUEUE
            if room and all(n == 0 for n in s.fifo_len) and all(s.seq_empty):
                for l in range(LANES):
                    self.fifos[l].append(U.barrier_uops())
                seq.stage = 'barrier'
            return

        if seq.stage == 'barrier':
            if all(seq.acks):
                self.counters[0x0C] = (self.counters[0x0C] + 1) & MASK32
                self.first_phase(t, seq)
                seq.stage = 'run'
                seq.started = t
                return
            if self.timeout and seq.timer == self.timeout and not seq.recorded:
                seq.recorded = True
                missing = sum(1 << l for l in range(LANES) if not seq.acks[l])
                self.status |= 2 | (missing << 4)
                self.counters[0x0B] = (self.counters[0x0B] + 1) & MASK32
            if s.expected == 0 and not s.store_busy:
                seq.timer += 1
            return

        if seq.stage == 'held':
            self.held_reshuffle(t, s, seq)
            return
        if seq.stage == 'write':
            self.held_write(s, seq)
            return

        if seq.kind in ('reduce', 'wreduce', 'mvxs', 'cpop', 'first') and seq.held is None:
            self.reduction_run(t, s, events, seq)
        else:
            self.permute_run(t, s, events, seq)

    def first_phase(self, t, seq):
        if seq.kind in ('reduce', 'wreduce'):
            for l in range(LANES):
                self.fifos[l].append(U.reduce_uops(seq.ins, seq.sew, seq.vl, l))
            seq.expect = [2, 1, 1, 1]
        elif seq.kind == 'mvxs':
            self.fifos[0].append(U.read_elem_uops(seq.ins, seq.sew))
            for l in range(1, LANES):
                self.fifos[l].append([])
            seq.expect = [1, 0, 0, 0]
        elif seq.kind in ('cpop', 'first'):
            for l in range(LANES):
                self.fifos[l].append(U.mask_count_uops(seq.ins, seq.vl, l))
            seq.expect = [1, 1, 1, 1]
        else:
            if seq.kind in ('reshuffle', 'keep'):
                register, count = seq.register, seq.count
            else:
                register, count = seq.ins.vs2, max(1, int(seq.lmul))
            seq.first_words = 16 * count
            for l in range(LANES):
                self.fifos[l].append(U.perm_out_uops(register, count))

    # REDUCTIONS AND SCALAR RESULTS
    def reduction_run(self, t, s, events, seq):
        if seq.finish is None:
            for l in range(LANES):
                for cycle, kind, payload in events[l]:
                    if kind == 'red':
                        seq.values[l].append(payload)
                        seq.last_arrival = cycle
            if all(len(seq.values[l]) == seq.expect[l] for l in range(LANES)):
                seq.finish = seq.last_arrival + 1 + 3
            return
        if t < seq.finish:
            return
        packet = self.packets[seq.packet]
        ins = seq.ins
        if seq.kind in ('reduce', 'wreduce'):
            width = self.result_width(seq)
            value = self.tree(ins, seq, width)
            if seq.group is not None:
                seq.held = value
                seq.stage = 'held'
                return
            if seq.vl > 0:
                self.fifos[0].append(U.write_elem_uops(ins.vd, width, value))
            self.layouts[ins.vd] = L.of_bytes(width)
        else:
            if s.results >= RESULT_QUEUE:
                raise RuntimeError(f'cycle {t}: no room for a scalar result')
            if seq.kind == 'mvxs':
                value = isa.sext(seq.values[0][0], 32) & MASK64
            elif seq.kind == 'cpop':
                value = sum(seq.values[l][0] for l in range(LANES))
            else:
                found = [v[0] for v in seq.values if v[0] != MASK32]
                value = min(found) if found else MASK64
            self.result_queue.append((value, 0, seq.packet))
        self.sequence = None
        self.pop_instruction()

    def result_width(self, seq):
        return seq.sew * (2 if seq.kind == 'wreduce' else 1)

    def tree(self, ins, seq, width):
        kind = U.REDUCE_KINDS[ins.name]
        bits = 8 * width
        name = 'vredsum' if kind >= 8 else ins.name
        partials = [seq.values[0][1], seq.values[1][0], seq.values[2][0], seq.values[3][0]]
        level1 = [isa.reduce_step(name, partials[0], partials[1], bits),
                  isa.reduce_step(name, partials[2], partials[3], bits)]
        level2 = isa.reduce_step(name, level1[0], level1[1], bits)
        return isa.reduce_step(name, level2, seq.values[0][0], bits)

    # REDUCTION WITH AN OVERLAP GROUP
    def held_reshuffle(self, t, s, seq):
        if any(s.fifo_len) or not all(s.seq_empty):
            return
        for l in range(LANES):
            self.fifos[l].append(U.perm_out_uops(seq.ins.vd, 1))
        seq.register, seq.count, seq.source = seq.group
        seq.target = L.of_bytes(self.result_width(seq))
        seq.first_words = 16
        seq.last_arrival = -1
        seq.finish = None
        seq.started = t
        seq.stage = 'run'

    def held_write(self, s, seq):
        if s.fifo_len[0] >= LANE_FIFO:
            return
        width = self.result_width(seq)
        self.fifos[0].append(U.write_elem_uops(seq.ins.vd, width, seq.held))
        self.layouts[seq.ins.vd] = L.of_bytes(width)
        self.sequence = None
        self.pop_instruction()

    # KEEP SEQUENCE
    def keep_step(self, s, seq):
        """The instruction, then the keep write, each when every lane FIFO has room."""
        if seq.pushed == 2 or any(n >= LANE_FIFO for n in s.fifo_len):
            return
        ins = seq.ins
        if seq.pushed == 0:
            scalar = self.packets[seq.packet]['scalar']
            for l in range(LANES):
                self.fifos[l].append(U.arith_uops(ins, seq.sew, seq.vl, l, scalar))
        else:
            first = seq.register - ins.vd
            for l in range(LANES):
                self.fifos[l].append(U.keep_write_uops(ins, seq.vl, l, first, seq.count,
                                                       seq.target))
            for register in seq.written:
                self.layouts[register] = seq.target
            self.pop_instruction()
        seq.pushed += 1

    # PERMUTES
    def permute_run(self, t, s, events, seq):
        if seq.kind == 'keep':
            self.keep_step(s, seq)
        elif t == seq.started + 1:
            self.second_phase(seq)

        # first-phase words into the buffer, index words for vrgather.vv
        self.buffer_writes(t, seq)
        retired = [0] * LANES
        for l in range(LANES):
            for _, kind, payload in events[l]:
                if kind == 'credit' and payload == 'perm_write':
                    retired[l] += 1
                if kind != 'perm':
                    continue
                if seq.arrived[l] < seq.first_words:
                    k = seq.arrived[l]
                    seq.words[(l, k)] = payload
                    seq.inputs[l] = k
                    seq.arrived[l] += 1
                else:
                    seq.indices[l].append((t + 1, payload))
        waiting = any(k is not None for k in seq.inputs + seq.spills)
        if seq.z is None and all(n == seq.first_words for n in seq.arrived) and not waiting:
            seq.z = t + 1
            self.plan_second_phase(seq)

        if seq.steps and t >= seq.z:
            self.permute_step(t, seq)
        for l in range(LANES):
            seq.in_buffer[l] -= retired[l]

        if seq.finish is not None and t == seq.finish:
            if seq.kind == 'reshuffle':
                self.layouts[seq.register] = seq.target
                self.sequence = None
            elif seq.kind == 'keep':
                if seq.pushed < 2:
                    raise RuntimeError(f'cycle {t}: the keep reshuffle ended before its write')
                self.sequence = None
            elif seq.held is not None:
                seq.stage = 'write'
            else:
                for register in range(seq.ins.vd, seq.ins.vd + max(1, int(seq.lmul))):
                    self.layouts[register] = L.of_bytes(seq.sew)
                self.sequence = None
                self.pop_instruction()

    def buffer_writes(self, t, seq):
        """One write a bank in cycle t: waiting words first, then the words that arrived in t - 1,
        each in lane order. A word that finds its bank taken, or its lane's spill register full,
        goes into that spill register."""
        granted = set()
        for bank in (0, 1):
            spilled = [l for l in range(LANES)
                       if seq.spills[l] is not None and (seq.spills[l] + l) % 2 == bank]
            fresh = [l for l in range(LANES) if seq.inputs[l] is not None
                     and seq.spills[l] is None and (seq.inputs[l] + l) % 2 == bank]
            if spilled:
                # lane order could put a newer waiting word first, which the plan does not allow
                older = [l for l in spilled if seq.lost[l] < seq.lost[spilled[0]]]
                if older:
                    raise RuntimeError(f'cycle {t}: lane {spilled[0]} would write a newer waiting '
                                       f'word before lane {older[0]}')
                granted.add(('spill', spilled[0]))
            elif fresh:
                granted.add(('input', fresh[0]))
        for l in range(LANES):
            if ('spill', l) in granted:
                seq.spills[l] = None
            k = seq.inputs[l]
            if k is None or ('input', l) in granted:
                continue
            if seq.spills[l] is not None:
                raise RuntimeError(f'cycle {t}: word {k} of lane {l} must wait, but the spill '
                                   f'register still holds word {seq.spills[l]}')
            seq.spills[l] = k
            seq.lost[l] = t
            self.spills.append((t, l, k, seq.packet))
        seq.inputs = [None] * LANES

    def second_phase(self, seq):
        for l in range(LANES):
            if seq.whole_registers():
                self.fifos[l].append(U.reshuffle_write_uops(seq.register, seq.target))
            else:
                offset = self.offset(seq)
                self.fifos[l].append(U.permute_write_uops(seq.ins, seq.sew, seq.vl, l, offset))

    def plan_second_phase(self, seq):
        """The destination words in the order the second phase produces them."""
        if seq.whole_registers():
            seq.steps = deque(range(16 * seq.count))
        else:
            counts = [-(-U.lane_elements(seq.vl, l) * seq.sew // 8) for l in range(LANES)]
            seq.steps = deque((w, l) for w in range(max(counts)) for l in range(LANES)
                              if w < counts[l])
        seq.free = seq.z

    def permute_step(self, t, seq):
        """Start the next step when its cycle has come and its lanes have buffer room."""
        if t < seq.free:
            return
        if seq.whole_registers():
            if any(n >= PERM_BUFFER for n in seq.in_buffer):
                return
            k = seq.steps.popleft()
            chunk = L.join([seq.words[(l, k)] for l in range(LANES)], seq.source)
            words = L.split(chunk, seq.target)
            for l in range(LANES):
                self.lanes[l].perm_word(words[l], t + 3)
                seq.in_buffer[l] += 1
            seq.free = t + 2
            send = t + 3
        else:
            w, l = seq.steps[0]
            if seq.in_buffer[l] >= PERM_BUFFER:
                return
            if seq.kind == 'gather' and seq.ins.form == 'V':
                held = seq.indices[l]
                if not held or held[0][0] > t:
                    return
                index_word = held.popleft()[1]
                send = t + 8 // seq.sew + 1
                seq.free = t + 8 // seq.sew
                word = self.destination_word(seq, w, l, index_word)
            else:
                send = t + 2
                seq.free = t + 1
                word = self.destination_word(seq, w, l)
            seq.steps.popleft()
            self.lanes[l].perm_word(word, send)
            seq.in_buffer[l] += 1
        if not seq.steps:
            seq.finish = send

    def offset(self, seq):
        ins = seq.ins
        packet = self.packets[seq.packet]
        if ins.form == 'X':
            return packet['scalar'] & MASK64
        return ins.vs1

    def source_element(self, seq, i):
        eb = seq.sew
        vmax = isa.vlmax(seq.sew, seq.lmul)
        if i < 0 or i >= vmax:
            return 0
        lane, le = i % 4, i // 4
        word = seq.words[(lane, (le * eb) // 8)]
        return (word >> (8 * ((le * eb) % 8))) & ((1 << (8 * eb)) - 1)

    def destination_word(self, seq, w, l, index_word=0):
        ins = seq.ins
        eb = seq.sew
        per_word = 8 // eb
        packet = self.packets[seq.packet]
        scalar = packet['scalar'] & ((1 << (8 * eb)) - 1)
        offset = self.offset(seq)
        vmax = isa.vlmax(seq.sew, seq.lmul)
        word = 0
        for k in range(per_word):
            i = 4 * (w * per_word + k) + l
            name = ins.name
            if name == 'vslideup':
                value = self.source_element(seq, i - offset) if i >= offset else 0
            elif name == 'vslidedown':
                value = self.source_element(seq, i + offset) if i + offset < vmax else 0
            elif name == 'vslide1up':
                value = self.source_element(seq, i - 1) if i > 0 else scalar
            elif name == 'vslide1down':
                value = self.source_element(seq, i + 1) if i < seq.vl - 1 else scalar
            else:
                if ins.form == 'V':
                    index = (index_word >> (8 * eb * k)) & ((1 << (8 * eb)) - 1)
                else:
                    index = offset
                value = self.source_element(seq, index) if index < vmax else 0
            word |= value << (8 * eb * k)
        return word


def pattern(setting, t):
    period, low = setting
    return period == 0 or (t % period) >= low
