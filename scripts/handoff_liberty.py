#!/usr/bin/env python3
# Hand-off timing model check
import argparse
import pathlib
import re
import sys
import tempfile
import tomllib

CORNERS = {"slow": ("SS", 0.63), "fast": ("FF", 0.77)}
CONTROLS = {"clk", "scan_en", "test_mode", "VDD", "VSS"}
RESETS = {"rst_core_n", "rst_reg_n"}
GROUPS = [
    ("north", "desc_in", re.compile(r"^(desc_valid|desc_data|pld_valid|pld_data)")),
    ("north", "desc_out", re.compile(r"^(desc_ready|pld_ready)$")),
    ("south", "credit_in", re.compile(r"^(credit_return|stall)")),
    ("south", "flit_out", re.compile(r"^flit_")),
    ("west", "axi_in", re.compile(r"^axi_(aw|w|ar)(valid|addr|prot|data|strb)|^axi_(bready|rready)$")),
    ("west", "axi_out", re.compile(r"^axi_")),
    ("west", "reg_phase", re.compile(r"^reg_phase$")),
    ("west", "scan_in", re.compile(r"^scan_in")),
    ("west", "scan_out", re.compile(r"^scan_out")),
    ("west", "reset", re.compile(r"^rst_")),
]
PIN_START = re.compile(r'\bpin\("([^"]+)"\)\s*\{')


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def read_model(path):
    text = path.read_text()
    library = re.search(r"^library \((\S+)\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    pins = {}
    for match in PIN_START.finditer(text):
        body = block(text, match.end() - 1)
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = set()
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            arc = block(body, timing.end() - 1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', arc)
            arcs.add((kind.group(1) if kind else "combinational", related.group(1) if related else "-"))
        tree = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = re.search(kind + r".*?cell_rise\(scalar\)\s*\{\s*values\(\"([\d.]+)\"\)", body, re.S)
            if arc:
                tree[kind] = float(arc.group(1))
        pins[match.group(1)] = {"direction": direction.group(1) if direction else "-", "arcs": arcs, "tree": tree}
    return {"library": library.group(1) if library else None, "voltage": float(voltage.group(1)) if voltage else None,
            "pins": pins}


def exempt_ports(config):
    # Take the unread inputs and constant outputs that the sign-off configuration allows
    names = set()
    for allow in tomllib.loads(config.read_text()).get("allow", []):
        if allow.get("what") in ("unread_input", "constant_output"):
            names.update(allow.get("names", []))
    return names


def exempt(name, names):
    return name in names or name.split("[")[0] in names


def group_of(name):
    for edge, group, pattern in GROUPS:
        if pattern.search(name):
            return edge, group
    return "west", "other"


def compress(names):
    buses = {}
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses[name] = []
    parts = []
    for bus, bits in sorted(buses.items()):
        if len(bits) > 3:
            parts.append(f"{bus} ({len(bits)} bits)")
        else:
            parts += [f"{bus}[{bit}]" for bit in sorted(bits)] or [bus]
    return ", ".join(parts)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def check(models, config, report):
    failures = []
    allowed = exempt_ports(config)
    rows = []
    tree_rows = []
    port_sets = []
    missing_all = set()
    for corner, path in models.items():
        label, voltage = CORNERS[corner]
        model = read_model(path)
        pins = model["pins"]
        port_sets.append(set(pins))
        print(f"handoff_liberty: {path}, library {model['library']}, {len(pins)} pins", flush=True)
        if model["library"] != f"kirkbean_scm_{corner}" or model["voltage"] != voltage:
            failures.append(f"{path}: library {model['library']} at {model['voltage']} V, expected kirkbean_scm_{corner} "
                            f"at {voltage} V ({label})")

        # Check the clock
        clock = pins.get("clk", {"tree": {}})
        if set(clock["tree"]) != {"min_clock_tree_path", "max_clock_tree_path"}:
            failures.append(f"{path}: clk has no clock tree latency")
        else:
            tree_rows.append([label, f"{clock['tree']['min_clock_tree_path']:.1f}", f"{clock['tree']['max_clock_tree_path']:.1f}"])

        # Check each data port for its arcs against clk
        groups = {}
        for name, pin in pins.items():
            if name in CONTROLS or pin["direction"] not in ("input", "output") or exempt(name, allowed):
                continue
            if pin["direction"] == "input":
                needed = {("setup_rising", "clk")} if name in RESETS else {("setup_rising", "clk"), ("hold_rising", "clk")}
            else:
                needed = {("rising_edge", "clk")}
            key = group_of(name)
            entry = groups.setdefault(key, {"ports": 0, "missing": []})
            entry["ports"] += 1
            if not needed <= pin["arcs"]:
                entry["missing"].append(name)
        for (edge, group), entry in sorted(groups.items()):
            rows.append([label, edge, group, entry["ports"], entry["ports"] - len(entry["missing"]),
                         compress(entry["missing"]) or "-"])
            if entry["missing"]:
                missing_all.update(entry["missing"])
                failures.append(f"{path}: {group} lacks arcs on {len(entry['missing'])} ports: {compress(entry['missing'])}")
    if len(port_sets) == 2 and port_sets[0] != port_sets[1]:
        failures.append("the two corners' models have different ports")

    text = f"""kirkbean_scm timing models

Generated by scripts/handoff_liberty.py from {', '.join(str(path) for path in models.values())}.
Every data port must have arcs against clk: setup and hold on inputs (setup only on the resets, whose hold is not
checked) and a clock-to-output arc on outputs. The unread inputs and constant outputs that {config} allows, clk
itself and the test controls are left out.

Clock latency in the models (ps)

{table(["corner", "min clock tree path", "max clock tree path"], tree_rows)}

Arcs by port group

{table(["corner", "edge", "group", "ports", "with arcs", "missing"], rows)}
"""
    report.write_text(text)
    print(text.split("Arcs by port group")[1].strip(), flush=True)
    for failure in failures:
        print(f"FAIL {failure}", flush=True)
    print(f"handoff_liberty: {'FAIL' if failures else 'PASS'} ({len(failures)} failed), report in {report}", flush=True)
    return failures, missing_all


def self_test(models, config):
    # Strip the arc from reg_phase in the slow model
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        text = models["slow"].read_text()
        start = PIN_START.search(text, text.find('pin("reg_phase")')).end() - 1
        body = block(text, start)
        stripped = re.sub(r"timing\(\)\s*\{.*\}\s*(?=\}$)", "", body, flags=re.S)
        bad = folder / "kirkbean_scm_slow.lib"
        bad.write_text(text[:start] + stripped + text[start + len(body):])
        print("handoff_liberty: self-test, clock-to-output arc of reg_phase removed from the slow model", flush=True)
        _, missing = check({"slow": bad}, config, folder / "liberty.rpt")
    caught = "reg_phase" in missing
    print(f"handoff_liberty: self-test {'PASS, reg_phase reported without its arc' if caught else 'FAIL, reg_phase passed'}",
          flush=True)
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow", type=pathlib.Path)
    parser.add_argument("fast", type=pathlib.Path)
    parser.add_argument("--config", type=pathlib.Path, default=pathlib.Path("signoff/kirkbean_scm.toml"))
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    models = {"slow": arguments.slow, "fast": arguments.fast}
    for path in [*models.values(), arguments.config]:
        if not path.is_file():
            print(f"FAIL handoff_liberty: input {path} missing", flush=True)
            return 1
    if arguments.self_test:
        return self_test(models, arguments.config)
    if not arguments.report:
        parser.error("--report is needed")
    failures, _ = check(models, arguments.config, arguments.report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
