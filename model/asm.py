import re

import isa

OPI_NAMES = {name: funct6 for funct6, (name, _) in isa.OPI_TABLE.items()}
OPM_NAMES = {name: funct6 for funct6, (name, _) in isa.OPM_TABLE.items()}
MULTIPLY_ADD = ('vmacc', 'vnmsac', 'vmadd', 'vnmsub', 'vwmaccu', 'vwmacc', 'vwmaccsu', 'vwmaccus')
EEW_WIDTH = {8: 0b000, 16: 0b101, 32: 0b110, 64: 0b111}  # EEW 64 assembles, and the unit drops it
SCALAR_REGISTER = 10


class AsmError(Exception):
    pass


def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise AsmError(f'not a number: {text}') from None


def vreg(text):
    match = re.fullmatch(r'v(\d+)', text)
    if not match or int(match.group(1)) > 31:
        raise AsmError(f'not a vector register: {text}')
    return int(match.group(1))


def xreg(text):
    match = re.fullmatch(r'x(\d+)', text)
    if match and int(match.group(1)) < 32:
        return int(match.group(1))
    return SCALAR_REGISTER


def arith(funct6, funct3, vd, vs2, vs1, vm):
    return (funct6 << 26 | vm << 25 | vs2 << 20 | vs1 << 15 | funct3 << 12 | vd << 7 | isa.OPV)


def immediate(text, unsigned):
    value = number(text)
    low, high = (0, 31) if unsigned else (-16, 15)
    if not low <= value <= high:
        raise AsmError(f'immediate {value} out of range')
    return value & 31


def assemble(line):
    """Assemble one instruction. Returns (instruction word, scalar operand)."""
    text = line.strip()
    mnemonic, _, rest = text.partition(' ')
    operands = [op.strip() for op in rest.split(',')] if rest.strip() else []
    vm = 1
    if operands and operands[-1] == 'v0.t':
        vm = 0
        operands.pop()
    if mnemonic.startswith(('vle', 'vse', 'vlse', 'vsse', 'vlm', 'vsm')) and mnemonic.endswith('.v'):
        return memory(mnemonic, operands, vm)

    # special forms
    if mnemonic in ('vmv.v.v', 'vmv.v.x', 'vmv.v.i'):
        kind = mnemonic[-1]
        vd = vreg(operands[0])
        if kind == 'v':
            return arith(0b010111, isa.OPIVV, vd, 0, vreg(operands[1]), 1), 0
        if kind == 'x':
            return arith(0b010111, isa.OPIVX, vd, 0, SCALAR_REGISTER, 1), number(operands[1])
        return arith(0b010111, isa.OPIVI, vd, 0, immediate(operands[1], False), 1), 0
    if mnemonic in ('vmerge.vvm', 'vmerge.vxm', 'vmerge.vim'):
        if operands[-1] != 'v0':
            raise AsmError('vmerge needs v0 as its last operand')
        vd, vs2 = vreg(operands[0]), vreg(operands[1])
        if mnemonic == 'vmerge.vvm':
            return arith(0b010111, isa.OPIVV, vd, vs2, vreg(operands[2]), 0), 0
        if mnemonic == 'vmerge.vxm':
            return arith(0b010111, isa.OPIVX, vd, vs2, SCALAR_REGISTER, 0), number(operands[2])
        return arith(0b010111, isa.OPIVI, vd, vs2, immediate(operands[2], False), 0), 0
    if mnemonic == 'vmv.x.s':
        return arith(0b010000, isa.OPMVV, xreg(operands[0]), vreg(operands[1]), 0, vm), 0
    if mnemonic == 'vmv.s.x':
        return arith(0b010000, isa.OPMVX, vreg(operands[0]), 0, SCALAR_REGISTER, vm), \
            number(operands[1])
    if mnemonic in ('vcpop.m', 'vfirst.m'):
        code = 0b10000 if mnemonic == 'vcpop.m' else 0b10001
        return arith(0b010000, isa.OPMVV, xreg(operands[0]), vreg(operands[1]), code, vm), 0

    name, _, suffix = mnemonic.partition('.')
    if suffix in ('mm',):
        return arith(OPM_NAMES[name], isa.OPMVV, vreg(operands[0]), vreg(operands[1]),
                     vreg(operands[2]), 1), 0
    if suffix == 'vs':
        if name in OPI_NAMES:
            funct6, funct3 = OPI_NAMES[name], isa.OPIVV
        else:
            funct6, funct3 = OPM_NAMES[name], isa.OPMVV
        return arith(funct6, funct3, vreg(operands[0]), vreg(operands[1]), vreg(operands[2]),
                     vm), 0
    form = suffix[-1]
    if suffix not in ('vv', 'vx', 'vi', 'wv', 'wx', 'wi'):
        raise AsmError(f'unknown form: {mnemonic}')
    if name in OPI_NAMES:
        funct6 = OPI_NAMES[name]
        funct3 = {'v': isa.OPIVV, 'x': isa.OPIVX, 'i': isa.OPIVI}[form]
    elif name in OPM_NAMES:
        funct6 = OPM_NAMES[name]
        funct3 = {'v': isa.OPMVV, 'x': isa.OPMVX}[form]
    else:
        raise AsmError(f'unknown instruction: {mnemonic}')
    vd = vreg(operands[0])
    if name in MULTIPLY_ADD:
        first, vs2 = operands[1], vreg(operands[2])
    else:
        vs2, first = vreg(operands[1]), operands[2]
    if form == 'v':
        return arith(funct6, funct3, vd, vs2, vreg(first), vm), 0
    if form == 'x':
        return arith(funct6, funct3, vd, vs2, SCALAR_REGISTER, vm), number(first)
    unsigned = name in isa.UNSIGNED_IMMEDIATE
    return arith(funct6, funct3, vd, vs2, immediate(first, unsigned), vm), 0


def memory(mnemonic, operands, vm):
    load = mnemonic.startswith('vl')
    opcode = isa.LOAD_FP if load else isa.STORE_FP
    register = vreg(operands[0])
    address = operands[1].strip()
    if not (address.startswith('(') and address.endswith(')')):
        raise AsmError(f'address must be in parentheses: {address}')
    inner = address[1:-1].strip()
    scalar = number(inner) if inner and inner[0].isdigit() else 0
    if mnemonic in ('vlm.v', 'vsm.v'):
        width, mop, lumop = 0, 0, 0b01011
    else:
        match = re.fullmatch(r'v[ls]s?e(8|16|32|64)\.v', mnemonic)
        if not match:
            raise AsmError(f'unknown memory instruction: {mnemonic}')
        width = EEW_WIDTH[int(match.group(1))]
        strided = mnemonic[2] == 's'
        mop = 2 if strided else 0
        lumop = xreg(operands[2]) if strided else 0
    word = (mop << 26 | vm << 25 | lumop << 20 | xreg('') << 15 | width << 12 | register << 7
            | opcode)
    return word, scalar
