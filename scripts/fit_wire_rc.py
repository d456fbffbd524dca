#!/usr/bin/env python3
"""Fit wire capacitance and resistance per um of each routing layer.

Reads the routed DEF of a database and a SPEF of the same layout, and fits
each net's total capacitance and resistance against its routed length on
Metal2 to Metal5 by least squares. The result gives the values of
flow/wire_rc.tcl.

usage: fit_wire_rc.py DEF SPEF
"""
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def routed_lengths(def_path):
    lengths = {}
    in_nets = False
    net = None
    with open(def_path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = {}
                continue
            segment = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if net is None or not segment:
                continue
            points = POINT.findall(segment.group(2))
            if len(points) < 2:
                continue
            (x0, y0), (x1, y1) = points[0], points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            layer = segment.group(1)
            run = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
            lengths[net][layer] = lengths[net].get(layer, 0) + run
    return lengths


def spef_totals(spef_path):
    names, capacitance, resistance = {}, {}, {}
    scale = 1.0
    section = None
    net = None
    with open(spef_path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                scale = float(line.split()[1]) * {"PF": 1e3, "FF": 1.0}[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith(("*PORTS", "*D_NET")):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                capacitance[net] = float(total) * scale
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    return capacitance, resistance


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    capacitance, resistance = spef_totals(sys.argv[2])
    rows, caps, ohms = [], [], []
    for net, layers in lengths.items():
        if net not in capacitance or not layers:
            continue
        rows.append([layers.get(layer, 0) / 1000.0 for layer in LAYERS] + [1.0])
        caps.append(capacitance[net])
        ohms.append(resistance[net])
    if len(rows) < 1000:
        sys.exit(f"FIT FAIL: only {len(rows)} nets matched between the DEF and the SPEF")
    matrix = numpy.array(rows)
    cap_fit = numpy.linalg.lstsq(matrix, numpy.array(caps), rcond=None)[0]
    res_fit = numpy.linalg.lstsq(matrix, numpy.array(ohms), rcond=None)[0]
    print(f"nets fitted: {len(rows)}")
    print(f"{'layer':8} {'fF/um':>8} {'ohm/um':>8}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {cap_fit[index]:8.4f} {res_fit[index]:8.4f}")
    print(f"{'per net':8} {cap_fit[-1]:8.4f} {res_fit[-1]:8.4f}")


if __name__ == "__main__":
    main()
