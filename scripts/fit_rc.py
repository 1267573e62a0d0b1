#!/usr/bin/env python3
"""Fit the flow's parasitic estimate to this block's own extraction.

Reads a routed DEF (the record's final database, written by the flow) and the
sign-off's maximum-RC SPEF of the same database, and fits by least squares

  C(net) = sum over layers of c_layer * length_layer
  R(net) = sum over layers of r_layer * length_layer + sum over cuts of r_cut * vias_cut

over every routed signal net, where C is the SPEF's total capacitance of the
net (ground and coupling, at the SPEF's C_UNIT) and R the sum of its
resistors. Clock nets (USE CLOCK) are fitted apart, to one capacitance and
one resistance per micron, for set_wire_rc -clock; signal nets get the same
single-figure fit for set_wire_rc -signal, which placement and the clock tree
read before any layer is assigned.

Writes the Tcl table that every estimating stage sources (set_layer_rc,
set_wire_rc) and a plain-text record of the fit: per layer, the platform's
figure against the fitted one, how well each predicts the extracted
capacitance and resistance of the nets, and the same for the most detoured
nets that cross an SRAM.

Usage: fit_rc.py --def DEF --spef SPEF --platform-rc setRC.tcl --sram-lef LEF
                 --run NAME --table OUT.tcl --report OUT.txt
"""

import argparse
import hashlib
import math
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"


def fail(message):
    print(f"fit_rc: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def cut_of(via):
    match = re.match(r"(?i)(Via[1-4])(?:_|$)", via)
    if match:
        return match.group(1).capitalize()
    match = re.match(r"via([1-4])_", via)
    if match:
        return f"Via{match.group(1)}"
    return None


def read_def(path):
    """Per-net layer lengths (um), via counts, pin bounding box, use, and the
    SRAM boxes (um)."""
    nets = {}
    srams = []
    origins = {}
    units = None
    with open(path) as handle:
        section = None
        current = None
        buffer = []
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if section == "components":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match:
                    origins[unescape(match.group(1))] = (int(match.group(3)), int(match.group(4)))
                if match and match.group(2) == SRAM:
                    srams.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
                continue
            if section == "nets":
                if stripped.startswith("END NETS"):
                    break
                buffer.append(stripped)
                if stripped.endswith(";"):
                    parse_net(" ".join(buffer), nets, origins)
                    buffer = []
    if units is None:
        fail(f"no UNITS line in {path}")
    if not nets:
        fail(f"no routed nets in {path}")
    return nets, srams, units


def parse_net(text, nets, origins):
    match = re.match(r"- (\S+)", text)
    if not match:
        return
    name = unescape(match.group(1))
    use = "SIGNAL"
    use_match = re.search(r"\+ USE (\w+)", text)
    if use_match:
        use = use_match.group(1)
    lengths = dict.fromkeys(LAYERS, 0)
    vias = dict.fromkeys(CUTS, 0)
    routed = text.find("+ ROUTED")
    if routed < 0:
        return
    body = text[routed + len("+ ROUTED"):]
    body = body.split(" + ")[0]
    header = text[:text.find(" + ")] if " + " in text else text
    pins = [origins[unescape(inst)] for inst, _ in re.findall(r"\( (\S+) (\S+) \)", header)
            if inst != "PIN" and unescape(inst) in origins]
    for statement in body.replace(";", "").split(" NEW "):
        tokens = statement.split()
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                coords = tokens[index + 1:close]
                x = previous[0] if coords[0] == "*" else int(coords[0])
                y = previous[1] if coords[1] == "*" else int(coords[1])
                if previous is not None and layer in lengths:
                    lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                index = close + 1
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif token in ("VIRTUAL", "TAPER"):
                index += 1
            else:
                cut = cut_of(token)
                if cut is None:
                    fail(f"net {name}: unknown via or keyword {token}")
                vias[cut] += 1
                index += 1
    nets[name] = {"use": use, "lengths": lengths, "vias": vias, "pins": pins}


def read_spef(path):
    """Total capacitance (pF, C_UNIT applied) and resistor sum (ohm) of each net."""
    c_unit = None
    r_unit = None
    names = {}
    result = {}
    with open(path) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET"):
                    parts = line.split()
                    if len(parts) == 2:
                        names[parts[0]] = unescape(parts[1])
                        continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, unescape(key))
                result[net] = [float(total), 0.0]
                section = "net"
                continue
            if section == "net":
                if line.startswith("*RES"):
                    section = "res"
                continue
            if section == "res":
                if line.startswith("*END"):
                    section = None
                    continue
                parts = line.split()
                if len(parts) >= 4:
                    result[net][1] += float(parts[3])
    if c_unit is None or r_unit is None:
        fail(f"no *C_UNIT or *R_UNIT in {path}")
    if not result:
        fail(f"no *D_NET in {path}")
    for values in result.values():
        values[0] *= c_unit
        values[1] *= r_unit
    return result, c_unit


def read_platform(path):
    """The platform's set_layer_rc and set_wire_rc figures (kohm and pF per um,
    kohm per via)."""
    layer_rc = {}
    via_r = {}
    wire_rc = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layer_rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                continue
            match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
            if match:
                via_r[match.group(1)] = float(match.group(2))
                continue
            match = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                wire_rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for layer in LAYERS:
        if layer not in layer_rc:
            fail(f"no set_layer_rc for {layer} in {path}")
    for cut in CUTS:
        if cut not in via_r:
            fail(f"no set_layer_rc -via {cut} in {path}")
    return layer_rc, via_r, wire_rc


def sram_boxes(srams, lef_path, units):
    width = height = None
    with open(lef_path) as handle:
        inside = False
        for line in handle:
            if line.startswith(f"MACRO {SRAM}"):
                inside = True
            match = re.match(r"\s*SIZE (\S+) BY (\S+)", line)
            if inside and match:
                width, height = float(match.group(1)), float(match.group(2))
                break
    if width is None:
        fail(f"no SIZE of {SRAM} in {lef_path}")
    boxes = []
    for name, x, y, orient in srams:
        w, h = (width, height) if orient in ("N", "S", "FN", "FS") else (height, width)
        boxes.append((unescape(name), x / units, y / units, x / units + w, y / units + h))
    return boxes


def straddles(pins, boxes, units, inset=2.0):
    """Whether the bounding box of a net's cells overlaps an SRAM, clear of its
    edge: the route then goes round the bank, since the SRAM's abstract and the
    grid's straps over it leave no track across."""
    xs = [p[0] / units for p in pins]
    ys = [p[1] / units for p in pins]
    for _, x0, y0, x1, y1 in boxes:
        if min(xs) < x1 - inset and max(xs) > x0 + inset and min(ys) < y1 - inset and max(ys) > y0 + inset:
            return True
    return False


def quantiles(values):
    values = np.sort(np.asarray(values))
    pick = lambda q: values[min(len(values) - 1, int(q * (len(values) - 1) + 0.5))]
    return pick(0.1), pick(0.5), pick(0.9)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--platform-rc", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--min-length", type=float, default=20.0,
                        help="nets shorter than this (um) stay out of the fit")
    args = parser.parse_args()

    nets, srams, units = read_def(args.def_path)
    spef, c_unit = read_spef(args.spef)
    platform_layer, platform_via, platform_wire = read_platform(args.platform_rc)
    boxes = sram_boxes(srams, args.sram_lef, units)
    if len(boxes) != 16:
        fail(f"{len(boxes)} SRAMs in {args.def_path}, not 16")

    rows = {"SIGNAL": [], "CLOCK": []}
    missing = 0
    for name, net in nets.items():
        if net["use"] not in rows:
            continue
        if name not in spef:
            missing += 1
            continue
        lengths = [net["lengths"][layer] / units for layer in LAYERS]
        if sum(lengths) < args.min_length:
            continue
        vias = [net["vias"][cut] for cut in CUTS]
        cap, res = spef[name]
        rows[net["use"]].append((name, lengths, vias, cap, res, net["pins"]))
    if missing > len(nets) // 100:
        fail(f"{missing} routed nets of {args.def_path} are not in {args.spef}")
    signal = rows["SIGNAL"]
    clock = rows["CLOCK"]
    if len(signal) < 1000 or len(clock) < 50:
        fail(f"too few nets to fit: {len(signal)} signal, {len(clock)} clock")

    length = np.array([row[1] for row in signal])
    via = np.array([row[2] for row in signal], dtype=float)
    cap = np.array([row[3] for row in signal])
    res = np.array([row[4] for row in signal])

    # Layers and cuts that carry no signal route (Metal1 here: routing starts at
    # Metal2, and pins are reached through Via1) stay out of the fit and take
    # the figures of the layer above.
    used = [index for index in range(len(LAYERS)) if length[:, index].sum() > 0]
    unused = [LAYERS[index] for index in range(len(LAYERS)) if index not in used]
    if used != list(range(used[0], len(LAYERS))):
        fail(f"routed layers {[LAYERS[i] for i in used]} leave a gap")
    # Capacitance per layer: least squares on absolute error, so that long nets,
    # whose delay the estimate matters most for, weigh by their capacitance
    c_used, *_ = np.linalg.lstsq(length[:, used], cap, rcond=None)
    c_fit = np.zeros(len(LAYERS))
    c_fit[used] = c_used
    # Resistance per layer and per cut
    columns = used + list(range(len(LAYERS), len(LAYERS) + len(CUTS)))
    design = np.hstack([length, via])
    r_used, *_ = np.linalg.lstsq(design[:, columns], res, rcond=None)
    r_fit = np.zeros(len(LAYERS) + len(CUTS))
    r_fit[columns] = r_used
    for index in reversed(range(used[0])):
        c_fit[index] = c_fit[index + 1]
        r_fit[index] = r_fit[index + 1]
    for layer, value in zip(LAYERS, c_fit):
        if not value > 0:
            fail(f"fitted capacitance of {layer} is {value}")
    for name, value in zip(LAYERS + CUTS, r_fit):
        if not value > 0:
            fail(f"fitted resistance of {name} is {value}")

    def single_fit(subset):
        total = np.array([sum(row[1]) for row in subset])
        c = np.array([row[3] for row in subset])
        r = np.array([row[4] for row in subset])
        c_per = float(np.sum(total * c) / np.sum(total * total))
        r_per = float(np.sum(total * r) / np.sum(total * total))
        return r_per, c_per

    signal_r, signal_c = single_fit(signal)
    clock_r, clock_c = single_fit(clock)

    # Predictions, both tables, in pF and ohm
    platform_c = np.array([platform_layer[layer][1] for layer in LAYERS])
    platform_r = np.array([platform_layer[layer][0] * 1e3 for layer in LAYERS]
                          + [platform_via[cut] * 1e3 for cut in CUTS])
    pred_c_platform = length @ platform_c
    pred_c_fit = length @ c_fit
    pred_r_platform = design @ platform_r
    pred_r_fit = design @ r_fit

    lines = []
    out = lines.append
    out("Parasitic estimate fitted to extraction")
    out("=======================================")
    out("")
    out(f"Generated by scripts/fit_rc.py (make rc-fit) from run {args.run}; do not edit.")
    out(f"Routed DEF: SHA-256 {sha256(args.def_path)}")
    out(f"Extraction: sign-off SPEF at maximum RC (C_UNIT {c_unit:g} PF), SHA-256 {sha256(args.spef)}")
    out(f"Nets fitted: {len(signal)} signal and {len(clock)} clock nets of {args.min_length:g} um or more")
    out("")
    out("Per layer (capacitance in fF/um, resistance in ohm/um; cuts in ohm a via)")
    out("")
    out(f"{'layer':<8} {'C platform':>11} {'C fitted':>9} {'R platform':>11} {'R fitted':>9} {'length um':>11}")
    for index, layer in enumerate(LAYERS):
        out(f"{layer:<8} {platform_layer[layer][1] * 1e3:>11.4f} {c_fit[index] * 1e3:>9.4f} "
            f"{platform_layer[layer][0] * 1e3:>11.4f} {r_fit[index]:>9.4f} {length[:, index].sum():>11.0f}")
    for index, cut in enumerate(CUTS):
        out(f"{cut:<8} {'':>11} {'':>9} {platform_via[cut] * 1e3:>11.3f} {r_fit[len(LAYERS) + index]:>9.3f} "
            f"{via[:, index].sum():>11.0f}")
    if unused:
        out(f"  {', '.join(unused)}: no signal route; the table gives the figures of the layer above")
    out("")
    out("Single figures (set_wire_rc), fitted on total routed length")
    out(f"  signal: platform {platform_wire.get('signal', (0, 0))[1] * 1e3:.4f} fF/um "
        f"{platform_wire.get('signal', (0, 0))[0] * 1e3:.4f} ohm/um; fitted {signal_c * 1e3:.4f} fF/um "
        f"{signal_r:.4f} ohm/um")
    out(f"  clock:  platform {platform_wire.get('clock', (0, 0))[1] * 1e3:.4f} fF/um "
        f"{platform_wire.get('clock', (0, 0))[0] * 1e3:.4f} ohm/um; fitted {clock_c * 1e3:.4f} fF/um "
        f"{clock_r:.4f} ohm/um")
    out("")
    out("Estimate / extraction over the fitted signal nets (10th, 50th, 90th percentile)")
    for label, prediction, actual in (("C platform", pred_c_platform, cap), ("C fitted", pred_c_fit, cap),
                                      ("R platform", pred_r_platform, res), ("R fitted", pred_r_fit, res)):
        low, mid, high = quantiles(prediction / actual)
        total = prediction.sum() / actual.sum()
        out(f"  {label:<11} {low:6.3f} {mid:6.3f} {high:6.3f}   sum {total:6.3f}")
    out("")

    # Worst detoured nets over the SRAMs
    detours = []
    for index, row in enumerate(signal):
        pins = row[5]
        if len(pins) < 2 or not straddles(pins, boxes, units):
            continue
        xs = [p[0] for p in pins]
        ys = [p[1] for p in pins]
        hpwl = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / units
        routed = sum(row[1])
        detours.append((routed - hpwl, index, hpwl, routed))
    detours.sort(reverse=True)
    out(f"Most detoured of the {len(detours)} signal nets whose cells lie on both sides of an SRAM")
    out("(route minus the bounding box of the cells' origins)")
    out("")
    out(f"{'net':<44} {'box um':>7} {'route':>7} {'M4 um':>6} {'M5 um':>6} {'C ext':>7} {'C plat':>7} "
        f"{'C fit':>7} {'R ext':>7} {'R plat':>7} {'R fit':>7}")
    for _, index, hpwl, routed in detours[:12]:
        name, lengths, _, c_ext, r_ext, _ = signal[index]
        out(f"{name[:44]:<44} {hpwl:>7.0f} {routed:>7.0f} {lengths[3]:>6.0f} {lengths[4]:>6.0f} "
            f"{c_ext * 1e3:>7.1f} {pred_c_platform[index] * 1e3:>7.1f} {pred_c_fit[index] * 1e3:>7.1f} "
            f"{r_ext:>7.0f} {pred_r_platform[index]:>7.0f} {pred_r_fit[index]:>7.0f}")
    out("  (C in fF, R in ohm; the estimates apply each table to the routed layer lengths and vias)")
    out("")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines))

    table = []
    put = table.append
    put("# ==============================================================================")
    put("# rc_table.tcl   Parasitic estimate of the quail_aeq block")
    put("# ==============================================================================")
    put("#")
    put(f"# Generated by scripts/fit_rc.py (make rc-fit) from run {args.run}; do not edit.")
    put("# Least-squares fit of each net's extracted total capacitance (ground and")
    put("# coupling) and resistor sum, at maximum RC with the sign-off's rules, to its")
    put("# routed length on each layer and its vias; the record is runs/rc_fit.txt.")
    put("# Units: kohm and pF per um, kohm a via.")
    if unused:
        put(f"# {', '.join(unused)} carries no signal route here and takes the figures of the layer above.")
    put("")
    for index, layer in enumerate(LAYERS):
        put(f"set_layer_rc -layer {layer} -resistance {r_fit[index] * 1e-3:.5E} -capacitance {c_fit[index]:.5E}")
    put(f"set_wire_rc -signal -resistance {signal_r * 1e-3:.5E} -capacitance {signal_c:.5E}")
    put(f"set_wire_rc -clock -resistance {clock_r * 1e-3:.5E} -capacitance {clock_c:.5E}")
    put("")
    for index, cut in enumerate(CUTS):
        put(f"set_layer_rc -via {cut} -resistance {r_fit[len(LAYERS) + index] * 1e-3:.5E}")
    put("# No signal net uses the top cuts: the kit's resistances a cut")
    put("set_layer_rc -via TopVia1 -resistance 4.0E-3")
    put("set_layer_rc -via TopVia2 -resistance 2.2E-3")
    with open(args.table, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
