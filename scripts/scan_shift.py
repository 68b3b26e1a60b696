#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def read_chains(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or not fields[1].isdigit():
            continue
        chain = int(fields[0])
        lengths[chain] = max(lengths.get(chain, 0), int(fields[1]) + 1)
    return [lengths[chain] for chain in sorted(lengths)]


def read_ports(text, top):
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit(f"scan shift: no module {top} in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


# The timing checks of a model drive its delayed_* copies of the pins. Without them the copies are
# plain assignments, which keeps the compiled netlist small.
def drop_timing(text):
    def module(match):
        body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(0), flags=re.S | re.M)
        names = re.findall(r"\bdelayed_(\w+)\b", body)
        copies = "".join(f"\tassign delayed_{name} = {name};\n" for name in dict.fromkeys(names)
                         if not name.endswith("__bar"))
        return re.sub(r"^endmodule", copies + "endmodule", body, flags=re.M)
    return re.sub(r"^module\b.*?^endmodule", module, text, flags=re.S | re.M)


# The kit ships models of its RVT cells only; the other flavours differ in name alone.
def write_models(model_dir, work):
    files = []
    defined = set()
    for source in sorted(Path(model_dir).glob("asap7sc7p5t_*.v")):
        text = drop_timing(source.read_text())
        for flavour in ("R", "L", "SL"):
            copy = work / f"{source.stem}_{flavour}.v"
            copy.write_text(re.sub(r"(_ASAP7_75t_)R\b", r"\g<1>" + flavour, text))
            files.append(copy)
            defined.update(re.findall(r"^module\s+(\w+)", copy.read_text(), re.M))
    return files, defined


def write_stubs(text, defined, top, work):
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module", top}
    missing = sorted(cell for cell in used - defined if PHYSICAL_CELLS.match(cell))
    stub = work / "physical_cells.v"
    stub.write_text("".join(f"module {cell};\nendmodule\n" for cell in missing))
    return stub


def write_bench(ports, top, clock, holds, chains, cycles, patterns, work):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for name, (direction, width) in ports.items():
        if name in (clock, "scan_en", "scan_in", "scan_out"):
            continue
        kind = "wire" if direction == "output" else "reg"
        lines.append(f"  {kind} {width} {name};")
        if direction == "input":
            value = holds.get(name, "'0")
            lines.append(f"  initial {name} = {value};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg {clock} = 0;",
        "  reg scan_en = 1;",
        f"  reg [{chains - 1}:0] scan_in = '0;",
        f"  wire [{chains - 1}:0] scan_out;",
        f"  {top} dut (.{clock}({clock}), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out), "
        + ", ".join(connections) + ");",
    ]
    for chain, bits in enumerate(patterns):
        lines.append(f"  reg [{cycles - 1}:0] pattern_{chain} = {cycles}'b{''.join(reversed(bits))};")
    lines += [
        "  integer cycle;",
        "  integer out;",
        "  initial begin",
        '    out = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        *[f"      scan_in[{chain}] = pattern_{chain}[cycle];" for chain in range(chains)],
        f"      #5 {clock} = 1;",
        f"      #5 {clock} = 0;",
        '      $fwrite(out, "%b\\n", scan_out);',
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = work / "scan_shift_bench.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench


# A chain of n flops shows the bit taken at cycle k on its output after cycle k + n - 1.
def judge(chain, length, pattern, seen):
    for cycle in range(length - 1, len(seen)):
        if seen[cycle] != pattern[cycle - length + 1]:
            found = [delay for delay in range(1, len(seen) - 32)
                     if all(seen[k] == pattern[k - delay + 1] for k in range(delay - 1, len(seen)))]
            where = f"it carries the pattern over {found[0]} flops" if found else "no pattern comes through"
            return f"FAIL chain {chain}: bit {cycle - length + 1} left as {seen[cycle]} at cycle {cycle}; {where}"
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Shift a random pattern through every scan chain of a netlist and compare it at the far end.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain file that the stitching wrote")
    parser.add_argument("--top", default="vls_lane")
    parser.add_argument("--block-netlist", action="append", default=[], help="netlist of a block under the top")
    parser.add_argument("--clock", default="clk", help="clock port that shifts the chains")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value other than 0 through the shift")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-model", action="append", default=["sim/fakeram7_256x32.sv"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--checked-bits", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    blocks = "".join(Path(netlist).read_text() for netlist in args.block_netlist)
    holds = dict(hold.split("=", 1) for hold in args.hold)
    lengths = read_chains(args.chains)
    ports = read_ports(text, args.top)
    width = ports.get("scan_in", ("", "[0:0]"))[1]
    chains = int(re.match(r"\[(\d+):", width).group(1)) + 1 if width else 1
    if chains != len(lengths):
        sys.exit(f"scan shift: the netlist has {chains} scan inputs and the chain file {len(lengths)} chains")

    cycles = max(lengths) + args.checked_bits
    generator = random.Random(args.seed)
    patterns = [[str(generator.randint(0, 1)) for _ in range(cycles)] for _ in range(chains)]

    models, defined = write_models(args.models, work)
    stub = write_stubs(text + blocks, defined, args.top, work)
    bench = write_bench(ports, args.top, args.clock, holds, chains, cycles, patterns, work)

    # The simulator's command line comes from the make include of the tools
    simulator = os.environ.get("SCAN_SIMULATOR", "").split()
    if not simulator:
        sys.exit("scan shift: SCAN_SIMULATOR is not set")
    sources = [str(bench.resolve()), os.path.abspath(args.netlist), *map(os.path.abspath, args.block_netlist),
               str(stub.resolve())]
    sources += [os.path.abspath(model) for model in args.macro_model] + [str(model.resolve()) for model in models]
    run = subprocess.run([*simulator, *sources, "--top", "scan_shift_bench"], cwd=work, capture_output=True,
                         text=True)
    if run.returncode:
        sys.exit("scan shift: simulation failed\n" + run.stdout[-2000:] + run.stderr[-2000:])

    rows = (work / "scan_out.txt").read_text().split()
    if len(rows) != cycles:
        sys.exit(f"scan shift: {len(rows)} cycles written of {cycles}")
    failed = 0
    for chain, length in enumerate(lengths):
        seen = [row[chains - 1 - chain] for row in rows]
        fault = judge(chain, length, patterns[chain], seen)
        if fault:
            failed += 1
            print(fault)
        else:
            print(f"PASS chain {chain}: {length} flops, {cycles - length + 1} bits carried end to end")
    print(f"{chains - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
