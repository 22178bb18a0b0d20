#!/usr/bin/env python3
# Changed register cones between two netlists
import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist_models  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*$")
TIE = {"TIEHIx1_ASAP7_75t_L": "1", "TIEHIx1_ASAP7_75t_R": "1", "TIEHIx1_ASAP7_75t_SL": "1",
       "TIELOx1_ASAP7_75t_L": "0", "TIELOx1_ASAP7_75t_R": "0", "TIELOx1_ASAP7_75t_SL": "0"}
CONSTANTS = {"1'h0": "0", "1'h1": "1", "1'b0": "0", "1'b1": "1"}


def log(message):
    print(f"eco_cones: {message}", flush=True)


def fail(message):
    log(f"ERROR {message}")
    sys.exit(1)


def lef_pins(paths):
    """Return {master: {pin: direction}} from LEF macros."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                masters[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return masters


def expand_buses(pins):
    """Split a bus pin's concatenation into one pin a bit, most significant first."""
    expanded = {}
    for pin, net in pins.items():
        if not net.startswith("{"):
            expanded[pin] = net
            continue
        bits = [netlist_models.plain_name(part) for part in net.strip("{}").split(",")]
        for index, bit in enumerate(bits):
            expanded[f"{pin}[{len(bits) - 1 - index}]"] = bit
    return expanded


def base_name(name):
    """Register name without the suffix that names its inferred flop type."""
    return name.split("$", 1)[0]


class Design:
    """One netlist as drivers and loads, with a structural hash for the cone behind each net."""

    def __init__(self, path, masters):
        self.path = path
        instances, assigns = netlist_models.read_netlist(path)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.alias = {}
        self.ports = set()
        for target, source in assigns:
            self.alias[target] = source
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
            kind, high, low, name = match.groups()
            name = netlist_models.plain_name(name)
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports.add((kind, bit))
                if kind == "input":
                    self.driver[bit] = ("port", bit)
        for cell, name, pins in instances:
            pins = expand_buses(pins)
            if cell not in masters:
                fail(f"{path}: no LEF view of {cell}")
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                direction = masters[cell].get(pin)
                if direction is None:
                    fail(f"{path}: {cell} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
        self.masters = masters
        self.memo = {}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in self.driver:
            if net in seen:
                fail(f"{self.path}: assignment loop at {net}")
            seen.add(net)
            net = self.alias[net]
        return net

    def leaf(self, net):
        """Describe a net at the cone's edge, or None for a gate output inside it."""
        net = self.resolve(net)
        if net in CONSTANTS:
            return {"kind": "constant", "value": CONSTANTS[net]}
        driver = self.driver.get(net)
        if driver is None:
            fail(f"{self.path}: net {net} has no driver")
        if driver[0] == "port":
            return {"kind": "port", "name": driver[1]}
        _, name, pin = driver
        cell = self.cells[name]
        if cell in TIE:
            return {"kind": "constant", "value": TIE[cell]}
        if SEQUENTIAL.match(cell):
            return {"kind": "register", "name": base_name(name), "pin": pin}
        if cell.startswith("fake"):
            return {"kind": "macro", "name": name, "pin": pin}
        return None

    def cone_hash(self, net):
        """Hash of the logic behind a net, down to registers, ports, macros and constants."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            edge = self.leaf(current)
            if edge is not None:
                self.memo[current] = hashlib.sha256(json.dumps(edge, sort_keys=True).encode()).hexdigest()
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            inputs = sorted((p, self.resolve(n)) for p, n in self.pins[name].items()
                            if self.masters[self.cells[name]][p] != "output")
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                if len(stack) > 1000000:
                    fail(f"{self.path}: combinational loop near {current}")
                continue
            key = json.dumps([self.cells[name], pin, [(p, self.memo[n]) for p, n in inputs]])
            self.memo[current] = hashlib.sha256(key.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def roots(self):
        """Return {root: net} for every register and macro input pin and every output port."""
        roots = {}
        for name, cell in self.cells.items():
            sequential = SEQUENTIAL.match(cell)
            if not sequential and not cell.startswith("fake"):
                continue
            for pin, net in self.pins[name].items():
                if self.masters[cell][pin] == "output":
                    continue
                if sequential and pin in ("CLK", "SI", "SE") and not cell.startswith("ICG"):
                    continue
                owner = base_name(name) if sequential else name
                roots[f"{owner}/{pin}"] = net
        for kind, name in self.ports:
            if kind == "output":
                roots[name] = name
        return roots

    def cone(self, net, gates):
        """Add the gates behind a net to gates, and return the edge nets met."""
        edges = {}
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            edge = self.leaf(current)
            if edge is not None:
                edges[current] = edge
                continue
            _, name, _ = self.driver[current]
            if name in gates:
                continue
            gates[name] = {"cell": self.cells[name],
                           "pins": {p: self.resolve(n) for p, n in self.pins[name].items()}}
            for pin, input_net in self.pins[name].items():
                if self.masters[self.cells[name]][pin] != "output":
                    stack.append(self.resolve(input_net))
        return edges


BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$mux", "$bwmux", "$pmux"}


class Register_Transfer:
    """The RTL as Yosys elaborates it, with a hash for the cone behind each register and output bit."""

    def __init__(self, rtlil, work):
        json_path = pathlib.Path(work) / (pathlib.Path(rtlil).stem + ".json")
        script = f"read_rtlil {rtlil}; hierarchy -top kirkbean_scm; proc; flatten; opt_clean; write_json {json_path}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not json_path.is_file():
            fail(f"yosys could not elaborate {rtlil}: {result.stderr[-400:]}")
        top = json.loads(json_path.read_text())["modules"]["kirkbean_scm"]
        self.path = rtlil
        self.cells = top["cells"]
        self.names = {}
        for name, netname in top["netnames"].items():
            if name.startswith("$") or netname.get("hide_name"):
                continue
            for index, bit in enumerate(netname["bits"]):
                if isinstance(bit, int):
                    label = name if len(netname["bits"]) == 1 else f"{name}[{index + int(netname.get('offset', 0))}]"
                    self.names.setdefault(bit, []).append(label)
        self.driver = {}
        for name, port in top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]")
        self.outputs = {}
        for name, port in top["ports"].items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    self.outputs[name if len(port["bits"]) == 1 else f"{name}[{index}]"] = bit
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, port, index)
        self.memo = {}

    def label(self, bit):
        """A name for a register or signal bit that both versions share."""
        return sorted(self.names.get(bit, [f"unnamed {bit}"]))[0]

    def inputs_of(self, name, port, index):
        """Input bits that one output bit of a cell depends on."""
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell["port_directions"]
        if kind in BITWISE:
            width = len(connections[port])
            bits = []
            for input_port, bits_in in connections.items():
                if directions[input_port] != "input":
                    continue
                if input_port == "S" and kind in ("$mux", "$pmux"):
                    bits.extend((input_port, position, bit) for position, bit in enumerate(bits_in))
                elif input_port == "B" and kind == "$pmux":
                    bits.extend((input_port, position, bits_in[position])
                                for position in range(index, len(bits_in), width))
                elif index < len(bits_in):
                    bits.append((input_port, index, bits_in[index]))
                elif bits_in:
                    signed = cell["parameters"].get(f"{input_port}_SIGNED", "0").strip("0") != ""
                    bits.append((input_port, index, bits_in[-1] if signed else "0"))
            return bits
        return [(input_port, position, bit) for input_port, bits_in in sorted(connections.items())
                if directions[input_port] == "input" for position, bit in enumerate(bits_in)]

    def edge(self, bit):
        if not isinstance(bit, int):
            return ("constant", bit)
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven", self.label(bit))
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, port, index = driver
        kind = self.cells[name]["type"]
        if kind == "$dff":
            return ("register", self.label(bit))
        if not kind.startswith("$"):
            return ("instance", name.lstrip("\\"), port, index)
        return None

    def bit_hash(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            key = current if isinstance(current, int) else f"c{current}"
            if key in self.memo:
                stack.pop()
                continue
            edge = self.edge(current)
            if edge is not None:
                self.memo[key] = hashlib.sha256(json.dumps(edge).encode()).hexdigest()
                stack.pop()
                continue
            _, name, port, index = self.driver[current]
            inputs = self.inputs_of(name, port, index)
            missing = [b for _, _, b in inputs if (b if isinstance(b, int) else f"c{b}") not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            cell = self.cells[name]
            parts = [cell["type"], sorted(cell["parameters"].items()), port,
                     index if cell["type"] in BITWISE else None,
                     [(p, i, self.memo[b if isinstance(b, int) else f"c{b}"]) for p, i, b in inputs]]
            self.memo[key] = hashlib.sha256(json.dumps(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[bit if isinstance(bit, int) else f"c{bit}"]

    def roots(self):
        """Return {name: hash} for every register bit, instance input bit and output bit."""
        roots = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "$dff":
                for index, bit in enumerate(cell["connections"]["D"]):
                    q = cell["connections"]["Q"][index]
                    clock = self.bit_hash(cell["connections"]["CLK"][0])
                    value = hashlib.sha256((self.bit_hash(bit) + clock + cell["parameters"]["CLK_POLARITY"]).encode())
                    for label in self.names.get(q, [f"unnamed {q}"]):
                        roots[f"{label}/D"] = value.hexdigest()
            elif not kind.startswith("$"):
                for port, direction in cell["port_directions"].items():
                    if direction == "input":
                        for index, bit in enumerate(cell["connections"][port]):
                            pin = port if len(cell["connections"][port]) == 1 else f"{port}[{index}]"
                            roots[f"{name.lstrip(chr(92))}/{pin}"] = self.bit_hash(bit)
        for name, bit in self.outputs.items():
            roots[name] = self.bit_hash(bit)
        return roots


def main():
    parser = argparse.ArgumentParser(description="find the registers whose cones differ between two netlists")
    parser.add_argument("released", help="netlist synthesized from the released RTL")
    parser.add_argument("patched", help="netlist synthesized from the patched RTL")
    parser.add_argument("--released-rtlil", required=True, help="RTLIL that synthesis read from the released RTL")
    parser.add_argument("--patched-rtlil", required=True, help="RTLIL that synthesis read from the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell")
    parser.add_argument("--out", required=True, help="JSON file of the changed cones")
    args = parser.parse_args()

    masters = {}
    lefs = [path for pattern in args.lef for path in sorted(pathlib.Path("/").glob(pattern.lstrip("/")))]
    if not lefs:
        fail(f"no LEF file matches {args.lef}")
    for path in lefs:
        masters.update(lef_pins([path]))
    log(f"{len(masters)} masters from {len(lefs)} LEF files")

    released = Design(args.released, masters)
    patched = Design(args.patched, masters)
    log(f"released netlist: {len(released.cells)} cells, patched netlist: {len(patched.cells)} cells")

    # Compare the RTL of both versions
    # Synthesis maps the whole design at once, so gate-level cones differ far from any change. The
    # registers to patch are those whose cone differs in the elaborated RTL, bit by bit.
    with tempfile.TemporaryDirectory() as work:
        old_rtl = Register_Transfer(args.released_rtlil, work).roots()
        new_rtl = Register_Transfer(args.patched_rtlil, work).roots()
    removed = sorted(set(old_rtl) - set(new_rtl))
    if removed:
        for root in removed[:20]:
            log(f"ERROR root {root} of the released RTL is missing from the patched one")
        fail(f"{len(removed)} roots removed; the patch stage adds and changes registers only")
    rtl_changed = {root: ("new" if root not in old_rtl else "changed") for root in new_rtl
                   if root not in old_rtl or new_rtl[root] != old_rtl[root]}
    log(f"{len(new_rtl)} RTL roots, {len(rtl_changed)} differ: {', '.join(sorted(rtl_changed))}")

    # Find them in the patched netlist
    old_roots = released.roots()
    new_roots = patched.roots()
    changed = []
    for root in sorted(new_roots):
        if root in rtl_changed:
            changed.append((root, "new" if root not in old_roots else "changed"))
    found = {root for root, _ in changed}
    for root, kind in sorted(rtl_changed.items()):
        if root not in found and not any(root == other for other in new_roots):
            owner = root.rsplit("/", 1)[0]
            aliases = [name for name in new_roots if name.rsplit("/", 1)[0] == owner]
            if not aliases:
                log(f"RTL root {root} ({kind}) has no register of that name in the patched netlist")
    if not changed:
        fail("no register of the patched netlist has a changed cone")
    for root, kind in changed:
        log(f"{kind} cone at {root}")
    outputs = [root for root, _ in changed if "/" not in root]
    if outputs:
        fail(f"output port cones changed ({', '.join(outputs)}); the patch stage does not rewire ports")

    # Collect the cones
    gates = {}
    edges = {}
    cones = []
    registers = {}
    for root, kind in changed:
        owner, pin = root.rsplit("/", 1)
        cell_name = next(name for name in patched.cells if base_name(name) == owner or name == owner)
        cell = patched.cells[cell_name]
        net = patched.resolve(patched.pins[cell_name][pin])
        edges.update(patched.cone(net, gates))
        cones.append({"root": root, "kind": kind, "instance": cell_name, "cell": cell, "pin": pin, "net": net})
        if kind == "new" and owner not in registers:
            registers[owner] = {"instance": cell_name, "cell": cell,
                                "pins": {p: patched.resolve(n) for p, n in patched.pins[cell_name].items()}}
    new_owners = {owner for owner in registers}
    for net, edge in edges.items():
        if edge["kind"] == "register" and edge["name"] not in new_owners:
            if not any(base_name(name) == edge["name"] for name in released.cells):
                fail(f"edge register {edge['name']} is not in the released netlist")
    log(f"{len(cones)} roots, {len(registers)} new registers, {len(gates)} gates, {len(edges)} edge nets")

    # Name the clock of each new register by its register neighbours
    for owner, register in registers.items():
        clock = register["pins"].get("CLK")
        scope = owner.rsplit(".", 1)[0] if "." in owner else ""
        neighbours = sorted(base_name(name) for name, cell in patched.cells.items()
                            if SEQUENTIAL.match(cell) and not cell.startswith("ICG") and base_name(name) not in new_owners
                            and patched.resolve(patched.pins[name].get("CLK", "")) == patched.resolve(clock)
                            and base_name(name).rsplit(".", 1)[0] == scope)
        if not neighbours:
            fail(f"new register {owner} has no register neighbour on its clock {clock} in {scope}")
        register["neighbours"] = neighbours
        log(f"new register {owner} ({register['cell']}), {len(neighbours)} neighbours on clock {clock}")

    result = {"released": args.released, "patched": args.patched, "cones": cones, "registers": registers,
              "gates": gates, "edges": edges}
    pathlib.Path(args.out).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    log(f"written {args.out}")


if __name__ == "__main__":
    main()
