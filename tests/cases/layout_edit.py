# ----------------------------------------------------------------------------
# layout_edit.py : pin and instance edits for planted DEF and netlists
# ----------------------------------------------------------------------------
import re
from pathlib import Path

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def plain(name):
    """Instance or net name without DEF or Verilog escapes."""
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Def:
    """Components and nets of a DEF, edited in place and written back whole."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.head, body, self.middle = self.split("COMPONENTS", self.text)
        self.components = [entry for entry in re.split(r"(?<=;)\n", body) if entry.strip()]
        before_nets, body, self.tail = self.split("NETS", self.middle)
        self.middle = before_nets
        self.nets = [entry for entry in re.split(r"(?<=;)\n", body) if entry.strip()]

    def split(self, name, text):
        found = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not found:
            raise SystemExit(f"layout_edit: no {name} section in {self.path}")
        return text[:found.start()], found.group(2), text[found.end() - len(f"END {name}"):]

    @staticmethod
    def name_of(entry):
        return plain(entry.split()[1])

    def masters(self):
        return {self.name_of(entry): entry.split()[2] for entry in self.components}

    def remove_components(self, names):
        self.components = [entry for entry in self.components if self.name_of(entry) not in names]
        for index, entry in enumerate(self.nets):
            connections, rest = self.parts(entry)
            kept = [(inst, pin) for inst, pin in connections if plain(inst) not in names]
            if len(kept) != len(connections):
                self.nets[index] = self.join(entry, kept, rest)

    def remove_nets(self, names):
        self.nets = [entry for entry in self.nets if self.name_of(entry) not in names]

    @staticmethod
    def parts(entry):
        head, plus, rest = entry.partition(" +")
        return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head), (plus + rest) if plus else " ;"

    @staticmethod
    def join(entry, connections, rest):
        return (f"    - {entry.split()[1]} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections)
                + rest.rstrip())

    def net_map(self):
        """(instance, pin) to net, and net to its output pins."""
        net_of, drivers = {}, {}
        for entry in self.nets:
            connections, rest = self.parts(entry)
            for inst, pin in connections:
                net_of[(plain(inst), pin)] = self.name_of(entry)
                if pin in OUTPUTS:
                    drivers.setdefault(self.name_of(entry), []).append((plain(inst), pin))
        return net_of, drivers

    def connect(self, inst, pin, net):
        """Moves a pin to a net, taking it off any net that it was on."""
        target = None
        for index, entry in enumerate(self.nets):
            connections, rest = self.parts(entry)
            kept = [(name, other) for name, other in connections if not (plain(name) == inst and other == pin)]
            if self.name_of(entry) == net:
                target = index
            if len(kept) != len(connections):
                self.nets[index] = self.join(entry, kept, rest)
        escaped = re.sub(r"([\[\]])", r"\\\1", inst)
        if target is None:
            self.nets.append(f"    - {net} ( {escaped} {pin} ) + USE SIGNAL ;")
        else:
            connections, rest = self.parts(self.nets[target])
            self.nets[target] = self.join(self.nets[target], connections + [(escaped, pin)], rest)

    def write(self, path):
        text = (self.head + f"COMPONENTS {len(self.components)} ;\n" + "\n".join(self.components) + "\n"
                + self.middle + f"NETS {len(self.nets)} ;\n" + "\n".join(self.nets) + "\n" + self.tail)
        Path(path).write_text(text)


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
STATEMENT = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


class Netlist:
    """Instances of a flat gate-level module, edited pin by pin."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()

    def instances(self):
        """name: (cell, {pin: net}) for every instance."""
        found = {}
        for match in STATEMENT.finditer(self.text):
            if match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            found[plain(match.group(2))] = (match.group(1), dict(CONNECTION.findall(match.group(3))))
        return found

    def drivers(self):
        net_driver = {}
        for name, (cell, pins) in self.instances().items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    net_driver[plain(net)] = (name, cell)
        return net_driver

    def connect(self, inst, pin, net):
        """Sets one pin of an instance to a net given as Verilog text."""
        token = ("\\" + inst + " ") if re.search(r"[^\w]", inst) else inst
        pattern = re.compile(r"^([ \t]*)(\w+)[ \t]+" + re.escape(token) + r"\s*\((.*?)\);", re.S | re.M)
        found = pattern.search(self.text)
        if not found:
            raise SystemExit(f"layout_edit: no instance {inst} in {self.path}")
        connections = dict(CONNECTION.findall(found.group(3)))
        connections[pin] = net
        statement = (f"{found.group(1)}{found.group(2)} {token} ("
                     + ",\n    ".join(f".{name}({value})" for name, value in connections.items()) + ");")
        self.text = self.text[:found.start()] + statement + self.text[found.end():]

    def add_wire(self, inst, net):
        """Declares a net in the module that holds the instance."""
        token = ("\\" + inst + " ") if re.search(r"[^\w]", inst) else inst
        at = self.text.find(" " + token)
        header = None
        for header in re.finditer(r"^module\s+\w+.*?;\n", self.text[:at], re.S | re.M):
            pass
        if at < 0 or header is None:
            raise SystemExit(f"layout_edit: no module holds {inst} in {self.path}")
        self.text = self.text[:header.end()] + f" wire {net};\n" + self.text[header.end():]

    def write(self, path):
        Path(path).write_text(self.text)


# ----------------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------------
def scan_links(layout, netlist, skip):
    """Pairs of design scan flops (driver, load) where the driver's Q drives
    the load's SCD directly in both the DEF and the netlist, by load name."""
    masters = layout.masters()
    flops = {name for name, master in masters.items() if master.startswith("sg13g2_sdf") and name not in skip}
    net_of, drivers = layout.net_map()
    instances = netlist.instances()
    net_driver = netlist.drivers()
    links = []
    for load in sorted(flops):
        found = [inst for inst, pin in drivers.get(net_of.get((load, "SCD")), []) if pin == "Q" and inst in flops]
        if len(found) != 1 or load not in instances:
            continue
        scd = instances[load][1].get("SCD")
        if scd is not None and net_driver.get(plain(scd), (None,))[0] == found[0]:
            links.append((found[0], load))
    return links, net_of, instances
