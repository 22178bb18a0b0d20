#!/usr/bin/env python3
# Clock tree targets
import argparse
import os
import pathlib
import re
import statistics
import subprocess
import sys
import time

# Targets of the specification
INSERTION_LIMIT_PS = {"core_clk": 350.0, "reg_clk": 420.0}
SKEW_LIMIT_PS = {"core_clk": 80.0}
MACRO_SPAN_LIMIT_PS = 80.0
MACRO_LEAD_AIM_PS = 40.0
MACRO_COUNT = 15
CORNERS = ["SS", "FF"]

TOOL_LINE = re.compile(r"\[(INFO|WARNING) [A-Z]+-\d+\]")
LATCH = re.compile(r"(DLL|DHL)")


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what):
        print(f"{'ok  ' if condition else 'FAIL'} {what}", flush=True)
        if not condition:
            self.failures += 1


def start_session(odb, spef, corner, log_dir):
    environment = dict(os.environ, CHECK_ODB=str(odb), CHECK_SPEF=str(spef), CHECK_CORNER=corner)
    stdout = open(log_dir / f"clocks_{corner}.out", "w")
    stderr = open(log_dir / f"clocks_{corner}.err", "w")
    process = subprocess.Popen(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", "scripts/check_clocks.tcl"],
                               env=environment, stdout=stdout, stderr=stderr, text=True)
    return process, stdout, stderr


def parse_session(corner, lines, check):
    data = {"sinks": {}, "macros": {}, "launch": {}, "capture": {}, "warnings": 0}
    scale = None
    ended = False
    unparsed = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        kind, values = fields[0], fields[1:]
        if kind == "SINK" and len(values) == 5:
            name, pin, master, clocks, late = values
            data["sinks"][name] = {"pin": pin, "master": master, "clocks": clocks.split(","), "late": float(late)}
        elif kind == "MACRO" and len(values) == 4:
            pin, master, clocks, late = values
            data["macros"][pin] = {"master": master, "clocks": clocks.split(","), "late": float(late)}
        elif kind in ("LAUNCH", "CAPTURE") and len(values) == 2:
            data[kind.lower()].setdefault(values[0], set()).add(values[1])
        elif kind == "UNIT_PS" and len(values) == 1:
            scale = float(values[0])
        elif kind == "CORNER" and values and values[0] == corner:
            data["corner"] = corner
        elif kind == "PROGRESS":
            continue
        elif kind == "END" and not values:
            ended = True
        elif TOOL_LINE.match(line):
            data["warnings"] += line.startswith("[WARNING")
        else:
            unparsed.append(line)
    check.expect(not unparsed, f"clock {corner} session output parsed" + (f": unparsed line '{unparsed[0][:120]}'" if unparsed else ""))
    check.expect(ended and scale is not None and "corner" in data, f"clock {corner} session complete")
    if scale is not None and abs(scale - 1.0) > 1e-6:
        check.expect(False, f"clock {corner} arrivals in ps (scale {scale})")
        return None
    return data if ended and not unparsed else None


def span(values):
    return max(values) - min(values)


def judge_corner(corner, data, check, report):
    sinks = data["sinks"]
    macros = data["macros"]

    # Sort registers by domain
    unclocked = [name for name, sink in sinks.items() if sink["clocks"] in (["-"], [])]
    mixed = [name for name, sink in sinks.items() if len(sink["clocks"]) > 1]
    check.expect(sinks and not unclocked, f"clock {corner} every register clocked ({len(unclocked)} of {len(sinks)} without a clock)")
    check.expect(not mixed, f"clock {corner} one clock per register ({len(mixed)} with more)")
    domains = {}
    for name, sink in sinks.items():
        domains.setdefault(sink["clocks"][0], []).append(name)

    # Judge insertion and skew
    for clock, limit in INSERTION_LIMIT_PS.items():
        names = domains.get(clock, [])
        flops = [name for name in names if not LATCH.match(sinks[name]["master"])]
        pins = [pin for pin, macro in macros.items() if macro["clocks"] == [clock]]
        if not flops:
            check.expect(False, f"clock {corner} {clock} reaches registers")
            continue
        arrivals = [sinks[name]["late"] for name in names] + [macros[pin]["late"] for pin in pins]
        latest = max(names, key=lambda name: sinks[name]["late"])
        flop_arrivals = [sinks[name]["late"] for name in flops]
        skew = span(flop_arrivals)
        insertion = max(arrivals)
        check.expect(insertion <= limit, f"clock {corner} {clock} insertion: {insertion:.1f} ps (limit {limit:.0f} ps)")
        skew_limit = SKEW_LIMIT_PS.get(clock)
        if skew_limit is None:
            print(f"note clock {corner} {clock} skew {skew:.1f} ps across {len(flops)} flops", flush=True)
        else:
            check.expect(skew <= skew_limit, f"clock {corner} {clock} skew: {skew:.1f} ps across {len(flops)} flops (limit {skew_limit:.0f} ps)")
        report["domains"].append([corner, clock, len(names), len(pins), min(flop_arrivals), statistics.mean(flop_arrivals),
                                  max(flop_arrivals), skew, insertion, limit, skew_limit, latest])

    # Compare SRAM clock pins with their flops
    instances = {pin.rsplit("/", 1)[0] for pin in macros}
    check.expect(len(instances) == MACRO_COUNT, f"clock {corner} {len(instances)} SRAM macros with clock pins ({MACRO_COUNT})")
    for pin, macro in macros.items():
        ends = data["launch"].get(pin, set()) | data["capture"].get(pin, set())
        flops = sorted(end for end in ends if end in sinks)
        others = len(ends) - len(flops)
        if macro["clocks"] in (["-"], []) or not flops:
            check.expect(False, f"clock {corner} {pin} span: pin clocked and reached by flops ({len(flops)} flops)")
            continue
        flop_arrivals = [sinks[name]["late"] for name in flops]
        together = flop_arrivals + [macro["late"]]
        lead = statistics.mean(flop_arrivals) - macro["late"]
        check.expect(span(together) <= MACRO_SPAN_LIMIT_PS,
                     f"clock {corner} {pin} span: {span(together):.1f} ps with {len(flops)} flops, lead {lead:.1f} ps "
                     f"(limit {MACRO_SPAN_LIMIT_PS:.0f} ps)")
        report["macros"].append([corner, pin, macro["late"], len(flops), others, min(flop_arrivals), statistics.mean(flop_arrivals),
                                 max(flop_arrivals), lead, span(together)])


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def write_report(path, odb, spef, report):
    def number(value):
        return "-" if value is None else f"{value:.1f}"

    domain_rows = [[corner, clock, registers, pins, number(low), number(mean), number(high), number(skew), number(insertion),
                    number(limit), number(skew_limit), latest]
                   for corner, clock, registers, pins, low, mean, high, skew, insertion, limit, skew_limit, latest in report["domains"]]
    macro_rows = [[corner, pin, number(arrival), flops, others, number(low), number(mean), number(high), number(lead), number(width),
                   number(MACRO_SPAN_LIMIT_PS)]
                  for corner, pin, arrival, flops, others, low, mean, high, lead, width in report["macros"]]
    text = f"""kirkbean_scm clock report

Database: {odb}
Parasitics: {spef}

Arrivals are late rise arrivals at the clock pins in ps, with the 5% OCV derate of the functional constraints.
The reg_clk arrivals include its source latency through the register clock gate. Insertion is the latest arrival
at any register or SRAM clock pin of the domain, and skew is the spread of arrivals across its flops.

Insertion and skew by domain

{table(["corner", "clock", "registers", "SRAM pins", "earliest", "mean", "latest", "skew", "insertion", "limit",
        "skew limit", "latest register"], domain_rows)}

SRAM clock pins

Each SRAM clock pin is compared with the flops that launch into the inputs it samples and capture from the outputs it
drives. Lead is the mean arrival of those flops minus the pin's own arrival, aimed at {MACRO_LEAD_AIM_PS:.0f} ps. Span covers
the pin and its flops together. Other ends are ports and macros.

{table(["corner", "pin", "arrival", "flops", "other ends", "flop earliest", "flop mean", "flop latest", "lead", "span", "limit"],
       macro_rows)}
"""
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default="build/flow_back/6_final.odb")
    parser.add_argument("--spef", default="build/flow_back/6_final.spef", help="SPEF file, or none for a placement estimate")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", default="build/own")
    arguments = parser.parse_args()
    check = Checker()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    for path in [arguments.odb] + ([] if arguments.spef == "none" else [arguments.spef]):
        if not pathlib.Path(path).is_file():
            check.expect(False, f"clock input {path} exists")
            return 1

    # Run one session per corner
    sessions = {}
    for corner in arguments.corners:
        print(f"check_clocks: {corner} session on {arguments.odb} with parasitics {arguments.spef}", flush=True)
        sessions[corner] = start_session(arguments.odb, arguments.spef, corner, out)
    started = time.time()
    report = {"domains": [], "macros": []}
    for corner, (process, stdout, stderr) in sessions.items():
        try:
            status = process.wait(timeout=max(1.0, 3600 - (time.time() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            status = "time-out"
        stdout.close()
        stderr.close()
        print(f"check_clocks: {corner} session ended ({status}) after {time.time() - started:.0f} s", flush=True)
        check.expect(status == 0, f"clock {corner} session exit status {status}")
        lines = (out / f"clocks_{corner}.out").read_text().splitlines()
        errors = (out / f"clocks_{corner}.err").read_text().strip()
        if errors:
            print(errors[-2000:], flush=True)
        data = parse_session(corner, lines, check)
        if data is None:
            continue
        print(f"check_clocks: {corner} {len(data['sinks'])} registers, {len(data['macros'])} SRAM clock pins, "
              f"{data['warnings']} tool warnings", flush=True)
        judge_corner(corner, data, check, report)

    # Write the clock report
    report_path = out / "clock_report.txt"
    write_report(report_path, arguments.odb, arguments.spef, report)
    print(f"check_clocks: report in {report_path}", flush=True)
    print(f"check_clocks: {'FAIL' if check.failures else 'PASS'} ({check.failures} failed)", flush=True)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
