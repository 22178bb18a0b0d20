#!/usr/bin/env python3
# Hand-off timing and clock reports
import argparse
import math
import pathlib
import re
import statistics
import sys
import tempfile

MODES = {"func": ["core_clk", "reg_clk"], "shift": ["scan_clk"], "capture": ["capture_clk"]}
CORNERS = ["SS", "FF"]
INSERTION_LIMIT_PS = {"core_clk": 350.0, "reg_clk": 420.0}
SKEW_LIMIT_PS = {"core_clk": 80.0}
MACRO_SPAN_LIMIT_PS = 80.0
TOOL_LINE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-\d+\]")
LATCH = re.compile(r"^(DLL|DHL)")


def parse(path, mode, corner, failures):
    data = {"slack": {}, "worst": {}, "ports": [], "sinks": {}, "macros": {}, "launch": {}, "capture": {}, "warnings": 0}
    ended = False
    scale = None
    unparsed = []
    if not path.is_file():
        failures.append(f"{mode} {corner}: session log {path} missing")
        return None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind, values = fields[0], fields[1:]
        if kind == "SLACK" and len(values) == 4:
            data["slack"][values[0]] = (float(values[1]), float(values[2]), int(values[3]))
        elif kind == "WORST" and len(values) == 4:
            data["worst"][values[0]] = (float(values[1]), values[2], values[3])
        elif kind == "PORT" and len(values) == 6:
            data["ports"].append(values)
        elif kind == "SINK" and len(values) == 5:
            name, pin, master, clocks, late = values
            data["sinks"][name] = {"master": master, "clocks": clocks.split(","), "late": float(late)}
        elif kind == "MACRO" and len(values) == 4:
            pin, master, clocks, late = values
            data["macros"][pin] = {"master": master, "clocks": clocks.split(","), "late": float(late)}
        elif kind in ("LAUNCH", "CAPTURE") and len(values) == 2:
            data[kind.lower()].setdefault(values[0], set()).add(values[1])
        elif kind == "UNIT_PS" and len(values) == 1:
            scale = float(values[0])
        elif kind == "CORNER" and values == [corner, "MODE", mode]:
            data["corner"] = corner
        elif kind == "PROGRESS":
            continue
        elif kind == "END" and not values:
            ended = True
        elif TOOL_LINE.match(line):
            data["warnings"] += line.startswith("[WARNING")
        else:
            unparsed.append(line)
    if unparsed:
        failures.append(f"{mode} {corner}: unparsed line in {path}: {unparsed[0][:120]}")
    if not ended or "corner" not in data or set(data["slack"]) != {"setup", "hold"}:
        failures.append(f"{mode} {corner}: session in {path} incomplete")
        return None
    if scale is None or abs(scale - 1.0) > 1e-6:
        failures.append(f"{mode} {corner}: time unit is not 1 ps ({scale})")
        return None
    return data


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def clock_rows(mode, corner, data, failures):
    sinks = data["sinks"]
    macros = data["macros"]
    rows = []
    unclocked = [name for name, sink in sinks.items() if sink["clocks"] in (["-"], [])]
    if unclocked:
        failures.append(f"{mode} {corner}: {len(unclocked)} registers without a clock, first {unclocked[0]}")
    unreached = [name for name, sink in sinks.items() if not math.isfinite(sink["late"])]
    if unreached:
        failures.append(f"{mode} {corner}: the clock reaches {len(unreached)} registers with no arrival, first {unreached[0]}")
    for clock in MODES[mode]:
        names = [name for name, sink in sinks.items() if sink["clocks"] == [clock]]
        flops = [name for name in names if not LATCH.match(sinks[name]["master"])]
        pins = [pin for pin, macro in macros.items() if macro["clocks"] == [clock]]
        if not flops:
            failures.append(f"{mode} {corner}: {clock} reaches no flop")
            continue
        flop_arrivals = [sinks[name]["late"] for name in flops]
        arrivals = [sinks[name]["late"] for name in names] + [macros[pin]["late"] for pin in pins]
        rows.append([clock, mode, corner, len(names), len(pins), number(min(flop_arrivals)),
                     number(statistics.mean(flop_arrivals)), number(max(flop_arrivals)),
                     number(max(flop_arrivals) - min(flop_arrivals)), number(max(arrivals)),
                     number(INSERTION_LIMIT_PS.get(clock), 0), number(SKEW_LIMIT_PS.get(clock), 0)])
    return rows


def macro_rows(corner, data, failures):
    rows = []
    sinks = data["sinks"]
    for pin, macro in sorted(data["macros"].items()):
        ends = data["launch"].get(pin, set()) | data["capture"].get(pin, set())
        flops = sorted(end for end in ends if end in sinks)
        if not flops:
            failures.append(f"func {corner}: {pin} reached by no flop")
            continue
        flop_arrivals = [sinks[name]["late"] for name in flops]
        together = flop_arrivals + [macro["late"]]
        rows.append([pin, corner, ",".join(macro["clocks"]), number(macro["late"]), len(flops), len(ends) - len(flops),
                     number(statistics.mean(flop_arrivals)), number(statistics.mean(flop_arrivals) - macro["late"]),
                     number(max(together) - min(together)), number(MACRO_SPAN_LIMIT_PS, 0)])
    return rows


def self_test(logs):
    caught = 0
    text = (logs / "timing_func_SS.log").read_text()
    cases = [("cut off before its end", text[:len(text) // 2]),
             ("with a tool error in it", text.replace("PROGRESS func_SS registers listed", "Error: handoff_timing.tcl, 80 out of memory", 1))]
    with tempfile.TemporaryDirectory() as folder:
        for number, (what, bad) in enumerate(cases, 1):
            path = pathlib.Path(folder) / "timing_func_SS.log"
            path.write_text(bad)
            failures = []
            parse(path, "func", "SS", failures)
            print(f"handoff_report: self-test {number}, functional SS log {what}: "
                  f"{'caught, ' + failures[0] if failures else 'MISSED'}", flush=True)
            caught += bool(failures)
    print(f"handoff_report: self-test {'PASS' if caught == len(cases) else 'FAIL'}, {caught} of {len(cases)} bad logs failed",
          flush=True)
    return 0 if caught == len(cases) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=pathlib.Path, help="folder of the timing session logs")
    parser.add_argument("--source", required=True, help="folder of the final database")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.logs)
    failures = []
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            data = parse(arguments.logs / f"timing_{mode}_{corner}.log", mode, corner, failures)
            if data:
                sessions[mode, corner] = data
                print(f"handoff_report: {mode} {corner} read, {len(data['sinks'])} registers, "
                      f"{len(data['macros'])} SRAM clock pins, {data['warnings']} tool warnings", flush=True)
    source = f"{arguments.source}/6_final.odb with 6_final.spef" + (f" ({arguments.label})" if arguments.label else "")

    # Write the timing summary
    slack_rows = []
    worst_rows = []
    port_rows = []
    for (mode, corner), data in sessions.items():
        setup, hold = data["slack"]["setup"], data["slack"]["hold"]
        slack_rows.append([mode, corner, number(setup[0]), number(setup[1]), setup[2], number(hold[0]), number(hold[1]), hold[2]])
        for kind in ("setup", "hold"):
            slack, start, end = data["worst"][kind]
            worst_rows.append([mode, corner, kind, number(slack), start, end])
        ports = {}
        for edge, group, kind, count, slack, port in data["ports"]:
            entry = ports.setdefault((edge, group), {"count": count})
            entry[kind] = "-" if slack == "-" else f"{float(slack):.1f} ({port})"
        for (edge, group), entry in ports.items():
            if entry.get("setup", "-") == "-":
                failures.append(f"{mode} {corner}: port group {group} has no timed path")
            port_rows.append([mode, corner, edge, group, entry["count"], entry.get("setup", "-"), entry.get("hold", "-")])
    arguments.out.mkdir(parents=True, exist_ok=True)
    timing = f"""kirkbean_scm timing at SS and FF

Generated by scripts/handoff_report.py from the sessions of flow/handoff_timing.tcl on {source}.
Each session loads one corner and one mode's constraints from constraints/, with propagated clocks.
Slacks and TNS are in ps. The full paths are in MODE_CORNER_setup.rpt and MODE_CORNER_hold.rpt.

Slack by mode and corner

{table(["mode", "corner", "setup WNS", "setup TNS", "setup failing", "hold WNS", "hold TNS", "hold failing"], slack_rows)}

Worst path of each check

{table(["mode", "corner", "check", "slack", "startpoint", "endpoint"], worst_rows)}

Port budgets

Worst slack of the paths from each input group or to each output group, with the port that has it. The resets
have no hold check, because their release is not sampled in a known cycle.

{table(["mode", "corner", "edge", "group", "ports", "setup slack (port)", "hold slack (port)"], port_rows)}
"""
    (arguments.out / "timing_summary.rpt").write_text(timing)

    # Write the clock report
    domain_rows = []
    sram_rows = []
    for (mode, corner), data in sessions.items():
        domain_rows += clock_rows(mode, corner, data, failures)
        if mode == "func":
            sram_rows += macro_rows(corner, data, failures)
    domain_rows.sort(key=lambda row: (list(MODES).index(row[1]), MODES[row[1]].index(row[0]), CORNERS.index(row[2])))
    sram_rows.sort(key=lambda row: (row[0], CORNERS.index(row[1])))
    clocks = f"""kirkbean_scm clock report

Generated by scripts/handoff_report.py from the sessions of flow/handoff_timing.tcl on {source}.

Arrivals are late rise arrivals at the clock pins in ps, with the 5% OCV derate of the constraints, measured as the
project's own clock check measures them. Insertion is the latest arrival at any register or SRAM clock pin of the
domain, and skew is the spread of arrivals across its flops. The reg_clk arrivals include its source latency through
the register clock gate. scan_clk and capture_clk reach every register through clk, the register domain through the
test enable of its clock gate.

Insertion and skew by domain

{table(["clock", "mode", "corner", "registers", "SRAM pins", "earliest", "mean", "latest", "skew", "insertion",
        "limit", "skew limit"], domain_rows)}

SRAM clock pins in func

Each SRAM clock pin beside the flops that launch into the inputs it samples and capture from the outputs it drives.
Lead is the mean arrival of those flops minus the pin's own arrival. Span covers the pin and its flops together.
Other ends are ports and macros.

{table(["pin", "corner", "clock", "arrival", "flops", "other ends", "flop mean", "lead", "span", "limit"], sram_rows)}
"""
    (arguments.out / "clock_report.rpt").write_text(clocks)
    print(table(["mode", "corner", "setup WNS", "setup TNS", "setup failing", "hold WNS", "hold TNS", "hold failing"],
                slack_rows), flush=True)
    print(table(["clock", "mode", "corner", "registers", "SRAM pins", "earliest", "mean", "latest", "skew", "insertion",
                 "limit", "skew limit"], domain_rows), flush=True)
    for failure in failures:
        print(f"FAIL {failure}", flush=True)
    print(f"handoff_report: {'FAIL' if failures else 'PASS'} ({len(failures)} failed), reports in {arguments.out}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
