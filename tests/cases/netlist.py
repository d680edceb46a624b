import re
from dataclasses import dataclass, field

# Flat gate-level Verilog as synthesis and the layout tools write it:
# one module, cell instances with named pin connections, and a few assigns
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
ESCAPE = re.compile(r"\\(.)")


def plain(name):
    """Name without Verilog or database escapes: \\u_a.b[3] and u_a.b\\[3\\] both give u_a.b[3]."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    if "\\" in name:
        name = ESCAPE.sub(r"\1", name)
    return name.strip()


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict
    start: int
    end: int
    pin_spans: dict = field(default_factory=dict)


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            instance = Instance(cell, plain(name), {}, match.start(), match.end())
            offset = match.start(3)
            for pin in PIN.finditer(body):
                instance.pins[pin.group(1)] = plain(pin.group(2))
                instance.pin_spans[pin.group(1)] = (offset + pin.start(2), offset + pin.end(2))
            self.instances[instance.name] = instance
        if not self.instances:
            raise SystemExit(f"{path}: no cell instances found")

        # Drivers of every net, with assigns seen as buffers
        self.driver = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
        self.alias = {}
        for match in ASSIGN.finditer(self.text):
            self.alias[plain(match.group(1))] = plain(match.group(2))

    def source_of(self, net):
        """The cell that drives a net, looking through assigns."""
        for _ in range(16):
            if net in self.driver:
                return self.driver[net][0]
            if net not in self.alias:
                return None
            net = self.alias[net]
        return None

    def flop_behind(self, net):
        """The flop that drives a net through buffers and assigns, or None."""
        for _ in range(32):
            instance = self.source_of(net)
            if instance is None:
                return None
            if FLOP.match(instance.cell):
                return instance
            if not re.match(r"^sg13g2_buf_\d+$", instance.cell):
                return None
            net = instance.pins["A"]
        return None

    def scan_flops(self):
        return [instance for instance in self.instances.values() if SCAN_FLOP.match(instance.cell)]


class Editor:
    """Collects replacements of pin connections and writes the edited copy."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.edits = []
        self.additions = []

    def connect(self, instance, pin, net):
        if pin not in instance.pin_spans:
            raise SystemExit(f"{instance.name} has no pin {pin}")
        self.edits.append((*instance.pin_spans[pin], net))

    def replace(self, instance, text):
        self.edits.append((instance.start, instance.end, text + ";"))

    def add(self, line):
        self.additions.append(line)

    def write(self, path):
        text = self.netlist.text
        for start, end, net in sorted(self.edits, reverse=True):
            text = text[:start] + net + text[end:]
        if self.additions:
            close = text.rindex("endmodule")
            text = text[:close] + "".join(f"  {line}\n" for line in self.additions) + text[close:]
        with open(path, "w") as target:
            target.write(text)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def read_chains(path):
    """Chains as {index: (domain, [flop names])}; one line a chain or one line a flop."""
    rows = []
    with open(path) as listing:
        for line in listing:
            words = line.split("#", 1)[0].split()
            if words:
                rows.append(words)
    if not rows:
        raise SystemExit(f"{path}: no chains listed")
    chains = {}
    positions = {}
    for words in rows:
        if len(words) < 3 or not words[0].isdigit():
            raise SystemExit(f"{path}: cannot read line '{' '.join(words)[:80]}'")
        index, domain = int(words[0]), words[1]
        if index in chains and chains[index][0] != domain:
            raise SystemExit(f"{path}: chain {index} listed in two domains")
        chains.setdefault(index, (domain, []))
        # One line a flop: chain, domain, position from scan_in, instance
        if len(words) == 4 and words[2].isdigit():
            positions.setdefault(index, []).append((int(words[2]), plain(words[3])))
        else:
            chains[index][1].extend(plain(word) for word in words[2:])
    for index, entries in positions.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(len(entries))):
            raise SystemExit(f"{path}: chain {index} positions are not 0 to {len(entries) - 1}")
        chains[index][1].extend(name for _, name in entries)
    return chains
