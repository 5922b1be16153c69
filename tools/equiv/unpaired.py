# ============================================================================
# unpaired.py    Registers that do not pair between two releases
# ============================================================================

import gzip
import re
import sys

TREATMENTS = ("through", "cut", "drop")
SIDES = ("golden", "candidate", "both")
PLAIN_FLOP = {"D", "CLK", "QN"}


def fail(message):
    print(f"EQUIVALENCE FAILED: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# List of register groups
# ----------------------------------------------------------------------------

# One group a line: side, treatment, register pattern, reason
def read_groups(path):
    groups = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 3)
        if len(words) < 4 or words[0] not in SIDES or words[1] not in TREATMENTS:
            fail(f"{path}:{number}: side, treatment, registers and reason expected")
        groups.append({"side": words[0], "treatment": words[1], "pattern": words[2],
                       "regex": re.compile(words[2]), "reason": words[3], "bits": {}})
    if not groups:
        fail(f"{path} lists no register group")
    return groups


# ----------------------------------------------------------------------------
# Gate netlist
# ----------------------------------------------------------------------------

def pin_directions(libraries):
    directions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = directions.setdefault(match.group(1), {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell is not None and pin is not None:
                    cell.setdefault(pin, match.group(1))
    return directions


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",") if net.strip()]
    return [text] if text else []


def register_key(name):
    match = re.fullmatch(r"(.*?)(\[\d+\])?(\$_\w+_)?", name)
    return match.group(1), match.group(2) or ""


class Netlist:
    INSTANCE = re.compile(r"^  (\w+) +(\\\S+|[\w$]+) +\((.*?)\n  \);\n", re.M | re.S)

    def __init__(self, text, directions):
        self.directions = directions
        start = self.INSTANCE.search(text).start()
        end = text.rindex("endmodule")
        self.head = text[:start]
        self.tail = text[end:]
        self.cells = []
        for match in self.INSTANCE.finditer(text, start, end):
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\(((?:[^()])*)\)", match.group(3)):
                pins[pin] = split_nets(nets)
            name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
            self.cells.append({"type": match.group(1), "name": name, "pins": pins})
        leftover = self.INSTANCE.sub("", text[start:end]).strip()
        if leftover:
            fail(f"the netlist holds text that is no cell instance: {leftover[:80]}")
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", self.head, re.M):
            for name in names.split(","):
                bits = self.bits(name.strip(), width)
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.new_inputs = []

    @staticmethod
    def bits(name, width):
        if not width:
            return [name]
        high, low = (int(value) for value in width[1:-1].split(":"))
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]

    def direction(self, cell, pin):
        kind = self.directions.get(cell["type"], {}).get(pin)
        if kind is None:
            fail(f"no direction for pin {pin} of {cell['type']} ({cell['name']})")
        return kind

    def is_register(self, cell):
        return cell["type"].startswith(("DFF", "SDF"))

    def is_combinational(self, cell):
        return not (self.is_register(cell) or cell["type"].startswith(("ICG", "fakeregfile")))

    def connect(self):
        self.driver = {}
        self.loads = {}
        for index, cell in enumerate(self.cells):
            for pin, nets in cell["pins"].items():
                output = self.direction(cell, pin) == "output"
                for net in nets:
                    if output:
                        self.driver[net] = (index, pin)
                    else:
                        self.loads.setdefault(net, []).append((index, pin))

    def registers(self):
        return [index for index, cell in enumerate(self.cells) if self.is_register(cell)]

    # Cells and ends reached from a net through logic alone
    def forward(self, nets):
        seen = set()
        ends = []
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                ends.append(("output", net))
            for index, pin in self.loads.get(net, []):
                cell = self.cells[index]
                if self.is_combinational(cell):
                    stack += [out for name, outs in cell["pins"].items()
                              if self.direction(cell, name) == "output" for out in outs]
                else:
                    ends.append((index, pin))
        return ends

    # Sources of a net through logic alone: cells with state, top inputs, ties
    def backward(self, nets):
        seen = set()
        sources = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                if net not in self.inputs:
                    fail(f"net {net} has no driver")
                sources.add(("input", net))
                continue
            index, pin = self.driver[net]
            cell = self.cells[index]
            if self.is_combinational(cell):
                stack += [inp for name, ins in cell["pins"].items()
                          if self.direction(cell, name) != "output" for inp in ins]
            else:
                sources.add((index, pin))
        return sources

    def text(self):
        head = self.head
        if self.new_inputs:
            header = re.search(r"module\s+\w+\s*\((.*?)\);", head, re.S)
            ports = header.group(1).rstrip() + ", " + ", ".join(self.new_inputs)
            head = head[:header.start(1)] + ports + head[header.end(1):]
            declarations = "".join(f"  input {name};\n" for name in self.new_inputs)
            head = re.sub(r"(\n\s*input\s)", "\n" + declarations.rstrip("\n") + r"\1", head, count=1)
        lines = [head]
        for cell in self.cells:
            if cell.get("deleted"):
                continue
            pins = []
            for pin, nets in cell["pins"].items():
                nets = [net + " " if net.startswith("\\") else net for net in nets]
                value = nets[0] if len(nets) == 1 else "{ " + ", ".join(nets) + " }"
                pins.append(f"    .{pin}({value})")
            name = "\\" + cell["name"] if not re.fullmatch(r"[A-Za-z_][\w$]*", cell["name"]) else cell["name"]
            lines.append(f"  {cell['type']} {name}  (\n" + ",\n".join(pins) + "\n  );\n")
        lines.append(self.tail)
        return "".join(lines)


# ----------------------------------------------------------------------------
# Treatments
# ----------------------------------------------------------------------------

def cut_port(name):
    return "cut_" + re.sub(r"\W", "_", name).strip("_")


def apply(text, groups, side, directions, log):
    netlist = Netlist(text, directions)
    netlist.connect()
    mine = [group for group in groups if group["side"] in (side, "both")]
    chosen = {treatment: set() for treatment in TREATMENTS}
    for index in netlist.registers():
        cell = netlist.cells[index]
        base, bit = register_key(cell["name"])
        hits = [group for group in mine if group["regex"].fullmatch(base)]
        if len(hits) > 1:
            fail(f"register {cell['name']} falls in more than one group")
        if hits:
            hits[0]["bits"].setdefault(side, []).append(base + bit)
            chosen[hits[0]["treatment"]].add(index)
    for group in mine:
        if not group["bits"].get(side):
            fail(f"the group {group['pattern']} matches no register of the {side}")
    for index in chosen["through"] | chosen["drop"]:
        if set(netlist.cells[index]["pins"]) != PLAIN_FLOP:
            fail(f"{netlist.cells[index]['name']} is no plain flip-flop (D, CLK and QN alone)")

    # A dropped register may feed only cut inputs and other dropped registers
    for index in chosen["drop"]:
        cell = netlist.cells[index]
        for end, pin in netlist.forward(cell["pins"]["QN"]):
            if end == "output" or not (end in chosen["drop"] or (end in chosen["cut"] and pin == "D")):
                reader = pin if end == "output" else f"{netlist.cells[end]['name']}/{pin}"
                fail(f"dropped register {cell['name']} is read by {reader}")

    # Reading a register through is exact only if all that it feeds are data
    # pins of registers on its own clock, none of which also reads one of its
    # sources directly. Its readers then see its sources one clock later in
    # both netlists, once it has been loaded after power-up.
    through_sources = {}
    for index in chosen["through"]:
        cell = netlist.cells[index]
        sources = netlist.backward(cell["pins"]["D"])
        for source, pin in sources:
            if source in chosen["through"] or source in chosen["drop"]:
                fail(f"{cell['name']} is read through, but so is its source {netlist.cells[source]['name']}")
        through_sources[index] = sources
    readers = {}
    for index in chosen["through"]:
        cell = netlist.cells[index]
        for end, pin in netlist.forward(cell["pins"]["QN"]):
            reader = netlist.cells[end] if end != "output" else None
            if reader is None or not netlist.is_register(reader) or pin != "D":
                fail(f"{cell['name']} is read through, but reaches {pin if end == 'output' else reader['name'] + '/' + pin}")
            if reader["pins"].get("CLK") != cell["pins"]["CLK"]:
                fail(f"{cell['name']} is read through, but its reader {reader['name']} has another clock")
            readers.setdefault(end, set()).add(index)
    for end, through in readers.items():
        direct = {source for source in netlist.backward(netlist.cells[end]["pins"]["D"])
                  if source[0] not in through}
        behind = set().union(*(through_sources[index] for index in through))
        shared = direct & behind
        if shared:
            source = sorted(shared, key=str)[0]
            name = source[1] if source[0] == "input" else netlist.cells[source[0]]["name"]
            fail(f"{netlist.cells[end]['name']} reads {name} both at once and through a register")

    # Read through: the flip-flop becomes an inverter from D to QN
    for index in chosen["through"]:
        cell = netlist.cells[index]
        cell["type"] = "INVx1_ASAP7_75t_R"
        cell["pins"] = {"A": cell["pins"]["D"], "Y": cell["pins"]["QN"]}

    # Cut: the data input comes from a new top input of the register's name
    for index in sorted(chosen["cut"]):
        cell = netlist.cells[index]
        if set(cell["pins"]) != PLAIN_FLOP:
            fail(f"{cell['name']} is cut, but is no plain flip-flop")
        port = cut_port("".join(register_key(cell["name"])))
        netlist.new_inputs.append(port)
        cell["pins"]["D"] = [port]

    # Drop, then sweep the logic that drives nothing
    for index in chosen["drop"]:
        netlist.cells[index]["deleted"] = True
    netlist.cells = [cell for cell in netlist.cells if not cell.get("deleted")]
    swept = 0
    while True:
        netlist.connect()
        dead = [index for index, cell in enumerate(netlist.cells)
                if netlist.is_combinational(cell)
                and all(not netlist.loads.get(net) and net not in netlist.outputs
                        for pin, nets in cell["pins"].items()
                        if netlist.direction(cell, pin) == "output" for net in nets)]
        if not dead:
            break
        for index in dead:
            netlist.cells[index]["deleted"] = True
        netlist.cells = [cell for cell in netlist.cells if not cell.get("deleted")]
        swept += len(dead)
    log(f"{side}: {len(chosen['through'])} registers read through, {len(chosen['cut'])} cut, "
        f"{len(chosen['drop'])} dropped with {swept} cells of logic that then drove nothing")
    return netlist.text(), sorted(netlist.new_inputs)
