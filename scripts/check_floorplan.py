#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

# Targets of the specification
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT_RATIO = 4.0
DENSE_DIE_AREA_MAX_UM2 = 19000.0
ASPECT_TOLERANCE = 0.05
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
MACRO_COUNT = 15
ORIENTATIONS = {"R0", "MY"}
NORTH = [r"desc_", r"pld_"]
SOUTH = [r"flit_", r"credit_return", r"stall"]
WEST = [r"clk$", r"rst_", r"axi_", r"reg_phase", r"scan_", r"test_mode"]
CHAIN_COUNT = 8
REG_CLOCK_GATE = "u_clock_reset.u_reg_clock_gate.u_icg"
SYNC_FIRST_STAGE = re.compile(r"_sync\.first_stage")
PASS_THROUGH = re.compile(r"(BUF|HB|INV)")
LATCH = re.compile(r"(DLL|DHL)")

DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "DBU [$block getDbUnitsPerMicron] [$tech getManufacturingGrid]"
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts "CORE [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts "ROW [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      set halo_text "none"
    } else {
      set halo_text "[$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]"
    }
    puts "MACRO [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $halo_text"
  } else {
    set se [$inst findITerm SE]
    set scan_net "-"
    if {$se ne "NULL" && [$se getNet] ne "NULL"} {
      set scan_net [[$se getNet] getName]
    }
    puts "CELL [$master getName] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $scan_net [$master getType]"
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
      set stitched 1
    }
  }
}
if {[info exists stitched]} {
  puts "STITCHED"
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts "TERM [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
      puts "PORT [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "PIN [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
# Decode routed wires
# A path start sets the layer and each via moves it, so the layer is read after each of those.
set decoder [odb::dbWireDecoder]
set path_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
  $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $path_opcodes} {
        lappend layers [[$decoder getLayer] getName]
      }
    }
  }
  if {[llength $layers]} {
    puts "NET [$net getName] [$net getSigType] [lsort -unique $layers]"
  }
}
foreach blockage [$block getBlockages] {
  puts "BLOCKAGE [$blockage isSoft]"
}
"""

OUTLINE = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts "CORE [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
"""


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_report(path):
    report = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        report[name] = float(value)
    return report


def dump_database(odb, dump=DUMP):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(dump)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script.name],
                                env=dict(os.environ, CHECK_ODB=str(odb)),
                                capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        raise SystemExit(f"check_floorplan: openroad failed on {odb}\n{result.stderr[-2000:]}")
    return result.stdout.splitlines()


class Netlist:
    def __init__(self, terms, ports):
        self.master = {}
        self.pins = {}
        self.sinks = {}
        self.driver = {}
        self.ports = {}
        self.port_net = {}
        for inst, master, pin, io, net in terms:
            self.master[inst] = master
            self.pins.setdefault(inst, {})[pin] = net
            if io == "OUTPUT":
                self.driver[net] = (inst, pin)
            else:
                self.sinks.setdefault(net, []).append((inst, pin))
        for name, io, net in ports:
            self.ports.setdefault(net, []).append(name)
            self.port_net[name] = net
        self.roots = {}

    def root(self, net):
        # Walk back through buffers and clock gates to a port or to the register clock gate
        path = []
        while net not in self.roots:
            path.append(net)
            driver = self.driver.get(net)
            if driver is None:
                names = self.ports.get(net)
                self.roots[net] = f"port:{names[0]}" if names else f"undriven:{net}"
                break
            inst, _ = driver
            master = self.master[inst]
            if inst == REG_CLOCK_GATE:
                self.roots[net] = "reg_clk"
            elif master.startswith("ICG") and "CLK" in self.pins[inst]:
                net = self.pins[inst]["CLK"]
                continue
            elif PASS_THROUGH.match(master) and "A" in self.pins[inst]:
                net = self.pins[inst]["A"]
                continue
            else:
                self.roots[net] = f"cell:{inst}"
            break
        for step in path:
            self.roots[step] = self.roots[net]
        return self.roots[net]

    def domain(self, inst):
        root = self.root(self.pins[inst].get("CLK", "-"))
        return {"port:clk": "core_clk"}.get(root, root)

    def scan_targets(self, nets):
        # Follow buffers and inverters to the next scan input, lockup latch or scan_out port
        found = []
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            found += [("port", name) for name in self.ports.get(net, []) if name.startswith("scan_out")]
            for inst, pin in self.sinks.get(net, []):
                master = self.master[inst]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("cell", inst))
                elif LATCH.match(master) and pin == "D":
                    found.append(("cell", inst))
                elif PASS_THROUGH.match(master) and pin == "A" and "Y" in self.pins[inst]:
                    pending.append(self.pins[inst]["Y"])
        return found

    def chain(self, index):
        # Trace one chain from its scan_in port, returning its cells and where it stopped
        start = self.port_net.get(f"scan_in[{index}]")
        if start is None:
            return [], f"scan_in[{index}] unconnected"
        cells = []
        nets = [start]
        while True:
            targets = self.scan_targets(nets)
            after = cells[-1] if cells else f"scan_in[{index}]"
            if not targets:
                return cells, f"broken after {after}"
            if len(targets) > 1:
                return cells, f"branches after {after} to {', '.join(name for _, name in targets[:3])}"
            kind, name = targets[0]
            if kind == "port":
                return cells, name
            if name in cells:
                return cells, f"loops back to {name}"
            cells.append(name)
            nets = [self.pins[name][pin] for pin in ("Q", "QN") if pin in self.pins[name]]


def check_chains(check, netlist, spread=1):
    chains = [netlist.chain(index) for index in range(CHAIN_COUNT)]
    for index, (cells, end) in enumerate(chains):
        check.expect(end == f"scan_out[{index}]", f"chain {index} from scan_in[{index}] to {end}, {len(cells)} cells")
    lengths = [len(cells) for cells, _ in chains]
    check.expect(max(lengths) - min(lengths) <= spread, f"chain lengths {min(lengths)} to {max(lengths)} (within {spread})")

    # Coverage
    flops = {inst for inst, master in netlist.master.items() if master.startswith("SDF")}
    on_chains = [inst for cells, _ in chains for inst in cells]
    missing = flops - set(on_chains)
    check.expect(not missing and len(on_chains) == len(set(on_chains)),
                 f"every scan flop on one chain ({len(missing)} of {len(flops)} missing, {len(on_chains) - len(set(on_chains))} repeated)")

    # Register segment and its lockup latch
    domains = {inst: netlist.domain(inst) for inst in on_chains}
    unknown = sorted({domain for domain in domains.values() if domain not in ("core_clk", "reg_clk")})
    check.expect(not unknown, f"chain cells clocked from clk or the reg_clk gate ({', '.join(unknown[:3]) or 'all'})")
    register_chains = [index for index, (cells, _) in enumerate(chains)
                       if any(domains[inst] == "reg_clk" and not LATCH.match(netlist.master[inst]) for inst in cells)]
    segments = 0
    unlatched = []
    latches = []
    for cells, _ in chains:
        for previous, current in zip([None] + cells, cells):
            if domains[current] == "reg_clk" and not LATCH.match(netlist.master[current]) and (previous is None or domains[previous] != "reg_clk"):
                segments += 1
            if previous is not None and domains[previous] != domains[current]:
                if LATCH.match(netlist.master[previous]):
                    latches.append(previous)
                else:
                    unlatched.append(f"{previous} to {current}")
    check.expect(len(register_chains) == 1 and segments == 1,
                 f"register-domain flops in one segment on one chain ({segments} found, on chains {register_chains})")
    check.expect(not unlatched and latches,
                 f"domain crossings on chains through lockup latches ({', '.join(latches) or 'no latch'}"
                 + (f", unlatched {', '.join(unlatched[:2])})" if unlatched else ")"))

    # Chain ends
    first_stages = [inst for inst in flops if SYNC_FIRST_STAGE.search(inst)]
    ending = [cells[-1] for cells, _ in chains if cells and SYNC_FIRST_STAGE.search(cells[-1])]
    check.expect(first_stages and not ending,
                 f"no chain ends on a synchronizer first stage ({len(first_stages)} first stages, {len(ending)} at chain ends)")


def check_outline(check, placed, die, core, dbu):
    print(f"check_floorplan: reading the placed outline from {placed}")
    if not pathlib.Path(placed).is_file():
        check.expect(False, f"placed database {placed} exists")
        return
    outline = {}
    for line in dump_database(placed, OUTLINE):
        fields = line.split()
        if fields and fields[0] in ("DIE", "CORE"):
            outline[fields[0]] = [int(value) for value in fields[1:]]
        elif fields and not re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", line):
            raise SystemExit(f"check_floorplan: unparsed line in the outline dump: {line[:200]}")
    def text(box):
        return "missing" if box is None else f"({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) to ({box[2] / dbu:.3f}, {box[3] / dbu:.3f}) um"

    check.expect(outline.get("DIE") == die, f"die {text(die)} as placed ({text(outline.get('DIE'))})")
    check.expect(outline.get("CORE") == core, f"core {text(core)} as placed ({text(outline.get('CORE'))})")


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what):
        print(f"{'ok  ' if condition else 'FAIL'} {what}")
        if not condition:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", help="database to check (default: the variant's placed database)")
    parser.add_argument("--variant", default="block", help="block, or a variant with its own settings file and build folder")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", help="floorplan report (default: the variant's)")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="largest difference of chain lengths; an ECO that adds flops to the nearest chains allows more")
    parser.add_argument("--placed", help="placed database whose outline a stitched one keeps (default: the variant's)")
    arguments = parser.parse_args()
    flow_dir = "build/flow" if arguments.variant == "block" else f"build/{arguments.variant}/flow"
    arguments.odb = arguments.odb or f"{flow_dir}/placed.odb"
    arguments.floorplan = arguments.floorplan or f"{flow_dir}/reports/floorplan.txt"
    arguments.placed = arguments.placed or f"{flow_dir}/placed.odb"
    check = Checker()

    # Settings
    # A variant's own settings file is read after the block's and overrides it.
    settings_files = [pathlib.Path(arguments.settings)]
    if arguments.variant != "block":
        settings_files.append(pathlib.Path(f"flow/settings_{arguments.variant}.tcl"))
    settings = {}
    for path in settings_files:
        print(f"check_floorplan: settings {path}")
        if not path.is_file():
            raise SystemExit(f"check_floorplan: settings file {path} missing")
        settings.update(read_settings(path))
    die_area_max = float(settings["die_area_max"]) if "die_area_max" in settings else None
    check.expect(settings.get("signal_bottom_layer") in SIGNAL_LAYERS and settings.get("signal_top_layer") == SIGNAL_LAYERS[-1],
                 f"signal layers {settings.get('signal_bottom_layer')} to {settings.get('signal_top_layer')} (M1 to M7)")
    check.expect(settings.get("supply_top_layer") == SUPPLY_ONLY_LAYERS[-1],
                 f"supply top layer {settings.get('supply_top_layer')} (M9)")
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        check.expect(settings.get(name) in SIGNAL_LAYERS, f"{name} {settings.get(name)} is a signal layer")
    if die_area_max is None:
        check.expect(abs(float(settings.get("core_utilization", 0)) * 100.0 - UTILIZATION_PCT) < 1e-6,
                     f"core_utilization {settings.get('core_utilization')} (0.54)")
    else:
        check.expect(0.0 < die_area_max <= DENSE_DIE_AREA_MAX_UM2, f"die_area_max {die_area_max} um2 (at most {DENSE_DIE_AREA_MAX_UM2})")
    halo = float(settings.get("macro_halo", 0))
    check.expect(halo > 0.0, f"macro_halo {halo} um")

    # Floorplan sizing
    print(f"check_floorplan: floorplan report {arguments.floorplan}")
    floorplan = read_report(pathlib.Path(arguments.floorplan))
    if die_area_max is None:
        check.expect(abs(floorplan["utilization_pct"] - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                     f"starting utilization {floorplan['utilization_pct']:.2f}% of cells after the scan swap and macros")
    else:
        print(f"note starting utilization {floorplan['utilization_pct']:.2f}% of cells after the scan swap and macros")

    # Database
    print(f"check_floorplan: reading {arguments.odb}")
    macros, rows, cells, pins, nets, terms, ports = [], [], [], [], [], [], []
    soft_blockages = 0
    stitched = False
    for line in dump_database(arguments.odb):
        fields = line.split()
        if not fields:
            continue
        kind, values = fields[0], fields[1:]
        if kind == "DBU":
            dbu, grid = int(values[0]), int(values[1])
        elif kind == "DIE":
            die = [int(value) for value in values]
        elif kind == "CORE":
            core = [int(value) for value in values]
        elif kind == "ROW":
            rows.append([int(value) for value in values])
        elif kind == "MACRO":
            macros.append(values)
        elif kind == "CELL":
            cells.append(values)
        elif kind == "PIN":
            pins.append(values)
        elif kind == "NET":
            nets.append(values)
        elif kind == "BLOCKAGE":
            soft_blockages += values[0] == "1"
        elif kind == "STITCHED":
            stitched = True
        elif kind == "TERM" and len(values) == 5:
            terms.append(values)
        elif kind == "PORT" and len(values) == 3:
            ports.append(values)
        elif not re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", line):
            raise SystemExit(f"check_floorplan: unparsed line in the database dump: {line[:200]}")
    if not cells or not macros:
        raise SystemExit("check_floorplan: the database dump is empty")

    # Outline
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    check.expect(abs(core_width - floorplan["core_width_um"]) < 0.01 and abs(core_height - floorplan["core_height_um"]) < 0.01,
                 f"core {core_width:.2f} x {core_height:.2f} um as sized at floorplan")
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    if die_area_max is not None:
        check.expect(die_area <= die_area_max, f"die area {die_area:.1f} um2 (at most {die_area_max:.1f})")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(abs(aspect - ASPECT_RATIO) <= ASPECT_RATIO * ASPECT_TOLERANCE, f"die aspect {aspect:.2f}:1 (4:1)")

    # Macros
    check.expect(len(macros) == MACRO_COUNT, f"{len(macros)} macros ({MACRO_COUNT})")
    halo_dbu = round(halo * dbu)
    centres = []
    boxes = {}
    for name, master, orient, status, *numbers in macros:
        x0, y0, x1, y1 = (int(value) for value in numbers[:4])
        boxes[name] = (x0, y0, x1, y1)
        centres.append((y0 + y1) / 2.0)
        check.expect(orient in ORIENTATIONS, f"{name} orientation {orient} (R0 or MY)")
        check.expect(x0 % grid == 0 and y0 % grid == 0, f"{name} on the manufacturing grid")
        check.expect(status in ("FIRM", "LOCKED"), f"{name} fixed ({status})")
        check.expect(core[0] <= x0 and x1 <= core[2] and core[1] <= y0 and y1 <= core[3], f"{name} inside the core")
        halo_box = [int(value) for value in numbers[4:]] if numbers[4] != "none" else None
        check.expect(halo_box is not None and min(halo_box) >= halo_dbu, f"{name} halo {halo_box} (at least {halo} um)")
        keep_out = (x0 - halo_dbu, y0 - halo_dbu, x1 + halo_dbu, y1 + halo_dbu)
        crossing_rows = [row for row in rows if row[0] < keep_out[2] and keep_out[0] < row[2] and row[1] < keep_out[3] and keep_out[1] < row[3]]
        check.expect(not crossing_rows, f"{name} keep-out free of rows ({len(crossing_rows)} cross it)")
        intruders = [cell for cell in cells if int(cell[2]) < keep_out[2] and keep_out[0] < int(cell[4])
                     and int(cell[3]) < keep_out[3] and keep_out[1] < int(cell[5])]
        check.expect(not intruders, f"{name} keep-out free of cells ({len(intruders)} inside)")
    check.expect(max(centres) - min(centres) <= 0.54 * dbu, "macros in one band across the middle")
    check.expect(soft_blockages > 0, f"{soft_blockages} soft blockages at channel mouths")

    # Macro order and facing
    def find(pattern):
        found = [name for name in boxes if re.search(pattern, name)]
        return found[0] if len(found) == 1 else None

    staging = [find(rf"u_staging.u_data{slice}\.u_macro$") for slice in range(8)]
    control = [name for name in boxes if name not in staging]
    check.expect(None not in staging, "eight staging data macros found by name")
    if None not in staging:
        west_staging = max(boxes[name][2] for name in staging[:4])
        east_staging = min(boxes[name][0] for name in staging[4:])
        check.expect(all(west_staging < boxes[name][0] and boxes[name][2] < east_staging for name in control),
                     "slices 0 to 3 west, control core in the centre, slices 4 to 7 east")
        orients = {name: orient for name, _, orient, *_ in macros}
        check.expect(all(orients[staging[slice]] == ("MY" if slice % 2 == 0 else "R0") for slice in range(8)),
                     "staging pairs face their shared channels (even slices MY, odd R0)")

    # Pin edges and slices
    ordered = sorted(boxes.items(), key=lambda item: item[1][0])
    spans = {}
    for index, (name, box) in enumerate(ordered):
        west = core[0] + float(settings.get("west_zone_width", 0)) * dbu / 2.0 if index == 0 else (ordered[index - 1][1][2] + box[0]) / 2.0
        east = core[2] if index == len(ordered) - 1 else (box[2] + ordered[index + 1][1][0]) / 2.0
        spans[name] = (west, east)
    control_span = (min(spans[name][0] for name in control), max(spans[name][1] for name in control))
    misplaced = []
    supply_pin_layers = set()
    for name, kind, layer, *numbers in pins:
        x0, y0, x1, y1 = (int(value) for value in numbers)
        if kind in ("POWER", "GROUND"):
            supply_pin_layers.add(layer)
            continue
        edge = "north" if y1 >= die[3] else "south" if y0 <= die[1] else "west" if x0 <= die[0] else "east"
        wanted = ("north" if any(re.match(pattern, name) for pattern in NORTH)
                  else "south" if any(re.match(pattern, name) for pattern in SOUTH)
                  else "west" if any(re.match(pattern, name) for pattern in WEST) else "unknown")
        centre = (x0 + x1) / 2.0
        bus = re.match(r"(pld_data|flit_data)\[(\d+)\]", name)
        if bus and None not in staging:
            span = spans[staging[int(bus.group(2)) // 64]]
        elif re.match(r"(desc_|pld_valid|pld_ready|flit_valid|flit_hdr|credit_return|stall)", name):
            span = control_span
        else:
            span = None
        if edge != wanted or layer not in SIGNAL_LAYERS or (span and not span[0] <= centre <= span[1]):
            misplaced.append(f"{name} on {edge} {layer} at x {centre / dbu:.2f}")
    signal_pins = len([pin for pin in pins if pin[1] not in ("POWER", "GROUND")])
    check.expect(supply_pin_layers == {SUPPLY_ONLY_LAYERS[-1]}, f"supply pins on {' '.join(sorted(supply_pin_layers))} (M9)")
    check.expect(signal_pins > 0 and not misplaced,
                 f"{signal_pins} pins on their edges, slices and signal layers" + (f": {', '.join(misplaced[:5])}" if misplaced else ""))

    # Scan flops
    plain = [cell for cell in cells if cell[0].startswith("DFF")]
    scan = [cell for cell in cells if cell[0].startswith("SDF")]
    netlist = Netlist(terms, ports) if stitched else None
    unenabled = [cell for cell in scan if cell[6] != "scan_en" and not (netlist and netlist.root(cell[6]) == "port:scan_en")]
    check.expect(not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops")
    check.expect(not unenabled, f"scan enable on every scan flop ({len(unenabled)} without)")
    if stitched:
        check_chains(check, netlist, arguments.chain_spread)
        check_outline(check, arguments.placed, die, core, dbu)
    else:
        print("note chains are not stitched yet, so chain count and balance are not checked")

    # Routing layers
    supply_nets = [net for net in nets if net[1] in ("POWER", "GROUND")]
    signal_nets = [net for net in nets if net[1] not in ("POWER", "GROUND")]
    high_signal = [net[0] for net in signal_nets if set(net[2:]) - set(SIGNAL_LAYERS)]
    check.expect(not high_signal, f"signal wires on M1 to M7 only ({len(high_signal)} above)")
    supply_layers = sorted({layer for net in supply_nets for layer in net[2:]})
    check.expect(set(SUPPLY_ONLY_LAYERS) <= set(supply_layers), f"supply grid layers {' '.join(supply_layers)} reach M8 and M9")

    # Placed utilization
    core_area = core_width * core_height
    cell_area = sum((int(cell[4]) - int(cell[2])) * (int(cell[5]) - int(cell[3])) for cell in cells if cell[7] != "CORE_SPACER") / dbu / dbu
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values()) / dbu / dbu
    unplaced = [cell for cell in cells if cell[1] not in ("PLACED", "FIRM", "LOCKED")]
    print(f"note placed utilization {100.0 * (cell_area + macro_area) / core_area:.1f}% with taps and repair buffers")
    check.expect(not unplaced, f"every cell placed ({len(unplaced)} not)")

    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'} ({check.failures} failed)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
