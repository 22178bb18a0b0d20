#!/usr/bin/env python3
# Threshold voltage and hold buffer targets
import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

# Targets of the specification
SLVT_LIMIT_PCT = 35.0
HOLD_AREA_LIMIT_PCT = 10.0

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
TOOL_LINE = re.compile(r"\[(INFO|WARNING) [A-Z]+-\d+\]")

DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "DBU [$block getDbUnitsPerMicron]"
set prefixes $::env(CHECK_HOLD_PREFIXES)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists count($name)]} {
    set count($name) 0
    set hold($name) 0
    set kind($name) "[$master getType] [$master getWidth] [$master getHeight]"
  }
  incr count($name)
  foreach prefix $prefixes {
    if {[string match ${prefix}* [$inst getName]]} {
      incr hold($name)
      break
    }
  }
}
foreach name [lsort [array names count]] {
  puts "MASTER $name $kind($name) $count($name) $hold($name)"
}
puts "END"
"""


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what):
        print(f"{'ok  ' if condition else 'FAIL'} {what}", flush=True)
        if not condition:
            self.failures += 1


def dump_database(odb, prefixes):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script.name],
                                env=dict(os.environ, CHECK_ODB=str(odb), CHECK_HOLD_PREFIXES=" ".join(prefixes)),
                                capture_output=True, text=True, timeout=900)
    finally:
        os.unlink(script.name)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default="build/flow_back/6_final.odb")
    parser.add_argument("--hold-prefix", action="append", dest="hold_prefixes",
                        help="instance name prefix of a hold buffer, repeatable (default hold)")
    parser.add_argument("--out", default="build/own")
    arguments = parser.parse_args()
    prefixes = arguments.hold_prefixes or ["hold"]
    check = Checker()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the database
    if not pathlib.Path(arguments.odb).is_file():
        check.expect(False, f"cells input {arguments.odb} exists")
        return 1
    print(f"check_cells: reading {arguments.odb}, hold buffers named {', '.join(p + '*' for p in prefixes)}", flush=True)
    result = dump_database(arguments.odb, prefixes)
    check.expect(result.returncode == 0, f"cells session exit status {result.returncode}")
    masters = []
    dbu = None
    ended = False
    unparsed = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MASTER" and len(fields) == 7:
            name, kind, width, height, count, hold = fields[1:]
            masters.append((name, kind, int(width) * int(height), int(count), int(hold)))
        elif fields[0] == "DBU" and len(fields) == 2:
            dbu = int(fields[1])
        elif fields[0] == "END" and len(fields) == 1:
            ended = True
        elif not TOOL_LINE.match(line):
            unparsed.append(line)
    check.expect(not unparsed, "cells session output parsed" + (f": unparsed line '{unparsed[0][:120]}'" if unparsed else ""))
    check.expect(ended and dbu and masters, "cells session complete")
    if result.returncode != 0 or unparsed or not (ended and dbu and masters):
        print(result.stderr[-2000:], flush=True)
        return 1

    # Sort masters by threshold voltage
    # Taps, fill and decap are physical only and are left out of the cell counts.
    count_by_vt = {vt: 0 for vt in VT_NAMES.values()}
    area_by_vt = {vt: 0.0 for vt in VT_NAMES.values()}
    physical = {"count": 0, "area": 0.0}
    fill_area = 0.0
    macro_count = 0
    cell_area = 0.0
    hold_count = 0
    hold_area = 0.0
    hold_masters = {}
    unknown = []
    for name, kind, size, count, hold in masters:
        area = size * count / dbu / dbu
        if kind == "BLOCK":
            macro_count += count
            continue
        if kind == "CORE_SPACER":
            fill_area += area
        else:
            cell_area += area
            hold_count += hold
            hold_area += size * hold / dbu / dbu
            if hold:
                hold_masters[name] = hold
        if kind.startswith(PHYSICAL_ONLY):
            physical["count"] += count
            physical["area"] += area
            continue
        match = VT_SUFFIX.search(name)
        if not match:
            unknown.append(name)
            continue
        vt = VT_NAMES[match.group(1)]
        count_by_vt[vt] += count
        area_by_vt[vt] += area
    check.expect(not unknown, f"threshold voltage of every standard cell known ({', '.join(unknown[:5]) or 'none unknown'})")

    # Judge the SLVT share
    cells = sum(count_by_vt.values())
    logic_area = sum(area_by_vt.values())
    if not cells or not cell_area:
        check.expect(False, "cells found in the database")
        return 1
    slvt_pct = 100.0 * count_by_vt["SLVT"] / cells
    check.expect(slvt_pct <= SLVT_LIMIT_PCT,
                 f"cells SLVT share: {slvt_pct:.1f}% of {cells} standard cells (limit {SLVT_LIMIT_PCT:.0f}%)")

    # Judge the hold buffer area
    hold_pct = 100.0 * hold_area / cell_area
    check.expect(hold_pct <= HOLD_AREA_LIMIT_PCT,
                 f"cells hold buffer area: {hold_pct:.2f}% of {cell_area:.1f} um2, {hold_count} buffers (limit {HOLD_AREA_LIMIT_PCT:.0f}%)")

    # Write the cell report
    rows = [[vt, count_by_vt[vt], f"{100.0 * count_by_vt[vt] / cells:.1f}", f"{area_by_vt[vt]:.1f}",
             f"{100.0 * area_by_vt[vt] / logic_area:.1f}"] for vt in ("SLVT", "LVT", "RVT")]
    rows.append(["total", cells, "100.0", f"{logic_area:.1f}", "100.0"])
    widths = [max(len(str(row[index])) for row in rows + [["Vt", "cells", "% cells", "area um2", "% area"]]) for index in range(5)]

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    hold_lines = "\n".join(f"{name}  {count}" for name, count in sorted(hold_masters.items(), key=lambda item: -item[1]))
    text = f"""kirkbean_scm cell report

Database: {arguments.odb}

Cells by threshold voltage

Standard cells only. {physical['count']} tap, fill and decap cells ({physical['area']:.1f} um2) and {macro_count} macros are left out.

{line(["Vt", "cells", "% cells", "area um2", "% area"])}
{line(["-" * width for width in widths])}
{chr(10).join(line(row) for row in rows)}

Hold buffers

Instances named {', '.join(prefix + '*' for prefix in prefixes)}. The cell area leaves out fill and decap ({fill_area:.1f} um2) and macros.

buffers  {hold_count}
area     {hold_area:.1f} um2
cells    {cell_area:.1f} um2
share    {hold_pct:.2f}%

Hold buffers by master

{hold_lines or 'none'}
"""
    report_path = out / "cell_report.txt"
    report_path.write_text(text)
    print(f"check_cells: {count_by_vt['SLVT']} SLVT, {count_by_vt['LVT']} LVT, {count_by_vt['RVT']} RVT cells, report in {report_path}",
          flush=True)
    print(f"check_cells: {'FAIL' if check.failures else 'PASS'} ({check.failures} failed)", flush=True)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
