import argparse
import os
import random
import sys
from concurrent.futures import ProcessPoolExecutor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm          # noqa: E402
import isa          # noqa: E402
import mix          # noqa: E402
from vls_model import Model, overlap_group, required_layouts  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')
PACKAGE = os.path.join(ROOT, 'rtl', 'vls_pkg.sv')


def rtl_depth():
    with open(PACKAGE) as package:
        for line in package:
            words = line.replace(';', ' ').split()
            if 'LANE_QUEUE_DEPTH' in words and '=' in words:
                return int(words[words.index('=') + 1])
    raise SystemExit(f'no LANE_QUEUE_DEPTH in {PACKAGE}')
LMUL_CODES = {'m1': 0, 'm2': 1, 'm4': 2, 'm8': 3, 'mf8': 5, 'mf4': 6, 'mf2': 7}
SEW_CODES = {'e8': 0, 'e16': 1, 'e32': 2, 'e64': 3}


class SourceError(Exception):
    pass


class Run:
    """A run parsed from its kernel source."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.packets = []
        self.ports = {}
        self.resets = []
        self.kernels = []
        self.window = []
        self.watchdog = None
        self.vtype = 0b010000
        self.vl = 0
        self.open_kernel = None

    # PACKETS
    def add(self, kind, insn, scalar=0, vtype=None, vl=None, memory=None, line=''):
        if kind != isa.KIND_INSN:
            vtype, vl = 0, 0
        packet = {'kind': kind, 'insn': insn & 0xFFFFFFFF, 'scalar': scalar & ((1 << 64) - 1),
                  'vtype': self.vtype if vtype is None else vtype,
                  'vl': self.vl if vl is None else vl, 'memory': memory, 'line': line}
        if kind == isa.KIND_INSN:
            ins = isa.decode(packet['insn'])
            verdict = 'illegal' if ins is None else isa.check(ins, packet['vtype'], packet['vl'])
            packet['decoded'] = (ins, verdict)
            if verdict == 'ok':
                reason = reserved_overlap(ins, *isa.vtype_fields(packet['vtype']))
                if reason:
                    raise SourceError(reason)
            if ins is not None and verdict == 'ok' and ins.cls in ('load', 'loadmask'):
                if packet['memory'] is None:
                    packet['memory'] = self.memory('rand', ins, packet['vl'])
            form = isa.lsu_form(packet['insn'], packet['vl'])
            if verdict != 'ok' and form is not None and form[0] == 'load' and form[1]:
                # the load-store unit still delivers the beats of a failed load
                packet['memory'] = bytes(self.rng.getrandbits(8) for _ in range(32 * form[1]))
        self.packets.append(packet)
        return len(self.packets) - 1

    def memory(self, spec, ins, vl):
        size = -(-vl // 8) if ins.cls == 'loadmask' else vl * ins.eew
        length = 32 * max(1, -(-size // 32))
        data = bytearray(self.rng.getrandbits(8) for _ in range(length))
        if spec == 'rand':
            return bytes(data)
        if spec == 'zero':
            body = bytes(size)
        elif spec == 'ones':
            body = b'\xff' * size
        elif spec == 'ramp':
            body = bytes(k & 0xFF for k in range(size))
        elif spec.startswith('set:'):
            body = bytearray(size)
            for item in spec[4:].split(','):
                offset, _, value = item.partition('=')
                body[int(offset, 0)] = int(value, 16)
        elif spec.startswith('hex:'):
            body = bytes.fromhex(spec[4:])
            body = (body * (size // max(1, len(body)) + 1))[:size]
        else:
            raise SourceError(f'unknown data: {spec}')
        data[:size] = body
        return bytes(data)

    def vlmax(self):
        fields = isa.vtype_fields(self.vtype)
        return isa.vlmax(*fields) if fields else 0

    # SOURCE
    def parse(self, lines):
        expanded = expand_repeats(lines)
        for number, line in expanded:
            try:
                self.statement(line)
            except (SourceError, asm.AsmError, KeyError, IndexError, ValueError) as error:
                raise SourceError(f'{self.name}: line {number}: {line}: {error}') from None
        if self.open_kernel is not None:
            raise SourceError(f'{self.name}: kernel {self.open_kernel[0]} has no end')

    def statement(self, line):
        words = line.split()
        head = words[0]
        if head == 'ports':
            for item in words[1:]:
                key, _, value = item.partition('=')
                period, _, low = value.partition('/')
                self.ports[key] = (int(period), int(low or 0))
        elif head == 'watchdog':
            self.watchdog = int(words[1])
        elif head == 'vtype':
            self.vtype = vtype_value(words[1:])
        elif head == 'vl':
            self.vl = self.vlmax() if words[1] == 'max' else int(words[1], 0)
        elif head == 'kernel':
            if self.open_kernel is not None:
                raise SourceError('kernel inside a kernel')
            self.open_kernel = (words[1], len(self.packets))
        elif head == 'end':
            name, first = self.open_kernel
            reads = [i for i in range(first, len(self.packets))
                     if self.packets[i]['kind'] == isa.KIND_READ]
            if not reads or reads[-1] != len(self.packets) - 1:
                raise SourceError(f'kernel {name} must end with a configuration read')
            self.kernels.append((name, first, reads[-1]))
            self.open_kernel = None
        elif head == 'window':
            self.window.append(self.add(isa.KIND_READ, isa.CFG_NAMES['UOPS'], line=line))
            self.window.append(self.add(isa.KIND_READ, isa.CFG_NAMES['CYCLES'], line=line))
        elif head == 'reset':
            options = dict(item.split('=') for item in words[1:])
            self.resets.append({'after': len(self.packets) - 1, 'delay': int(options['after']),
                                'length': int(options['length'])})
        elif head in ('read', 'write'):
            address = config_address(words[1])
            if head == 'read':
                self.add(isa.KIND_READ, address, line=line)
            else:
                self.add(isa.KIND_WRITE, address, number(words[2]), line=line)
        elif head == 'raw':
            options = dict(item.split('=') for item in words[1:])
            self.add(number(options.get('kind', '0')), number(options['insn']),
                     number(options.get('scalar', '0')),
                     number(options['vtype']) if 'vtype' in options else None,
                     number(options['vl']) if 'vl' in options else None, line=line)
        elif head == 'mix':
            options = dict(item.split('=') for item in words[1:])
            for text, vtype, vl in mix.program(self.rng, int(options['count'])):
                self.vtype, self.vl = vtype, vl
                self.instruction(text)
        else:
            self.instruction(line)

    def instruction(self, line):
        text, data = line, None
        if ' data=' in line:
            text, _, data = line.partition(' data=')
        word, scalar = asm.assemble(text)
        memory = None
        ins = isa.decode(word)
        if data is not None:
            if ins is None or ins.cls not in ('load', 'loadmask'):
                raise SourceError('data is only given for loads')
            memory = self.memory(data.strip(), ins, self.vl)
        if ins is not None and ins.cls in ('load', 'loadmask', 'store', 'storemask'):
            scalar = scalar or 0x80000000 + 0x1000 * len(self.packets)
        self.add(isa.KIND_INSN, word, scalar, memory=memory, line=line)


def reserved_overlap(ins, sew, lmul):
    """Why an instruction that names a register at two layouts would not give the standard's data,
    or None. Two sources at different EEWs are reserved. A destination may overlap a source of
    another EEW only as section 5.2 of the standard allows, and only where the keep sequence
    carries that register."""
    order, written, written_layout = required_layouts(ins, sew, lmul)
    sources = {}
    for register, layout in order[:len(order) - len(written)]:
        sources.setdefault(register, set()).add(layout)
    for register, layouts in sources.items():
        if len(layouts) > 1:
            return f'v{register} is read at two EEWs, which the standard reserves'
    mixed = [r for r in written if r in sources and sources[r] != {written_layout}]
    if not mixed:
        return None
    group = overlap_group(ins, sew, lmul)
    carried = range(group[0], group[0] + group[1]) if group else ()
    if any(r not in carried for r in mixed) or not standard_overlap(ins, lmul):
        return (f'v{mixed[0]} is read and written at two EEWs in an overlap that the standard '
                'reserves or the unit does not carry over')
    return None


def standard_overlap(ins, lmul):
    """Every source group that shares a register with the destination does so as section 5.2
    allows (section 14 for a widening reduction, whose vd may lie anywhere in vs2, and section 5.3
    for a masked reduction, whose vd may be v0)."""
    size = max(1, int(lmul))
    wide = max(1, int(2 * lmul))
    vector = ins.form == 'V'
    if ins.cls == 'widen':
        for source in (ins.vs2, ins.vs1) if vector else (ins.vs2,):
            if source // wide == ins.vd // wide and (lmul < 1 or source != ins.vd + size):
                return False
        return True
    if ins.cls == 'narrow':
        return ins.vd // wide != ins.vs2 // wide or ins.vd == ins.vs2
    if ins.cls == 'compare':
        for source in (ins.vs2, ins.vs1) if vector else (ins.vs2,):
            if ins.vd // size == source // size and ins.vd != source:
                return False
        return True
    return ins.cls in ('reduce', 'wreduce')


def expand_repeats(lines):
    stack = [[]]
    counts = []
    for number, raw in enumerate(lines, 1):
        line = raw.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == 'repeat':
            stack.append([])
            counts.append(int(words[1]))
        elif words[0] == 'endrepeat':
            body = stack.pop()
            stack[-1].extend(body * counts.pop())
        else:
            stack[-1].append((number, line))
    if counts:
        raise SourceError('repeat without endrepeat')
    return stack[0]


def number(text):
    return int(text, 0)


def vtype_value(words):
    if words[0].startswith('0x'):
        return int(words[0], 16)
    value = SEW_CODES[words[0]] << 3 | LMUL_CODES[words[1]]
    if 'ta' in words[2:]:
        value |= 1 << 6
    if 'ma' in words[2:]:
        value |= 1 << 7
    return value


def config_address(text):
    if text in isa.CFG_NAMES:
        return isa.CFG_NAMES[text]
    return int(text, 0)


# REFERENCE CHECK
def check_against_isa(run, model):
    """Results and store beats of the cycle model must equal the interpreter's."""
    starts = sorted(start for start, _ in model.reset_events)

    def segment(cycle):
        return sum(1 for start in starts if start < cycle)

    machine = isa.Machine(model.depth)
    expected_results = [[] for _ in range(len(starts) + 1)]
    expected_stores = [[] for _ in range(len(starts) + 1)]
    current = 0
    for index, packet in enumerate(run.packets):
        cycle = model.instr_cycles[index]
        where = segment(cycle)
        while current < where:
            current += 1
            machine.reset()
        try:
            outputs = machine.execute(packet, packet['memory'])
        except isa.PoisonError as error:
            raise SourceError(f'{run.name}: packet {index} ({packet["line"]}): {error}') from None
        for output in outputs:
            if output[0] == 'result':
                expected_results[where].append((output[1:], index))
            else:
                expected_stores[where].extend(output[1])

    got_results = [[] for _ in range(len(starts) + 1)]
    for value, error, cycle, index in model.results:
        got_results[segment(cycle)].append((value, error, index))
    got_stores = [[] for _ in range(len(starts) + 1)]
    for strobes, data, cycle in model.stores:
        got_stores[segment(cycle)].append((strobes, data))

    for part in range(len(starts) + 1):
        final = part == len(starts)
        want, got = expected_results[part], got_results[part]
        if len(got) > len(want) or (final and len(got) != len(want)):
            raise SourceError(f'{run.name}: segment {part}: {len(got)} results, '
                              f'interpreter {len(want)}')
        for (value, error, index), ((w_value, w_error, care), w_index) in zip(got, want):
            if index != w_index or error != w_error or (value ^ w_value) & care:
                raise SourceError(f'{run.name}: result of packet {index} '
                                  f'({run.packets[index]["line"]}): model {value:#x}/{error}, '
                                  f'interpreter {w_value:#x}/{w_error} (packet {w_index})')
        want, got = expected_stores[part], got_stores[part]
        if len(got) > len(want) or (final and len(got) != len(want)):
            raise SourceError(f'{run.name}: segment {part}: {len(got)} store beats, '
                              f'interpreter {len(want)}')
        for beat, ((strobes, data), (w_strobes, w_data)) in enumerate(zip(got, want)):
            enables = sum(0xFF << (8 * k) for k in range(32) if (strobes >> k) & 1)
            if strobes != w_strobes or (data ^ w_data) & enables:
                raise SourceError(f'{run.name}: store beat {beat} of segment {part} differs: '
                                  f'model {strobes:08x}/{data:064x}, '
                                  f'interpreter {w_strobes:08x}/{w_data:064x}')


# OUTPUT FILES
def packet_hex(packet):
    value = packet['insn'] | (packet['kind'] & 3) << 32 | (packet['vtype'] & 0xFF) << 36
    value |= (packet['vl'] & 0x1FFF) << 44 | packet['scalar'] << 64
    return f'{value:032x}'


def beat_hex(strobes, data):
    return f'{strobes:08x}{data:064x}'


def write_lines(path, lines):
    with open(path, 'w') as handle:
        for line in lines:
            handle.write(line + '\n')


def summarize(run, model):
    """Kernel cycle counts, the workload figure and the meta words."""
    result_index = {index: k for k, (_, _, _, index) in enumerate(model.results)}
    result_cycle = {index: cycle for _, _, cycle, index in model.results}
    starts = [start for start, _ in model.reset_events]
    kernels = []
    for name, first, last in run.kernels:
        if last not in result_index:
            raise SourceError(f'{run.name}: kernel {name} lost its final result to a reset')
        begin = model.instr_cycles[first]
        if any(begin <= start < result_cycle[last] for start in starts):
            raise SourceError(f'{run.name}: kernel {name} spans a reset')
        kernels.append((name, first, result_index[last], result_cycle[last] - begin + 1))
    window = [0, 0, 0, 0]
    figure = None
    if run.window:
        if len(run.window) != 4:
            raise SourceError(f'{run.name}: a window needs a begin and an end')
        window = [result_index[index] for index in run.window]
        values = [model.results[k][0] for k in window]
        figure = 100.0 * (values[2] - values[0]) / (4 * (values[3] - values[1]))
    ports = run.ports
    watchdog = run.watchdog or (2 * model.end_cycle + 2000)
    meta = [len(run.packets), len(model.loads), len(model.results), len(model.stores),
            len(kernels), *ports.get('result', (0, 0)), *ports.get('store', (0, 0)),
            *ports.get('load', (0, 0)), len(model.reset_events), 1 if run.window else 0,
            *window, watchdog]
    for start, length in model.reset_events:
        meta += [start, length]
    for _, first, last, cycles in kernels:
        meta += [first, last, cycles]
    return kernels, figure, meta


def write_case(run, model, meta, folder):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, 'instr.hex'), [packet_hex(p) for p in run.packets])
    write_lines(os.path.join(folder, 'load.hex'),
                [beat_hex(strobes, data) for strobes, data, _ in model.loads])
    write_lines(os.path.join(folder, 'result.hex'),
                [f'{error:01x}{value:016x}' for value, error, _, _ in model.results])
    # A leading 1 asks the bench to check every data bit of the beat, as for a failed store's zero data
    write_lines(os.path.join(folder, 'store.hex'),
                [f'{int(full)}' + beat_hex(strobes, mask_data(strobes, data))
                 for (strobes, data, _), full in zip(model.stores, model.store_full)])
    write_lines(os.path.join(folder, 'meta.hex'), [f'{value:08x}' for value in meta])


def mask_data(strobes, data):
    enables = sum(0xFF << (8 * k) for k in range(32) if (strobes >> k) & 1)
    return data & enables


# DRIVER
def load_run(source, seed=None):
    """Runs of one source, one for each value on its seeds line (or a single run)."""
    base = os.path.splitext(os.path.basename(source))[0]
    with open(source) as handle:
        lines = handle.read().splitlines()
    seeds = [None]
    for line in lines:
        words = line.split('#', 1)[0].split()
        if words and words[0] == 'seeds':
            seeds = [int(word) for word in words[1:]]
    body = ['' if line.split('#', 1)[0].split()[:1] == ['seeds'] else line for line in lines]
    runs = []
    for value in seeds:
        if seed is not None and value != seed:
            continue
        name = base if value is None else f'{base}_s{value}'
        run = Run(name, value if value is not None else sum(map(ord, base)))
        run.parse(body)
        runs.append(run)
    return runs


def build(run, depth, write, trace_dir=None):
    model = Model(run.packets, run.ports, run.resets, depth=depth, trace=trace_dir is not None)
    model.run()
    check_against_isa(run, model)
    kernels, figure, meta = summarize(run, model)
    spills = kernel_spills(run, model)
    if write:
        write_case(run, model, meta, os.path.join(CASES, run.name))
    if trace_dir:
        dump_trace(model, os.path.join(trace_dir, run.name + '.trace'))
    sizes = (len(run.packets), len(model.loads), len(model.results), len(model.stores))
    return run.name, model.end_cycle, sizes, kernels, figure, spills


def kernel_spills(run, model):
    """Words that went through a permute buffer spill register, counted for the kernel whose packet
    was at the head of the queue. Kernel windows overlap, so cycles cannot tell them apart."""
    return [sum(1 for *_, packet in model.spills if first <= packet <= last)
            for _, first, last in run.kernels]


def dump_trace(model, path):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    lines = [(t, 0, lane, f'dispatch {uop.encode():024x} {uop!r}') for t, lane, uop in model.trace]
    for lane in model.lanes:
        lines += [(t, 1, lane.id, f'issue {uop!r}') for t, uop in lane.issue_log]
    with open(path, 'w') as handle:
        for t, _, lane, text in sorted(lines, key=lambda line: line[:3]):
            handle.write(f'{t} lane{lane} {text}\n')


def job(arguments):
    source, depth, write, trace_dir = arguments
    return [build(run, depth, write, trace_dir) for run in load_run(source, None)]


def safe_job(arguments):
    try:
        return job(arguments)
    except Exception as error:  # reported per source, the others still run
        return f'{type(error).__name__}: {error}'


def main():
    parser = argparse.ArgumentParser(description='Build the test cases from tests/cases/*.vk.')
    parser.add_argument('sources', nargs='*',
                        help='source names without .vk (default: all), or paths of other .vk files '
                        'with --check')
    parser.add_argument('--depth', type=int, default=rtl_depth(),
                        help='LANE_QUEUE_DEPTH; files are only written at the RTL value')
    parser.add_argument('--check', action='store_true', help='check only, write no files')
    parser.add_argument('--trace', metavar='DIR', help='write dispatch and issue traces to DIR')
    parser.add_argument('--jobs', type=int, default=8)
    options = parser.parse_args()

    names = sorted(name[:-3] for name in os.listdir(CASES) if name.endswith('.vk'))
    paths = [source for source in options.sources if source.endswith('.vk')]
    unknown = set(options.sources) - set(names) - set(paths)
    if unknown:
        parser.error(f'no source for {", ".join(sorted(unknown))}')
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        parser.error(f'no file {", ".join(missing)}')
    if paths and not options.check:
        parser.error('a source outside tests/cases is only checked, so give --check')
    write = not options.check and options.depth == rtl_depth()
    sources = [os.path.join(CASES, name + '.vk') for name in names
               if not options.sources or name in options.sources]
    jobs = [(source, options.depth, write, options.trace) for source in sources + paths]
    failed = False
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        for arguments, outcome in zip(jobs, pool.map(safe_job, jobs)):
            if isinstance(outcome, str):
                print(f'FAIL {os.path.basename(arguments[0])}: {outcome}')
                failed = True
                continue
            for name, cycles, sizes, kernels, figure, spills in outcome:
                print(f'RUN {name} cycles {cycles} instr {sizes[0]} load {sizes[1]} '
                      f'result {sizes[2]} store {sizes[3]}')
                for (kernel, _, _, count), spilled in zip(kernels, spills):
                    extra = f' spills {spilled}' if spilled else ''
                    print(f'  KERNEL {kernel} cycles {count}{extra}')
                if figure is not None:
                    print(f'  FIGURE sustained_pct {figure:.1f} at depth {options.depth}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
