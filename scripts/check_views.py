#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class ViewError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ViewError(f"missing: {path} ({error.strerror})")


def bits(name, high, low):
    step = -1 if high > low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# LEF abstract
def read_lef(path, name):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: MACRO {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ViewError(f"{path}: pin {pin_name} has a RECT without LAYER")
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shapes.append((layer, x0, y0, x1, y1))
        if not direction:
            raise ViewError(f"{path}: pin {pin_name} has no DIRECTION")
        pins[unescape(pin_name)] = {
            "direction": direction.group(1).lower(),
            "use": use.group(1).lower() if use else "signal",
            "shapes": shapes,
        }
    if not pins:
        raise ViewError(f"{path}: MACRO {name} has no PIN")
    obstructions = []
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layer = None
    for line in (block.group(1).splitlines() if block else []):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.append((layer, *(float(value) for value in words[1:5])))
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructions": obstructions}


def unescape(name):
    return name.replace("\\", "")


# DEF of the final layout
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path, name):
    text = read_text(path)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != name:
        raise ViewError(f"{path}: design is not {name}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ViewError(f"{path}: UNITS, DIEAREA or PINS missing")
    dbu = int(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    origin = (min(xs), min(ys))
    die_box = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)
    pins = {}
    entries = [entry for entry in section.group(2).split(";") if entry.strip().startswith("-")]
    if len(entries) != int(section.group(1)):
        raise ViewError(f"{path}: PINS declares {section.group(1)} pins and lists {len(entries)}")
    for entry in entries:
        pin_name = unescape(entry.split()[1])
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        shapes = []
        # each PORT (or the pin itself) has its own layers and one placement
        for port in re.split(r"\+\s*PORT\b", entry):
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not placed:
                continue
            px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            transform = ORIENT[orient]
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                ax, ay = transform(int(x0), int(y0))
                bx, by = transform(int(x1), int(y1))
                shapes.append((layer,
                               (px + min(ax, bx) - origin[0]) / dbu, (py + min(ay, by) - origin[1]) / dbu,
                               (px + max(ax, bx) - origin[0]) / dbu, (py + max(ay, by) - origin[1]) / dbu))
        pins[pin_name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).lower() if use else "signal",
            "shapes": shapes,
        }
    outline = [((x - origin[0]) / dbu, (y - origin[1]) / dbu) for x, y in points]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return {"die": die_box, "polygon": len(points) > 2, "outline": outline, "pins": pins}


def outside_outline(outline):
    # rectangles of the bounding box that lie outside a rectilinear outline
    xs = [x for x, _ in outline]
    ys = sorted({y for _, y in outline})
    edges = [(x0, min(y0, y1), max(y0, y1)) for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]) if x0 == x1]
    outside = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        bounds = [min(xs)] + crossings + [max(xs)]
        for left, right in zip(bounds[0::2], bounds[1::2]):
            if right > left:
                outside.append((left, low, right, high))
    return outside


# netlist ports of the top module
def read_netlist(path, name):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(name)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ViewError(f"{path}: no module {name}")
    ports = {}
    for kind, high, low, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", module.group(2)):
        for port in names.split(","):
            port = port.strip().lstrip("\\").strip()
            for bit in (bits(port, int(high), int(low)) if high else [port]):
                ports[bit] = kind
    if not ports:
        raise ViewError(f"{path}: module {name} declares no port")
    return ports


# Liberty timing model
def liberty_groups(text):
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}')
    stack = []
    for match in pattern.finditer(text):
        if match.group(0) == "}":
            if not stack:
                raise ViewError("unbalanced braces")
            kind, group_name, start = stack.pop()
            yield kind, group_name, text[start:match.start()], [entry[:2] for entry in stack]
        else:
            stack.append((match.group(1), match.group(2), match.end()))
    if stack:
        raise ViewError("unbalanced braces")


def read_liberty(path, name):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    types = {}
    pins = {}
    arcs = []
    found = False
    try:
        groups = list(liberty_groups(text))
    except ViewError as error:
        raise ViewError(f"{path}: {error}")
    for kind, group_name, body, parents in groups:
        if kind == "type":
            width = re.search(r"bit_from\s*:\s*(\d+)\s*;.*?bit_to\s*:\s*(\d+)\s*;", body, re.S)
            if width:
                types[group_name] = (int(width.group(1)), int(width.group(2)))
        if kind == "cell" and group_name == name:
            found = True
    if not found:
        raise ViewError(f"{path}: no cell {name}")
    for kind, group_name, body, parents in groups:
        if ("cell", name) not in parents or kind not in ("pin", "bus"):
            if kind == "timing" and ("cell", name) in parents:
                owner = next((group for group in reversed(parents) if group[0] in ("pin", "bus")), None)
                related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
                timing_type = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
                arcs.append((owner[1] if owner else "", related.group(1).strip() if related else "",
                             timing_type.group(1) if timing_type else "combinational"))
            continue
        own = re.sub(r"\w+\s*\([^)]*\)\s*\{.*", "", body, flags=re.S)
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", own)
        if kind == "bus":
            bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?\s*;', own)
            if not bus_type or bus_type.group(1) not in types:
                raise ViewError(f"{path}: bus {group_name} has no known bus_type")
            for bit in bits(group_name, *types[bus_type.group(1)]):
                pins.setdefault(bit, direction.group(1) if direction else "")
        elif ("bus", group_name.split("[")[0]) in parents and not direction:
            continue
        else:
            pins[unescape(group_name)] = direction.group(1) if direction else ""
    return {"pins": pins, "arcs": arcs}


# SPEF header and ports
def read_spef(path, name):
    text = read_text(path)
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', text, re.M)
    if not design or design.group(1) != name:
        raise ViewError(f"{path}: *DESIGN is not {name}")
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)\s*$", text.split("*PORTS")[0].split("*NAME_MAP")[-1], re.M))
    ports = {}
    section = re.search(r"^\*PORTS\s*$(.*?)^\*(?:D_NET|PHYSICAL_PORTS|DEFINE)", text, re.M | re.S)
    if not section:
        raise ViewError(f"{path}: no *PORTS section")
    for port, kind in re.findall(r"^(\S+)\s+([IOB])\b", section.group(1), re.M):
        port = names.get(port.lstrip("*"), port) if port.startswith("*") else port
        ports[unescape(port)] = {"I": "input", "O": "output", "B": "inout"}[kind]
    nets = len(re.findall(r"^\*D_NET\b", text, re.M))
    if nets == 0:
        raise ViewError(f"{path}: no *D_NET")
    return {"ports": ports, "nets": nets}


def read_gds(path, name, outside=()):
    try:
        import klayout.db as db
    except ImportError:
        raise ViewError("klayout.db cannot be imported, so the GDS is unchecked")
    if not Path(path).is_file():
        raise ViewError(f"missing: {path}")
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(name)
    if cell is None:
        raise ViewError(f"{path}: no cell {name}")
    tops = [top.name for top in layout.top_cells()]
    if tops != [name]:
        raise ViewError(f"{path}: top cells {tops}, expected only {name}")
    box = cell.dbbox()
    inside_notch = 0
    # The stream's die-area marker (235/0 in the platform's layer map) is
    # drawn as the bounding box even for an outline that is not a rectangle.
    marker = layout.find_layer(235, 0)
    for left, bottom, right, top in outside:
        area = db.DBox(left + 0.001, bottom + 0.001, right - 0.001, top - 0.001)
        for layer in layout.layer_indexes():
            if layer == marker:
                continue
            shapes = cell.begin_shapes_rec_touching(layer, area)
            while not shapes.at_end():
                inside_notch += 1
                break
    return (box.left, box.bottom, box.right, box.top), inside_notch


# port timing of the Liberty view against sign-off's own figures
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low) if high != low else 0.0
            return values[index] + share * (values[index + 1] - values[index])


def table_value(templates, template, body, points):
    variables, indexes = templates[template]
    local = {number: [float(value) for value in axis.split(",")]
             for number, axis in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
    axes = [local.get(str(number + 1), indexes[number]) for number in range(len(variables))]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', body.split("values", 1)[1])]
    wanted = [points.get(variable, 0.0) for variable in variables]
    if len(axes) == 1:
        return interpolate(axes[0], rows[0], wanted[0])
    column = [interpolate(axes[1], row, wanted[1]) for row in rows]
    return interpolate(axes[0], column, wanted[0])


def liberty_port_times(path, name, load, data_slew):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    templates = {}
    for template, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)
        indexes = [[float(value) for value in axis.split(",")] for axis in re.findall(r'index_\d\s*\(\s*"([^"]*)"\s*\)', body)]
        templates[template] = (variables, indexes)
    times = {}
    groups = list(liberty_groups(text))
    for kind, group_name, body, parents in groups:
        if kind != "timing" or ("cell", name) not in parents:
            continue
        owner = next(group[1] for group in reversed(parents) if group[0] in ("pin", "bus"))
        timing_type = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
        if not timing_type or "sdf_cond" in body.split("(")[0] or re.search(r"sdf_cond\s*:", body):
            continue
        kind_name = {"rising_edge": "output", "setup_rising": "setup"}.get(timing_type.group(1))
        if not kind_name:
            continue
        points = {"input_net_transition": 0.0, "related_pin_transition": 0.0,
                  "total_output_net_capacitance": load, "constrained_pin_transition": data_slew}
        values = []
        for table, template, table_body in re.findall(r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S):
            if table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                values.append(table_value(templates, template, table_body, points))
        if values:
            key = (unescape(owner), related.group(1).strip(), kind_name)
            times[key] = max(times.get(key, float("-inf")), max(values))
    return times


def read_signoff_timing(folder):
    table = Path(folder) / "sta.tsv"
    rows = [line.split("\t") for line in read_text(table).splitlines()]
    periods, references, delays, uncertainty, derate = {}, {}, {}, {}, {"early": 1.0, "late": 1.0}
    setup = []
    for row in rows:
        if row[0] == "clock":
            periods[row[1]] = float(row[2])
        elif row[0] == "reference":
            references[row[1]] = float(row[3])
        elif row[0] == "slack" and row[1] == "max" and row[2] in ("setup", "output setup"):
            setup.append((float(row[4]), unescape(row[5]), unescape(row[6])))
        elif row[0] == "sdc" and row[1] in ("set_input_delay", "set_output_delay") and "-max" in row:
            clock = next(field.split(":", 1)[1] for field in row if field.startswith("clocks:"))
            port = unescape(row[-1].split(":", 1)[1])
            delays[(row[1], port)] = (float(row[2]), clock)
        elif row[0] == "sdc" and row[1] == "set_clock_uncertainty" and row[2] == "-setup":
            uncertainty[row[4]] = float(row[3])
        elif row[0] == "sdc" and row[1] == "set_timing_derate" and len(row) == 4:
            derate[row[2].lstrip("-")] = float(row[3])
    if not periods or not setup or not delays:
        raise ViewError(f"{table}: no clock, setup slack or port delay rows")
    return {"periods": periods, "references": references, "delays": delays,
            "uncertainty": uncertainty, "derate": derate, "setup": setup}


def compare_port_timing(library_path, name, folder, tolerance_ps, load, data_slew):
    times = liberty_port_times(library_path, name, load, data_slew)
    signoff = read_signoff_timing(folder)
    middle = (signoff["derate"]["early"] + signoff["derate"]["late"]) / 2
    outputs, inputs = {}, {}
    for slack, end, start in signoff["setup"]:
        if ("set_output_delay", end) in signoff["delays"]:
            outputs[end] = slack
        if ("set_input_delay", start) in signoff["delays"]:
            inputs[start] = min(slack, inputs.get(start, float("inf")))
    lines, failures = [], []
    differences = []
    for port, slack in sorted(outputs.items()):
        delay, clock = signoff["delays"][("set_output_delay", port)]
        arc = times.get((port, clock, "output"))
        if arc is None or clock not in signoff["references"]:
            failures.append(f"output {port}: no clock-to-output arc from {clock} in the view")
            continue
        reference = signoff["references"][clock] * signoff["derate"]["early"] / middle
        implied = (signoff["periods"][clock] - delay - signoff["uncertainty"].get(clock, 0.0) + reference) * 1000 - arc
        differences.append((implied - slack * 1000, port))
    over = [(difference, port) for difference, port in differences if abs(difference) > tolerance_ps]
    if differences:
        values = [difference for difference, _ in differences]
        lines.append(f"outputs: {len(values)} ports, view minus sign-off {min(values):+.1f} to {max(values):+.1f} ps, "
                     f"mean {sum(values) / len(values):+.1f}")
    for difference, port in sorted(over, key=lambda item: -abs(item[0]))[:5]:
        failures.append(f"output {port}: the view's setup slack differs from sign-off's by {difference:+.1f} ps")
    if len(over) > 5:
        failures.append(f"and {len(over) - 5} more outputs over {tolerance_ps} ps")
    looser = []
    for port, slack in sorted(inputs.items()):
        delay, clock = signoff["delays"][("set_input_delay", port)]
        arc = times.get((port, clock, "setup"))
        if arc is None or clock not in signoff["references"]:
            failures.append(f"input {port}: no setup arc to {clock} in the view")
            continue
        reference = signoff["references"][clock] * signoff["derate"]["late"] / middle
        implied = (signoff["periods"][clock] - delay - signoff["uncertainty"].get(clock, 0.0) - reference) * 1000 - arc
        looser.append((implied - slack * 1000, port))
    if looser:
        values = [difference for difference, _ in looser]
        lines.append(f"inputs: {len(values)} ports whose path ends sign-off's worst at some register, "
                     f"view minus sign-off {min(values):+.1f} to {max(values):+.1f} ps")
        for difference, port in sorted(looser, reverse=True)[:5]:
            if difference > tolerance_ps:
                failures.append(f"input {port}: the view's setup slack is {difference:+.1f} ps above sign-off's")
    if not differences and not looser:
        failures.append(f"{folder}: no port path to compare")
    return lines, failures


def compare(failures, label, reference, other, skip=()):
    missing = sorted(set(reference) - set(other) - set(skip))
    extra = sorted(set(other) - set(reference) - set(skip))
    flipped = sorted(pin for pin in set(reference) & set(other) if reference[pin] != other[pin])
    for kind, pins in (("missing", missing), ("extra", extra), ("direction differs", flipped)):
        if pins:
            shown = ", ".join(pins[:5]) + (f" and {len(pins) - 5} more" if len(pins) > 5 else "")
            failures.append(f"{label}: {len(pins)} pins {kind}: {shown}")


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the final layout")
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    parser.add_argument("--signoff-timing", help="sign-off's timing folder of one mode at the slow corner")
    parser.add_argument("--timing-lib", help="the view at that corner; default the first --lib")
    parser.add_argument("--timing-tolerance", type=float, default=30.0, help="ps")
    parser.add_argument("--load", type=float, default=5.0, help="fF at every output, as in the SDC")
    parser.add_argument("--data-slew", type=float, default=10.0, help="ps at every input")
    args = parser.parse_args()

    failures = []
    try:
        layout = read_def(args.def_path, args.name)
        lef = read_lef(args.lef, args.name)
        netlist = read_netlist(args.netlist, args.name)
        libraries = [(path, read_liberty(path, args.name)) for path in args.lib]
        parasitics = [(path, read_spef(path, args.name)) for path in args.spef]
        gds_box, gds_outside = read_gds(args.gds, args.name, outside_outline(layout["outline"])) if args.gds else (None, 0)
    except (ViewError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    supplies = {pin for pin, data in layout["pins"].items() if data["use"] in ("power", "ground")}
    layout_dirs = {pin: data["direction"] for pin, data in layout["pins"].items()}
    signal_dirs = {pin: kind for pin, kind in layout_dirs.items() if pin not in supplies}

    # outline
    width = layout["die"][2] - layout["die"][0]
    height = layout["die"][3] - layout["die"][1]
    if abs(lef["size"][0] - width) > args.tolerance or abs(lef["size"][1] - height) > args.tolerance:
        failures.append(f"LEF SIZE {lef['size'][0]} x {lef['size'][1]} against the die's {width:.3f} x {height:.3f}")
    if gds_box is not None:
        die = (0.0, 0.0, width, height)
        outside = any(abs(a) > args.tolerance and (a < 0 if i < 2 else a > 0)
                      for i, a in enumerate(g - d for g, d in zip(gds_box, die)))
        if outside:
            failures.append(f"GDS extent {gds_box} reaches beyond the die {die}")
        if gds_outside:
            failures.append(f"GDS has shapes outside the die outline on {gds_outside} layers")

    blocked = sorted({layer for layer, x0, y0, x1, y1 in lef["obstructions"]
                      for ox0, oy0, ox1, oy1 in outside_outline(layout["outline"])
                      if min(x1, ox1) - max(x0, ox0) > args.tolerance and min(y1, oy1) - max(y0, oy0) > args.tolerance})
    if blocked:
        failures.append(f"LEF obstructions reach outside the die outline on {' '.join(blocked)}")

    # pins and directions
    compare(failures, "LEF against DEF", layout_dirs, {pin: data["direction"] for pin, data in lef["pins"].items()})
    compare(failures, "LEF use against DEF", {pin: data["use"] for pin, data in layout["pins"].items()},
            {pin: data["use"] for pin, data in lef["pins"].items()})
    compare(failures, "netlist against DEF", signal_dirs, netlist)
    for path, library in libraries:
        compare(failures, f"{Path(path).name} against DEF", signal_dirs, library["pins"], skip=supplies)
        known = set(library["pins"])
        unknown = sorted({related for _, related, _ in library["arcs"] if related and related not in known})
        if unknown:
            failures.append(f"{Path(path).name}: arcs related to unknown pins {unknown[:5]}")
        if not library["arcs"]:
            failures.append(f"{Path(path).name}: no timing arc")
    for path, spef in parasitics:
        compare(failures, f"{Path(path).name} ports against DEF", signal_dirs, spef["ports"])
    libraries_pins = [sorted(library["pins"].items()) for _, library in libraries]
    if any(pins != libraries_pins[0] for pins in libraries_pins):
        failures.append("the corners' Liberty files differ in pins or directions")

    # pin shapes
    moved = []
    for pin, data in layout["pins"].items():
        if pin in supplies or pin not in lef["pins"]:
            continue
        def rounded(shapes):
            return sorted((layer, *(round(value / args.tolerance) for value in box)) for layer, *box in shapes)
        if rounded(data["shapes"]) != rounded(lef["pins"][pin]["shapes"]):
            moved.append(pin)
    if moved:
        failures.append(f"LEF pin shapes differ from the layout's at {len(moved)} pins: {', '.join(sorted(moved)[:5])}")
    for pin in sorted(supplies):
        if pin in lef["pins"] and not lef["pins"][pin]["shapes"]:
            failures.append(f"LEF supply pin {pin} has no shape")

    layers = sorted({shape[0] for pin in signal_dirs for shape in layout["pins"][pin]["shapes"]})
    counts = {kind: sum(1 for value in signal_dirs.values() if value == kind) for kind in ("input", "output", "inout")}
    print(f"{args.name}: die {width:.3f} x {height:.3f} um{' (polygon)' if layout['polygon'] else ''}, "
          f"{counts['input']} inputs, {counts['output']} outputs, {counts['inout']} inouts on {' '.join(layers)}, "
          f"supplies {' '.join(sorted(supplies))}")
    for path, library in libraries:
        print(f"{Path(path).name}: {len(library['pins'])} pins, {len(library['arcs'])} arcs")
    for path, spef in parasitics:
        print(f"{Path(path).name}: {len(spef['ports'])} ports, {spef['nets']} nets")
    if gds_box is not None:
        print(f"GDS extent {gds_box[0]:.3f} {gds_box[1]:.3f} {gds_box[2]:.3f} {gds_box[3]:.3f}")
    if args.signoff_timing:
        try:
            lines, timing_failures = compare_port_timing(args.timing_lib or args.lib[0], args.name, args.signoff_timing,
                                                         args.timing_tolerance, args.load, args.data_slew)
        except (ViewError, ValueError, KeyError, IndexError, StopIteration) as error:
            lines, timing_failures = [], [f"port timing unread: {error}"]
        for line in lines:
            print(line)
        failures += timing_failures
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"views of {args.name}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
