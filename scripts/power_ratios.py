import json
import sys
from pathlib import Path

RUNS = ("workload", "quarter", "idle")
PARTS = {"cells": "standard-cell power", "sram": "SRAM dynamic power"}
LIMITS = (
    ("standard cells at idle", "idle", "cells", 15.0),
    ("standard cells at quarter load", "quarter", "cells", 40.0),
    ("SRAM dynamic power at idle", "idle", "sram", 10.0),
)


class PowerError(Exception):
    pass


def measure(folder):
    report_path = folder / "report.json"
    table_path = folder / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            raise PowerError(f"there is no file {path}")
    try:
        report = json.loads(report_path.read_text())
    except ValueError as error:
        raise PowerError(f"{report_path} is not JSON: {error}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise PowerError(f"the power check in {report_path} is {status or 'missing'}")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise PowerError(f"{report_path} gives no {name}")

    # SRAM DYNAMIC POWER
    lines = table_path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
        raise PowerError(f"{table_path} has no known header")
    sram_watts = 0.0
    srams = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching = float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            raise PowerError(f"{table_path} line {number} is not an instance's power: {line!r}")
        if fields[1].startswith("RM_IHPSG13_"):
            sram_watts += internal + switching
            srams += 1
    if srams == 0:
        raise PowerError(f"{table_path} holds no SRAM")

    total = figures["power_mw"]
    macros = figures["macro_power_mw"]
    pads = figures["pad_power_mw"]
    return {"total": total, "cells": total - macros - pads, "macros": macros, "pads": pads,
            "sram": sram_watts * 1e3, "srams": srams}


def ratios(found):
    rows = []
    for label, run, part, limit in LIMITS:
        full = found["workload"][part]
        if full <= 0:
            raise PowerError(f"the workload run gives {full:.4g} mW of {PARTS[part]}")
        rows.append((label, run, part, 100.0 * found[run][part] / full, limit))
    return rows


def main():
    root = Path(sys.argv[1])
    try:
        found = {run: measure(root / run) for run in RUNS}
        rows = ratios(found)
    except PowerError as error:
        print(f"POWER RATIOS FAIL: {error}")
        sys.exit(1)

    # FIGURES
    print(f"{'run':<10} {'total mW':>10} {'cells mW':>10} {'macros mW':>10} {'pads mW':>10} {'SRAM dynamic mW':>16}")
    for run in RUNS:
        figures = found[run]
        print(f"{run:<10} {figures['total']:>10.3f} {figures['cells']:>10.3f} {figures['macros']:>10.3f} "
              f"{figures['pads']:>10.3f} {figures['sram']:>16.3f}")
    print()

    # RATIOS
    over = []
    print(f"{'ratio to the workload run':<32} {'measured':>9} {'limit':>7}")
    for label, run, part, ratio, limit in rows:
        print(f"{label:<32} {ratio:>8.1f}% {limit:>6.0f}%")
        if ratio > limit:
            over.append(f"{label} is {ratio:.1f}% of full load, over {limit:.0f}%")

    for message in over:
        print(f"POWER RATIOS FAIL: {message}")
    if over:
        sys.exit(1)
    print("POWER RATIOS PASS")


if __name__ == "__main__":
    main()
