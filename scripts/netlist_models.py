#!/usr/bin/env python3
# Cell models for a gate-level netlist
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
REPO_MODEL_DIRS = [ROOT / "tb" / "cells", ROOT / "tb" / "macros"]
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_BY_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)$")


def log(message):
    print(f"netlist_models: {message}", flush=True)


def fail(message):
    log(f"ERROR {message}")
    sys.exit(1)


def used_cells(netlist):
    """Return {cell: has_connections} for every master that the netlist instantiates but does not define."""
    cells = {}
    defined = set()
    with open(netlist) as handle:
        for line in handle:
            header = re.match(r"^\s*module\s+(\w+)", line)
            if header:
                defined.add(header.group(1))
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            connected = "." in match.group(3)
            cells[match.group(1)] = cells.get(match.group(1), False) or connected
    return {cell: connected for cell, connected in cells.items() if cell not in defined}


def plain_name(text):
    """Net or instance name as a plain string, without the escape of an escaped identifier."""
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(netlist):
    """Return the instances as (cell, name, {pin: net}) and the assignments as (target, source) pairs."""
    instances = []
    assigns = []
    pending = None
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|\{[^}]*\}|[^\s(){}]+)\s*\)")
    with open(netlist) as handle:
        for line in handle:
            if pending is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    pending = [match.group(1), plain_name(match.group(2)), match.group(3)]
                elif re.match(r"^\s*assign\s", line):
                    target, source = line.split("=", 1)
                    assigns.append((plain_name(target.split(None, 1)[1]), plain_name(source.rstrip().rstrip(";"))))
                    continue
                else:
                    continue
            else:
                pending[2] += line
            if pending[2].rstrip().endswith(";"):
                pins = {name: plain_name(net) for name, net in pin.findall(pending[2])}
                instances.append((pending[0], pending[1], pins))
                pending = None
    return instances, assigns


def pin_directions(model_list):
    """Return {module: {pin: direction}} from the model files named in a models.f list."""
    directions = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", re.M)
    for path in pathlib.Path(model_list).read_text().split():
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule", text, re.M | re.S):
            directions[match.group(1)] = {name: kind for kind, name in declaration.findall(match.group(0))}
    return directions


def buffer_cells(model_list):
    """Return {cell: (input, output, inverting)} for the one-input buffers and inverters among the models."""
    cells = {}
    for path in pathlib.Path(model_list).read_text().split():
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\((\w+), (\w+)\);\n(.*?)^endmodule", text, re.M | re.S):
            body = match.group(4)
            inputs = re.findall(r"^\s*input (\w+);", body, re.M)
            outputs = re.findall(r"^\s*output (\w+);", body, re.M)
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            value = re.search(rf"^\s*assign {outputs[0]} = (.*);$", body, re.M)
            if value and value.group(1) in (inputs[0], f"(~{inputs[0]})"):
                cells[match.group(1)] = (inputs[0], outputs[0], value.group(1) != inputs[0])
    return cells


class Netlist:
    """Connectivity of a flat netlist, with drivers traced back through buffers and inverters."""

    def __init__(self, netlist, model_list):
        instances, assigns = read_netlist(netlist)
        directions = pin_directions(model_list)
        self.buffers = buffer_cells(model_list)
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.assigns = dict(assigns)
        for cell, name, pins in instances:
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    self.drivers[net] = (name, pin)

    def source(self, net):
        """Return (instance or None, pin or port net, inverting, buffers passed) for the driver of a net."""
        inverting = False
        passed = []
        while True:
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net not in self.drivers:
                return None, net, inverting, passed
            name, pin = self.drivers[net]
            cell = self.cells[name]
            if cell not in self.buffers:
                return name, pin, inverting, passed
            input_pin, _, flips = self.buffers[cell]
            inverting ^= flips
            passed.append(name)
            net = self.pins[name].get(input_pin)
            if net is None:
                return name, input_pin, inverting, passed


def reconnect(source, target, instance, pin, net_text):
    """Copy a netlist, with one pin of one instance moved to another net (written as Verilog text)."""
    lines = pathlib.Path(source).read_text().splitlines(keepends=True)
    inside = False
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            inside = plain_name(match.group(2)) == instance
        if inside:
            updated, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^\s(){{}}]+)\s*\)", f".{pin}({net_text})", line)
            if count:
                lines[index] = updated
                pathlib.Path(target).write_text("".join(lines))
                return
        if inside and line.rstrip().endswith(";"):
            inside = False
    fail(f"pin {instance}/{pin} not found in {source}")


def connection_text(netlist, instance, pin):
    """Return the net on a pin as written in the netlist, escape included."""
    inside = False
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                inside = plain_name(match.group(2)) == instance
            if inside:
                found = re.search(rf"\.{pin}\(\s*(\\\S+\s|[^\s(){{}}]+)\s*\)", line)
                if found:
                    return found.group(1)
                if line.rstrip().endswith(";"):
                    inside = False
    fail(f"pin {instance}/{pin} not found in {netlist}")


def repo_models():
    models = {}
    for folder in REPO_MODEL_DIRS:
        for path in sorted(folder.glob("*.sv")):
            for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
                models[name] = path
    return models


def liberty_files(suffixes):
    nldm = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for suffix in sorted(suffixes):
        vt = VT_BY_SUFFIX[suffix]
        for group in LIBRARY_GROUPS:
            # Take the oldest view, as the flow does where a corner has two
            found = sorted(nldm.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*"))
            if not found:
                fail(f"no Liberty file for {group} {vt} in {nldm}")
            files.append(found[0])
    return files


def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)
    return modules


def compact(name, body, delay):
    """Return the model with one expression per output, and whether it holds state."""
    lines = body.splitlines()
    ports = {}
    regs = []
    assigns = {}
    blocks = []
    for line in lines[1:-1]:
        stripped = line.strip()
        declaration = re.match(r"^(input|output|wire|reg)\s+(\w+);$", stripped)
        assignment = re.match(r"^assign\s+(\w+)\s*=\s*(.*);$", stripped)
        if declaration:
            if declaration.group(1) in ("input", "output"):
                ports[declaration.group(2)] = declaration.group(1)
            elif declaration.group(1) == "reg":
                regs.append(declaration.group(2))
        elif assignment:
            assigns[assignment.group(1)] = assignment.group(2)
        elif stripped.startswith("always"):
            blocks.append([line])
        elif blocks and line.startswith("    "):
            blocks[-1].append(line)
        else:
            fail(f"{name}: unexpected line in the yosys model: {stripped}")

    # Fold the internal wires
    # Icarus spends its time per net event, so one expression per cell runs about twice as fast as the
    # gate-by-gate form that yosys writes.
    resolved = {}

    def expand(text):
        def substitute(match):
            word = match.group(0)
            if word in assigns and word not in ports and word not in regs:
                if word not in resolved:
                    resolved[word] = "(" + expand(assigns[word]) + ")"
                return resolved[word]
            return word
        return re.sub(r"\b[A-Za-z_]\w*\b", substitute, text)

    outputs = [port for port, kind in ports.items() if kind == "output"]
    output_text = {port: expand(assigns[port]) for port in outputs if port in assigns}
    if len(output_text) != len(outputs):
        fail(f"{name}: an output has no assignment")
    block_text = ["\n".join(expand(line) for line in block) for block in blocks]

    # Keep the state that reaches an output
    needed = set()
    pending = list(output_text.values())
    while pending:
        for word in re.findall(r"\b[A-Za-z_]\w*\b", pending.pop()):
            if word in regs and word not in needed:
                needed.add(word)
                pending += [text for text in block_text if re.search(rf"\b{word}\s*<?=", text)]
    kept = [text for text in block_text if any(re.search(rf"\b{reg}\s*<?=", text) for reg in needed)]
    sequential = bool(kept)
    if SEQUENTIAL.match(name) and not sequential:
        fail(f"{name} is sequential but its Liberty model has no state")

    # Delay the outputs of sequential cells
    # A flop output changes 10 ps after its clock edge, so a flop whose clock arrives through more buffers
    # than its neighbour's still samples the neighbour's old value, as it would in silicon. The delay is far
    # below any clock period, so it changes no cycle-level behaviour.
    text = [lines[0]]
    text += [f"  {kind} {port};" for port, kind in ports.items()]
    text += [f"  reg {reg};" for reg in regs if reg in needed]
    text += kept
    timing = f"#({delay}) " if sequential else ""
    text += [f"  assign {timing}{port} = {value};" for port, value in output_text.items()]
    text.append("endmodule")
    return "\n".join(text), sequential


def main():
    parser = argparse.ArgumentParser(description="Build Icarus cell models for a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--delay", type=int, default=10, help="clock-to-output delay of sequential cells, ps")
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    out_dir = pathlib.Path(args.out_dir)
    if not netlist.is_file():
        fail(f"netlist {netlist} not found")
    out_dir.mkdir(parents=True, exist_ok=True)

    # Collect the masters
    log(f"reading {netlist}")
    cells = used_cells(netlist)
    repo = repo_models()
    standard = sorted(cell for cell in cells if cell not in repo and "_ASAP7_75t_" in cell)
    log(f"{len(cells)} masters, {len(standard)} standard cells, "
        f"{sum(1 for cell in cells if cell in repo)} from the repository models")

    # Read the Liberty functions
    suffixes = {cell.rsplit("_ASAP7_75t_", 1)[1] for cell in standard}
    unknown = suffixes - VT_BY_SUFFIX.keys()
    if unknown:
        fail(f"unknown threshold flavours {sorted(unknown)}")
    raw = out_dir / "liberty_cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files(suffixes))
    script += f" write_verilog -noattr {raw}"
    log(f"yosys reads {len(suffixes) * len(LIBRARY_GROUPS)} Liberty files")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not raw.is_file():
        fail(f"yosys failed:\n{result.stdout}{result.stderr}")
    liberty = split_modules(raw.read_text())

    # Write the models
    sections = ["`timescale 1ps/1ps\n"]
    missing = []
    physical = []
    sequential = []
    for cell in standard:
        if cell in liberty:
            body, stateful = compact(cell, liberty[cell], args.delay)
            if stateful:
                sequential.append(cell)
            sections.append(body + "\n")
        elif PHYSICAL_ONLY.match(cell) and not cells[cell]:
            sections.append(f"module {cell} ();\nendmodule\n")
            physical.append(cell)
        else:
            missing.append(cell)
    for cell in cells:
        if cell not in repo and "_ASAP7_75t_" not in cell:
            missing.append(cell)
    if missing:
        fail(f"no model for {', '.join(sorted(missing))}")
    model_file = out_dir / "cells.v"
    model_file.write_text("\n".join(sections))
    log(f"sequential cells with a {args.delay} ps output delay: {', '.join(sequential)}")
    log(f"empty physical cells: {', '.join(physical) or 'none'}")

    # List the files to compile
    files = [model_file.resolve()]
    files += sorted({repo[cell].resolve() for cell in cells if cell in repo})
    (out_dir / "models.f").write_text("".join(f"{path}\n" for path in files))
    for path in files:
        log(f"model file {path}")
    log(f"wrote {out_dir / 'models.f'}")


if __name__ == "__main__":
    main()
