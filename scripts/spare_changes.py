"""The change list of a metal-only change, and the spare cells of a level held to it: a spare that the list names
is used and connected as logic, and every other spare is held as the layout left it."""
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^(spare_\d+)_(\w+)$")
CHANGE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*?)\s*$")
# What a line serves, without the notes after it: an RTL line or a scan chain
SERVES = re.compile(r"^(\S+:\d+|scan chain \d+)\b")

# Signal inputs and output of each kind in an island
KINDS = {
    "tie_gates": ((), "L"),
    "tie_flop": ((), "L"),
    "inv1": (("A",), "Y"),
    "inv3": (("A",), "Y"),
    "nand2": (("A", "B"), "Y"),
    "nand2x2": (("A", "B"), "Y"),
    "nor2": (("A", "B"), "Y"),
    "aoi21": (("A1", "A2", "B"), "Y"),
    "oai21": (("A1", "A2", "B"), "Y"),
    "aoi22": (("A1", "A2", "B1", "B2"), "Y"),
    "xor2": (("A", "B"), "Y"),
    "buf6": (("A",), "Y"),
    "flop": (("D", "SE", "SI"), "QN"),
}


class Changes:
    def __init__(self, path, reader):
        self.path = path
        self.serves = {}
        self.joined = {}
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            sys.exit(f"{reader}: cannot read the change list: {error}")
        for number, line in enumerate(lines, 1):
            if re.match(r"^\s*(#|$)", line):
                continue
            match = CHANGE.match(line)
            if not match:
                sys.exit(f"{reader}: unread line in {path}:{number}: {line}")
            instance, pin, _, to, serves = match.groups()
            self.joined[(instance, pin)] = to
            if instance.startswith("spare_"):
                self.serves.setdefault(instance, [])
                serves = SERVES.match(serves).group(1) if SERVES.match(serves) else serves
                if serves not in self.serves[instance]:
                    self.serves[instance].append(serves)
        if not self.joined:
            sys.exit(f"{reader}: no change in {path}")

    @property
    def used(self):
        return set(self.serves)


def spare_faults(cells, users, outputs, changes=None):
    """Faults of the spare cells against the change list. cells maps an instance to its cell and its pins'
    nets, users a net to its (instance, pin) pairs, and outputs holds the nets of the level's output ports."""
    used = changes.used if changes else set()
    joined = changes.joined if changes else {}
    faults = [f"{name}: in the change list, and no spare cell of the level" for name in sorted(used - set(cells))]
    for name, (_, pins) in sorted(cells.items()):
        match = SPARE.match(name)
        if not match:
            continue
        island, kind = match.groups()
        if kind not in KINDS:
            faults.append(f"{name}: no spare kind")
            continue
        inputs, output = KINDS[kind]
        net = pins.get(output)
        loads = [user for user in users.get(net, []) if user != (name, output)] if net else []
        loaded = bool(loads) or net in outputs

        # Ties: in the island's own cells, or on pins that the change list moves onto the tie
        if kind.startswith("tie_"):
            if name in used and not loaded:
                faults.append(f"{name}: used, and its output has no load")
            if name not in used:
                for load in loads:
                    if not load[0].startswith(island + "_") and joined.get(load) != net:
                        faults.append(f"{name}: unused, and it drives {load[0]}/{load[1]}")
            continue

        tie = cells.get(f"{island}_{'tie_flop' if kind == 'flop' else 'tie_gates'}", (None, {}))[1].get("L")
        if kind == "flop" and pins.get("CLK") is None:
            faults.append(f"{name}: CLK is open")
        for pin in inputs:
            if name in used and pins.get(pin) in (None, tie):
                faults.append(f"{name}: used, and {pin} is still on its island's tie or open")
            if name not in used and (tie is None or pins.get(pin) != tie):
                faults.append(f"{name}: unused, and {pin} is not on its island's tie ({pins.get(pin)})")
        if name in used and not loaded:
            faults.append(f"{name}: used, and its output {output} has no load")
        if name not in used and loaded:
            faults.append(f"{name}: unused, and its output {output} has a load ({net})")
    return faults
