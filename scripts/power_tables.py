import json
import os
import re
import subprocess
import sys
import textwrap
from collections import defaultdict, deque
from pathlib import Path

from power_ratios import RUNS, PowerError, measure, ratios

PROJECT = Path(__file__).resolve().parent.parent
DECLARATIONS = ("module", "input", "output", "inout", "wire", "endmodule")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w"]
GROUPS = ("host", "ingress", "queue", "buffer", "array", "txa", "txb", "rmii_a", "rmii_b", "always on")
ROOT_GATE = "u_core.u_clock_ctrl.u_gate_{}.u_cell"
KINDS = ("clock tree", "registers", "logic", "SRAM", "pads")
PORT_GROUPS = (("host_", "host"), ("txa_", "rmii_a"), ("txb_", "rmii_b"))
PIN_BUSES = ("host_data", "host_bytes", "host_valid", "host_sop", "host_eop", "host_ready",
             "txa_txd", "txa_tx_en", "txb_txd", "txb_tx_en")
SRAM_VIEWS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"


def fail(message):
    raise PowerError(message)


def need(path):
    if not path.is_file():
        fail(f"there is no file {path}")
    return path


# LIBERTY
def read_liberty(path, cells, kind):
    text = re.sub(r"/\*.*?\*/", "", need(path).read_text(errors="replace"), flags=re.S)
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;', text)
    stack = []
    cell = None
    for token in tokens:
        group, name, attribute, value = token.groups()
        if group:
            name = name.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells[name] = {"kind": kind, "outputs": set(), "clocks": set(),
                                      "sequential": False, "gate": False}
            elif cell and group in ("ff", "latch") and "test_cell" not in [g for g, _ in stack]:
                cell["sequential"] = True
        elif token.group(0) == "}":
            if not stack:
                fail(f"{path} has an unmatched brace at offset {token.start()}")
            if stack.pop()[0] == "cell" and len(stack) == 1:
                cell = None
        elif cell and "test_cell" not in [g for g, _ in stack]:
            where = stack[-1]
            if attribute == "direction" and where[0] in ("pin", "bus") and value.strip() == "output":
                cell["outputs"].add(where[1])
            elif attribute == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif attribute in ("clocked_on", "enable") and where[0] in ("ff", "latch"):
                cell["clocks"].update(re.findall(r"[A-Za-z_]\w*", value))
            elif attribute == "clock_gate_clock_pin" and value.strip() == "true":
                cell["clocks"].add(where[1])
    if stack:
        fail(f"{path} ends inside a {stack[-1][0]} group")


def libraries(folder, macros):
    script = need(folder / "power" / "power.tcl").read_text()
    found = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not found:
        fail(f"{folder / 'power' / 'power.tcl'} names no Liberty files")
    cells = {}
    for path in re.findall(r'"([^"]+)"', found.group(1)):
        read_liberty(Path(os.path.expandvars(path)), cells, "pads" if "sg13g2_io" in path else "cells")
    for macro in macros:
        if macro not in cells:
            fail(f"the Liberty files of {folder} have no view of {macro}")
        cells[macro]["kind"] = "SRAM"
    if not any(cell["gate"] for cell in cells.values()):
        fail(f"the Liberty files of {folder} hold no clock gating cell")
    return cells


# NETLIST
def identifier(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        if statement.startswith("assign"):
            assigned = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)", statement)
            if not assigned:
                fail(f"{path}: cannot read {statement[:80]!r}")
            aliases[identifier(assigned.group(1))] = identifier(assigned.group(2))
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not head:
            fail(f"{path}: cannot read {statement[:80]!r}")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", statement[head.end():]):
            connection = connection.strip()
            if connection.startswith("{"):
                bits = [identifier(bit.strip()) for bit in connection.strip("{} ").split(",")]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
            elif connection:
                pins[pin] = identifier(connection)
        instances[identifier(head.group(2))] = {"cell": head.group(1), "pins": pins}
    if not instances:
        fail(f"{path} holds no instance")

    def resolve(net):
        seen = 0
        while net in aliases and seen < 100:
            net, seen = aliases[net], seen + 1
        return net

    for instance in instances.values():
        instance["pins"] = {pin: resolve(net) for pin, net in instance["pins"].items()}
    return instances


# ACTIVITY
def read_activity(path):
    activity = {}
    complete = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.startswith("foreach "):
            complete = True
            break
        found = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if not found:
            fail(f"{path} line {number} is not a pin's activity: {line[:80]!r}")
        try:
            activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
        except ValueError:
            fail(f"{path} line {number} holds no numbers: {line[:80]!r}")
    if not complete:
        fail(f"{path} is cut short: it ends before the annotation loop")
    if not activity:
        fail(f"{path} holds no pin")
    return activity


def read_bench(folder):
    command = need(folder / "activity" / "run.log.cmd").read_text()
    log = need(folder / "activity" / "run.log").read_text()
    window = [re.search(rf"\+so_{edge}_ns=(\S+)", command) for edge in ("from", "to")]
    if not all(window):
        fail(f"{folder / 'activity' / 'run.log.cmd'} gives no simulated interval")
    if not re.search(r"^BENCH PASS", log, flags=re.M):
        fail(f"{folder / 'activity' / 'run.log'} has no BENCH PASS line")
    seed = re.search(r"\+verilator\+seed\+(\d+)", command)
    plusargs = [word for word in command.split()
                if word.startswith("+") and not word.startswith(("+so_", "+verilator"))]
    return {"plusargs": " ".join(plusargs), "seed": seed.group(1) if seed else "default",
            "from_ns": float(window[0].group(1)), "to_ns": float(window[1].group(1))}


# CLOCK NETWORK
def base(pin):
    return pin.split("[")[0]


def is_output(cell, pin):
    return cell is not None and base(pin) in cell["outputs"]


def trace_clocks(instances, cells, clock_ports):
    sinks = defaultdict(list)
    for name, instance in instances.items():
        cell = cells.get(instance["cell"])
        for pin, net in instance["pins"].items():
            if not is_output(cell, pin):
                sinks[net].append((name, pin))
    roots = {ROOT_GATE.format(group): group for group in GROUPS if group != "always on"}
    for gate in roots:
        if gate not in instances:
            fail(f"the netlist has no root gate {gate}")

    # Each clock net carries its group and the clock port that it comes from.
    net_group = {port: ("always on", port) for port in clock_ports}
    tree = {}
    clocked = {}
    queue = deque(clock_ports)
    while queue:
        net = queue.popleft()
        group, port = net_group[net]
        for name, pin in sinks[net]:
            instance = instances[name]
            cell = cells.get(instance["cell"])
            if cell is None:
                continue
            if cell["kind"] == "SRAM" or (cell["sequential"] and not cell["gate"]):
                if pin in cell["clocks"] or cell["kind"] == "SRAM":
                    clocked[name] = (group, port)
                continue
            if cell["gate"] and pin not in cell["clocks"]:
                continue
            branch = roots.get(name, group)
            if cell["kind"] != "pads":
                tree[name] = (branch, port)
            for output in cell["outputs"]:
                following = instance["pins"].get(output)
                if following and following not in net_group:
                    net_group[following] = (branch, port)
                    queue.append(following)
    for gate in roots:
        if gate not in tree:
            fail(f"the root gate {gate} is not on a clock net")
    return tree, clocked, net_group


def port_group(net):
    for prefix, group in PORT_GROUPS:
        if net.startswith(prefix):
            return group
    return "always on"


def is_pad(instance, cells):
    cell = cells.get(instance["cell"])
    return cell["kind"] == "pads" if cell else "pad" in instance["cell"].lower()


def assign_groups(instances, cells, tree, clocked, net_group):
    group_of = {name: group for name, (group, port) in list(tree.items()) + list(clocked.items())}
    drivers = {}
    for name, instance in instances.items():
        cell = cells.get(instance["cell"])
        for pin, net in instance["pins"].items():
            if is_output(cell, pin):
                drivers[net] = name
        if is_pad(instance, cells):
            group_of.setdefault(name, port_group(instance["pins"].get("pad", "")))

    # Logic counts with the nearest register, SRAM or pad that it feeds.
    queue = deque(group_of)
    while queue:
        name = queue.popleft()
        instance = instances[name]
        cell = cells.get(instance["cell"])
        for pin, net in instance["pins"].items():
            if is_output(cell, pin) or net in net_group:
                continue
            driver = drivers.get(net)
            if driver and driver not in group_of:
                group_of[driver] = group_of[name]
                queue.append(driver)
    for name, instance in instances.items():
        if name not in group_of:
            known = [group_of[drivers[net]] for net in instance["pins"].values()
                     if net in drivers and drivers[net] in group_of]
            group_of[name] = known[0] if known else "always on"
    return group_of


def kind_of(name, instance, cells, tree):
    cell = cells.get(instance["cell"])
    if is_pad(instance, cells):
        return "pads"
    if cell is None:
        return "logic"
    if cell["kind"] == "SRAM":
        return "SRAM"
    if name in tree:
        return "clock tree"
    if cell["sequential"]:
        return "registers"
    return "logic"


# ONE WORKLOAD
def read_run(folder, clock_ports, macros):
    report_path = need(folder / "report.json")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        fail(f"the power check in {report_path} is {check.get('status') or 'missing'}")
    total_item = [item for item in check.get("items", []) if item.get("name") == "total"]
    text = total_item[0].get("text", "") if total_item else ""
    where = re.search(r"on the run (.*), mode (\S+), corner (\S+)", text)
    if not where:
        fail(f"{report_path} has no total item with its run, mode and corner")
    bench = read_bench(folder)
    activity = read_activity(folder / "activity" / "activity.tcl")
    for port in clock_ports:
        if port not in activity or activity[port][0] <= 0:
            fail(f"{folder / 'activity' / 'activity.tcl'} gives no toggling {port}")
    cells = libraries(folder, macros)
    instances = read_netlist(folder / "layout" / "final.v")
    tree, clocked, net_group = trace_clocks(instances, cells, clock_ports)
    group_of = assign_groups(instances, cells, tree, clocked, net_group)

    # POWER BY GROUP AND KIND
    table_path = need(folder / "power" / "instances.tsv")
    lines = table_path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:5] != HEADER:
        fail(f"{table_path} has no known header")
    power = defaultdict(float)
    srams = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage = (float(field) for field in fields[2:5])
        except ValueError:
            fail(f"{table_path} line {number} is not an instance's power: {line[:80]!r}")
        instance = instances.get(fields[0])
        if instance is None:
            # Supply pads and other cells without a signal pin are left out of the netlist.
            if cells.get(fields[1], {}).get("outputs"):
                fail(f"{table_path} line {number} names {fields[0]}, which the netlist does not hold")
            instance = {"cell": fields[1], "pins": {}}
            group_of[fields[0]] = "always on"
        group = group_of[fields[0]]
        kind = kind_of(fields[0], instance, cells, tree)
        if kind == "SRAM":
            srams.add(fields[1])
        power[group, kind] += (internal + switching) * 1e3
        power[group, "leakage"] += leakage * 1e3
    summed = sum(power.values())
    stated = report.get("figures", {}).get("power_mw")
    if not isinstance(stated, (int, float)) or abs(summed - stated) > 0.005 * stated:
        fail(f"{table_path} sums to {summed:.3f} mW, but {report_path} gives {stated}")

    # ACTIVITY
    def rate(pin):
        if pin not in activity:
            fail(f"{folder / 'activity' / 'activity.tcl'} gives no value for {pin}")
        return activity[pin]

    frequency = {port: rate(port)[0] / 2 for port in clock_ports}
    core_port, io_port = clock_ports
    domain = defaultdict(set)
    roots = {}
    leaves = defaultdict(list)
    registers = defaultdict(list)
    for name, (group, port) in tree.items():
        cell = cells[instances[name]["cell"]]
        if not cell["gate"]:
            continue
        enable_pin = [pin for pin in ("GATE", "E", "EN") if pin in instances[name]["pins"]]
        clock_pin = sorted(cell["clocks"])
        output = sorted(cell["outputs"])
        if not enable_pin or not clock_pin or not output:
            fail(f"the clock gate {name} has no enable, clock or output pin")
        duty = rate(f"{name}.{enable_pin[0]}")[1]
        passed = rate(f"{name}.{output[0]}")[0] / max(rate(f"{name}.{clock_pin[0]}")[0], 1e-9)
        if name == ROOT_GATE.format(group):
            roots[group] = (duty, passed)
        else:
            leaves[group].append(duty)
    for name, (group, port) in clocked.items():
        cell = cells[instances[name]["cell"]]
        if cell["kind"] != "cells":
            continue
        clock_pin = [pin for pin in cell["clocks"] if pin in instances[name]["pins"]]
        if not clock_pin or not cell["outputs"]:
            fail(f"the register {name} has no clock or output pin")
        output = "Q" if "Q" in cell["outputs"] else sorted(cell["outputs"])[0]
        domain[group].add(port)
        registers[group].append((name, rate(f"{name}.{clock_pin[0]}")[0] / 2 / frequency[port],
                                 rate(f"{name}.{output}")[0] / frequency[port]))
    unclocked = [name for name, instance in instances.items()
                 if cells.get(instance["cell"], {}).get("sequential") and not cells[instance["cell"]]["gate"]
                 and cells[instance["cell"]]["kind"] == "cells" and name not in clocked]
    if unclocked:
        fail(f"{len(unclocked)} registers hang on no clock port, {unclocked[0]} among them")

    pins = {}
    for bus in PIN_BUSES:
        found = [value for pin, value in activity.items() if re.fullmatch(rf"{bus}(\[\d+\])?", pin)]
        if not found:
            fail(f"{folder / 'activity' / 'activity.tcl'} gives no value for the port {bus}")
        toggles = [density / frequency[io_port] for density, _ in found]
        pins[bus] = (len(found), mean(toggles), max(toggles), mean([duty for _, duty in found]))

    memories = []
    for name, (group, port) in sorted(clocked.items()):
        instance = instances[name]
        if cells[instance["cell"]]["kind"] != "SRAM":
            continue
        for side in ("A", "B"):
            if f"{side}_CLK" not in instance["pins"]:
                continue
            edges = rate(f"{name}.{side}_CLK")[0] / 2 / frequency[core_port]
            enable, write, read = (rate(f"{name}.{side}_{pin}")[1] for pin in ("MEN", "WEN", "REN"))
            memories.append((name, instance["cell"], side, group, edges, enable, write,
                             edges * enable * (1 - write) * read, edges * enable * write))

    export = need(folder / "layout" / "export.tcl").read_text()
    database = re.search(r'set ::so::odb "([^"]+)"', export)
    if not database:
        fail(f"{folder / 'layout' / 'export.tcl'} names no database")
    return {"database": database.group(1), "report": report, "where": where.groups(), "bench": bench,
            "frequency": frequency, "power": power, "srams": srams, "roots": roots, "leaves": leaves,
            "registers": registers, "pins": pins, "memories": memories, "domain": domain}


# TABLES
def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text[1:]]
    return "\n".join(lines + [rule, ""])


def paragraph(text):
    return textwrap.fill(text, 100, break_on_hyphens=False, break_long_words=False) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def mean(values):
    return sum(values) / len(values) if values else 0.0


def estimated_srams(srams):
    missing = []
    for sram in sorted(srams):
        views = [view for view in ("slow", "fast") if not list(SRAM_VIEWS.glob(f"{sram}_{view}_*.lib"))]
        if views:
            missing.append(f"{sram} ({' and '.join(views)} missing)")
    return missing


# The power folder lies in build/ of the checkout whose flow made it.
def checkout_commit(folder):
    checkout = folder.absolute().parent.parent
    result = subprocess.run(["git", "-C", str(checkout), "log", "-1", "--format=%h"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        return f"the commit of {checkout} could not be read"
    return f"checkout of commit {result.stdout.strip()}"


def write(found, ratio_rows, output, folder):
    estimates = estimated_srams(set().union(*(run["srams"] for run in found.values())))
    mark = " (estimate)" if estimates else ""
    folder_path = folder
    try:
        folder = folder.resolve().relative_to(PROJECT)
    except ValueError:
        pass
    database = found["workload"]["database"]
    if os.path.realpath(database) != database:
        database = f"{database} (a link to {os.path.realpath(database)})"
    parts = [f".. Generated by scripts/power_tables.py from the power runs in {folder}"
             f" ({checkout_commit(folder_path)}).\n",
             heading("Workload power", "="),
             paragraph(f"Each workload is one run of the power check on {database}, with the "
                       "parasitics that the check extracts itself.")]
    if estimates:
        parts.append(paragraph("SRAM figures are estimates, because these macros lack corner views: "
                               + ", ".join(estimates) + "."))
    else:
        parts.append(paragraph("Every SRAM has slow, typical and fast Liberty views in the PDK, so no "
                               "figure is marked as an estimate."))

    for run_name, run in found.items():
        bench = run["bench"]
        core_port, io_port = run["frequency"]
        length = bench["to_ns"] - bench["from_ns"]
        parts.append(heading(f"Run {run_name}", "-"))
        parts.append(table(["item", "value"], [
            ["bench run", f"{bench['plusargs']} (seed {bench['seed']})"],
            ["interval", f"{bench['from_ns']:,.0f} to {bench['to_ns']:,.0f} ns ({length / 1e3:,.1f} us)"],
            ["core cycles", f"{length * run['frequency'][core_port] * 1e-9:,.0f}"],
            [core_port, f"{run['frequency'][core_port] / 1e6:.2f} MHz"],
            [io_port, f"{run['frequency'][io_port] / 1e6:.2f} MHz"],
            ["power", f"{run['report']['figures']['power_mw']:.3f} mW, mode {run['where'][1]}, "
                      f"corner {run['where'][2]}"],
        ]))

        parts.append(heading("Clock gates and registers", "~"))
        parts.append(paragraph("Duty is the fraction of time that a gate's enable is high, and passed is "
                               "the share of clock edges that a root gate lets through. Clocked is the "
                               "mean share of edges that reach a group's registers. Toggles count "
                               "transitions of a register's output per cycle of its clock."))
        rows = []
        for group in GROUPS:
            root = run["roots"].get(group)
            leaves = run["leaves"].get(group, [])
            registers = run["registers"].get(group, [])
            rows.append([group, ", ".join(sorted(run["domain"][group])) or "--",
                         f"{root[0]:.3f}" if root else "--", f"{root[1]:.3f}" if root else "--",
                         len(leaves), f"{mean(leaves):.3f}" if leaves else "--",
                         f"{max(leaves):.3f}" if leaves else "--",
                         len(registers), f"{mean([register[1] for register in registers]):.3f}",
                         f"{mean([register[2] for register in registers]):.4f}",
                         f"{max([register[2] for register in registers], default=0):.3f}"])
        parts.append(table(["group", "clock", "root duty", "passed", "leaf gates", "leaf mean",
                            "leaf max", "registers", "clocked", "toggles mean", "toggles max"], rows))

        units = defaultdict(list)
        for name, clocked, toggles in run["registers"].get("always on", []):
            units[".".join(name.split(".")[:2])].append((clocked, toggles))
        parts.append(heading("Always-on registers by unit", "~"))
        busiest = sorted(units.items(), key=lambda item: (-sum(value[1] for value in item[1]), item[0]))
        rows = [[unit, len(values), f"{mean([value[0] for value in values]):.3f}",
                 f"{mean([value[1] for value in values]):.4f}", f"{sum(value[1] for value in values):.3f}"]
                for unit, values in busiest]
        parts.append(table(["unit", "registers", "clocked", "toggles mean", "toggles sum"], rows))

        parts.append(heading("Host and RMII pins", "~"))
        parts.append(paragraph(f"Toggles per {io_port} cycle, and the fraction of time high."))
        parts.append(table(["port", "pins", "toggles mean", "toggles max", "duty"],
                           [[bus, count, f"{average:.3f}", f"{peak:.3f}", f"{duty:.3f}"]
                            for bus, (count, average, peak, duty) in run["pins"].items()]))

        parts.append(heading("SRAM accesses", "~"))
        parts.append(paragraph(f"Per {core_port} cycle. Clocked counts the macro's clock edges, and MEN "
                               "and WEN are the duties of its enable and write pins. Reads and writes "
                               "are weighed as the power model weighs the Liberty's read and write "
                               "conditions, with the pin duties taken as independent, so they are not "
                               "access counts."))
        parts.append(table(["instance", "macro", "port", "group", "clocked", "MEN", "WEN", "reads", "writes"],
                           [[name, cell, side, group, f"{edges:.3f}", f"{enable:.3f}", f"{write:.3f}",
                             f"{reads:.3f}", f"{writes:.3f}"]
                            for name, cell, side, group, edges, enable, write, reads, writes
                            in run["memories"]]))

        parts.append(heading("Power by group and kind", "~"))
        parts.append(paragraph("Dynamic power in mW, with leakage in its own column. Registers include "
                               "their clock pins, and each root gate counts with its group's tree."))
        columns = KINDS + ("leakage",)
        rows = []
        for group in GROUPS:
            values = [run["power"][group, kind] for kind in columns]
            rows.append([group] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"])
        totals = [sum(run["power"][group, kind] for group in GROUPS) for kind in columns]
        rows.append(["total"] + [f"{value:.3f}" for value in totals] + [f"{sum(totals):.3f}"])
        headers = ["group"] + [kind + (mark if kind == "SRAM" else "") for kind in columns] + ["total"]
        parts.append(table(headers, rows))

    parts.append(heading("Ratios", "-"))
    parts.append(paragraph("Standard-cell power is the total less SRAMs and pads, as the power check "
                           "reports them. SRAM power is the macros' dynamic power."))
    rows = []
    for label, run_name, part, ratio, limit in ratio_rows:
        rows.append([label, f"{ratio:.1f}%" + (mark if part == "sram" else ""), f"{limit:.0f}%",
                     "met" if ratio <= limit else "over"])
    parts.append(table(["ratio to full load", "measured", "limit", "state"], rows))
    output.write_text("\n".join(parts))


def main():
    root = Path(sys.argv[1])
    output = Path(sys.argv[2])
    try:
        design = json.loads(need(PROJECT / "design.json").read_text())
        clock_ports = [clock["port"] for clock in design.get("clocks", [])]
        if len(clock_ports) != 2 or not design.get("macros"):
            fail("design.json must name the core and io clocks and the SRAM macros")
        found = {}
        for run in RUNS:
            found[run] = read_run(root / run, clock_ports, design["macros"])
        ratio_rows = ratios({run: measure(root / run) for run in RUNS})
        write(found, ratio_rows, output, root)
    except PowerError as error:
        print(f"POWER TABLES FAIL: {error}")
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"POWER TABLES FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
    for run in RUNS:
        total = sum(found[run]["power"].values())
        tree = sum(found[run]["power"][group, "clock tree"] for group in GROUPS)
        print(f"{run:<10} {total:8.3f} mW, clock tree {tree:7.3f} mW")
    print(f"POWER TABLES PASS: {output}")


if __name__ == "__main__":
    main()
