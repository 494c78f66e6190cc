#!/usr/bin/env python3
"""Strict antenna marks and their nets."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

failures = 0
warnings = 0

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Rule of each category: (kind, layer, property that the deck compares)
RULES = {"Ant.a": ("poly", "GatPoly", None), "Ant.c": ("contact", "Cont", None), "Ant.g": ("diode", "", None),
         "Ant.h": ("diode", "", None), "Ant.i": ("diode", "", None)}
for layer, total in zip(METALS, METAL_SUMS):
    RULES["Ant.b_" + layer] = ("metal", layer, total)
    RULES["Ant.e_" + layer] = ("metal diode", layer, total)
for layer, total in zip(VIAS, VIA_SUMS):
    RULES["Ant.d_" + layer] = ("via", layer, total)
    RULES["Ant.f_" + layer] = ("via diode", layer, total)

# GDS layers of the kit: the stack from GatPoly to TopMetal2, and each metal's pin text
STACK = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0),
         (125, 0), (126, 0), (133, 0), (134, 0)]
PIN_TEXTS = {(8, 0): (8, 25), (10, 0): (10, 25), (30, 0): (30, 25), (50, 0): (50, 25), (67, 0): (67, 25),
             (126, 0): (126, 25), (134, 0): (134, 25)}


class CheckError(Exception):
    pass


def item(passed, text):
    global failures
    print(("PASS  " if passed else "FAIL  ") + text, flush=True)
    if not passed:
        failures += 1


def warn(text):
    global warnings
    print("WARN  " + text, flush=True)
    warnings += 1


def finish():
    if failures:
        print(f"CHECK FAIL: {failures} failed, {warnings} warnings", flush=True)
        sys.exit(1)
    print(f"CHECK PASS: {warnings} warnings", flush=True)
    sys.exit(0)


def progress(text):
    print(text, flush=True)


def read_report(path, top_cell):
    """Items of a lyrdb: (category, polygon points in um, properties)."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"report {path} missing or empty")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {path} unreadable: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{path}: root element {root.tag}, not report-database")
    if root.findtext("top-cell") != top_cell:
        raise CheckError(f"{path}: top cell {root.findtext('top-cell')}, not {top_cell}")

    # Every rule of the deck must have its category
    categories = root.find("categories")
    if categories is None:
        raise CheckError(f"{path}: no categories")
    limits = {}
    for category in categories.findall("category"):
        name = category.findtext("name")
        found = re.search(r"[=:] ([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
        limits[name] = float(found.group(1)) if found else None
    missing = sorted(set(RULES) - set(limits))
    if missing:
        raise CheckError(f"{path}: {len(missing)} categories of the deck missing ({', '.join(missing[:4])})")

    items = root.find("items")
    if items is None:
        raise CheckError(f"{path}: no items")
    marks = []
    for number, element in enumerate(items.findall("item"), 1):
        category = (element.findtext("category") or "").strip("'")
        if category not in RULES:
            raise CheckError(f"{path}: item {number} in unknown category '{category}'")
        values = element.find("values")
        if values is None:
            raise CheckError(f"{path}: item {number} has no values")
        points = None
        properties = {}
        for value in values.findall("value"):
            text = (value.text or "").strip()
            shape = re.fullmatch(r"polygon: \(([-0-9.,;]+)\)", text)
            box = re.fullmatch(r"box: \(([-0-9.]+),([-0-9.]+);([-0-9.]+),([-0-9.]+)\)", text)
            number_value = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if shape and points is None:
                points = [tuple(float(part) for part in pair.split(",")) for pair in shape.group(1).split(";")]
                if any(len(point) != 2 for point in points):
                    raise CheckError(f"{path}: item {number}: polygon not parsed: {text}")
            elif box and points is None:
                x1, y1, x2, y2 = (float(part) for part in box.groups())
                points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
            elif number_value:
                properties[number_value.group(1)] = float(number_value.group(2))
            else:
                raise CheckError(f"{path}: item {number}: value not parsed: {text}")
        if points is None:
            raise CheckError(f"{path}: item {number} has no polygon")
        compared = RULES[category][2]
        if compared and compared not in properties:
            raise CheckError(f"{path}: item {number} ({category}) has no {compared}")
        marks.append((category, points, properties))
    return marks, limits


def gather_gates(marks):
    """One gate for each net's cluster of marked gate shapes, in any category."""
    gates = []
    for category, points, properties in marks:
        kind, layer, compared = RULES[category]
        single = tuple(round(properties.get(name, 0.0), 6) for name in METAL_RATIOS + VIA_RATIOS)
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = (min(xs), min(ys), max(xs), max(ys))
        for gate in gates:
            near = (box[0] - 5 <= gate["box"][2] and gate["box"][0] - 5 <= box[2]
                    and box[1] - 5 <= gate["box"][3] and gate["box"][1] - 5 <= box[3])
            if near and gate["single"] == single:
                break
        else:
            gate = {"single": single, "box": box, "shapes": [], "categories": [], "kinds": set(), "ratio": None}
            gates.append(gate)
        gate["kinds"].add(kind)
        gate["box"] = (min(gate["box"][0], box[0]), min(gate["box"][1], box[1]),
                       max(gate["box"][2], box[2]), max(gate["box"][3], box[3]))
        if box not in gate["shapes"]:
            gate["shapes"].append(box)
        if category not in gate["categories"]:
            gate["categories"].append(category)
        if compared:
            gate["ratio"] = max(gate["ratio"] or 0.0, properties[compared])
    for gate in gates:
        gate["place"] = ((gate["box"][0] + gate["box"][2]) / 2, (gate["box"][1] + gate["box"][3]) / 2)
        gate["layers"] = [RULES[name][1] for name in sorted(gate["categories"], key=list(RULES).index)]
        parts = [(value, name) for name, value in zip(METALS + VIAS, gate["single"]) if value >= 1.0]
        gate["collector"] = ", ".join(f"{name} {value:.1f}" for value, name in sorted(parts, reverse=True))
    gates.sort(key=lambda gate: -(gate["ratio"] or 1e9))
    return gates


def trace_pins(gates, gds, top_cell, block_cell):
    """Library cell, block copy and pin behind each gate, from the GDS."""
    import klayout.db as db

    progress(f"reading {gds}")
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_cell)
    if top is None:
        raise CheckError(f"{gds}: no cell {top_cell}")
    gate_layer = layout.layer(5, 0)
    extracted = {}

    def extract(cell):
        if cell.cell_index() in extracted:
            return extracted[cell.cell_index()]
        netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        regions = [netlist.make_polygon_layer(layout.layer(*pair), f"layer_{pair[0]}_{pair[1]}") for pair in STACK]
        for lower, upper in zip(regions, regions[1:]):
            netlist.connect(lower)
            netlist.connect(lower, upper)
        netlist.connect(regions[-1])
        for index, pair in enumerate(STACK):
            if pair in PIN_TEXTS:
                texts = netlist.make_text_layer(layout.layer(*PIN_TEXTS[pair]), f"text_{pair[0]}")
                netlist.connect(regions[index], texts)
        netlist.extract_netlist()
        extracted[cell.cell_index()] = (netlist, regions[0])
        return extracted[cell.cell_index()]

    def locate(box):
        """Copy transformation, library cell and its transformation for a gate shape."""
        x1, y1, x2, y2 = box
        shrink = min(0.002, (x2 - x1) / 4, (y2 - y1) / 4)
        shapes = top.begin_shapes_rec_overlapping(gate_layer, db.DBox(x1 + shrink, y1 + shrink, x2 - shrink, y2 - shrink))
        if shapes.at_end():
            raise CheckError(f"gate shape ({x1:.2f} {y1:.2f}) ({x2:.2f} {y2:.2f}): no GatPoly in {gds}")
        path = list(shapes.path())
        copy = None
        if path and layout.cell(path[0].cell_inst().cell_index).name == block_cell:
            copy = path[0].specific_cplx_trans()
            path = path[1:]
        if not path:
            raise CheckError(f"gate shape ({x1:.2f} {y1:.2f}): GatPoly drawn in the cell {top_cell} itself")
        to_master = (db.ICplxTrans() if copy is None else copy) * path[0].specific_cplx_trans()
        return copy, layout.cell(path[0].cell_inst().cell_index), to_master

    # Split a cluster that reaches into several cells
    traced = []
    for gate in gates:
        cells = {}
        for box in gate["shapes"]:
            copy, master, to_master = locate(box)
            key = (str(copy), master.cell_index(), str(to_master))
            cells.setdefault(key, (copy, master, to_master, []))[3].append(box)
        for copy, master, to_master, boxes in cells.values():
            part = dict(gate, shapes=boxes, copy_trans=copy, master=master.name)
            part["box"] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                           max(box[2] for box in boxes), max(box[3] for box in boxes))
            part["place"] = ((part["box"][0] + part["box"][2]) / 2, (part["box"][1] + part["box"][3]) / 2)
            part["to_master"] = to_master
            part["master_cell"] = master
            traced.append(part)

    # Find the pin that reaches each gate
    for number, gate in enumerate(traced, 1):
        x1, y1, x2, y2 = gate["shapes"][0]
        centre = db.DPoint((x1 + x2) / 2, (y1 + y2) / 2)
        local = gate["to_master"].inverted() * db.Point.from_dpoint(centre * (1 / layout.dbu))
        netlist, poly = extract(gate["master_cell"])
        subcircuits = []
        net = netlist.probe_net(poly, db.DPoint(local.x * layout.dbu, local.y * layout.dbu), subcircuits)
        while net is not None and subcircuits:
            pins = [pin.pin_id() for pin in net.each_pin()]
            net = subcircuits.pop().net_for_pin(pins[0]) if pins else None
        if net is None or not net.name:
            raise CheckError(f"gate {number}: no pin of {gate['master']} reaches the gate at "
                             f"({gate['place'][0]:.2f}, {gate['place'][1]:.2f})")
        gate["pin"] = re.sub(r"<(\d+)>", r"[\1]", net.name)
        del gate["to_master"], gate["master_cell"]
        if gate["copy_trans"] is not None:
            inside = gate["copy_trans"].inverted() * db.Point.from_dpoint(db.DPoint(*gate["place"]) * (1 / layout.dbu))
            gate["block_place"] = (inside.x * layout.dbu, inside.y * layout.dbu)
        progress(f"gate {number}: {gate['master']} pin {gate['pin']}"
                 + (f", in a copy of {block_cell} at ({gate['block_place'][0]:.2f}, {gate['block_place'][1]:.2f})"
                    if gate["copy_trans"] is not None else ""))
    return traced


def query_odb(odb, queries, openroad):
    """Answers of scripts/antenna_nets.tcl to cell queries {id: (x, y, master, pin)}."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_nets.tcl")
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as stream:
        for key, (x, y, master, pin) in queries.items():
            stream.write(f"cell {key} {x:.3f} {y:.3f} {master} {pin}\n")
        query_file = stream.name
    progress(f"reading {odb} ({len(queries)} queries)")
    environment = dict(os.environ, ANTENNA_ODB=odb, ANTENNA_QUERY=query_file)
    try:
        run = subprocess.run(openroad.split() + [script], env=environment, capture_output=True, text=True,
                             timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad on {odb}: {error}")
    finally:
        os.unlink(query_file)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "done" not in lines:
        tail = " | ".join((run.stdout + run.stderr).strip().splitlines()[-3:])
        raise CheckError(f"openroad on {odb} stopped ({run.returncode}): {tail}")
    answer = {"macros": [], "found": {}, "nets": {}}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "macro":
            answer["macros"].append((fields[1], fields[2], fields[3], tuple(float(value) for value in fields[4:8])))
        elif fields[0] == "found":
            answer["found"].setdefault(fields[1], []).append((fields[2], fields[3], fields[4]))
        elif fields[0] == "net":
            answer["nets"].setdefault(fields[1], {"lengths": fields[3:], "segments": [], "terms": [], "ports": []})
        elif fields[0] in ("segment", "term", "port"):
            answer["nets"][fields[1]][fields[0] + "s"].append(fields[2:])
    return answer


def net_text(nets, name):
    net = nets.get(name, {})
    lengths = " ".join(net.get("lengths", [])) or "no wire"
    return f"{name} ({lengths})"


def single_answer(answer, number, odb):
    found = answer["found"].get(str(number), [])
    if len(found) != 1 or found[0][2] == "-":
        raise CheckError(f"gate {number}: {len(found)} instances with a net on the pin in {odb} ({found})")
    return found[0][0], found[0][2]


def trace_nets(gates, args):
    """Instance, net and block copy of each gate, from the databases."""
    in_copy = [gate for gate in gates if gate["copy_trans"] is not None]
    if in_copy:
        if not args.block_odb:
            raise CheckError(f"{len(in_copy)} gates inside copies of {args.block_cell}, and no --block-odb")
        queries = {str(number): (*gate["block_place"], gate["master"], gate["pin"])
                   for number, gate in enumerate(gates, 1) if gate in in_copy}
        answer = query_odb(args.block_odb, queries, args.openroad)
        for number, gate in enumerate(gates, 1):
            if gate in in_copy:
                gate["block_instance"], gate["block_net"] = single_answer(answer, number, args.block_odb)
                gate["block_net_text"] = net_text(answer["nets"], gate["block_net"])
                ports = [port for port in answer["nets"][gate["block_net"]]["ports"] if port[1] == "INPUT"]
                gate["block_port"] = ports[0][0] if ports else None

    # Take a copy's gate to the top's net on the copy's port
    queries = {}
    for number, gate in enumerate(gates, 1):
        if gate not in in_copy:
            queries[str(number)] = (*gate["place"], gate["master"], gate["pin"])
        elif gate["block_port"]:
            queries[str(number)] = (*gate["place"], args.block_cell, gate["block_port"])
    answer = query_odb(args.odb, queries, args.openroad)
    for number, gate in enumerate(gates, 1):
        if gate in in_copy:
            x, y = gate["place"]
            copies = [name for name, master, _, (x1, y1, x2, y2) in answer["macros"]
                      if master == args.block_cell and x1 <= x <= x2 and y1 <= y <= y2]
            if len(copies) != 1:
                raise CheckError(f"gate {number}: {len(copies)} copies of {args.block_cell} hold ({x:.2f}, {y:.2f})")
            gate["copy"] = copies[0]
            if gate["block_port"]:
                _, gate["top_net"] = single_answer(answer, number, args.odb)
                gate["top_net_text"] = net_text(answer["nets"], gate["top_net"])
        else:
            gate["instance"], gate["top_net"] = single_answer(answer, number, args.odb)
            gate["top_net_text"] = net_text(answer["nets"], gate["top_net"])


def main():
    parser = argparse.ArgumentParser(description="List and judge the marks of the strict antenna deck")
    parser.add_argument("--report", required=True, help="lyrdb of the strict deck")
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--gds", help="GDS that the deck read, to find each gate's cell and pin")
    parser.add_argument("--odb", help="database of the top cell, for instance and net names")
    parser.add_argument("--block-cell", default="pgc_group", help="hardened block placed in the top")
    parser.add_argument("--block-odb", help="database of the block, for marks inside a copy")
    parser.add_argument("--block-report", help="lyrdb of the block's own GDS")
    parser.add_argument("--warn", type=float, default=200.0, help="metal ratio listed as a warning")
    parser.add_argument("--limit", type=float, default=220.0, help="metal ratio over which a gate fails")
    parser.add_argument("--openroad", default="openroad -no_init -exit -threads 1")
    parser.add_argument("--out", help="table of the marks (TSV)")
    args = parser.parse_args()

    # Read the reports
    progress(f"report {args.report}, top cell {args.top_cell}")
    try:
        marks, limits = read_report(args.report, args.top_cell)
        block_gates = []
        if args.block_report:
            progress(f"block report {args.block_report}, cell {args.block_cell}")
            block_marks, _ = read_report(args.block_report, args.block_cell)
            block_gates = gather_gates(block_marks)
    except CheckError as error:
        item(False, str(error))
        finish()
    gates = gather_gates(marks)
    item(True, f"report read: {len(marks)} marks in {len({mark[0] for mark in marks})} categories "
               f"on {len(gates)} gates")
    if args.block_report:
        item(True, f"block report read: {len(block_gates)} gates marked")
    for name, (kind, layer, compared) in RULES.items():
        if kind == "metal" and limits.get(name) != args.warn:
            item(False, f"{name}: deck limit {limits.get(name)}, expected {args.warn}")

    # Trace each gate to its cell, pin and net
    try:
        if gates and args.odb and not args.gds:
            raise CheckError("--odb needs --gds, which gives each gate's cell and pin")
        if gates and args.gds:
            gates = trace_pins(gates, args.gds, args.top_cell, args.block_cell)
        if gates and args.odb:
            trace_nets(gates, args)
    except CheckError as error:
        item(False, str(error))
        finish()

    # List and judge every gate
    rows = []
    for number, gate in enumerate(gates, 1):
        x, y = gate["place"]
        ratio = gate["ratio"]
        kinds = gate["kinds"]
        if "copy" in gate:
            where = gate["copy"]
            instance = f"{gate['copy']}/{gate['block_instance']}/{gate['pin']}"
            net = f"{gate['block_net']} in {args.block_cell}"
            if gate.get("top_net"):
                net += f", {gate['top_net']} in {args.top_cell} on {gate['copy']}/{gate['block_port']}"
            bx, by = gate["block_place"]
            same = [other for other in block_gates
                    if abs(other["place"][0] - bx) < 1.0 and abs(other["place"][1] - by) < 1.0]
            routing = (f"{args.block_cell} routing ({same[0]['ratio']:.1f} in its own GDS)" if same
                       else f"marked only with {args.top_cell} routing (none at ({bx:.2f}, {by:.2f}) in the block's own GDS)")
        elif "instance" in gate:
            where = args.top_cell
            instance = f"{gate['instance']}/{gate['pin']}"
            net = gate.get("top_net") or "-"
            routing = f"{args.top_cell} routing"
        else:
            where = "-"
            instance = f"{gate['master']}/{gate['pin']}" if "master" in gate else "-"
            net = "-"
            routing = "-"
        text = (f"gate {number} at ({x:.2f}, {y:.2f}): ratio {'-' if ratio is None else f'{ratio:.1f}'} "
                f"on {', '.join(gate['layers'])}; collected on {gate['collector'] or '-'}; ")
        if "copy" in gate or "instance" in gate:
            text += f"{gate['master']} {instance}; net {net}; in {where}, {routing}"
        else:
            text += "cell and net not traced"
        progress(text)
        for key in ("block_net_text", "top_net_text"):
            if gate.get(key):
                progress(f"  {key.split('_')[0]} net {gate[key]}")
        rows.append([str(number), f"{x:.2f}", f"{y:.2f}", "-" if ratio is None else f"{ratio:.2f}",
                     ",".join(gate["layers"]), gate["collector"], gate.get("master", "-"), instance, net, where,
                     routing])
        label = f"gate {number} at ({x:.2f}, {y:.2f})" + ("" if instance == "-" else f" {instance}")
        if kinds <= {"metal"}:
            if ratio > args.limit:
                item(False, f"{label}: metal ratio {ratio:.1f} over {args.limit:g}")
            else:
                warn(f"{label}: metal ratio {ratio:.1f}, "
                     f"over {args.warn:g} and within {args.limit:g}")
        else:
            item(False, f"{label}: marked by "
                        f"{', '.join(gate['categories'])}, for which no ratio may stand")
    item(not any(gate["ratio"] is not None and gate["ratio"] > args.limit for gate in gates),
         f"no gate over a metal ratio of {args.limit:g} ({len(gates)} marked)")

    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\t".join(["gate", "x", "y", "ratio", "layers", "collector", "master", "instance_pin",
                                    "net", "in", "routing"]) + "\n")
            for row in rows:
                stream.write("\t".join(row) + "\n")
        progress(f"table {args.out}")
    finish()


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        item(False, f"stopped: {type(error).__name__}: {error}")
        finish()
