#!/usr/bin/env python3
"""Clock wire resistance and capacitance per micron, fitted from a routed DEF and its SPEF."""

import argparse
import gzip
import re
import sys

import numpy

CLOCK_PORTS = ("clk_core", "clk_phy", "pclk", "clk_ts")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)")
OUTPUT_PINS = {"Y", "GCLK"}
INPUT_PINS = {"A", "CLK"}
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


# pin centres of each macro, from the first shape of each pin
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": (0.0, 0.0), "pins": {}}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "RECT" and pin not in macros[macro]["pins"]:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    macros[macro]["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def orient(x, y, width, height, orientation):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            break
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    components, ports, nets = {}, {}, {}
    with open_text(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                for text in statements(lines, "END COMPONENTS"):
                    words = text.split()
                    spot = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if spot:
                        components[plain(words[1])] = (words[2], int(spot[1]), int(spot[2]), spot[3])
            elif line.startswith("PINS"):
                for text in statements(lines, "END PINS"):
                    spot = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if spot:
                        ports[plain(text.split()[1])] = (int(spot[1]), int(spot[2]))
            elif line.startswith("NETS"):
                for text in statements(lines, "END NETS"):
                    nets[plain(text.split()[1])] = text
    return dbu, components, ports, nets


def net_pins(text):
    head = text.split(" + ", 1)[0]
    return [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]


# wire length on each layer and the via count of a net's routed segments
def routed_length(text, dbu):
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = 0
    routing = re.split(r"\+ ROUTED ", text, maxsplit=1)
    if len(routing) < 2:
        return lengths, vias
    for segment in re.split(r"\bNEW ", routing[1]):
        words = segment.replace(";", " ").split()
        if not words or words[0] not in lengths:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if points and len(values) >= 2:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                else:
                    x, y = int(values[0]), int(values[1])
                points.append((x, y))
                index = close + 1
            elif words[index] == "RECT":
                break
            elif words[index] in ("TAPER", "VIRTUAL"):
                index += 1
            elif words[index] in ("TAPERRULE", "STYLE", "MASK", "+"):
                index += 2 if words[index] != "+" else 3
            else:
                vias += 1
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / dbu
    return lengths, vias


def pin_location(inst, pin, components, ports, macros, dbu):
    if inst == "PIN":
        x, y = ports[pin]
        return x / dbu, y / dbu
    master, x, y, orientation = components[inst]
    cell = macros.get(master)
    if not cell or pin not in cell["pins"]:
        return x / dbu, y / dbu
    local_x, local_y = orient(*cell["pins"][pin], *cell["size"], orientation)
    return x / dbu + local_x, y / dbu + local_y


# rectilinear minimum spanning tree, a bound within 1.5 of the Steiner length
def spanning_length(points):
    if len(points) < 2:
        return 0.0
    points = numpy.array(points)
    inside = numpy.zeros(len(points), bool)
    inside[0] = True
    distance = numpy.abs(points - points[0]).sum(axis=1)
    total = 0.0
    for _ in range(len(points) - 1):
        distance[inside] = numpy.inf
        nearest = int(numpy.argmin(distance))
        total += distance[nearest]
        inside[nearest] = True
        distance = numpy.minimum(distance, numpy.abs(points - points[nearest]).sum(axis=1))
    return total


def clock_nets(components, nets):
    by_pin = {}
    for name, text in nets.items():
        for inst, pin in net_pins(text):
            by_pin[(inst, pin)] = name
    found = []
    open_nets = [port for port in CLOCK_PORTS if port in nets]
    while open_nets:
        net = open_nets.pop()
        if net in found:
            continue
        found.append(net)
        for inst, pin in net_pins(nets[net]):
            if inst == "PIN" or pin not in INPUT_PINS or not TREE_CELL.match(components[inst][0]):
                continue
            for output in OUTPUT_PINS:
                if (inst, output) in by_pin:
                    open_nets.append(by_pin[(inst, output)])
    return found


# total wire resistance (ohm) and capacitance (fF), ground and coupling, of the wanted nets
def read_spef(path, wanted):
    names, totals = {}, {}
    cap_scale = res_scale = 1.0
    current = None
    resistances = False
    with open_text(path) as spef:
        for line in spef:
            if current is not None:
                if line.startswith("*RES"):
                    resistances = True
                elif line.startswith("*END"):
                    current = None
                elif resistances:
                    words = line.split()
                    if len(words) >= 4:
                        totals[current][0] += float(words[3]) * res_scale
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                cap_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif words[0] == "*R_UNIT":
                res_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif words[0] == "*D_NET":
                name = names.get(words[1], plain(words[1]))
                if name in wanted:
                    current = name
                    resistances = False
                    totals[name] = [0.0, float(words[2]) * cap_scale]
            elif re.match(r"^\*\d+$", words[0]) and len(words) == 2:
                names[words[0]] = plain(words[1])
    return totals


def fit(lengths, vias, values, layers):
    columns = [lengths[:, index] for index in layers] + [vias]
    matrix = numpy.stack(columns, axis=1)
    solution, _, _, _ = numpy.linalg.lstsq(matrix, values, rcond=None)
    return solution[:-1], solution[-1], matrix @ solution


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--min-length", type=float, default=2.0, help="nets shorter than this (um) stay out of the fit")
    parser.add_argument("--nets", help="write one line a net to this file")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    dbu, components, ports, nets = read_def(args.def_file)
    names = clock_nets(components, nets)
    if not names:
        sys.exit("no clock net found from the ports " + " ".join(CLOCK_PORTS))
    totals = read_spef(args.spef, set(names))
    missing = [name for name in names if name not in totals]
    if missing:
        sys.exit(f"{len(missing)} clock nets are not in the SPEF, such as {missing[0]}")

    rows = []
    for name in names:
        lengths, vias = routed_length(nets[name], dbu)
        points = [pin_location(*pin, components, ports, macros, dbu) for pin in net_pins(nets[name])]
        xs, ys = zip(*points)
        hpwl = max(xs) - min(xs) + max(ys) - min(ys)
        rows.append((name, lengths, vias, hpwl, spanning_length(points), *totals[name]))
    if args.nets:
        with open(args.nets, "w") as table:
            table.write("net routed_um " + " ".join(f"{layer}_um" for layer in LAYERS) + " vias hpwl_um mst_um r_ohm c_ff\n")
            for name, lengths, vias, hpwl, spanning, resistance, capacitance in rows:
                table.write(f"{name} {sum(lengths.values()):.2f} " + " ".join(f"{lengths[layer]:.2f}" for layer in LAYERS)
                            + f" {vias} {hpwl:.2f} {spanning:.2f} {resistance:.1f} {capacitance:.3f}\n")

    used = [row for row in rows if sum(row[1].values()) >= args.min_length]
    length = numpy.array([[row[1][layer] for layer in LAYERS] for row in used])
    vias = numpy.array([row[2] for row in used], float)
    resistance = numpy.array([row[5] for row in used])
    capacitance = numpy.array([row[6] for row in used])
    share = length.sum(axis=0) / length.sum()
    layers = [index for index, value in enumerate(share) if value >= 0.005]

    r_layer, r_via, r_model = fit(length, vias, resistance, layers)
    c_layer, c_via, c_model = fit(length, vias, capacitance, layers)

    print(f"clock nets {len(rows)}, fitted {len(used)} of {args.min_length:g} um and longer, "
          f"{length.sum():.0f} um routed, {vias.sum():.0f} vias")
    print(f"{'layer':<6} {'share':>7} {'length_um':>10} {'r_ohm_um':>9} {'c_ff_um':>8}")
    for position, index in enumerate(layers):
        print(f"{LAYERS[index]:<6} {share[index]:7.3f} {length[:, index].sum():10.0f} "
              f"{r_layer[position]:9.2f} {c_layer[position]:8.4f}")
    weights = share[layers] / share[layers].sum()
    print(f"{'mean':<6} {1.0:7.3f} {length.sum():10.0f} {weights @ r_layer:9.2f} {weights @ c_layer:8.4f}")
    print(f"via    r_ohm {r_via:.2f}  c_ff {c_via:.4f}")
    totals_length = length.sum()
    print(f"total  r_ohm_um {resistance.sum() / totals_length:.2f}  c_ff_um {capacitance.sum() / totals_length:.4f}"
          " (all vias and ends included)")
    print(f"fit residual rms  r {numpy.sqrt(numpy.mean((resistance - r_model) ** 2)):.1f} ohm"
          f"  c {numpy.sqrt(numpy.mean((capacitance - c_model) ** 2)):.3f} fF")
    routed = numpy.array([sum(row[1].values()) for row in used])
    hpwl = numpy.array([row[3] for row in used])
    spanning = numpy.array([row[4] for row in used])
    print(f"routed / hpwl {routed.sum() / hpwl.sum():.3f}  routed / spanning tree {routed.sum() / spanning.sum():.3f}")

    # by kind of net, vias and ends included
    kinds = {
        "sram taps": [row for row in used if "clock_tap" in row[0]],
        "tree 50 um+": [row for row in used if "clock_tap" not in row[0] and sum(row[1].values()) >= 50],
        "tree shorter": [row for row in used if "clock_tap" not in row[0] and sum(row[1].values()) < 50],
    }
    print(f"{'kind':<13} {'nets':>5} {'length_um':>10} {'r_ohm_um':>9} {'c_ff_um':>8} {'to_hpwl':>8} {'to_tree':>8}")
    for kind, members in kinds.items():
        if not members:
            continue
        routed = sum(sum(row[1].values()) for row in members)
        print(f"{kind:<13} {len(members):5d} {routed:10.0f} {sum(row[5] for row in members) / routed:9.2f} "
              f"{sum(row[6] for row in members) / routed:8.4f} {routed / sum(row[3] for row in members):8.3f} "
              f"{routed / sum(row[4] for row in members):8.3f}")


if __name__ == "__main__":
    main()
