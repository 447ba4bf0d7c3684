#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py : scan shift simulation of every chain
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

import spare_groups

SHIFT_PERIOD = 40.0          # ns, 25 MHz
CLOCK_PORTS = ("clk", "hclk")
HIGH_PORTS = ("test_mode", "scan_en", "rst_n", "hresetn")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
AND_CELL = re.compile(r"sg13g2_and2_\d+$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural Verilog reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)


def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckError(f"{path}:{line}: cannot read {value!r}")
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # (name, direction, width or None)
        self.instances = []         # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []           # (lhs bits, rhs bits)
        self.widths = {}            # bus nets and ports


class Reader:
    """Modules of a gate-level netlist: ports, instances and plain assigns."""

    def __init__(self, path):
        self.path = path
        self.stream = list(tokens(Path(path).read_text(errors="replace"), path))
        self.position = 0
        self.modules = {}
        while not self.done():
            self.module()

    def done(self):
        return self.position >= len(self.stream)

    def peek(self):
        return self.stream[self.position][1] if not self.done() else None

    def take(self, expected=None):
        if self.done():
            raise CheckError(f"{self.path}: ends inside a statement")
        kind, value, line = self.stream[self.position]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def line(self):
        return self.stream[min(self.position, len(self.stream) - 1)][2]

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.modules[module.name] = module
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)
        self.take("endmodule")

    def declaration(self, module):
        direction = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                module.widths[name] = width
            if direction != "wire":
                module.ports.append((name, direction, width))
            if self.peek() == ";":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        line = self.line()
        cell = self.take()
        if self.peek() == "#":
            raise CheckError(f"{self.path}:{line}: parameterised instance of {cell}")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        """A net, a bit or part of a bus, a constant or a concatenation, as bits,
        most significant first. Whole buses stay as one name with no index."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        kind, value, line = self.stream[self.position]
        self.position += 1
        if kind == "number":
            found = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", value)
            if not found:
                raise CheckError(f"{self.path}:{line}: constant {value} is not binary")
            digits = found.group(3).replace("_", "")
            size = int(found.group(1) or len(digits))
            return ["1'b" + digit for digit in digits.rjust(size, "0")[-size:]]
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}:{line}: unexpected {value!r} in a connection")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return [value]


def cell_directions(paths):
    """Pin directions of the cells and macros, from their simulation models."""
    directions = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for found in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", found.group(2)):
                names = re.sub(r"\b(wire|reg|logic|signed)\b|\[[^\]]*\]", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    pins[name] = kind
            directions[found.group(1)] = pins
    return directions


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def expand(module, name):
    """Bits of a port or net by name, most significant first."""
    if name not in module.widths:
        return [name]
    msb, lsb = module.widths[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Level:
    """Drivers and pin nets of one module, with its sub-modules' chains."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.modules = modules
        self.directions = directions
        self.driver = {}
        self.pins = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            pin_directions = self.pin_directions(cell)
            for pin, bits in pins.items():
                if len(bits) == 1 and "[" not in bits[0]:
                    bits = expand(module, bits[0])
                width = self.pin_width(cell, pin)
                if width and len(bits) != width:
                    raise CheckError(f"{module.name}: {name}.{pin} has {len(bits)} bits, {cell} has {width}")
                for index, net in enumerate(reversed(bits)):
                    key = (name, pin, index)
                    self.pins[key] = net
                    if pin_directions.get(pin) == "output":
                        self.driver[net] = key
        for port, direction, width in module.ports:
            if direction == "input":
                for index, net in enumerate(reversed(expand(module, port))):
                    self.driver[net] = ("PORT", port, index)
        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.driver[target] = ("ASSIGN", source, 0)

    def pin_directions(self, cell):
        if cell in self.modules:
            return {port: direction for port, direction, width in self.modules[cell].ports}
        if cell not in self.directions:
            raise CheckError(f"{self.module.name}: no model gives the pins of {cell}")
        return self.directions[cell]

    def pin_width(self, cell, pin):
        if cell in self.modules:
            return len(expand(self.modules[cell], pin))
        return None

    def from_port(self, net, port):
        """Whether a net follows the port, through buffers and inverter pairs."""
        inverted = 0
        for _ in range(1000):
            key = self.driver.get(net)
            if key is None:
                return False
            owner, pin, bit = key
            if owner == "PORT":
                return pin == port and not inverted
            if owner == "ASSIGN":
                net = pin
            elif BUFFER_CELL.match(self.cells[owner]):
                net = self.pins.get((owner, "A", 0))
            elif INVERTER_CELL.match(self.cells[owner]):
                inverted ^= 1
                net = self.pins.get((owner, "A", 0))
            else:
                return False
        return False

    def trace(self, port, index, sublevels):
        """Walks back from an output bit through buffers, inverters, scan flops
        and sub-module chains to a scan input. Returns the start, the flops
        from the output back, the inversion parity and the path."""
        net = expand(self.module, port)[::-1][index]
        flops = []
        inverted = 0
        path = []
        for _ in range(200000):
            key = self.driver.get(net)
            if key is None:
                return None, flops, inverted, path + [f"undriven net {net}"]
            owner, pin, bit = key
            if owner == "PORT":
                return (pin, bit), flops, inverted, path
            if owner == "ASSIGN":
                net = pin
                continue
            cell = self.cells[owner]
            if cell in sublevels:
                if not pin.startswith("scan_out"):
                    return None, flops, inverted, path + [f"{owner}.{pin}[{bit}] ({cell})"]
                start, inner, parity, inner_path = sublevels[cell].trace(pin, bit, {})
                if start is None or not start[0].startswith("scan_in"):
                    return None, flops, inverted, path + [f"{owner}: {'; '.join(inner_path)}"]
                flops += [f"{owner}.{flop}" for flop in inner]
                inverted ^= parity
                path.append(f"{owner} chain {bit} ({len(inner)} flops)")
                net = self.pins[(owner, start[0], start[1])]
                continue
            ports = self.pin_directions(cell)
            if "SCD" in ports and "SCE" in ports:
                flops.append(owner)
                inverted ^= pin == "Q_N"
                net = self.pins.get((owner, "SCD", 0))
            elif BUFFER_CELL.match(cell):
                net = self.pins.get((owner, "A", 0))
            elif INVERTER_CELL.match(cell):
                inverted ^= 1
                net = self.pins.get((owner, "A", 0))
            elif AND_CELL.match(cell) and self.from_port(self.pins.get((owner, "B", 0)), "scan_en"):
                # Scan output gate, open while scan_en is high
                net = self.pins.get((owner, "A", 0))
            else:
                return None, flops, inverted, path + [f"{owner} ({cell}) drives the chain"]
            if net is None:
                return None, flops, inverted, path + [f"{owner} ({cell}) has an open input"]
        raise CheckError(f"{self.module.name}: chain from {port}[{index}] loops")


def scan_flops(module, directions):
    return {name for cell, name, pins in module.instances
            if "SCD" in directions.get(cell, {}) and "SCE" in directions.get(cell, {})}


def spare_flops(level, definition, directions):
    """The level's spare groups, their flops, and every scan pin of a spare
    flop that is not on its own group's tie."""
    groups = spare_groups.find({name: cell for cell, name, pins in level.module.instances}, definition)
    flops = spare_groups.flops(groups, lambda cell: {"SCD", "SCE"} <= set(directions.get(cell, {})))
    faults = []
    for group in groups.values():
        faults += spare_groups.tie_faults(
            group, definition, lambda name, pin: level.pins.get((name, pin, 0)),
            lambda net: level.driver.get(net), lambda cell: ["SCD", "SCE"] if "SCD" in directions.get(cell, {}) else [],
            lambda cell: [])
    return groups, flops, [f"{level.module.name}: spare flop {fault}" for fault in faults]


# ----------------------------------------------------------------------------
# Stimulus, shared by the harness and the judge
# ----------------------------------------------------------------------------
def pattern_bit(chain, cycle, fill):
    """0011 repeated for the fill, shifted by the chain's number, then one 1
    placed a few cycles apart on each chain."""
    if cycle < fill:
        return ((cycle + chain) >> 1) & 1
    return 1 if cycle == fill + 8 + 3 * chain else 0


def harness(top, chains, fill, cycles):
    """Ties every input, drives both clocks from one shift clock and prints
    scan_out before each rising edge."""
    lines = ["// generated by check_scan.py", "module check_scan_harness;", ""]
    lines.append("  logic shift_clk;")
    lines.append(f"  logic [{len(chains) - 1}:0] scan_in;")
    lines.append(f"  wire  [{len(chains) - 1}:0] scan_out;")
    lines.append("  int cycle;")
    lines.append("")
    connections = []
    for port, direction, width in top.ports:
        if port == "scan_in":
            connections.append(f"    .{port} (scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port} (scan_out)")
        elif direction == "output":
            connections.append(f"    .{port} ()")
        elif port in CLOCK_PORTS:
            connections.append(f"    .{port} (shift_clk)")
        elif port in HIGH_PORTS:
            connections.append(f"    .{port} (1'b1)")
        else:
            bits = abs(width[0] - width[1]) + 1 if width else 1
            connections.append(f"    .{port} ({bits}'d0)")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  function automatic logic pattern(input int chain, input int at);")
    lines.append(f"    if (at < {fill}) return 1'((at + chain) >> 1);")
    lines.append(f"    return at == {fill} + 8 + 3 * chain;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    shift_clk = 1'b0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      for (int k = 0; k < {len(chains)}; k++) scan_in[k] = pattern(k, cycle);")
    lines.append(f"      #{SHIFT_PERIOD / 4:g};")
    lines.append('      $display("SCAN %0d %b", cycle, scan_out);')
    lines.append(f"      #{SHIFT_PERIOD / 4:g} shift_clk = 1'b1;")
    lines.append(f"      #{SHIFT_PERIOD / 2:g} shift_clk = 1'b0;")
    lines.append("    end")
    lines.append('    $display("SCAN END %0d", cycle);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
def prepare(arguments):
    modules = {}
    for path in arguments.netlist:
        if not Path(path).is_file():
            raise CheckError(f"no netlist {path}")
        for name, module in Reader(path).modules.items():
            modules[name] = module
    if arguments.top not in modules:
        raise CheckError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    for path in arguments.models:
        if not Path(path).is_file():
            raise CheckError(f"no cell model {path}")
    directions = cell_directions(arguments.models)

    top = modules[arguments.top]
    subs = {cell for cell, name, pins in top.instances if cell in modules}
    sublevels = {name: Level(modules[name], modules, directions) for name in subs}
    level = Level(top, modules, directions)

    # Design and spare flops by full name, the blocks' under their instance
    definition = spare_groups.Definition(arguments.spares)
    groups, spares, ties = spare_flops(level, definition, directions)
    design = scan_flops(top, directions) - spares
    own = len(design)
    group_count = len(groups)
    for cell in sorted(subs):
        inner_groups, inner_spares, inner_ties = spare_flops(sublevels[cell], definition, directions)
        ties += inner_ties
        for cell_of, name, pins in top.instances:
            if cell_of == cell:
                design |= {f"{name}.{flop}" for flop in scan_flops(modules[cell], directions) - inner_spares}
                spares |= {f"{name}.{flop}" for flop in inner_spares}
                group_count += len(inner_groups)

    outputs = expand(top, "scan_out")[::-1]
    inputs = expand(top, "scan_in")[::-1]
    if not outputs or outputs == ["scan_out"] or len(outputs) != len(inputs):
        raise CheckError(f"{top.name}: scan_in and scan_out are missing or of unequal width")
    chains = []
    problems = list(ties)
    traced = {}
    for index in range(len(outputs)):
        start, flops, inverted, path = level.trace("scan_out", index, sublevels)
        chain = {"chain": index, "start": start, "length": len(flops), "inverted": inverted,
                 "first": flops[-1] if flops else None, "last": flops[0] if flops else None,
                 "path": path}
        if start != ("scan_in", index):
            problems.append(f"chain {index} does not reach scan_in[{index}]: "
                            f"{'; '.join(path[-3:]) or 'no path'}")
        elif not flops:
            problems.append(f"chain {index} holds no flop")
        chains.append(chain)
        for flop in flops:
            traced[flop] = index

    # Every design flop on a chain, no spare flop on one
    on_chains = sum(chain["length"] for chain in chains)
    off = sorted(design - set(traced))
    if off:
        problems.append(f"{len(off)} of {len(design)} scan flops on no chain, such as {off[0]}")
    for flop in sorted(spares & set(traced))[:4]:
        problems.append(f"spare flop {flop} on chain {traced[flop]}")
    if on_chains != len(design):
        problems.append(f"{on_chains} flops on chains, {len(design)} scan flops in the netlist besides the spares")

    fill = max((chain["length"] for chain in chains), default=0)
    cycles = 2 * fill + 8 + 3 * len(chains) + 8
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.json").write_text(json.dumps(
        {"top": top.name, "netlists": arguments.netlist, "fill": fill, "cycles": cycles,
         "chains": chains, "scan_flops": len(design), "spare_flops": len(spares), "spare_groups": group_count,
         "problems": problems}, indent=1))
    (out / "harness.sv").write_text(harness(top, chains, fill, cycles))

    print(f"check_scan: {top.name}, {len(design)} scan flops ({own} own, {len(design) - own} in blocks); "
          f"{len(spares)} spare flops in {group_count} groups counted apart"
          + ("" if spares & set(traced) else ", on no chain") + ("" if ties else ", SCD and SCE tied"))
    for chain in chains:
        print(f"  chain {chain['chain']}: {chain['length']} flops from "
              f"{'%s[%d]' % tuple(chain['start']) if chain['start'] else 'nowhere'}"
              f"{', inverted' if chain['inverted'] else ''}, last {chain['last']}")
    for problem in problems:
        print(f"  FAIL {problem}")
    return 1 if problems else 0


def judge(arguments):
    out = Path(arguments.out)
    info = json.loads((out / "chains.json").read_text())
    if info["problems"]:
        for problem in info["problems"]:
            print(f"  FAIL {problem}")
        return 1
    log = Path(arguments.log)
    status = Path(arguments.status).read_text().strip() if arguments.status else "0"
    if not log.is_file():
        raise CheckError(f"no simulation log {log}")

    width = len(info["chains"])
    samples = {}
    ended = None
    errors = []
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if line.startswith("SCAN END"):
            found = re.fullmatch(r"SCAN END (\d+)", line)
            if not found:
                raise CheckError(f"{log}:{number}: cannot read {line!r}")
            ended = int(found.group(1))
        elif line.startswith("SCAN"):
            found = re.fullmatch(r"SCAN (\d+) ([01xXzZ]+)", line)
            if not found or len(found.group(2)) != width:
                raise CheckError(f"{log}:{number}: cannot read {line!r}")
            samples[int(found.group(1))] = found.group(2)[::-1].lower()
        elif re.search(r"\b(error|fatal)\b", line, re.I):
            errors.append(f"{log}:{number}: {line.strip()}")
    if status != "0":
        errors.append(f"the simulation ended with status {status}" + (" (time-out)" if status == "124" else ""))
    if ended != info["cycles"] or len(samples) != info["cycles"]:
        errors.append(f"{len(samples)} of {info['cycles']} cycles printed"
                      + ("" if ended is not None else ", no end line (time-out or crash)"))
    for error in errors:
        print(f"  FAIL {error}")
    if errors:
        return 1

    failures = 0
    fill = info["fill"]
    for chain in info["chains"]:
        index, length, parity = chain["chain"], chain["length"], chain["inverted"]
        mismatches = []
        for cycle in range(length, info["cycles"]):
            expected = str(pattern_bit(index, cycle - length, fill) ^ parity)
            seen = samples[cycle][index]
            if seen != expected:
                mismatches.append((cycle, expected, seen))
        # The last 1 out is the single 1, since only 0s follow it in
        one_at = fill + 8 + 3 * index
        ones = [cycle for cycle in range(info["cycles"]) if samples[cycle][index] == str(1 ^ parity)]
        measured = ones[-1] - one_at if ones and ones[-1] > one_at else None
        checked = info["cycles"] - length
        if mismatches:
            cycle, expected, seen = mismatches[0]
            failures += 1
            print(f"  FAIL chain {index}: {len(mismatches)} of {checked} bits wrong, first at cycle {cycle} "
                  f"({seen}, expected {expected}), shift length "
                  f"{measured if measured is not None else 'not found'} against {length} flops")
        else:
            print(f"  PASS chain {index}: {checked} bits out after exactly {length} cycles, "
                  f"single 1 after {measured}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a placed or routed level.")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="trace the chains and write the harness")
    first.add_argument("--top", required=True)
    first.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its blocks'")
    first.add_argument("--models", action="append", required=True, help="cell and macro models, for pin directions")
    first.add_argument("--out", required=True)
    first.add_argument("--spares", default=spare_groups.DEFINITION, help="Tcl file that defines a spare group")
    second = steps.add_parser("judge", help="compare the shifted bits with the chains")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", help="file holding the simulator's exit status")
    arguments = parser.parse_args()
    try:
        result = prepare(arguments) if arguments.step == "prepare" else judge(arguments)
    except (CheckError, OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"  FAIL {type(error).__name__}: {error}")
        result = 1
    print(f"check_scan {arguments.step}: {'FAIL' if result else 'PASS'}")
    return result


if __name__ == "__main__":
    sys.exit(main())
