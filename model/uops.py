import isa

# OPERATION CODES
BARRIER = 0x00
OP_CODES = {
    'vadd': 0x01, 'vsub': 0x02, 'vrsub': 0x03, 'vand': 0x04, 'vor': 0x05, 'vxor': 0x06,
    'vsll': 0x07, 'vsrl': 0x08, 'vsra': 0x09, 'vminu': 0x0A, 'vmin': 0x0B, 'vmaxu': 0x0C,
    'vmax': 0x0D, 'vmerge': 0x0E, 'vmv.v': 0x0F,
    'vmseq': 0x10, 'vmsne': 0x11, 'vmsltu': 0x12, 'vmslt': 0x13, 'vmsleu': 0x14, 'vmsle': 0x15,
    'vmsgtu': 0x16, 'vmsgt': 0x17,
    'vmul': 0x18, 'vmulh': 0x19, 'vmulhu': 0x1A, 'vmulhsu': 0x1B, 'vmacc': 0x1C, 'vnmsac': 0x1D,
    'vmadd': 0x1E, 'vnmsub': 0x1F,
    'vwaddu': 0x20, 'vwadd': 0x21, 'vwsubu': 0x22, 'vwsub': 0x23, 'vwmulu': 0x24, 'vwmul': 0x25,
    'vwmulsu': 0x26, 'vwmaccu': 0x27, 'vwmacc': 0x28, 'vwmaccsu': 0x29, 'vwmaccus': 0x2A,
    'vnsrl': 0x2B, 'vnsra': 0x2C,
    'vmand': 0x2D, 'vmnand': 0x2E, 'vmandn': 0x2F, 'vmor': 0x30, 'vmnor': 0x31, 'vmorn': 0x32,
    'vmxor': 0x33, 'vmxnor': 0x34,
}
CPOP, FIRST, REDUCE, READ_ELEM, WRITE_ELEM = 0x35, 0x36, 0x37, 0x38, 0x39
LOAD, LOAD_MASK, STORE, STORE_MASK, PERM_OUT, PERM_WRITE = 0x3A, 0x3B, 0x3C, 0x3D, 0x3E, 0x3F
NAMES = {code: name for name, code in OP_CODES.items()}
NAMES.update({BARRIER: 'BARRIER', CPOP: 'CPOP', FIRST: 'FIRST', REDUCE: 'REDUCE',
              READ_ELEM: 'READ_ELEM', WRITE_ELEM: 'WRITE_ELEM', LOAD: 'LOAD',
              LOAD_MASK: 'LOAD_MASK', STORE: 'STORE', STORE_MASK: 'STORE_MASK',
              PERM_OUT: 'PERM_OUT', PERM_WRITE: 'PERM_WRITE'})

REDUCE_KINDS = {'vredsum': 0, 'vredand': 1, 'vredor': 2, 'vredxor': 3, 'vredminu': 4,
                'vredmin': 5, 'vredmaxu': 6, 'vredmax': 7, 'vwredsumu': 8, 'vwredsum': 9}
MASK_SEW = 8   # sew of a keep write in the mask layout, code 3
SEW_CODE = {1: 0, 2: 1, 4: 2, MASK_SEW: 3}

VS2, VS1, VD, MASK = 0, 1, 2, 3
READS_ACCUMULATOR = ('vmacc', 'vnmsac', 'vmadd', 'vnmsub', 'vwmaccu', 'vwmacc', 'vwmaccsu',
                     'vwmaccus')


class Uop:
    __slots__ = ('op', 'sew', 'masked', 'scalar_op', 'body', 'vd_word', 'vs2_word', 'vs1_word',
                 'elem', 'rd_vs2', 'rd_vs1', 'rd_vd', 'rd_mask', 'wr_last', 'last', 'scalar',
                 'uses', 'writes', 'keeps_old', 'reads', 'write_row', 'first_phase')

    def __init__(self, op, sew=1, masked=0, scalar_op=0, body=0, vd_word=0, vs2_word=0,
                 vs1_word=0, elem=0, scalar=0, uses=(), writes=False, keeps_old=False):
        self.op, self.sew, self.masked, self.scalar_op = op, sew, masked, scalar_op
        self.body, self.vd_word, self.vs2_word, self.vs1_word = body, vd_word, vs2_word, vs1_word
        self.elem, self.scalar = elem, scalar & 0xFFFFFFFF
        self.uses, self.writes, self.keeps_old = uses, writes, keeps_old
        self.rd_vs2 = self.rd_vs1 = self.rd_vd = self.rd_mask = 0
        self.wr_last = self.last = 0
        self.reads = ()
        self.write_row = vd_word // 4 if writes else -1
        self.first_phase = False

    def encode(self):
        value = self.op | SEW_CODE[self.sew] << 6 | self.masked << 8 | self.scalar_op << 9
        value |= (self.body & 0xFF) << 10 | self.vd_word << 18 | self.vs2_word << 28
        value |= self.vs1_word << 38 | (self.elem & 0x3FF) << 48
        value |= self.rd_vs2 << 58 | self.rd_vs1 << 59 | self.rd_vd << 60 | self.rd_mask << 61
        value |= self.wr_last << 62 | self.last << 63 | self.scalar << 64
        return value

    def __repr__(self):
        flags = ''.join(ch for ch, on in zip('21dmWL', (self.rd_vs2, self.rd_vs1, self.rd_vd,
                                                        self.rd_mask, self.wr_last, self.last))
                        if on)
        return (f'{NAMES[self.op]} sew={self.sew} m={self.masked} body={self.body:x} '
                f'vd={self.vd_word} vs2={self.vs2_word} vs1={self.vs1_word} elem={self.elem} '
                f'[{flags}] s={self.scalar:x}')


def lane_elements(vl, lane):
    return max(0, (vl - lane + 3) // 4)


def ceil_div(a, b):
    return -(-a // b)


def body_bytes(n, first, count, eb):
    active = max(0, min(count, n - first))
    return (1 << (active * eb)) - 1


def finish(uops):
    """Row flags from the word addresses, as the dispatcher sets them."""
    previous = {}
    coverage = {}
    first_writer = {}
    last_writer = {}
    for index, uop in enumerate(uops):
        if uop.writes:
            row = uop.write_row
            if row not in first_writer:
                first_writer[row] = index
            last_writer[row] = index
            if uop.op in (LOAD_MASK,) or 0x10 <= uop.op <= 0x17 or 0x2D <= uop.op <= 0x34:
                coverage[row] = 0
            else:
                shift = 4 * (uop.vd_word % 4)
                coverage[row] = coverage.get(row, 0) | (uop.body << shift)
    for index, uop in enumerate(uops):
        reads = []
        rows = {VS2: uop.vs2_word // 4, VS1: uop.vs1_word // 4, MASK: uop.elem // 128}
        for operand in (VS2, VS1):
            if operand in uop.uses:
                if previous.get(operand) != rows[operand]:
                    reads.append((operand, rows[operand]))
                    if operand == VS2:
                        uop.rd_vs2 = 1
                    else:
                        uop.rd_vs1 = 1
                previous[operand] = rows[operand]
        if uop.writes:
            row = uop.write_row
            if first_writer[row] == index and (uop.keeps_old or coverage[row] != 0xFFFF):
                uop.rd_vd = 1
                reads.append((VD, row))
            if last_writer[row] == index:
                uop.wr_last = 1
        if MASK in uop.uses:
            if previous.get(MASK) != rows[MASK]:
                uop.rd_mask = 1
                reads.append((MASK, rows[MASK]))
            previous[MASK] = rows[MASK]
        uop.reads = tuple(reads)
    if uops:
        uops[-1].last = 1
    return uops


def scalar_field(ins, scalar):
    if ins.form == 'X':
        return scalar & 0xFFFFFFFF, 1
    if ins.form == 'I':
        if ins.name in isa.UNSIGNED_IMMEDIATE:
            return ins.vs1, 1
        return ins.simm & 0xFFFFFFFF, 1
    return 0, 0


def arith_uops(ins, sew, vl, lane, scalar):
    """Single-width, compare, widening, narrowing and mask logic micro-ops of one lane."""
    cls, name = ins.cls, ins.name
    n = lane_elements(vl, lane)
    op = OP_CODES[name]
    masked = 1 - ins.vm
    value, scalar_op = scalar_field(ins, scalar)
    merge = cls == 'merge'
    vs1_base = 0 if scalar_op else 32 * ins.vs1
    vs2_base = 0 if cls == 'move' else 32 * ins.vs2
    uops = []

    if cls in ('alu', 'mul', 'macc', 'merge', 'move'):
        per_word = 4 // sew
        accumulate = name in READS_ACCUMULATOR
        for j in range(ceil_div(n, per_word)):
            uses = set()
            if cls != 'move':
                uses.add(VS2)
            if not scalar_op:
                uses.add(VS1)
            if masked or merge:
                uses.add(MASK)
            uops.append(Uop(op, sew, masked, scalar_op, body_bytes(n, j * per_word, per_word, sew),
                            32 * ins.vd + j, vs2_base + j, vs1_base + j, j * per_word, value,
                            uses, True, keeps_old=accumulate or bool(masked)))

    elif cls == 'compare':
        per_word = 4 // sew
        for j in range(ceil_div(n, per_word)):
            elem = j * per_word
            uses = {VS2} if scalar_op else {VS2, VS1}
            if masked:
                uses.add(MASK)
            uops.append(Uop(op, sew, masked, scalar_op, min(per_word, n - elem),
                            32 * ins.vd + elem // 32, 32 * ins.vs2 + j, vs1_base + j, elem,
                            value, uses, True, keeps_old=True))

    elif cls in ('widen', 'wmacc'):
        wide = 2 * sew
        per_word = 4 // wide
        for j in range(ceil_div(n, per_word)):
            uses = {VS2} if scalar_op else {VS2, VS1}
            if masked:
                uses.add(MASK)
            uops.append(Uop(op, sew, masked, scalar_op, body_bytes(n, j * per_word, per_word, wide),
                            32 * ins.vd + j, 32 * ins.vs2 + j // 2, vs1_base + j // 2,
                            j * per_word, value, uses, True,
                            keeps_old=cls == 'wmacc' or bool(masked)))

    elif cls == 'narrow':
        per_word = 4 // sew
        for j in range(ceil_div(n, per_word)):
            uses = {VS2} if scalar_op else {VS2, VS1}
            if masked:
                uses.add(MASK)
            uops.append(Uop(op, sew, masked, scalar_op, body_bytes(n, j * per_word, per_word, sew),
                            32 * ins.vd + j, 32 * ins.vs2 + 2 * j, vs1_base + j, j * per_word,
                            value, uses, True, keeps_old=bool(masked)))

    elif cls == 'masklogic':
        for j in range(ceil_div(n, 32)):
            uops.append(Uop(op, sew, 0, 0, min(32, n - 32 * j), 32 * ins.vd + j, 32 * ins.vs2 + j,
                            32 * ins.vs1 + j, 32 * j, 0, {VS2, VS1}, True, keeps_old=True))
    return finish(uops)


def mask_count_uops(ins, vl, lane):
    n = lane_elements(vl, lane)
    op = CPOP if ins.cls == 'cpop' else FIRST
    masked = 1 - ins.vm
    uses = {VS2, MASK} if masked else {VS2}
    uops = []
    for j in range(max(1, ceil_div(n, 32))):
        uops.append(Uop(op, 1, masked, 0, max(0, min(32, n - 32 * j)), 0, 32 * ins.vs2 + j, 0,
                        32 * j, 0, uses))
    return finish(uops)


def reduce_uops(ins, sew, vl, lane):
    n = lane_elements(vl, lane)
    masked = 1 - ins.vm
    per_word = 4 // sew
    wide = 2 * sew if ins.cls == 'wreduce' else sew
    uops = []
    if lane == 0:
        uops.append(Uop(READ_ELEM, wide, 0, 0, 0, 0, 32 * ins.vs1, 0, 0, 0, {VS2}))
    uses = {VS2, MASK} if masked else {VS2}
    for j in range(max(1, ceil_div(n, per_word))):
        uops.append(Uop(REDUCE, sew, masked, 0, body_bytes(n, j * per_word, per_word, sew), 0,
                        32 * ins.vs2 + j, 0, j * per_word, REDUCE_KINDS[ins.name], uses))
    return finish(uops)


def read_elem_uops(ins, sew):
    return finish([Uop(READ_ELEM, sew, 0, 0, 0, 0, 32 * ins.vs2, 0, 0, 0, {VS2})])


def write_elem_uops(vd, width, value):
    return finish([Uop(WRITE_ELEM, width, 0, 0, (1 << width) - 1, 32 * vd, 0, 0, 0, value,
                       set(), True)])


def memory_uops(ins, sew, vl, lane):
    n = lane_elements(vl, lane)
    masked = 1 - ins.vm
    uops = []
    if ins.cls in ('loadmask', 'storemask'):
        beats = ceil_div(ceil_div(vl, 8), 32)
        for j in range(beats):
            body = max(0, min(64, n - 64 * j))
            if ins.cls == 'loadmask':
                uops.append(Uop(LOAD_MASK, 1, 0, 0, body, 32 * ins.vd + 2 * j, 0, 0, 64 * j, 0,
                                set(), True, True))
            else:
                uops.append(Uop(STORE_MASK, 1, 0, 0, body, 0, 32 * ins.vd + 2 * j, 0, 64 * j, 0,
                                {VS2}))
        return finish(uops)
    eb = ins.eew
    per_word = 8 // eb
    beats = ceil_div(vl * eb, 32)
    for j in range(beats):
        body = body_bytes(n, j * per_word, per_word, eb)
        if ins.cls == 'load':
            uops.append(Uop(LOAD, eb, masked, 0, body, 32 * ins.vd + 2 * j, 0, 0, j * per_word, 0,
                            {MASK} if masked else set(), True, bool(masked)))
        else:
            uops.append(Uop(STORE, eb, masked, 0, body, 0, 32 * ins.vd + 2 * j, 0, j * per_word,
                            0, {VS2, MASK} if masked else {VS2}))
    return finish(uops)


def perm_out_uops(register, registers, first_phase=True):
    uops = []
    for j in range(16 * registers):
        uop = Uop(PERM_OUT, 1, 0, 0, 0, 0, 32 * register + 2 * j, 0, 0, 0, {VS2})
        uop.first_phase = first_phase
        uops.append(uop)
    return finish(uops)


def reshuffle_write_uops(register, target):
    eb = {0: 1, 1: 2, 2: 4}.get(target, 1)
    uops = []
    for j in range(16):
        elem = 64 * j if target == 3 else j * (8 // eb)
        uops.append(Uop(PERM_WRITE, eb, 0, 0, 0xFF, 32 * register + 2 * j, 0, 0, elem, 0, set(),
                        True))
    return finish(uops)


def keep_write_uops(ins, vl, lane, first, count, target):
    """Keep write of an overlap group of count registers from vd + first, at layout target."""
    n = lane_elements(vl, lane)
    masked = 1 - ins.vm
    uses = {MASK} if masked else set()
    uops = []
    for j in range(16 * first, 16 * (first + count)):
        if target == 3:
            sew, elem, body = MASK_SEW, 64 * j, max(0, min(64, n - 64 * j))
        else:
            sew = {0: 1, 1: 2, 2: 4}[target]
            elem = j * (8 // sew)
            body = body_bytes(n, elem, 8 // sew, sew)
        uops.append(Uop(PERM_WRITE, sew, masked, 1, body, 32 * ins.vd + 2 * j, 0, 0, elem, 0, uses,
                        True, True))
    return finish(uops)


def permute_write_uops(ins, sew, vl, lane, offset):
    """Second phase of a slide or gather in one lane."""
    n = lane_elements(vl, lane)
    masked = 1 - ins.vm
    per_word = 8 // sew
    uops = []
    for j in range(ceil_div(n * sew, 8)):
        body = 0
        for k in range(per_word):
            le = j * per_word + k
            if le >= n:
                break
            if ins.name == 'vslideup' and 4 * le + lane < offset:
                continue
            body |= ((1 << sew) - 1) << (k * sew)
        uses = {MASK} if masked else set()
        if ins.name == 'vrgather' and ins.form == 'V':
            out = Uop(PERM_OUT, sew, 0, 0, 0, 0, 32 * ins.vs1 + 2 * j, 0, j * per_word, 0, {VS2})
            uops.append(out)
        uops.append(Uop(PERM_WRITE, sew, masked, 0, body, 32 * ins.vd + 2 * j, 0, 0, j * per_word,
                        0, uses, True, bool(masked)))
    return finish(uops)


def barrier_uops():
    return finish([Uop(BARRIER)])
