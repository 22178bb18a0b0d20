#!/usr/bin/env python3
# Hand-off constraints read-back
import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

CLOCKS = {"func": 2, "shift": 1, "capture": 1}
PROBLEM = re.compile(r"^(Warning|Error)\b|^\[(WARNING|ERROR)|^Error:")
# The kit's tap and filler cells have no timing model, so the netlist links them as black boxes.
PHYSICAL_ONLY = re.compile(r"^Warning 198: .* module (TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(L|R|SL) not found\. "
                           r"Creating black box for \S+\.$")
SUMMARY = re.compile(r"^PROGRESS (\d+) clocks, (\d+) inputs and (\d+) outputs constrained")


def read_back(mode, sdc, netlist, log, threads):
    problems = []
    text = sdc.read_text()
    for word in ("source", "at_mean_arrival", "mean_clock_arrival"):
        if re.search(rf"^[^#\n]*(^|[ \t\[]){word}\s", text, re.M):
            problems.append(f"{sdc} still calls {word}")
    environment = dict(os.environ, HANDOFF_NETLIST=str(netlist), HANDOFF_SDC=str(sdc))
    print(f"handoff_sdc_check: {mode} read back from {sdc} with {netlist} and Liberty alone, log in {log}", flush=True)
    try:
        result = subprocess.run(["sta", "-exit", "-no_init", "-no_splash", "-threads", str(threads), "flow/handoff_sdc_check.tcl"],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output, status = error.stdout or "", "time-out"
    log.write_text(output)

    # Judge the log
    black_boxes = 0
    summary = None
    for line in output.splitlines():
        if PHYSICAL_ONLY.match(line):
            black_boxes += 1
        elif PROBLEM.match(line):
            problems.append(line.strip())
        elif SUMMARY.match(line):
            summary = [int(value) for value in SUMMARY.match(line).groups()]
    if status != 0:
        problems.append(f"session exit status {status}")
    if summary is None:
        problems.append("session ended before the constraints were read")
    elif summary[0] != CLOCKS[mode]:
        problems.append(f"{summary[0]} clocks, expected {CLOCKS[mode]}")
    for problem in problems:
        print(f"FAIL {mode}: {problem}", flush=True)
    print(f"handoff_sdc_check: {mode} {'FAIL' if problems else 'PASS'}, {len(problems)} warnings or errors, "
          f"{black_boxes} tap and filler masters linked as black boxes"
          + (f", {summary[0]} clocks, {summary[1]} inputs, {summary[2]} outputs" if summary else ""), flush=True)
    return problems


def self_test(sdc, netlist, threads):
    # Point one port budget at a pin that the netlist lacks
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        text = sdc.read_text()
        bad = folder / "missing_pin.sdc"
        bad.write_text(text + "set_input_delay 100.0000 -clock [get_clocks {core_clk}] "
                              "[get_pins {u_ingest.no_such_register/D}]\n")
        print("handoff_sdc_check: self-test, a constraint on the missing pin u_ingest.no_such_register/D added", flush=True)
        problems = read_back("func", bad, netlist, folder / "missing_pin.log", threads)
    caught = any("no_such_register" in problem for problem in problems)
    print(f"handoff_sdc_check: self-test {'PASS, the missing pin failed' if caught else 'FAIL, the missing pin passed'}",
          flush=True)
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=sorted(CLOCKS))
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--log", type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    for path in (arguments.sdc, arguments.netlist):
        if not path.is_file():
            print(f"FAIL handoff_sdc_check: input {path} missing", flush=True)
            return 1
    if arguments.self_test:
        return self_test(arguments.sdc, arguments.netlist, arguments.threads)
    if not arguments.log:
        parser.error("--log is needed")
    return 1 if read_back(arguments.mode, arguments.sdc, arguments.netlist, arguments.log, arguments.threads) else 0


if __name__ == "__main__":
    sys.exit(main())
