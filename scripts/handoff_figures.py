import argparse
import hashlib
import json
import os
import re
import sys

import klayout.db as db

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PIN_FIGURES = ["host_inputs_setup", "host_inputs_hold", "host_ready_latest", "host_ready_earliest",
               "rmii_latest", "rmii_earliest"]
VIEW_PINS = ["host_ready", "txa_txd[0]", "host_valid", "host_data[0]"]
GDS_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
              "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILLER = 22
SHIFT_PERIOD_NS = 40.0
IR_LOAD_FACTOR = 1.25


class Unread(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Unread(message)


def read_text(path):
    need(os.path.isfile(path), f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def sha256(path):
    need(os.path.isfile(path), f"{path} is missing")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def find(pattern, text, where):
    match = re.search(pattern, text, re.M)
    need(match, f"no match for '{pattern}' in {where}")
    return match


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--scan-log", required=True)
parser.add_argument("--top-layer-log", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

lines = []
differences = []


def out(text=""):
    lines.append(text)


def compare(name, agrees, detail):
    out(f"{name}: {'agrees' if agrees else 'DIFFERS'} ({detail})")
    if not agrees:
        differences.append(name)


def figures_file(path, words):
    rows = [line.split() for line in read_text(path).splitlines() if line.strip()]
    need(rows, f"{path} is empty")
    return [row for row in rows if len(row) >= words]


try:
    # SIGN-OFF REPORT
    report_path = os.path.join(args.signoff, "report.json")
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        raise Unread(f"{report_path} is not JSON: {error}")
    for key in ("version", "verdict", "figures", "checks", "inputs", "not_run"):
        need(key in report, f"{report_path} has no '{key}'")
    checks = report["checks"]
    figures = report["figures"]

    def item(check, name):
        need(check in checks, f"{report_path} has no check '{check}'")
        for entry in checks[check]["items"]:
            if entry["name"] == name:
                return entry
        raise Unread(f"{report_path} has no item '{name}' in check '{check}'")

    def figure(key):
        need(key in figures, f"{report_path} has no figure '{key}'")
        return figures[key]

    # RUN
    out("RUN")
    inputs = report["inputs"]
    for label, path, flow_name in (("final database", args.odb, "6_final.odb"),
                                   ("filled GDS", args.gds, "6_final_filled.gds")):
        signed = [digest for name, digest in inputs.items() if name.endswith("/" + flow_name)]
        need(len(signed) == 1, f"{report_path} lists no input named {flow_name}")
        compare(f"{label} {path} is the one sign-off read", sha256(path) == signed[0], f"sha256 {signed[0][:12]}")
    out(f"sign-off version {report['version']}, verdict {report['verdict']}, "
        f"checks not run: {', '.join(report['not_run']) or 'none'}")
    out()

    # BOARD TIMING AT THE PINS
    out("PINS (ns after the io_clk edge at the pin; slack and arrival from make handoff)")
    pins = {}
    for corner in CORNERS:
        path = os.path.join(args.handoff, f"egr_chip_{corner}_pins.txt")
        rows = {row[0]: row for row in figures_file(path, 5) if row[0] != "figure"}
        for name in PIN_FIGURES:
            need(name in rows, f"{path} has no line for {name}")
            try:
                slack, arrival = float(rows[name][1]), float(rows[name][2])
            except ValueError:
                raise Unread(f"{path}: the line for {name} does not parse")
            pins[(corner, name)] = (slack, arrival, rows[name][3], rows[name][4])
    out(f"{'figure':30} {'slow':>20} {'typ':>20} {'fast':>20}")
    for name in PIN_FIGURES:
        cells = [f"{pins[(corner, name)][0]:.3f}/{pins[(corner, name)][1]:.3f}" for corner in CORNERS]
        out(f"{name + ' slack/arrival':30} {cells[0]:>20} {cells[1]:>20} {cells[2]:>20}")
    for name in PIN_FIGURES:
        ends = [pins[(corner, name)][2 if "host_inputs" in name else 3] for corner in CORNERS]
        out(f"{name} worst pin: slow {ends[0]}, typ {ends[1]}, fast {ends[2]}")
    for name in PIN_FIGURES:
        if "latest" in name:
            limit = {round(pins[(corner, name)][0] + pins[(corner, name)][1], 3) for corner in CORNERS}
            out(f"{name}: arrival plus slack {', '.join(f'{value:.3f}' for value in sorted(limit))} ns")
        elif "earliest" in name:
            limit = {round(pins[(corner, name)][1] - pins[(corner, name)][0], 3) for corner in CORNERS}
            out(f"{name}: arrival less slack {', '.join(f'{value:.3f}' for value in sorted(limit))} ns")

    timing = {}
    for view in ("flat", "model"):
        for corner in CORNERS:
            path = os.path.join(args.work, f"{view}_{corner}.txt")
            for row in figures_file(path, 4):
                timing[tuple(row[:4] if row[2] in ("setup", "hold") else row[:3])] = row
    for corner in CORNERS:
        key = ("flat", corner, "host_register_clock")
        need(key in timing, f"no clock arrival at the host input registers at {corner}")
        out(f"clock arrival at the {timing[key][3]} host input registers, {corner}, mean without derates: "
            f"{float(timing[key][4]):.3f} ns")
    for corner in CORNERS:
        key = ("model", corner, "host_input_capacitance")
        need(key in timing, f"no input capacitance of the {corner} model")
        out(f"model input pin capacitance, {corner}: {timing[key][3]} to {timing[key][4]} pF")
    out()

    # SCAN CHAINS
    out("SCAN CHAINS (final database)")
    layout_path = os.path.join(args.work, "layout.txt")
    layout = {}
    chains = []
    straps = []
    bond_pads = []
    nearest_pads = []
    for row in figures_file(layout_path, 2):
        if row[0] == "chain":
            chains.append(row)
        elif row[0] == "strap":
            straps.append(row)
        elif row[0] == "bond_pad":
            bond_pads.append(row)
        elif row[0] == "nearest_pad":
            nearest_pads.append(row)
        else:
            layout[row[0]] = row[1:]
    need(len(chains) == 4, f"{layout_path} has {len(chains)} chains, not 4")
    scan_log = read_text(args.scan_log)
    need(re.search(r"^SCAN SHIFT PASS", scan_log, re.M), f"{args.scan_log} does not pass")
    simulated = {int(chain): int(length) for chain, length in
                 re.findall(r"^Scan chain (\d): (\d+) flops, pattern out after \2 shifts", scan_log, re.M)}
    need(len(simulated) == 4, f"{args.scan_log} does not give four chains")
    backslash = "\\"
    out(f"{'chain':6} {'flops':>6} {'io_clk':>7} {'latch':>6} {'core_clk':>9}  order  last flop")
    for row in chains:
        chain, flops, io_flops, latches, core_flops, order, last = row[1:8]
        out(f"{chain:6} {flops:>6} {io_flops:>7} {latches:>6} {core_flops:>9}  {order}  "
            f"{last.replace(backslash, '')}")
    for row in chains:
        compare(f"chain {row[1]} length against the scan shift simulation", simulated[int(row[1])] == int(row[2]),
                f"{row[2]} traced, {simulated[int(row[1])]} shifted")
    longest = max(int(row[2]) for row in chains)
    out(f"load: {longest} shift cycles, {longest * SHIFT_PERIOD_NS / 1000:.1f} us at 25 MHz")
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        entry = item("slack", f"{check}/shift/{CORNERS[corner]}")
        match = find(r"^([-0-9.e+]+) ns \(at least [-0-9.]+\), (.+)$", entry["text"], report_path)
        out(f"shift {check} at {corner}: {float(match.group(1)):+.3f} ns, {match.group(2)}")
    out()

    # SUPPLY
    out("SUPPLY")
    for rail in ("VDD", "VSS"):
        entry = item("ir", f"drop/{rail}")
        match = find(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$", entry["text"], report_path)
        out(f"IR drop {rail}: {float(match.group(1)):.2f}% ({match.group(3)} mV), limit {match.group(2)}%, at {match.group(4)}")
    ir_worst = figure("ir_drop_pct")
    total = item("power", "total")["text"]
    match = find(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total, report_path)
    signoff_power = figure("power_mw")
    out(f"sign-off power: {signoff_power:.2f} mW on {match.group(2)}, mode {match.group(3)}, corner {match.group(4)}")
    ratios = read_text(os.path.join(args.power, "ratios.txt"))
    table = {}
    for run in ("workload", "quarter", "idle"):
        row = find(rf"^{run}\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$", ratios, "ratios.txt")
        table[run] = [float(value) for value in row.groups()]
    steady = table["workload"][0]
    out(f"steady phase of the workload run (full load): {steady:.2f} mW, standard cells {table['workload'][1]:.2f} mW")
    out(f"worst drop at {IR_LOAD_FACTOR} times the steady phase: {ir_worst * IR_LOAD_FACTOR * steady / signoff_power:.2f}%")
    for label in ("standard cells at idle", "standard cells at quarter load", "SRAM dynamic power at idle"):
        row = find(rf"^{label}\s+([0-9.]+)%\s+([0-9.]+)%$", ratios, "ratios.txt")
        out(f"{label}: {row.group(1)}% against {row.group(2)}%")
    out(f"standard cells: idle {table['idle'][1]:.2f} mW, quarter {table['quarter'][1]:.2f} mW, "
        f"full load {table['workload'][1]:.2f} mW; SRAM dynamic: idle {table['idle'][4]:.3f} mW, "
        f"full load {table['workload'][4]:.3f} mW")
    out()

    # KEEP-OUT SQUARE
    out("KEEP-OUT SQUARE (final database)")
    for key in ("keepout", "keepout_blockage", "keepout_obstructions", "keepout_rows", "keepout_cells",
                "keepout_signal_nets", "keepout_strap_vias", "keepout_lower_supply_shapes", "state1_sram",
                "schedule_sram", "rows_at_west_edge", "nearest_logic_cell", "nearest_filler_cell", "core", "die"):
        need(key in layout, f"{layout_path} has no {key}")
        out(f"{key}: {' '.join(layout[key])}")
    need(straps, f"{layout_path} lists no strap over the square")
    out("straps (layer, net, centre, width, from, to, inside):")
    for row in sorted(straps, key=lambda row: (row[1], row[2], float(row[3]))):
        out("  " + " ".join(row[1:]))
    need(len(nearest_pads) == 4, f"{layout_path} lists {len(nearest_pads)} nearest pads")
    for row in nearest_pads:
        out(f"nearest pad: {row[2]} at ({row[3]}, {row[4]}), {row[1]} um from the square")

    square = [float(value) for value in layout["keepout"]]
    need(len(square) == 4, "the keep-out square does not parse")
    layout_gds = db.Layout()
    layout_gds.read(args.gds)
    need(layout_gds.top_cell() is not None, f"{args.gds} has no top cell")
    box = db.DBox(*square).to_itype(layout_gds.dbu)
    clip = db.Region(box)
    found = {}
    for index in layout_gds.layer_indexes():
        info = layout_gds.get_info(index)
        for name, gds_layer in GDS_LAYERS.items():
            if info.layer == gds_layer:
                region = db.Region(layout_gds.top_cell().begin_shapes_rec_overlapping(index, box)) & clip
                found.setdefault(name, {})[info.datatype] = region
    for name in GDS_LAYERS:
        regions = found.get(name, {})
        shapes = sum(region.merged().count() for region in regions.values())
        fill = regions.get(FILLER, db.Region()).merged().area() / clip.area()
        drawn = sum((region for key, region in regions.items() if key != FILLER), db.Region()).merged().area() / clip.area()
        out(f"GDS {name}: {shapes} shapes in the square, fill {100 * fill:.1f}%, other {100 * drawn:.1f}%")
    out()

    # VIEWS
    out("VIEWS")
    lef_path = os.path.join(args.handoff, "egr_chip.lef")
    lef = read_text(lef_path)
    size = find(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, lef_path)
    compare("LEF size against the die", [float(value) for value in size.groups()] ==
            [float(value) for value in layout["die"]], f"{size.group(1)} x {size.group(2)}")
    lef_pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", lef, re.M | re.S):
        for layer, rect in re.findall(r"LAYER (\S+) ;\s*RECT\s+([-0-9. ]+) ;", body):
            x0, y0, x1, y1 = (float(value) for value in rect.split())
            lef_pins.setdefault(name, []).append((layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))
    need(lef_pins, f"{lef_path} has no pin")
    obstructed = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", lef, re.M | re.S)
    need(obstructed, f"{lef_path} has no OBS")
    blocked = re.findall(r"LAYER (\S+) ;", obstructed.group(1))
    out(f"LEF blocks: {', '.join(blocked)}")
    layout_pins = {}
    for row in bond_pads:
        need(len(row) == 9, f"{layout_path}: bond pad line of {row[1]} does not parse")
        name, x, y, width, height = row[1:6]
        layout_pins.setdefault(name, []).append(("TopMetal2", float(x), float(y), float(width), float(height)))
    matched = sorted(lef_pins) == sorted(layout_pins) and all(
        sorted(lef_pins[name]) == sorted(layout_pins[name]) for name in lef_pins)
    compare("LEF pins against the bond pads of the database", matched,
            f"{sum(len(shapes) for shapes in lef_pins.values())} pin shapes on {len(lef_pins)} pins")
    out(f"pads: {' '.join(layout['pads'])}, bond pads {layout['bond_pads'][0]}")
    out(f"bond pad sizes: {sorted({(row[4], row[5]) for row in bond_pads})}, inset from the die edge: "
        f"{sorted({row[6] for row in bond_pads})} um, layers: {sorted({row[7] for row in bond_pads})}")
    for row in bond_pads:
        out(f"bond pad {row[1]} ({row[2]}, {row[3]}) {row[8]}")

    for corner, name in CORNERS.items():
        capacitance = figure(f"wire_capacitance_{name}_pf")
        path = os.path.join(args.handoff, f"egr_chip_{corner}.spef")
        need(os.path.isfile(path), f"{path} is missing")
        total_pf = 0.0
        nets = 0
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    need(line.split()[1:3] == ["1", "PF"], f"{path} does not count in pF")
                elif line.startswith("*D_NET"):
                    total_pf += float(line.split()[2])
                    nets += 1
        need(nets > 0, f"{path} has no net")
        compare(f"SPEF wire capacitance, {corner}", abs(total_pf - capacitance) < 0.01,
                f"{total_pf:.1f} pF on {nets} nets, sign-off {capacitance:.1f} pF")

    ours = os.path.join(args.handoff, "egr_chip_typ.spef")
    theirs = os.path.join(args.signoff, "parasitics", f"{CORNERS['typ']}.spef")
    need(os.path.isfile(theirs), f"{theirs} is missing")
    with open(ours) as first, open(theirs) as second:
        same = all(a == b for a, b in zip((line for line in first if not line.startswith("*DATE")),
                                         (line for line in second if not line.startswith("*DATE"))))
        same = same and not first.read(1) and not second.read(1)
    compare("typical SPEF against sign-off's, date aside", same, theirs)

    for corner, name in CORNERS.items():
        for check, key in (("setup", "worst_setup"), ("hold", "worst_hold")):
            row = timing.get(("flat", corner, key))
            need(row, f"no flat {key} at {corner}")
            signed = figure(f"{check}_slack_func_{name}_ns")
            compare(f"flat {check}, {corner}, against sign-off to 0.1 ps", abs(float(row[3]) - signed) < 0.0001,
                    f"{float(row[3]):.5f} against {signed:.5f} ns")
        for delay in ("max", "min"):
            row = timing.get(("flat", corner, f"failing_endpoints_{delay}"))
            need(row, f"no count of failing endpoints at {corner}")
            compare(f"flat failing endpoints, {delay}, {corner}", row[3] == "0", row[3])
        log = read_text(os.path.join(args.work, f"flat_{corner}.log"))
        warnings = len(re.findall(r"^Warning", log, re.M))
        compare(f"flat session at {corner} reads without a warning", warnings == 0, f"{warnings} warnings")
        log = read_text(os.path.join(args.work, f"model_{corner}.log"))
        warnings = len(re.findall(r"^Warning", log, re.M))
        compare(f"model session at {corner} loads egr_chip_{corner}.lib without a warning", warnings == 0,
                f"{warnings} warnings")
    out("model slack less flat slack at the pins (ns):")
    gains = {pin: [] for pin in VIEW_PINS}
    for corner in CORNERS:
        for check in ("setup", "hold"):
            parts = []
            for pin in VIEW_PINS:
                flat = timing.get(("flat", corner, check, pin))
                model = timing.get(("model", corner, check, pin))
                need(flat and model, f"no {check} slack at {pin}, {corner}")
                gains[pin].append(float(model[4]) - float(flat[4]))
                parts.append(f"{pin} {gains[pin][-1]:+.4f}")
            out(f"  {corner} {check}: {', '.join(parts)}")
    outputs = [abs(gain) for pin in VIEW_PINS[:2] for gain in gains[pin]]
    inputs = [gain for pin in VIEW_PINS[2:] for gain in gains[pin]]
    out(f"model against flat at {' and '.join(VIEW_PINS[:2])}: within {1000 * max(outputs):.1f} ps")
    out(f"model against flat at {' and '.join(VIEW_PINS[2:])}: {min(inputs):+.3f} to {max(inputs):+.3f} ns")
    out()

    # SIGN-OFF RESULTS
    out("SIGN-OFF")
    for corner, name in CORNERS.items():
        out(f"func {corner}: setup {figure(f'setup_slack_func_{name}_ns'):+.3f} ns, "
            f"hold {figure(f'hold_slack_func_{name}_ns'):+.3f} ns")
    worst = find(r"^([-0-9.e+]+) ns \(at least [-0-9.]+\), (.+) to (.+)$",
                   item("slack", f"setup/func/{CORNERS['slow']}")["text"], report_path)
    out(f"worst setup path at slow: {worst.group(2)} to {worst.group(3)}")
    other = [entry for entry in checks["slack"]["items"] if entry["status"] != "pass"]
    out(f"timing checks of sign-off: {len(checks['slack']['items'])}, not passing: "
        f"{', '.join(entry['name'] for entry in other) or 'none'}")
    slew = find(r"^([0-9.]+) ps \(at most ([0-9.]+)\), .*; ([0-9]+) of ([0-9]+) pins over$",
                  item("clocks", f"slew/func/{CORNERS['typ']}")["text"], report_path)
    out(f"clock-pin slew at typical: {slew.group(1)} ps, {slew.group(3)} of {slew.group(4)} pins over {slew.group(2)} ps")
    electrical = [entry["name"] for entry in checks["electrical"]["items"] if entry["status"] != "pass"]
    out(f"slew, capacitance, fanout: {checks['electrical']['status']}, not passing: {', '.join(electrical) or 'none'}")
    antenna = item("antenna", "nets")["text"]
    out(f"antenna: {antenna}")
    out(f"DRC: {figure('drc_violations')} violations, check {checks['drc']['status']}")
    lvs = find(r"^compared ([0-9]+) instances, ([0-9]+) nets and ([0-9]+) ports$",
                 item("lvs", "top/egr_chip")["text"], report_path)
    out(f"LVS: {checks['lvs']['status']}, {int(lvs.group(1)):,} instances, {int(lvs.group(2)):,} nets, "
        f"{lvs.group(3)} ports compared")
    out(f"routing top_layer: {item('routing', 'top_layer')['status']}")
    top = find(r"^TOP LAYER (PASS|FAIL): (.+)$", read_text(args.top_layer_log), args.top_layer_log)
    out(f"make top-layer: TOP LAYER {top.group(1)}: {top.group(2)}")
    open_checks = [name for name, check in checks.items() if check["status"] not in ("pass", "n/a")]
    out(f"sign-off checks not passing: {', '.join(open_checks) or 'none'}")
except Unread as error:
    print(f"HANDOFF FIGURES FAIL: {error}")
    sys.exit(1)

if differences:
    out(f"HANDOFF FIGURES FAIL: {len(differences)} checks differ: {'; '.join(differences)}")
else:
    out("HANDOFF FIGURES PASS")
with open(args.report + ".partial", "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(args.report + ".partial", args.report)
print("\n".join(lines))
sys.exit(1 if differences else 0)
