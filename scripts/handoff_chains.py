#!/usr/bin/env python3
# Scan chain description
import argparse
import pathlib
import re
import sys
import tempfile

CHAIN_COUNT = 8
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
CONTROLS = [
    ["shift", "1", "1", "scan_clk", "10 ns", "every flop takes SI, every leaf clock gate open"],
    ["capture", "1", "0", "capture_clk", "10 ns", "every flop takes D, leaf clock gates on their enables"],
    ["func", "0", "0", "core_clk, reg_clk", "1.25 ns, 2.5 ns", "scan_out carries no meaning"],
]


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = path.read_text()
    module = text.find("module kirkbean_scm")
    if module < 0:
        raise SystemExit(f"handoff_chains: no module kirkbean_scm in {path}")
    instances = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text[module:]):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        name = plain(name)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    raise SystemExit(f"handoff_chains: net {net} has two drivers")
                drivers[net] = (name, pin)
    print(f"handoff_chains: {len(instances)} instances read from {path}", flush=True)
    return instances, drivers


def trace(chain, instances, drivers):
    # Walk back from the scan output to the scan input, one driver at a time
    port_in = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    elements = []
    inversions = 0
    while net != port_in:
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver on the way back to {port_in}")
        name, pin = drivers[net]
        master, pins = instances[name]
        if PASS_THROUGH.match(master) and pin == "Y":
            elements.append(("link", name, master, pin, bool(INVERTING.match(master))))
            net = pins.get("A", "")
        elif master.startswith("SDFH") and pin == "QN":
            elements.append(("cell", name, master, pin, True))
            net = pins.get("SI", "")
        elif master.startswith("DLL") and pin == "Q":
            elements.append(("cell", name, master, pin, False))
            net = pins.get("D", "")
        else:
            raise ValueError(f"chain {chain}: {name} ({master}/{pin}) on the scan path is no buffer, scan flop or latch")
        if len(elements) > 100000:
            raise ValueError(f"chain {chain}: no way back to {port_in}")
    elements.reverse()

    # Count inversions from scan_in
    cells = []
    links = 0
    for kind, name, master, pin, inverts in elements:
        if kind == "cell":
            cells.append({"name": name, "master": master, "output": pin, "inverts": inverts, "polarity": inversions % 2})
        else:
            links += 1
        inversions += inverts
    return cells, links, inversions % 2


def read_order(path):
    order = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"handoff_chains: {path}:{number} unparsed: {line}")
        chain, position, name, master, output, inverting = fields
        order.setdefault(int(chain), []).append((int(position), name.replace("\\", ""), master, output, inverting == "1"))
    return {chain: [entry[1:] for entry in sorted(entries)] for chain, entries in order.items()}


def read_clocks(path):
    clocks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "SINK" and len(fields) == 6:
            clocks[fields[1]] = fields[4]
    if not clocks:
        raise SystemExit(f"handoff_chains: no register clocks in {path}")
    return clocks


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def describe(netlist, order_file, clock_file, out, spread=1):
    failures = []
    instances, drivers = read_netlist(netlist)
    order = read_order(order_file)
    clocks = read_clocks(clock_file)
    if sorted(order) != list(range(CHAIN_COUNT)):
        failures.append(f"chain order file lists chains {sorted(order)}, not 0 to {CHAIN_COUNT - 1}")

    summary = []
    rows = []
    segments = []
    for chain in range(CHAIN_COUNT):
        try:
            cells, links, out_polarity = trace(chain, instances, drivers)
        except ValueError as error:
            failures.append(str(error))
            continue
        print(f"handoff_chains: chain {chain} traced, {len(cells)} cells, {links} buffers", flush=True)

        # Compare with the stitching order
        expected = order.get(chain, [])
        traced = [(cell["name"], cell["master"], cell["output"], cell["inverts"]) for cell in cells]
        if traced != expected:
            first = next((index for index, pair in enumerate(zip(traced, expected)) if pair[0] != pair[1]),
                         min(len(traced), len(expected)))
            failures.append(f"chain {chain}: netlist order differs from the stitching order at position {first} "
                            f"({len(traced)} traced, {len(expected)} listed)")

        # Find the register segment and its lockup latch
        domains = [clocks.get(cell["name"], "-") for cell in cells]
        latches = [index for index, cell in enumerate(cells) if cell["master"].startswith("DLL")]
        unclocked = [cell["name"] for cell, domain in zip(cells, domains) if domain == "-"]
        if unclocked:
            failures.append(f"chain {chain}: {len(unclocked)} cells without a clock, first {unclocked[0]}")
        segment = "-"
        latch_name = "-"
        if latches:
            latch = latches[0]
            before = set(domains[:latch])
            after = set(domains[latch + 1:])
            if len(latches) != 1 or before != {"reg_clk"} or domains[latch] != "reg_clk" or "reg_clk" in after:
                failures.append(f"chain {chain}: lockup latch at {latches} does not close a register-domain segment")
            segment = f"0 to {latch - 1} ({latch} flops)"
            latch_name = f"{cells[latch]['name']} ({cells[latch]['master']}, position {latch})"
            segments.append(chain)
        elif "reg_clk" in domains:
            failures.append(f"chain {chain}: register-domain flops without a lockup latch")
        flops = sum(1 for cell in cells if cell["master"].startswith("SDFH"))
        summary.append([chain, f"scan_in[{chain}]", f"scan_out[{chain}]", flops, len(cells) - flops, links, segment,
                        latch_name, "inverted" if out_polarity else "true"])
        for position, (cell, domain) in enumerate(zip(cells, domains)):
            rows.append([chain, position, cell["name"], cell["master"], domain, cell["output"], cell["polarity"]])
    if len(segments) != 1:
        failures.append(f"{len(segments)} chains carry a register-domain segment, not 1")
    lengths = sorted({row[3] for row in summary})
    if lengths and lengths[-1] - lengths[0] > spread:
        failures.append(f"chain lengths {lengths} differ by more than {spread}")

    # Write the description
    out.mkdir(parents=True, exist_ok=True)
    header = f"""kirkbean_scm scan chains

Generated by scripts/handoff_chains.py from {netlist}, checked against {order_file}.
Every chain is traced back from its scan_out port to its scan_in port through the netlist.

Test controls

{table(["mode", "test_mode", "scan_en", "clock on clk", "period", "effect"], CONTROLS)}

Chains

Length counts the scan flops, which is the number of shift cycles. The lockup latch is transparent while reg_clk is
low and adds no shift cycle. Buffers are the hold and port buffers on the scan links. The scan_out column gives the
polarity of scan_out against the bit that entered scan_in.

{table(["chain", "scan in", "scan out", "length", "latches", "buffers", "register segment", "lockup latch", "scan_out"],
       summary)}

Cells

scan_chain_cells.tsv lists every cell from scan_in to scan_out. Polarity 1 means that the cell holds the inverse of
the bit that entered scan_in, because SDFH flops have a QN output only and every flop output on a chain inverts.
"""
    (out / "scan_chains.rpt").write_text(header)
    with (out / "scan_chain_cells.tsv").open("w") as handle:
        handle.write("# Generated by scripts/handoff_chains.py\n")
        handle.write("chain\tposition\tinstance\tcell\tclock\toutput\tpolarity\n")
        for row in rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")
    print(header.split("Cells")[0].split("Chains\n")[1].strip(), flush=True)
    for failure in failures:
        print(f"FAIL {failure}", flush=True)
    print(f"handoff_chains: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)", flush=True)
    return 1 if failures else 0


def self_test(netlist, order_file, clock_file, out):
    caught = 0
    order = order_file.read_text().splitlines()
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)

        # Move a scan cell two places up chain 2, as a bad stitch would
        chain_two = [index for index, line in enumerate(order) if line.startswith("2 ")]
        first, third = chain_two[10], chain_two[12]
        swapped = order[:]
        name_first = order[first].split()[2]
        name_third = order[third].split()[2]
        swapped[first] = order[first].replace(name_first, name_third)
        swapped[third] = order[third].replace(name_third, name_first)
        bad_order = folder / "chains.txt"
        bad_order.write_text("\n".join(swapped) + "\n")
        print(f"handoff_chains: self-test 1, {name_first} and {name_third} swapped in the chain order", flush=True)
        status = describe(netlist, bad_order, clock_file, folder / "out")
        print(f"handoff_chains: self-test 1 {'caught' if status else 'MISSED'}", flush=True)
        caught += bool(status)

        # Cut a scan input in chain 4
        victim = next(line.split()[2] for line in order if line.startswith("4 100 ")).replace("\\", "")
        text = netlist.read_text()
        start = text.find(f"\\{victim} ")
        pin = text.find(".SI(", start)
        end = text.find(")", pin)
        cut = folder / "cut.v"
        cut.write_text(text[:pin] + ".SI(scan_en" + text[end:])
        print(f"handoff_chains: self-test 2, scan input of {victim} moved to scan_en", flush=True)
        status = describe(cut, order_file, clock_file, folder / "out")
        print(f"handoff_chains: self-test 2 {'caught' if status else 'MISSED'}", flush=True)
        caught += bool(status)
    print(f"handoff_chains: self-test {'PASS' if caught == 2 else 'FAIL'}, {caught} of 2 bad inputs failed", flush=True)
    return 0 if caught == 2 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("order", type=pathlib.Path, help="chains.txt of the stitching stage")
    parser.add_argument("clocks", type=pathlib.Path, help="register clocks from the functional timing session")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="largest difference of chain lengths; an ECO that adds flops to the nearest chains allows more")
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.order, arguments.clocks):
        if not path.is_file():
            print(f"FAIL handoff_chains: input {path} missing", flush=True)
            return 1
    if arguments.self_test:
        return self_test(arguments.netlist, arguments.order, arguments.clocks, arguments.out)
    return describe(arguments.netlist, arguments.order, arguments.clocks, arguments.out, arguments.chain_spread)


if __name__ == "__main__":
    sys.exit(main())
