#!/usr/bin/env python3
import argparse
import os
import re
import sys

HUB_WIDTH = 100.0
MAX_CHANNEL = 12.0
MARGIN = 10.0
NOTCH_WIDTH_SHARE = 0.30
NOTCH_HEIGHT_SHARE = 0.40
SHARE_TOLERANCE = 0.02
SLICE_HALO = 1.0
SLICE_UTILIZATION = 53
CHAINS = 17
SLICES = 8
SLICE_CHAINS = 4
COLUMNS = {0: (0, 1, 2), 1: (3, 4, 5), 2: (6, 7)}
TOP_LAYERS = ("M2", "M7")
TOP_SUPPLY_LAYER = "M9"
SLICE_TOP_LAYER = "M5"
PIN_SIDES = [
    (r"fab[01]_", "west"), (r"core_(clk|rst_n)$", "west"), (r"mem[0-7]_", "south"),
    (r"csr_", "north"), (r"(reg_clk|reg_rst_n|scan_en|test_mode|scan_in|scan_out)", "north"),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def fail(group, text):
    failures.append(f"{group}: {text}")


def read(path, what):
    if not path or not os.path.isfile(path):
        print(f"FLOORPLAN CHECK FAIL: {what} {path} is missing")
        sys.exit(1)
    with open(path) as handle:
        return handle.read()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def settings(text):
    values = {}
    for match in re.finditer(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", text, re.M):
        values[match.group(1)] = match.group(2)
    return values


def read_lef(text):
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
            use = re.search(r"USE (\w+)", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", rects, use.group(1) if use else "SIGNAL")
        macros[match.group(1)] = (float(size.group(1)), float(size.group(2))) if size else None, pins
    return macros


def inside(polygon, x, y):
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top-config", required=True)
parser.add_argument("--slice-config", required=True)
parser.add_argument("--slice-lef", required=True)
parser.add_argument("--cell-lef", action="append", default=[])
args = parser.parse_args()

design = read(args.def_file, "placed DEF")
top = settings(read(args.top_config, "top flow settings"))
slice_settings = settings(read(args.slice_config, "slice flow settings"))
slice_lef = read_lef(read(args.slice_lef, "slice LEF"))
if "amo_slice" not in slice_lef or slice_lef["amo_slice"][0] is None:
    print("FLOORPLAN CHECK FAIL: the slice LEF has no amo_slice with a SIZE")
    sys.exit(1)
cell_lefs = args.cell_lef or [
    os.path.join(os.environ.get("FLOW_HOME", "/missing"), "platforms/asap7/lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
    for vt in ("L", "R", "SL")]
cells = {}
for path in cell_lefs:
    cells.update(read_lef(read(path, "cell LEF")))
(slice_w, slice_h), slice_pins = slice_lef["amo_slice"]

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", design)
die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", design)
blocks = {name: section(design, name) for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")}
if not units or not die or any(text is None for text in blocks.values()):
    print("FLOORPLAN CHECK FAIL: the DEF lacks UNITS, DIEAREA or a section")
    sys.exit(1)
dbu = float(units.group(1))
points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
if len(points) == 2:
    (x0, y0), (x1, y1) = points
    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
die_w = max(x for x, _ in points)
die_h = max(y for _, y in points)

# components
components = {}
for match in re.finditer(r"- (\S+) (\S+)(.*?);", blocks["COMPONENTS"], re.S):
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
    if place:
        components[match.group(1).replace("\\", "")] = (
            match.group(2), place.group(1), int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
    else:
        components[match.group(1).replace("\\", "")] = (match.group(2), "UNPLACED", 0.0, 0.0, "N")
unknown = {master for master, *_ in components.values() if master not in cells and master != "amo_slice"}
if unknown:
    print(f"FLOORPLAN CHECK FAIL: no LEF for {sorted(unknown)[:5]}")
    sys.exit(1)

# outline and notch
notch = [(x, y) for x, y in points if 0 < x < die_w and 0 < y < die_h]
if len(points) != 6 or len(notch) != 1:
    fail("notch", f"the die is not an L with one inner corner ({len(points)} corners)")
    notch_x, notch_y = die_w, die_h
else:
    notch_x, notch_y = notch[0]
    if not inside(points, die_w - 0.5, notch_y - 0.5) or inside(points, die_w - 0.5, die_h - 0.5):
        fail("notch", "the cut corner is not the northeast one")
    width_share = (die_w - notch_x) / die_w
    height_share = (die_h - notch_y) / die_h
    if abs(width_share - NOTCH_WIDTH_SHARE) > SHARE_TOLERANCE or abs(height_share - NOTCH_HEIGHT_SHARE) > SHARE_TOLERANCE:
        fail("notch", f"notch is {width_share:.1%} of the width by {height_share:.1%} of the height")

# slices
slices = {}
for name, (master, status, x, y, orient) in components.items():
    match = re.fullmatch(r"u_slice(\d)", name)
    if master == "amo_slice" and match:
        slices[int(match.group(1))] = (x, y, x + slice_w, y + slice_h, status, orient)
if sorted(slices) != list(range(8)):
    fail("macros", f"slices found: {sorted(slices)}")
for k, (x0, y0, x1, y1, status, orient) in slices.items():
    if orient != "N":
        fail("macros", f"u_slice{k} is turned {orient}")
    if status not in ("FIXED", "FIRM"):
        fail("macros", f"u_slice{k} is {status}, not fixed")
    for cx, cy in ((x0, y0), (x1, y0), (x1, y1), (x0, y1)):
        if not inside(points, min(max(cx, 0.01), die_w - 0.01), min(max(cy, 0.01), die_h - 0.01)) \
                or (cx > notch_x and cy > notch_y):
            fail("notch", f"u_slice{k} reaches into the notch or off the die")
            break

# grid, channels and margins
column_x = sorted({round(s[0], 3) for s in slices.values()})
row_y = sorted({round(s[1], 3) for s in slices.values()})
if len(column_x) != 3 or len(row_y) != 3:
    fail("channels", f"slices stand in {len(column_x)} columns and {len(row_y)} rows")
else:
    position = {k: (column_x.index(round(s[0], 3)), row_y.index(round(s[1], 3))) for k, s in slices.items()}
    for column, members in COLUMNS.items():
        if sorted(position[k][0] for k in members if k in position) != [column] * len(members):
            fail("macros", f"column c{column} does not hold slices {members}")
    if {position[k] for k in position} != {(c, r) for c in range(3) for r in range(3)} - {(2, 2)}:
        fail("notch", "row r2 of column c2 is not left free")
    for gaps, what in (([column_x[i + 1] - column_x[i] - slice_w for i in range(2)], "column"),
                       ([row_y[i + 1] - row_y[i] - slice_h for i in range(2)], "row")):
        for gap in gaps:
            if not 0 < gap <= MAX_CHANNEL + 1e-6:
                fail("channels", f"{what} channel of {gap:.3f} um")
    if column_x[0] < HUB_WIDTH - 1e-6:
        fail("hub", f"hub strip is {column_x[0]:.3f} um wide")
    if row_y[0] < MARGIN - 1e-6:
        fail("channels", f"south margin is {row_y[0]:.3f} um")
    if die_w - (column_x[2] + slice_w) < MARGIN - 1e-6:
        fail("channels", f"east margin is {die_w - column_x[2] - slice_w:.3f} um")

# keep-outs
keep_outs = [(s[0] - SLICE_HALO, s[1] - SLICE_HALO, s[2] + SLICE_HALO, s[3] + SLICE_HALO) for s in slices.values()]
for name, (master, status, x, y, orient) in components.items():
    if master == "amo_slice":
        continue
    if status == "UNPLACED":
        fail("keep-outs", f"{name} is not placed")
        continue
    width, height = cells[master][0]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (x, y, x + width, y + height)
    if any(overlaps(box, keep) for keep in keep_outs):
        fail("keep-outs", f"{name} lies within {SLICE_HALO} um of a slice")
    if not all(inside(points, cx, cy) for cx, cy in ((x + 0.01, y + 0.01), (box[2] - 0.01, box[3] - 0.01))):
        fail("keep-outs", f"{name} lies outside the L")

# utilization and routing layers of both levels
if slice_settings.get("SLICE_UTILIZATION") != str(SLICE_UTILIZATION):
    fail("utilization", f"slice starts at {slice_settings.get('SLICE_UTILIZATION')}%, not {SLICE_UTILIZATION}%")
if (top.get("MIN_ROUTING_LAYER"), top.get("MAX_ROUTING_LAYER")) != TOP_LAYERS:
    fail("layers", f"top routes {top.get('MIN_ROUTING_LAYER')} to {top.get('MAX_ROUTING_LAYER')}")
if slice_settings.get("MAX_ROUTING_LAYER") != SLICE_TOP_LAYER:
    fail("layers", f"slice routes up to {slice_settings.get('MAX_ROUTING_LAYER')}")
supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", blocks["SPECIALNETS"]))
if not supply_layers or max(supply_layers, key=LAYER_ORDER.index) != TOP_SUPPLY_LAYER:
    fail("layers", f"supply wiring reaches {sorted(supply_layers)}")
signal_vias = re.findall(r"(?:ROUTED|NEW) (M\d)", blocks["NETS"])
if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYERS[1]) for layer in signal_vias):
    fail("layers", "a signal wire lies above M7")

# ports
ports = {}
for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", blocks["PINS"], re.S):
    body = match.group(3)
    if "USE POWER" in body or "USE GROUND" in body:
        continue
    layer = re.search(r"\+ LAYER (M\d)", body)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
    direction = re.search(r"\+ DIRECTION (\w+)", body)
    if not place or not layer:
        fail("pins", f"port {match.group(1)} is not placed")
        continue
    ports[match.group(1)] = (layer.group(1), int(place.group(1)) / dbu, int(place.group(2)) / dbu,
                             direction.group(1) if direction else "INPUT")
for name, (layer, x, y, _) in ports.items():
    side = "west" if x < 1.0 else "south" if y < 1.0 else "north" if y > die_h - 1.0 else "other"
    wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
    if wanted and side != wanted:
        fail("pins", f"{name} is on the {side} edge, not the {wanted}")
    if wanted == "north" and x > notch_x:
        fail("pins", f"{name} is not on the west leg")
    if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYERS[1]):
        fail("layers", f"port {name} is on {layer}")
if row_y and len(row_y) == 3:
    for port_index, row in ((0, 0), (1, 1)):
        for name, (layer, x, y, _) in ports.items():
            if name.startswith(f"fab{port_index}_") and not row_y[row] <= y <= row_y[row] + slice_h:
                fail("pins", f"{name} is not beside row r{row}")
                break
memory_span = {}
for name, (layer, x, y, _) in ports.items():
    match = re.match(r"mem(\d)_", name)
    if match:
        low, high, layers = memory_span.get(int(match.group(1)), (x, x, set()))
        memory_span[int(match.group(1))] = (min(low, x), max(high, x), layers | {layer})
for k in range(7):
    if k in memory_span and k + 1 in memory_span and memory_span[k][1] >= memory_span[k + 1][0]:
        fail("queue order", f"mem{k} pins reach east of mem{k + 1}")
memory_layers = set().union(*(span[2] for span in memory_span.values())) if memory_span else set()
if len(memory_layers) != 2:
    fail("queue order", f"memory pins use layers {sorted(memory_layers)}, not two")
if len(memory_span) == 8 and len(row_y) == 3:
    for column, members in COLUMNS.items():
        low = min(memory_span[k][0] for k in members)
        high = max(memory_span[k][1] for k in members)
        x0 = min(slices[k][0] for k in members)
        x1 = max(slices[k][2] for k in members)
        if high < x0 - MAX_CHANNEL or low > x1 + MAX_CHANNEL:
            fail("queue order", f"memory pins of column c{column} are not below it")

# every slice pin faces a margin, a channel or the hub
step = 0.5
for k, (x0, y0, x1, y1, _, _) in slices.items():
    for pin, (_, rects, use) in slice_pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not rects:
            fail("pin faces", f"u_slice{k}/{pin} has no shape in the slice LEF")
            continue
        px0, py0, px1, py1 = rects[0]
        cx, cy = x0 + (px0 + px1) / 2, y0 + (py0 + py1) / 2
        if px0 <= 0.0:
            probe = (x0 - step, cy)
        elif px1 >= slice_w:
            probe = (x1 + step, cy)
        elif py0 <= 0.0:
            probe = (cx, y0 - step)
        elif py1 >= slice_h:
            probe = (cx, y1 + step)
        else:
            fail("pin faces", f"u_slice{k}/{pin} is not on an edge")
            continue
        blocked = not inside(points, *probe) or any(
            s[0] < probe[0] < s[2] and s[1] < probe[1] < s[3] for j, s in slices.items() if j != k)
        if blocked:
            fail("pin faces", f"u_slice{k}/{pin} faces no margin or channel")

# scan chains, traced through the nets of the DEF
loads, driver = {}, {}
for match in re.finditer(r"- (\S+)((?:\s+\( [^)]+ \))+)", blocks["NETS"]):
    net = match.group(1)
    for owner, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
        owner = owner.replace("\\", "")
        if owner == "PIN":
            is_output = ports.get(pin, ("", 0, 0, "INPUT"))[3] == "INPUT"
        else:
            master = components.get(owner, ("?",))[0]
            pins = slice_pins if master == "amo_slice" else cells.get(master, (None, {}))[1]
            is_output = pins.get(pin, ("INPUT",))[0] == "OUTPUT"
        if is_output:
            driver[net] = (owner, pin)
        else:
            loads.setdefault(net, []).append((owner, pin))
net_of = {}
for net, members in loads.items():
    for member in members:
        net_of[member] = net
for net, member in driver.items():
    net_of[member] = net


def scan_sinks(net):
    sinks, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in loads.get(current, []):
            master = components.get(owner, ("",))[0]
            if owner == "PIN" and pin.startswith("scan_out"):
                sinks.append((owner, pin))
            elif pin == "SI" or (master == "amo_slice" and pin.startswith("scan_in")):
                sinks.append((owner, pin))
            elif re.match(r"(CK)?(BUF|INV)|HB", master):
                output = next((p for p, d in cells[master][1].items() if d[0] == "OUTPUT"), None)
                if (owner, output) in net_of:
                    pending.append(net_of[(owner, output)])
    return sinks


scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDF")}
chained = set()
for chain in range(CHAINS):
    start = net_of.get(("PIN", f"scan_in[{chain}]"))
    if start is None:
        fail("chains", f"scan_in[{chain}] drives nothing")
        continue
    visited, net, slice_hops, ending = [], start, [], None
    while net is not None:
        sinks = scan_sinks(net)
        if len(sinks) != 1:
            fail("chains", f"chain {chain} forks or stops after {len(visited)} flops ({len(sinks)} scan inputs)")
            break
        owner, pin = sinks[0]
        if owner == "PIN":
            ending = pin
            break
        if components[owner][0] == "amo_slice":
            slice_hops.append(f"{owner}/{pin}")
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            net = net_of.get((owner, f"scan_out[{index}]"))
            continue
        if owner in visited or owner in chained:
            fail("chains", f"chain {chain} meets {owner} twice")
            break
        visited.append(owner)
        net = net_of.get((owner, "QN"))
    chained.update(visited)
    if ending != f"scan_out[{chain}]":
        fail("chains", f"chain {chain} ends at {ending}")
    # the rtl wires scan_in[k] and scan_out[k] to slice k's chains, so no hub flop may join them
    expected = [f"u_slice{chain}/scan_in[{j}]" for j in range(SLICE_CHAINS)] if chain < SLICES else []
    if slice_hops != expected:
        fail("chains", f"chain {chain} passes {slice_hops}, not {expected}")
    if chain < SLICES and visited:
        fail("chains", f"chain {chain} holds hub flops as well as u_slice{chain}, such as {visited[0]}")
    if chain >= SLICES and not visited:
        fail("chains", f"chain {chain} holds no hub flop")
missing = scan_flops - chained
if missing:
    fail("chains", f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

for line in failures:
    print(line)
print(f"FLOORPLAN CHECK {'FAIL' if failures else 'PASS'}: {len(failures)} misses, "
      f"{len(slices)} slices, {len(ports)} ports, {len(chained)} chained flops")
sys.exit(1 if failures else 0)
