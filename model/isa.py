from fractions import Fraction

VLEN = 4096
ELEN = 32
REG_BYTES = VLEN // 8
LANES = 4

OPV = 0b1010111
LOAD_FP = 0b0000111
STORE_FP = 0b0100111

OPIVV, OPMVV, OPIVI, OPIVX, OPMVX = 0b000, 0b010, 0b011, 0b100, 0b110

KIND_INSN, KIND_WRITE, KIND_READ, KIND_RESERVED = 0, 1, 2, 3

# CONFIGURATION ADDRESSES
CFG_NAMES = {
    'CREDIT_LIMIT0': 0x00, 'CREDIT_LIMIT1': 0x01, 'CREDIT_LIMIT2': 0x02, 'CREDIT_LIMIT3': 0x03,
    'BARRIER_TIMEOUT': 0x04, 'STATUS': 0x05, 'CREDITS': 0x06, 'ID': 0x07, 'CYCLES': 0x08,
    'UOPS': 0x09, 'INSTRUCTIONS': 0x0A, 'TIMEOUTS': 0x0B, 'BARRIERS': 0x0C, 'STALLS': 0x0D,
}
CFG_STATUS, CFG_CREDITS, CFG_ID = 0x05, 0x06, 0x07
REVISION = 1                # ID bits 23:16, 0 up to release 2.1
TIMED_COUNTERS = (0x08, 0x09, 0x0B, 0x0C, 0x0D)
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# FUNCT6 TABLES
OPI_TABLE = {
    0b000000: ('vadd', 'VXI'), 0b000010: ('vsub', 'VX'), 0b000011: ('vrsub', 'XI'),
    0b000100: ('vminu', 'VX'), 0b000101: ('vmin', 'VX'), 0b000110: ('vmaxu', 'VX'),
    0b000111: ('vmax', 'VX'), 0b001001: ('vand', 'VXI'), 0b001010: ('vor', 'VXI'),
    0b001011: ('vxor', 'VXI'), 0b001100: ('vrgather', 'VXI'), 0b001110: ('vslideup', 'XI'),
    0b001111: ('vslidedown', 'XI'), 0b010111: ('vmerge', 'VXI'),
    0b011000: ('vmseq', 'VXI'), 0b011001: ('vmsne', 'VXI'), 0b011010: ('vmsltu', 'VX'),
    0b011011: ('vmslt', 'VX'), 0b011100: ('vmsleu', 'VXI'), 0b011101: ('vmsle', 'VXI'),
    0b011110: ('vmsgtu', 'XI'), 0b011111: ('vmsgt', 'XI'),
    0b100101: ('vsll', 'VXI'), 0b101000: ('vsrl', 'VXI'), 0b101001: ('vsra', 'VXI'),
    0b101100: ('vnsrl', 'VXI'), 0b101101: ('vnsra', 'VXI'),
    0b110000: ('vwredsumu', 'V'), 0b110001: ('vwredsum', 'V'),
}
OPM_TABLE = {
    0b000000: ('vredsum', 'V'), 0b000001: ('vredand', 'V'), 0b000010: ('vredor', 'V'),
    0b000011: ('vredxor', 'V'), 0b000100: ('vredminu', 'V'), 0b000101: ('vredmin', 'V'),
    0b000110: ('vredmaxu', 'V'), 0b000111: ('vredmax', 'V'),
    0b001110: ('vslide1up', 'X'), 0b001111: ('vslide1down', 'X'),
    0b011000: ('vmandn', 'V'), 0b011001: ('vmand', 'V'), 0b011010: ('vmor', 'V'),
    0b011011: ('vmxor', 'V'), 0b011100: ('vmorn', 'V'), 0b011101: ('vmnand', 'V'),
    0b011110: ('vmnor', 'V'), 0b011111: ('vmxnor', 'V'),
    0b100100: ('vmulhu', 'VX'), 0b100101: ('vmul', 'VX'), 0b100110: ('vmulhsu', 'VX'),
    0b100111: ('vmulh', 'VX'), 0b101001: ('vmadd', 'VX'), 0b101011: ('vnmsub', 'VX'),
    0b101101: ('vmacc', 'VX'), 0b101111: ('vnmsac', 'VX'),
    0b110000: ('vwaddu', 'VX'), 0b110001: ('vwadd', 'VX'), 0b110010: ('vwsubu', 'VX'),
    0b110011: ('vwsub', 'VX'), 0b111000: ('vwmulu', 'VX'), 0b111010: ('vwmulsu', 'VX'),
    0b111011: ('vwmul', 'VX'), 0b111100: ('vwmaccu', 'VX'), 0b111101: ('vwmacc', 'VX'),
    0b111110: ('vwmaccus', 'X'), 0b111111: ('vwmaccsu', 'VX'),
}

# INSTRUCTION CLASSES
CLASS_OF = {}
for _name in ('vadd', 'vsub', 'vrsub', 'vminu', 'vmin', 'vmaxu', 'vmax', 'vand', 'vor', 'vxor',
              'vsll', 'vsrl', 'vsra'):
    CLASS_OF[_name] = 'alu'
for _name in ('vmseq', 'vmsne', 'vmsltu', 'vmslt', 'vmsleu', 'vmsle', 'vmsgtu', 'vmsgt'):
    CLASS_OF[_name] = 'compare'
for _name in ('vmul', 'vmulh', 'vmulhu', 'vmulhsu'):
    CLASS_OF[_name] = 'mul'
for _name in ('vmacc', 'vnmsac', 'vmadd', 'vnmsub'):
    CLASS_OF[_name] = 'macc'
for _name in ('vwaddu', 'vwadd', 'vwsubu', 'vwsub', 'vwmulu', 'vwmul', 'vwmulsu'):
    CLASS_OF[_name] = 'widen'
for _name in ('vwmaccu', 'vwmacc', 'vwmaccsu', 'vwmaccus'):
    CLASS_OF[_name] = 'wmacc'
for _name in ('vnsrl', 'vnsra'):
    CLASS_OF[_name] = 'narrow'
for _name in ('vmand', 'vmnand', 'vmandn', 'vmor', 'vmnor', 'vmorn', 'vmxor', 'vmxnor'):
    CLASS_OF[_name] = 'masklogic'
for _name in ('vredsum', 'vredand', 'vredor', 'vredxor', 'vredminu', 'vredmin', 'vredmaxu',
              'vredmax'):
    CLASS_OF[_name] = 'reduce'
CLASS_OF.update({
    'vwredsumu': 'wreduce', 'vwredsum': 'wreduce', 'vmerge': 'merge', 'vmv.v': 'move',
    'vslideup': 'slide', 'vslidedown': 'slide', 'vslide1up': 'slide', 'vslide1down': 'slide',
    'vrgather': 'gather', 'vmv.x.s': 'mvxs', 'vmv.s.x': 'mvsx', 'vcpop.m': 'cpop',
    'vfirst.m': 'first', 'vle': 'load', 'vse': 'store', 'vlm.v': 'loadmask', 'vsm.v': 'storemask',
})

RESULT_CLASSES = ('mvxs', 'cpop', 'first')
CROSS_LANE_CLASSES = ('reduce', 'wreduce', 'slide', 'gather', 'mvxs', 'cpop', 'first')
UNSIGNED_IMMEDIATE = ('vsll', 'vsrl', 'vsra', 'vnsrl', 'vnsra', 'vslideup', 'vslidedown',
                      'vrgather')

WIDTH_EEW = {0b000: 1, 0b101: 2, 0b110: 4}


class Instr:
    """One decoded vector instruction."""

    def __init__(self, word):
        self.word = word
        self.opcode = word & 0x7F
        self.vd = (word >> 7) & 31
        self.funct3 = (word >> 12) & 7
        self.vs1 = (word >> 15) & 31
        self.vs2 = (word >> 20) & 31
        self.vm = (word >> 25) & 1
        self.funct6 = (word >> 26) & 63
        self.simm = self.vs1 - 32 if self.vs1 & 16 else self.vs1
        self.name = None
        self.form = None   # 'V', 'X' or 'I'
        self.cls = None
        self.eew = None    # bytes, memory only

    def __repr__(self):
        return f'<{self.name}.{self.form} vd={self.vd} vs2={self.vs2} vs1={self.vs1} vm={self.vm}>'


def decode(word):
    """Return an Instr for a supported encoding, or None."""
    ins = Instr(word)
    if ins.opcode == OPV:
        return _decode_arith(ins)
    if ins.opcode in (LOAD_FP, STORE_FP):
        return _decode_memory(ins)
    return None


def _decode_arith(ins):
    f3, f6 = ins.funct3, ins.funct6
    if f3 in (OPIVV, OPIVX, OPIVI):
        form = {OPIVV: 'V', OPIVX: 'X', OPIVI: 'I'}[f3]
        entry = OPI_TABLE.get(f6)
        if entry is None or form not in entry[1]:
            return None
        name = entry[0]
        if name == 'vmerge' and ins.vm == 1:
            if ins.vs2 != 0:
                return None
            name = 'vmv.v'
    elif f3 in (OPMVV, OPMVX):
        form = 'V' if f3 == OPMVV else 'X'
        if f6 == 0b010000:
            if form == 'V':
                name = {0b00000: 'vmv.x.s', 0b10000: 'vcpop.m', 0b10001: 'vfirst.m'}.get(ins.vs1)
            else:
                name = 'vmv.s.x' if ins.vs2 == 0 else None
            if name is None:
                return None
        else:
            entry = OPM_TABLE.get(f6)
            if entry is None or form not in entry[1]:
                return None
            name = entry[0]
    else:
        return None
    ins.name, ins.form, ins.cls = name, form, CLASS_OF[name]
    if ins.cls == 'masklogic' and ins.vm == 0:
        return None
    if name == 'vmv.s.x' and ins.vm == 0:
        return None
    return ins


def _decode_memory(ins):
    width = ins.funct3
    mop = (ins.word >> 26) & 3
    mew = (ins.word >> 28) & 1
    nf = (ins.word >> 29) & 7
    if width not in WIDTH_EEW or mew or nf or mop not in (0, 2):
        return None
    load = ins.opcode == LOAD_FP
    ins.eew = WIDTH_EEW[width]
    ins.form = 'V'
    if mop == 0 and ins.vs2 == 0b01011:
        if width != 0 or ins.vm == 0:
            return None
        ins.name = 'vlm.v' if load else 'vsm.v'
    elif mop == 0 and ins.vs2 != 0:
        return None
    else:
        ins.name = 'vle' if load else 'vse'
    ins.cls = CLASS_OF[ins.name]
    return ins


# Widths of the accesses whose beats the load-store unit moves, whether the unit supports them or not
LSU_WIDTH_BYTES = {0b000: 1, 0b101: 2, 0b110: 4, 0b111: 8}


def lsu_form(word, vl):
    """('load' or 'store', beats, bytes) for a packet whose beats the load-store unit moves: a unit-stride
    or strided access with nf 0 and mew 0 at a vector width, EEW 64 included, or a mask access of width
    000. None for every other packet."""
    opcode = word & 0x7F
    if opcode not in (LOAD_FP, STORE_FP):
        return None
    width = (word >> 12) & 7
    selector = (word >> 20) & 0x1F
    mop = (word >> 26) & 3
    mew = (word >> 28) & 1
    nf = (word >> 29) & 7
    if width not in LSU_WIDTH_BYTES or mew or nf or mop not in (0, 2):
        return None
    if mop == 0 and selector == 0b01011:
        if width != 0:
            return None
        size = -(-vl // 8)
    elif mop == 0 and selector != 0:
        return None
    else:
        size = vl * LSU_WIDTH_BYTES[width]
    return ('load' if opcode == LOAD_FP else 'store', -(-size // 32), size)


def vtype_fields(vtype):
    """(sew bytes, lmul as Fraction) or None when the vtype is not supported."""
    vlmul = vtype & 7
    vsew = (vtype >> 3) & 7
    if vsew > 2 or vlmul == 4:
        return None
    sew = 1 << vsew
    lmul = Fraction(1 << vlmul) if vlmul < 4 else Fraction(1, 1 << (8 - vlmul))
    if sew * 8 > ELEN * lmul:
        return None
    return sew, lmul


def vlmax(sew, lmul):
    return int(lmul * VLEN // (sew * 8))


def _aligned(reg, emul):
    if emul > 8 or emul < Fraction(1, 8):
        return False
    return reg % max(1, int(emul)) == 0


def check(ins, vtype, vl):
    """'ok', 'fail' (vtype, vl or vm of vmv.x.s: error result for scalar results) or 'illegal'."""
    fields = vtype_fields(vtype)
    if fields is None or vl > vlmax(*fields):
        return 'fail'
    if ins.cls == 'mvxs' and ins.vm == 0:
        return 'fail'
    sew, lmul = fields
    cls = ins.cls
    groups = []
    if cls in ('alu', 'mul', 'macc', 'merge', 'move', 'slide', 'gather'):
        groups.append((ins.vd, lmul))
        if cls != 'move':
            groups.append((ins.vs2, lmul))
        if ins.form == 'V':
            groups.append((ins.vs1, lmul))
    elif cls == 'compare':
        groups.append((ins.vs2, lmul))
        if ins.form == 'V':
            groups.append((ins.vs1, lmul))
    elif cls in ('widen', 'wmacc'):
        if sew * 16 > ELEN:
            return 'illegal'
        groups += [(ins.vd, 2 * lmul), (ins.vs2, lmul)]
        if ins.form == 'V':
            groups.append((ins.vs1, lmul))
    elif cls == 'narrow':
        if sew * 16 > ELEN:
            return 'illegal'
        groups += [(ins.vd, lmul), (ins.vs2, 2 * lmul)]
        if ins.form == 'V':
            groups.append((ins.vs1, lmul))
    elif cls in ('reduce', 'wreduce'):
        if cls == 'wreduce' and sew * 16 > ELEN:
            return 'illegal'
        groups.append((ins.vs2, lmul))
    elif cls in ('load', 'store'):
        emul = Fraction(ins.eew, sew) * lmul
        if ins.eew * 8 > ELEN * emul:
            return 'illegal'
        groups.append((ins.vd, emul))
    for reg, emul in groups:
        if not _aligned(reg, emul):
            return 'illegal'
    # a masked instruction may write v0 with a mask or with a reduction's scalar result
    if ins.vm == 0 and ins.vd == 0 and writes_vector(ins) and cls not in ('compare', 'reduce', 'wreduce'):
        return 'illegal'
    return 'ok'


def writes_vector(ins):
    return ins.cls not in ('store', 'storemask', 'cpop', 'first', 'mvxs')


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class PoisonError(Exception):
    """A checked output depends on register state that a reset left undefined."""


class Machine:
    """Architectural state and element-level execution."""

    def __init__(self, depth=16):
        self.depth = depth
        self.v = bytearray(32 * REG_BYTES)
        self.poison = bytearray(b'\xff' * (32 * REG_BYTES))
        self.reset_config()

    def reset_config(self):
        self.limits = [self.depth] * LANES
        self.timeout = 1024
        self.illegal = 0
        self.instructions = 0

    def reset(self):
        self.reset_config()
        for i in range(len(self.poison)):
            self.poison[i] = 0xFF

    # ELEMENT ACCESS
    def get(self, reg, i, eb):
        at = reg * REG_BYTES + i * eb
        value = int.from_bytes(self.v[at:at + eb], 'little')
        return value, any(self.poison[at:at + eb])

    def put(self, reg, i, eb, value, bad):
        at = reg * REG_BYTES + i * eb
        self.v[at:at + eb] = (value & ((1 << (8 * eb)) - 1)).to_bytes(eb, 'little')
        self.poison[at:at + eb] = (b'\xff' if bad else b'\x00') * eb

    def bit(self, reg, i):
        at = reg * REG_BYTES + i // 8
        return (self.v[at] >> (i % 8)) & 1, (self.poison[at] >> (i % 8)) & 1

    def put_bit(self, reg, i, value, bad):
        at = reg * REG_BYTES + i // 8
        sel = 1 << (i % 8)
        self.v[at] = (self.v[at] & ~sel) | (sel if value else 0)
        self.poison[at] = (self.poison[at] & ~sel) | (sel if bad else 0)

    def active(self, ins, i):
        """(active, poisoned) for element i under the instruction's mask."""
        if ins.vm:
            return True, False
        value, bad = self.bit(0, i)
        return bool(value), bool(bad)

    # PACKETS
    def execute(self, packet, memory=None):
        """Run one packet. Returns a list of outputs:
        ('result', value, error, care) or ('store', [(strb, data), ...])."""
        kind = packet['kind']
        if kind == KIND_RESERVED:
            self.illegal = 1
            return []
        if kind == KIND_WRITE:
            self.config_write(packet['insn'] & 0xFF, packet['scalar'])
            return []
        if kind == KIND_READ:
            return [self.config_read(packet['insn'] & 0xFF)]
        self.instructions += 1
        ins = decode(packet['insn'] & MASK32)
        if ins is None:
            return self.dropped(packet)
        vtype, vl, scalar = packet['vtype'], packet['vl'], packet['scalar']
        verdict = check(ins, vtype, vl)
        if verdict != 'ok':
            if verdict == 'fail' and ins.cls in RESULT_CLASSES:
                return [('result', 0, 1, MASK64)]
            return self.dropped(packet)
        sew, lmul = vtype_fields(vtype)
        if vl == 0 and ins.cls not in RESULT_CLASSES:
            return []
        handler = getattr(self, 'do_' + ins.cls)
        return handler(ins, sew, lmul, vl, scalar, memory)

    def dropped(self, packet):
        """A failed instruction changes no register. If the load-store unit serves its form, the unit
        drops the load's beats, or sends the store's beats with every strobe low and zero data."""
        self.illegal = 1
        form = lsu_form(packet['insn'] & MASK32, packet['vl'])
        if form is not None and form[0] == 'store' and form[1]:
            return [('store', [(0, 0)] * form[1])]
        return []

    def config_write(self, address, value):
        if address < 4:
            self.limits[address] = max(1, min(self.depth, value))
        elif address == 0x04:
            self.timeout = value & MASK32
        elif address == CFG_STATUS:
            if value & 1:
                self.illegal = 0
        elif address == 0x0A:
            self.instructions = value & MASK32
        elif address in TIMED_COUNTERS:
            pass
        else:
            self.illegal = 1

    def config_read(self, address):
        if address < 4:
            return ('result', self.limits[address], 0, MASK64)
        if address == 0x04:
            return ('result', self.timeout, 0, MASK64)
        if address == CFG_STATUS:
            return ('result', self.illegal, 0, 0x1)
        if address == CFG_CREDITS:
            value = sum(limit << (8 * lane) for lane, limit in enumerate(self.limits))
            return ('result', value, 0, MASK64)
        if address == CFG_ID:
            return ('result', self.depth | (LANES << 8) | (REVISION << 16), 0, MASK64)
        if address == 0x0A:
            return ('result', self.instructions & MASK32, 0, MASK64)
        if address in TIMED_COUNTERS:
            return ('result', 0, 0, 0)
        return ('result', 0, 1, MASK64)

    # OPERAND HELPERS
    def operand1(self, ins, i, eb, scalar):
        """vs1 element, or the scalar or immediate truncated to the source width."""
        if ins.form == 'V':
            return self.get(ins.vs1, i, eb)
        if ins.form == 'X':
            return scalar & ((1 << (8 * eb)) - 1), False
        imm = ins.vs1 if ins.name in UNSIGNED_IMMEDIATE else ins.simm
        return imm & ((1 << (8 * eb)) - 1), False

    # ARITHMETIC
    def do_alu(self, ins, sew, lmul, vl, scalar, memory):
        bits = 8 * sew
        for i in range(vl):
            on, bad_mask = self.active(ins, i)
            if bad_mask:
                self.put(ins.vd, i, sew, 0, True)
                continue
            if not on:
                continue
            op1, bad1 = self.operand1(ins, i, sew, scalar)
            op2, bad2 = self.get(ins.vs2, i, sew)
            self.put(ins.vd, i, sew, alu(ins.name, op1, op2, bits), bad1 or bad2)
        return []

    def do_mul(self, ins, sew, lmul, vl, scalar, memory):
        return self.do_alu(ins, sew, lmul, vl, scalar, memory)

    def do_macc(self, ins, sew, lmul, vl, scalar, memory):
        bits = 8 * sew
        for i in range(vl):
            on, bad_mask = self.active(ins, i)
            if bad_mask:
                self.put(ins.vd, i, sew, 0, True)
                continue
            if not on:
                continue
            op1, bad1 = self.operand1(ins, i, sew, scalar)
            op2, bad2 = self.get(ins.vs2, i, sew)
            acc, bad3 = self.get(ins.vd, i, sew)
            if ins.name == 'vmacc':
                value = acc + op1 * op2
            elif ins.name == 'vnmsac':
                value = acc - op1 * op2
            elif ins.name == 'vmadd':
                value = op1 * acc + op2
            else:
                value = -(op1 * acc) + op2
            self.put(ins.vd, i, sew, value, bad1 or bad2 or bad3)
        return []

    def do_merge(self, ins, sew, lmul, vl, scalar, memory):
        for i in range(vl):
            select, bad_mask = self.bit(0, i)
            op1, bad1 = self.operand1(ins, i, sew, scalar)
            op2, bad2 = self.get(ins.vs2, i, sew)
            self.put(ins.vd, i, sew, op1 if select else op2, bad_mask or (bad1 if select else bad2))
        return []

    def do_move(self, ins, sew, lmul, vl, scalar, memory):
        for i in range(vl):
            op1, bad1 = self.operand1(ins, i, sew, scalar)
            self.put(ins.vd, i, sew, op1, bad1)
        return []

    def do_compare(self, ins, sew, lmul, vl, scalar, memory):
        bits = 8 * sew
        results = []
        for i in range(vl):
            on, bad_mask = self.active(ins, i)
            if bad_mask:
                results.append((i, 0, True))
                continue
            if not on:
                continue
            op1, bad1 = self.operand1(ins, i, sew, scalar)
            op2, bad2 = self.get(ins.vs2, i, sew)
            results.append((i, compare(ins.name, op1, op2, bits), bad1 or bad2))
        for i, value, bad in results:
            self.put_bit(ins.vd, i, value, bad)
        return []

    def do_widen(self, ins, sew, lmul, vl, scalar, memory):
        bits = 8 * sew
        for i in range(vl):
            on, bad_mask = self.active(ins, i)
            if bad_mask:
                self.put(ins.vd, i, 2 * sew, 0, True)
                continue
            if not on:
                continue
            op1, bad1 = self.operand1(ins, i, sew, scalar)
            op2, bad2 = self.get(ins.vs2, i, sew)
            acc, bad3 = (0, False)
            if ins.cls == 'wmacc':
                acc, bad3 = self.get(ins.vd, i, 2 * sew)
            self.put(ins.vd, i, 2 * sew, widen(ins.name, op1, op2, acc, bits), bad1 or bad2 or bad3)
        return []

    def do_wmacc(self, ins, sew, lmul, vl, scalar, memory):
        return self.do_widen(ins, sew, lmul, vl, scalar, memory)

    def do_narrow(self, ins, sew, lmul, vl, scalar, memory):
        bits = 8 * sew
        values = []
        for i in range(vl):
            on, bad_mask = self.active(ins, i)
            if bad_mask:
                values.append((i, 0, True))
                continue
            if not on:
                continue
            op1, bad1 = self.operand1(ins, i, sew, scalar)
            op2, bad2 = self.get(ins.vs2, i, 2 * sew)
            shift = op1 % (2 * bits)
            if ins.name == 'vnsra':
                op2 = sext(op2, 2 * bits)
            values.append((i, op2 >> shift, bad1 or bad2))
        for i, value, bad in values:
            self.put(ins.vd, i, sew, value, bad)
        return []

    # MASK
    def do_masklogic(self, ins, sew, lmul, vl, scalar, memory):
        values = []
        for i in range(vl):
            a, bad_a = self.bit(ins.vs2, i)
            b, bad_b = self.bit(ins.vs1, i)
            values.append((i, mask_logic(ins.name, a, b), bad_a or bad_b))
        for i, value, bad in values:
            self.put_bit(ins.vd, i, value, bad)
        return []

    def do_cpop(self, ins, sew, lmul, vl, scalar, memory):
        count, bad = 0, False
        for i in range(vl):
            on, bad_mask = self.active(ins, i)
            value, bad_value = self.bit(ins.vs2, i)
            bad = bad or bad_mask or bad_value
            count += on and value
        return [self.scalar_result(count, bad)]

    def do_first(self, ins, sew, lmul, vl, scalar, memory):
        index, bad = MASK64, False
        for i in range(vl):
            on, bad_mask = self.active(ins, i)
            value, bad_value = self.bit(ins.vs2, i)
            bad = bad or bad_mask or bad_value
            if on and value:
                index = i
                break
        return [self.scalar_result(index, bad)]

    def do_mvxs(self, ins, sew, lmul, vl, scalar, memory):
        value, bad = self.get(ins.vs2, 0, sew)
        return [self.scalar_result(sext(value, 8 * sew) & MASK64, bad)]

    def do_mvsx(self, ins, sew, lmul, vl, scalar, memory):
        self.put(ins.vd, 0, sew, scalar, False)
        return []

    def scalar_result(self, value, bad):
        if bad:
            raise PoisonError('scalar result depends on registers lost at reset')
        return ('result', value, 0, MASK64)

    # REDUCTIONS
    def do_reduce(self, ins, sew, lmul, vl, scalar, memory):
        width = sew * (2 if ins.cls == 'wreduce' else 1)
        bits = 8 * width
        acc, bad = self.get(ins.vs1, 0, width)
        for i in range(vl):
            on, bad_mask = self.active(ins, i)
            bad = bad or bad_mask
            if not on:
                continue
            value, bad_value = self.get(ins.vs2, i, sew)
            bad = bad or bad_value
            if ins.name == 'vwredsum':
                value = sext(value, 8 * sew)
            acc = reduce_step(ins.name, acc, value, bits)
        self.put(ins.vd, 0, width, acc, bad)
        return []

    def do_wreduce(self, ins, sew, lmul, vl, scalar, memory):
        return self.do_reduce(ins, sew, lmul, vl, scalar, memory)

    # PERMUTES
    def do_slide(self, ins, sew, lmul, vl, scalar, memory):
        vmax = vlmax(sew, lmul)
        if ins.form == 'X':
            offset = scalar & MASK64
        else:
            offset = ins.vs1
        source = [self.get(ins.vs2, i, sew) for i in range(vmax)]
        writes = []
        for i in range(vl):
            on, bad_mask = self.active(ins, i)
            if bad_mask:
                writes.append((i, 0, True))
                continue
            if not on:
                continue
            if ins.name == 'vslideup':
                if i < offset:
                    continue
                writes.append((i,) + source[i - offset])
            elif ins.name == 'vslidedown':
                writes.append((i,) + (source[i + offset] if i + offset < vmax else (0, False)))
            elif ins.name == 'vslide1up':
                writes.append((i,) + (source[i - 1] if i > 0 else (scalar, False)))
            else:
                writes.append((i,) + (source[i + 1] if i < vl - 1 else (scalar, False)))
        for i, value, bad in writes:
            self.put(ins.vd, i, sew, value, bad)
        return []

    def do_gather(self, ins, sew, lmul, vl, scalar, memory):
        vmax = vlmax(sew, lmul)
        source = [self.get(ins.vs2, i, sew) for i in range(vmax)]
        writes = []
        for i in range(vl):
            on, bad_mask = self.active(ins, i)
            if bad_mask:
                writes.append((i, 0, True))
                continue
            if not on:
                continue
            if ins.form == 'V':
                index, bad_index = self.get(ins.vs1, i, sew)
            elif ins.form == 'X':
                index, bad_index = scalar & MASK64, False
            else:
                index, bad_index = ins.vs1, False
            value, bad = source[index] if index < vmax else (0, False)
            writes.append((i, value, bad or bad_index))
        for i, value, bad in writes:
            self.put(ins.vd, i, sew, value, bad)
        return []

    # MEMORY
    def do_load(self, ins, sew, lmul, vl, scalar, memory):
        eb = ins.eew
        for i in range(vl):
            on, bad_mask = self.active(ins, i)
            if bad_mask:
                self.put(ins.vd, i, eb, 0, True)
                continue
            if on:
                self.put(ins.vd, i, eb, int.from_bytes(memory[i * eb:(i + 1) * eb], 'little'), False)
        return []

    def do_loadmask(self, ins, sew, lmul, vl, scalar, memory):
        for i in range(vl):
            self.put_bit(ins.vd, i, (memory[i // 8] >> (i % 8)) & 1, False)
        return []

    def do_store(self, ins, sew, lmul, vl, scalar, memory):
        eb = ins.eew
        size = vl * eb
        data = bytearray(size)
        strobe = [0] * size
        for i in range(vl):
            on, bad_mask = self.active(ins, i)
            value, bad = self.get(ins.vd, i, eb)
            if bad_mask or (on and bad):
                raise PoisonError('store depends on registers lost at reset')
            if on:
                data[i * eb:(i + 1) * eb] = value.to_bytes(eb, 'little')
                strobe[i * eb:(i + 1) * eb] = [1] * eb
        return [('store', beats(data, strobe))]

    def do_storemask(self, ins, sew, lmul, vl, scalar, memory):
        size = (vl + 7) // 8
        base = ins.vd * REG_BYTES
        if any(self.poison[base:base + size]):
            raise PoisonError('mask store depends on registers lost at reset')
        return [('store', beats(bytes(self.v[base:base + size]), [1] * size))]


def beats(data, strobe):
    result = []
    for start in range(0, len(data), 32):
        chunk = data[start:start + 32]
        bits = strobe[start:start + 32]
        value = int.from_bytes(bytes(chunk), 'little')
        strb = sum(bit << k for k, bit in enumerate(bits))
        result.append((strb, value))
    return result


# ELEMENT OPERATIONS
def alu(name, op1, op2, bits):
    mask = (1 << bits) - 1
    s1, s2 = sext(op1, bits), sext(op2, bits)
    if name == 'vadd':
        value = op2 + op1
    elif name == 'vsub':
        value = op2 - op1
    elif name == 'vrsub':
        value = op1 - op2
    elif name == 'vand':
        value = op2 & op1
    elif name == 'vor':
        value = op2 | op1
    elif name == 'vxor':
        value = op2 ^ op1
    elif name == 'vsll':
        value = op2 << (op1 % bits)
    elif name == 'vsrl':
        value = op2 >> (op1 % bits)
    elif name == 'vsra':
        value = s2 >> (op1 % bits)
    elif name == 'vminu':
        value = min(op1, op2)
    elif name == 'vmin':
        value = min(s1, s2)
    elif name == 'vmaxu':
        value = max(op1, op2)
    elif name == 'vmax':
        value = max(s1, s2)
    elif name == 'vmul':
        value = op2 * op1
    elif name == 'vmulh':
        value = (s2 * s1) >> bits
    elif name == 'vmulhu':
        value = (op2 * op1) >> bits
    elif name == 'vmulhsu':
        value = (s2 * op1) >> bits
    else:
        raise ValueError(name)
    return value & mask


def compare(name, op1, op2, bits):
    s1, s2 = sext(op1, bits), sext(op2, bits)
    return int({
        'vmseq': op2 == op1, 'vmsne': op2 != op1, 'vmsltu': op2 < op1, 'vmslt': s2 < s1,
        'vmsleu': op2 <= op1, 'vmsle': s2 <= s1, 'vmsgtu': op2 > op1, 'vmsgt': s2 > s1,
    }[name])


def widen(name, op1, op2, acc, bits):
    s1, s2 = sext(op1, bits), sext(op2, bits)
    table = {
        'vwaddu': lambda: op2 + op1, 'vwadd': lambda: s2 + s1,
        'vwsubu': lambda: op2 - op1, 'vwsub': lambda: s2 - s1,
        'vwmulu': lambda: op2 * op1, 'vwmul': lambda: s2 * s1, 'vwmulsu': lambda: s2 * op1,
        'vwmaccu': lambda: acc + op1 * op2, 'vwmacc': lambda: acc + s1 * s2,
        'vwmaccsu': lambda: acc + s1 * op2, 'vwmaccus': lambda: acc + op1 * s2,
    }
    return table[name]() & ((1 << (2 * bits)) - 1)


def mask_logic(name, a, b):
    return {
        'vmand': a & b, 'vmnand': 1 - (a & b), 'vmandn': a & (1 - b), 'vmor': a | b,
        'vmnor': 1 - (a | b), 'vmorn': a | (1 - b), 'vmxor': a ^ b, 'vmxnor': 1 - (a ^ b),
    }[name]


def reduce_step(name, acc, value, bits):
    mask = (1 << bits) - 1
    sa, sv = sext(acc, bits), sext(value, bits)
    if name in ('vredsum', 'vwredsum', 'vwredsumu'):
        result = acc + value
    elif name == 'vredand':
        result = acc & value
    elif name == 'vredor':
        result = acc | value
    elif name == 'vredxor':
        result = acc ^ value
    elif name == 'vredminu':
        result = min(acc & mask, value & mask)
    elif name == 'vredmin':
        result = min(sa, sv)
    elif name == 'vredmaxu':
        result = max(acc & mask, value & mask)
    else:
        result = max(sa, sv)
    return result & mask
