#!/usr/bin/env python3
# IR drop maps for the hand-off
import argparse
import csv
import hashlib
import json
import pathlib
import re
import sys
import tempfile
import tomllib

import numpy

try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.patches
    import matplotlib.pyplot
except ImportError:
    matplotlib = None

# Bin the pins by two cell rows, so that every bin holds a rail
BIN_X_UM = 0.54
BIN_Y_UM = 1.08
SIGNOFF_ITEM = re.compile(r"^([\d.]+) % .*?, ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)")


def read_sources(path):
    points = []
    for line in path.read_text().split():
        x, y, size, volts = (float(field) for field in line.split(","))
        points.append((x, y, size, volts))
    if not points:
        raise ValueError(f"no sources in {path}")
    return points


def read_voltages(path):
    rows = []
    with path.open() as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                rows.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]), row["Instance"]))
            except (KeyError, TypeError, ValueError):
                raise ValueError(f"{path}:{number} unparsed: {row}")
    if not rows:
        raise ValueError(f"no voltages in {path}")
    return rows


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def read_signoff(report, odb, odb_hash):
    # Take sign-off's drop per rail, from the run on the same database
    # An ECO's run also lists the database that it was frozen against, so the input is found by its path.
    data = json.loads(report.read_text())
    run_hash = next((value for key, value in data.get("inputs", {}).items()
                     if pathlib.Path(key).resolve() == odb.resolve()), None)
    if run_hash != odb_hash:
        raise ValueError(f"{report} judged database {str(run_hash)[:8]} at {odb}, not this one ({odb_hash[:8]})")
    check = data.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{report} has no ir check")
    rails = {}
    for item in check["items"]:
        if item["name"].startswith("drop/"):
            match = SIGNOFF_ITEM.match(item["text"])
            if not match:
                raise ValueError(f"{report}: unparsed ir item {item['text']}")
            percent, millivolts, place, x, y = match.groups()
            rails[item["name"].split("/", 1)[1]] = {"pct": float(percent), "mv": float(millivolts), "place": place,
                                                    "x": float(x), "y": float(y)}
    notes = " ".join(check.get("notes", []))
    return rails, notes


def draw(net, nodes, drops, macros, sources, die, limit_mv, worst, signoff, label, caption, path):
    columns = int(die[0] / BIN_X_UM) + 1
    rows = int(die[1] / BIN_Y_UM) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    column_index = numpy.clip((nodes[:, 0] / BIN_X_UM).astype(int), 0, columns - 1)
    row_index = numpy.clip((nodes[:, 1] / BIN_Y_UM).astype(int), 0, rows - 1)
    order = numpy.argsort(drops)
    grid[row_index[order], column_index[order]] = drops[order]

    figure, axes = matplotlib.pyplot.subplots(figsize=(13.0, 4.4))
    image = axes.imshow(grid, origin="lower", extent=(0.0, die[0], 0.0, die[1]), cmap="turbo", vmin=0.0, vmax=limit_mv,
                        interpolation="nearest", aspect="equal")
    axes.add_patch(matplotlib.patches.Rectangle((0.0, 0.0), die[0], die[1], fill=False, edgecolor="black", linewidth=0.8))

    # Enlarge the SRAM supply pins
    # Each macro has one supply pin in the analysis, which a bin alone would hide.
    axes.scatter(nodes[macros, 0], nodes[macros, 1], c=drops[macros], cmap="turbo", vmin=0.0, vmax=limit_mv, marker="s",
                 s=60, edgecolors="black", linewidths=0.5)
    for x, y, size, _ in sources:
        axes.add_patch(matplotlib.patches.Rectangle((x - size / 2.0, y - size / 2.0), size, size, fill=False,
                                                    edgecolor="white", linewidth=1.0, linestyle="--"))
    axes.plot(worst[0], worst[1], marker="x", color="black", markersize=11, markeredgewidth=2.5)
    axes.annotate(f"worst {worst[2]:.2f} mV", (worst[0], worst[1]), xytext=(30, 40), textcoords="offset points",
                  fontsize=9, color="black", backgroundcolor="white", arrowprops={"arrowstyle": "-", "color": "black"})
    if signoff:
        axes.plot(signoff["x"], signoff["y"], marker="o", color="black", markerfacecolor="none", markersize=9,
                  markeredgewidth=1.5)
        axes.annotate(f"sign-off worst {signoff['mv']:.1f} mV", (signoff["x"], signoff["y"]), xytext=(30, -50),
                      textcoords="offset points", fontsize=9, color="black", backgroundcolor="white",
                      arrowprops={"arrowstyle": "-", "color": "black"})
    axes.set_xlim(0.0, die[0])
    axes.set_ylim(0.0, die[1])
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{net} static IR drop, {label}")
    bar = figure.colorbar(image, ax=axes, fraction=0.025, pad=0.01)
    bar.set_label(f"{net} drop (mV)")
    figure.text(0.01, 0.07, caption, fontsize=9)
    figure.text(0.01, 0.02, "Squares are the SRAM supply pins, dashed outlines the bump pads that feed the rail on M9, "
                "x the worst pin, o the worst point of sign-off.", fontsize=9)
    figure.subplots_adjust(left=0.05, right=0.93, top=0.9, bottom=0.24)
    figure.savefig(path, dpi=110)
    matplotlib.pyplot.close(figure)


def build(ir_dir, signoff_report, odb, label, out):
    if matplotlib is None:
        print("FAIL handoff_ir_map: needs matplotlib (python3 -m pip install matplotlib)", flush=True)
        return 1
    try:
        limits = tomllib.loads(pathlib.Path("signoff/kirkbean_scm.limits.toml").read_text())
        limit_pct = float(limits["limits"]["ir_drop_pct"])
        die = [float(value) for value in (ir_dir / "die.txt").read_text().split()]
        supply = max(volts for *_, volts in read_sources(ir_dir / "VDD.loc"))
        odb_hash = digest(odb)
        signoff, notes = read_signoff(signoff_report, odb, odb_hash)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL handoff_ir_map: {error}", flush=True)
        return 1
    limit_mv = limit_pct / 100.0 * supply * 1000.0
    label = f"{label}, database {odb_hash[:8]}" if label else f"database {odb_hash[:8]}"
    print(f"handoff_ir_map: {label}, supply {supply:.2f} V, limit {limit_pct:.1f}% ({limit_mv:.1f} mV)", flush=True)

    lines = [f"kirkbean_scm static IR drop", "",
             f"Generated by scripts/handoff_ir_map.py from {ir_dir} and {signoff_report}, {label}.",
             f"Own analysis: scripts/ir_floorplan.tcl at {supply:.2f} V with bump feeds on M9. Sign-off: {notes}.", ""]
    failures = 0
    out.mkdir(parents=True, exist_ok=True)
    for net in ("VDD", "VSS"):
        try:
            rows = read_voltages(ir_dir / f"{net}.voltage.csv")
            sources = read_sources(ir_dir / f"{net}.loc")
        except (OSError, ValueError) as error:
            print(f"FAIL handoff_ir_map: {error}", flush=True)
            failures += 1
            continue
        if net not in signoff:
            print(f"FAIL handoff_ir_map: sign-off report has no drop for {net}", flush=True)
            failures += 1
            continue
        nodes = numpy.array([(x, y) for x, y, _, _ in rows])
        volts = numpy.array([value for _, _, value, _ in rows])
        drops = 1000.0 * ((supply - volts) if net == "VDD" else volts)
        index = int(numpy.argmax(drops))
        worst = (nodes[index, 0], nodes[index, 1], drops[index], rows[index][3])
        macros = numpy.array([name.endswith("u_macro") for *_, name in rows])
        worst_pct = worst[2] / (supply * 1000.0) * 100.0
        theirs = signoff[net]
        comparison = (f"{net}: worst {worst[2]:.2f} mV ({worst_pct:.2f}%) at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f}) "
                      f"with {len(sources)} bump feeds; sign-off {theirs['mv']:.1f} mV ({theirs['pct']:.2f}%) at "
                      f"{theirs['place']}, fed over every M9 pin shape; limit {limit_pct:.0f}%")
        lines.append(comparison)
        lines.append(f"{net}: mean {drops.mean():.2f} mV over {len(rows)} supply pins, map ir_{net}.png")
        draw(net, nodes, drops, macros, sources, die, limit_mv, worst, theirs, label, comparison, out / f"ir_{net}.png")
        print(f"handoff_ir_map: {comparison}", flush=True)
    (out / "ir.rpt").write_text("\n".join(lines) + "\n")
    print(f"handoff_ir_map: {'FAIL' if failures else 'PASS'} ({failures} failed), report in {out / 'ir.rpt'}", flush=True)
    return 1 if failures else 0


def self_test(ir_dir, signoff_report, odb, out):
    caught = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)

        # Cut the VSS voltages short in the middle of a row
        bad_dir = folder / "ir"
        bad_dir.mkdir()
        for name in ("die.txt", "VDD.loc", "VSS.loc", "VDD.voltage.csv"):
            (bad_dir / name).symlink_to((ir_dir / name).resolve())
        text = (ir_dir / "VSS.voltage.csv").read_text()
        (bad_dir / "VSS.voltage.csv").write_text(text[:len(text) // 2].rsplit(",", 1)[0] + "\n")
        print("handoff_ir_map: self-test 1, VSS voltages cut off in a row", flush=True)
        caught += bool(build(bad_dir, signoff_report, odb, "self-test", folder / "out"))

        # Compare against a sign-off run of another database
        report = json.loads(signoff_report.read_text())
        for key in report["inputs"]:
            if key.endswith("6_final.odb"):
                report["inputs"][key] = "0" * 64
        (folder / "report.json").write_text(json.dumps(report))
        print("handoff_ir_map: self-test 2, sign-off report of another database", flush=True)
        caught += bool(build(ir_dir, folder / "report.json", odb, "self-test", folder / "out"))
    print(f"handoff_ir_map: self-test {'PASS' if caught == 2 else 'FAIL'}, {caught} of 2 bad inputs failed", flush=True)
    return 0 if caught == 2 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", type=pathlib.Path, help="folder of scripts/ir_floorplan.tcl on the final database")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="report.json of the sign-off run")
    parser.add_argument("--odb", type=pathlib.Path, required=True, help="final database, to match the sign-off run")
    parser.add_argument("--label", default="", help="run name printed on the maps")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.ir_dir, arguments.signoff, arguments.odb, arguments.out)
    return build(arguments.ir_dir, arguments.signoff, arguments.odb, arguments.label, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
