from fractions import Fraction

import isa

SEWS = (1, 2, 4)
LMULS = {1: ('mf4', 'mf2', 'm1', 'm2', 'm4', 'm8'), 2: ('mf2', 'm1', 'm2', 'm4', 'm8'),
         4: ('m1', 'm2', 'm4', 'm8')}
LMUL_VALUE = {'mf4': Fraction(1, 4), 'mf2': Fraction(1, 2), 'm1': Fraction(1), 'm2': Fraction(2),
              'm4': Fraction(4), 'm8': Fraction(8)}

SINGLE = ['vadd', 'vsub', 'vrsub', 'vand', 'vor', 'vxor', 'vsll', 'vsrl', 'vsra', 'vminu', 'vmin',
          'vmaxu', 'vmax', 'vmul', 'vmulh', 'vmulhu', 'vmulhsu', 'vmacc', 'vnmsac', 'vmadd',
          'vnmsub']
FORMS = {'vadd': 'vxi', 'vsub': 'vx', 'vrsub': 'xi', 'vand': 'vxi', 'vor': 'vxi', 'vxor': 'vxi',
         'vsll': 'vxi', 'vsrl': 'vxi', 'vsra': 'vxi', 'vminu': 'vx', 'vmin': 'vx', 'vmaxu': 'vx',
         'vmax': 'vx', 'vmul': 'vx', 'vmulh': 'vx', 'vmulhu': 'vx', 'vmulhsu': 'vx',
         'vmacc': 'vx', 'vnmsac': 'vx', 'vmadd': 'vx', 'vnmsub': 'vx',
         'vmseq': 'vxi', 'vmsne': 'vxi', 'vmsltu': 'vx', 'vmslt': 'vx', 'vmsleu': 'vxi',
         'vmsle': 'vxi', 'vmsgtu': 'xi', 'vmsgt': 'xi',
         'vwaddu': 'vx', 'vwadd': 'vx', 'vwsubu': 'vx', 'vwsub': 'vx', 'vwmulu': 'vx',
         'vwmul': 'vx', 'vwmulsu': 'vx', 'vwmaccu': 'vx', 'vwmacc': 'vx', 'vwmaccsu': 'vx',
         'vwmaccus': 'x', 'vnsrl': 'vxi', 'vnsra': 'vxi'}
COMPARES = ['vmseq', 'vmsne', 'vmsltu', 'vmslt', 'vmsleu', 'vmsle', 'vmsgtu', 'vmsgt']
WIDENING = ['vwaddu', 'vwadd', 'vwsubu', 'vwsub', 'vwmulu', 'vwmul', 'vwmulsu', 'vwmaccu',
            'vwmacc', 'vwmaccsu', 'vwmaccus']
MASK_LOGIC = ['vmand', 'vmnand', 'vmandn', 'vmor', 'vmnor', 'vmorn', 'vmxor', 'vmxnor']
REDUCTIONS = ['vredsum', 'vredand', 'vredor', 'vredxor', 'vredminu', 'vredmin', 'vredmaxu',
              'vredmax']
MULTIPLY_ADD = ('vmacc', 'vnmsac', 'vmadd', 'vnmsub', 'vwmaccu', 'vwmacc', 'vwmaccsu', 'vwmaccus')
UNSIGNED = ('vsll', 'vsrl', 'vsra', 'vnsrl', 'vnsra', 'vslideup', 'vslidedown', 'vrgather')

WEIGHTS = [('single', 14), ('compare', 5), ('widen', 5), ('narrow', 4), ('masklogic', 3),
           ('merge', 2), ('move', 2), ('load', 8), ('store', 6), ('maskmem', 2),
           ('reduce', 3), ('scalar', 4), ('slide', 3), ('gather', 2)]


class Picker:
    def __init__(self, rng):
        self.rng = rng

    def group(self, emul, avoid=(), allow_v0=False):
        size = max(1, int(emul))
        for _ in range(100):
            base = size * self.rng.randrange(32 // size)
            regs = set(range(base, base + size))
            if (0 in regs and not allow_v0) or regs & set(avoid):
                continue
            return base, regs
        raise RuntimeError('no register group left')

    def scalar(self):
        choice = self.rng.random()
        if choice < 0.2:
            return self.rng.randrange(8)
        if choice < 0.3:
            return (1 << 64) - 1 - self.rng.randrange(4)
        return self.rng.getrandbits(32)

    def immediate(self, unsigned):
        return self.rng.randrange(32) if unsigned else self.rng.randrange(-16, 16)


def program(rng, count):
    """Random instructions as (assembly text, vtype, vl). Operands never overlap in a way that
    the standard reserves, and v0 is only read as a mask."""
    pick = Picker(rng)
    out = []
    vtype = None
    vl = 0
    sew, lmul_name = 4, 'm1'
    for position in range(count):
        if vtype is None or rng.random() < 0.3:
            sew = rng.choice(SEWS)
            lmul_name = rng.choice(LMULS[sew])
            vtype = {1: 0, 2: 1, 4: 2}[sew] << 3 | {'m1': 0, 'm2': 1, 'm4': 2, 'm8': 3,
                                                     'mf4': 6, 'mf2': 7}[lmul_name]
            vlmax = isa.vlmax(sew, LMUL_VALUE[lmul_name])
            roll = rng.random()
            if roll < 0.45:
                vl = vlmax
            elif roll < 0.5:
                vl = 0
            elif roll < 0.7:
                vl = rng.randrange(1, min(vlmax, 9) + 1)
            else:
                vl = rng.randrange(1, vlmax + 1)
        lmul = LMUL_VALUE[lmul_name]
        kind = weighted(rng, WEIGHTS)
        text = instruction(pick, kind, sew, lmul)
        if text:
            out.append((text, vtype, vl))
    return out


def weighted(rng, table):
    total = sum(weight for _, weight in table)
    roll = rng.uniform(0, total)
    for name, weight in table:
        roll -= weight
        if roll <= 0:
            return name
    return table[-1][0]


def operand(pick, name, form, sew, lmul, avoid):
    if form == 'v':
        base, regs = pick.group(lmul, avoid)
        return f'v{base}', regs
    if form == 'x':
        return f'{pick.scalar():#x}', set()
    return str(pick.immediate(name in UNSIGNED)), set()


def instruction(pick, kind, sew, lmul):
    rng = pick.rng
    masked = rng.random() < 0.3
    tail = ', v0.t' if masked else ''
    if kind == 'single':
        name = rng.choice(SINGLE)
        form = rng.choice(FORMS[name])
        vd, dregs = pick.group(lmul)
        vs2, _ = pick.group(lmul)
        first, _ = operand(pick, name, form, sew, lmul, ())
        suffix = {'v': 'vv', 'x': 'vx', 'i': 'vi'}[form]
        if name in MULTIPLY_ADD:
            return f'{name}.{suffix} v{vd}, {first}, v{vs2}{tail}'
        return f'{name}.{suffix} v{vd}, v{vs2}, {first}{tail}'
    if kind == 'compare':
        name = rng.choice(COMPARES)
        form = rng.choice(FORMS[name])
        vs2, sregs = pick.group(lmul)
        first, fregs = operand(pick, name, form, sew, lmul, ())
        vd, _ = pick.group(1, sregs | fregs, allow_v0=rng.random() < 0.4)
        suffix = {'v': 'vv', 'x': 'vx', 'i': 'vi'}[form]
        return f'{name}.{suffix} v{vd}, v{vs2}, {first}{tail}'
    if kind == 'widen':
        if sew == 4 or lmul == 8:
            return None
        name = rng.choice(WIDENING)
        form = rng.choice(FORMS[name])
        vs2, sregs = pick.group(lmul)
        first, fregs = operand(pick, name, form, sew, lmul, ())
        vd, _ = pick.group(2 * lmul, sregs | fregs)
        suffix = {'v': 'vv', 'x': 'vx'}[form]
        if name in MULTIPLY_ADD:
            return f'{name}.{suffix} v{vd}, {first}, v{vs2}{tail}'
        return f'{name}.{suffix} v{vd}, v{vs2}, {first}{tail}'
    if kind == 'narrow':
        if sew == 4 or lmul == 8:
            return None
        name = rng.choice(['vnsrl', 'vnsra'])
        form = rng.choice(FORMS[name])
        vs2, sregs = pick.group(2 * lmul)
        first, fregs = operand(pick, name, form, sew, lmul, sregs)
        vd, _ = pick.group(lmul, sregs)
        suffix = {'v': 'wv', 'x': 'wx', 'i': 'wi'}[form]
        return f'{name}.{suffix} v{vd}, v{vs2}, {first}{tail}'
    if kind == 'masklogic':
        name = rng.choice(MASK_LOGIC)
        regs = [rng.randrange(32) for _ in range(3)]
        if rng.random() < 0.5:
            regs[0] = 0
        return f'{name}.mm v{regs[0]}, v{regs[1]}, v{regs[2]}'
    if kind == 'merge':
        form = rng.choice('vxi')
        vd, _ = pick.group(lmul)
        vs2, _ = pick.group(lmul)
        first, _ = operand(pick, 'vmerge', form, sew, lmul, ())
        return f'vmerge.v{form}m v{vd}, v{vs2}, {first}, v0'
    if kind == 'move':
        form = rng.choice('vxi')
        vd, _ = pick.group(lmul)
        first, _ = operand(pick, 'vmv', form, sew, lmul, ())
        return f'vmv.v.{form} v{vd}, {first}'
    if kind in ('load', 'store'):
        eew = rng.choice((8, 16, 32))
        emul = Fraction(eew, 8 * sew) * lmul
        if emul > 8 or emul < Fraction(1, 8):
            return None
        vd, _ = pick.group(emul)
        op = 'vl' if kind == 'load' else 'vs'
        strided = rng.random() < 0.15
        if strided:
            return f'{op}se{eew}.v v{vd}, (a0), x{rng.randrange(32)}{tail}'
        return f'{op}e{eew}.v v{vd}, (a0){tail}'
    if kind == 'maskmem':
        reg = 0 if rng.random() < 0.5 else rng.randrange(32)
        return f'{rng.choice(["vlm.v", "vsm.v"])} v{reg}, (a0)'
    if kind == 'reduce':
        widening = sew < 4 and rng.random() < 0.3
        name = rng.choice(['vwredsumu', 'vwredsum'] if widening else REDUCTIONS)
        vs2, sregs = pick.group(lmul)
        avoid = sregs if widening else ()
        vd, _ = pick.group(1, avoid)
        vs1, _ = pick.group(1, avoid)
        return f'{name}.vs v{vd}, v{vs2}, v{vs1}{tail}'
    if kind == 'scalar':
        roll = rng.random()
        if roll < 0.35:
            return f'vmv.x.s x5, v{rng.randrange(32)}'
        if roll < 0.55:
            return f'vmv.s.x v{pick.group(1)[0]}, {pick.scalar():#x}'
        name = rng.choice(['vcpop.m', 'vfirst.m'])
        return f'{name} x5, v{rng.randrange(1, 32)}{tail}'
    if kind == 'slide':
        name = rng.choice(['vslideup', 'vslidedown', 'vslide1up', 'vslide1down'])
        vs2, sregs = pick.group(lmul)
        vd, _ = pick.group(lmul, sregs)
        if name in ('vslide1up', 'vslide1down'):
            return f'{name}.vx v{vd}, v{vs2}, {pick.scalar():#x}{tail}'
        if rng.random() < 0.5:
            return f'{name}.vi v{vd}, v{vs2}, {rng.randrange(32)}{tail}'
        vlmax = isa.vlmax(sew, lmul)
        offset = rng.choice([rng.randrange(vlmax + 2), rng.randrange(8), pick.scalar()])
        return f'{name}.vx v{vd}, v{vs2}, {offset:#x}{tail}'
    if kind == 'gather':
        vs2, sregs = pick.group(lmul)
        form = rng.choice('vxi')
        if form == 'v':
            vs1, iregs = pick.group(lmul, sregs)
            vd, _ = pick.group(lmul, sregs | iregs)
            return f'vrgather.vv v{vd}, v{vs2}, v{vs1}{tail}'
        vd, _ = pick.group(lmul, sregs)
        if form == 'x':
            vlmax = isa.vlmax(sew, lmul)
            return f'vrgather.vx v{vd}, v{vs2}, {rng.randrange(vlmax + 3):#x}{tail}'
        return f'vrgather.vi v{vd}, v{vs2}, {rng.randrange(32)}{tail}'
    return None
