import argparse
import pathlib
import re
import shutil


def remove_ports(text, ports):
    for port in ports:
        name = re.escape(port)
        text = re.sub(r"\n\s*" + name + r",", "\n", text, count=1)
        text = re.sub(r",(\s*)" + name + r"\);", r");", text, count=1)
        text = re.sub(r"\n\s*output\s+(\[[^\]]*\]\s*)?" + name + r";", "", text, count=1)
        text = re.sub(r"\.(\w+)\(" + name + r"(\[\d+\])?\)", r".\1()", text)
    return text


def rename_instances(text, pairs):
    for pair in pairs:
        old, _, new = pair.partition("=")
        if not new:
            raise SystemExit(f"--rename {pair}: expected OLD=NEW")
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        name = new if re.fullmatch(r"[A-Za-z_]\w*", new) else "\\" + new + " "
        text, count = pattern.subn(lambda match: match.group(1) + name + match.group(2), text)
        if count != 1:
            raise SystemExit(f"--rename {pair}: {count} instances named {old}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True, help="real folder the check runs in")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="an instance of the netlist named as its partner in the reference")
    parser.add_argument("--paired", action="store_true", help="registers one to one, in place of mode replace")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--golden-x", default="free")
    parser.add_argument("--crossings", help="refused or best_effort")
    parser.add_argument("--control-rule", help="on or off")
    parser.add_argument("--hints", help="folder of synthesis stages")
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = remove_ports(pathlib.Path(args.netlist).read_text(), args.remove_port)
    netlist = rename_instances(netlist, args.rename)
    for port in args.remove_port:
        if re.search(r"(?<!\.)\b" + re.escape(port) + r"\b", netlist):
            raise SystemExit(f"{args.netlist}: port {port} is still named after its removal")
    (inputs / "net.v").write_text(netlist)
    reference = pathlib.Path(args.reference)
    shutil.copy(reference, inputs / reference.name)
    shutil.copy(str(reference) + ".boxes", inputs / (reference.name + ".boxes"))
    hints = inputs / "stages"
    if hints.exists():
        shutil.rmtree(hints)
    if args.hints:
        shutil.copytree(args.hints, hints)

    def listed(values):
        return "[" + ", ".join(f"'{value}'" for value in values) + "]"

    holds = ", ".join(hold.replace("=", ": ") for hold in args.hold)
    boxes = pathlib.Path(args.reference + ".boxes").name
    job = [
        "input_paths:",
        f"  - ['in/{pathlib.Path(args.reference).name}', 'in/{boxes}']",
        f"  - ['in/net.v', 'in/{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listed(args.lib)}",
        "registers: paired" if args.paired else "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
        f"constants: {{{holds}}}",
        *(["hints: ['in/stages']"] if args.hints else []),
        f"ignored_cells: {listed(args.ignore_cell)}",
        *([f"crossings: {args.crossings}"] if args.crossings else []),
        *([f"control_rule: {args.control_rule}"] if args.control_rule else []),
        "report_json: report.json",
        "log_file: equiv.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
