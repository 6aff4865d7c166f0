#!/usr/bin/env python3
"""Hold a placed level's DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import math
import os
import re
import sys
from collections import defaultdict

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LEFS = [
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef",
]
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

# Targets
# Standard cells without fill and decap over the row area, judged on the routed lane only
LANE_UTILIZATION = 60.0
LANE_UTILIZATION_TOLERANCE = 1.5
PAIR_CHANNEL_MAX = 30.0
HALO = 5.0
STACK_GRID = 6.9
STACK_EDGE_OFFSET = (0.5, 1.6)
TOP_LAYER = {"lpa_lane": "met4", "lpa_top": "met5"}
# Stack pitch: whole routing-grid steps with at least this much channel between macros
STACK_CHANNEL_MIN = 90.0
# A pin may stand this far from its planned place
PIN_TOLERANCE = 0.01

# Spare clusters: the kind of each cell after the cluster's name, and its master
KIT = "sky130_fd_sc_hd__"
SPARE_MIX = {"tie": "conb_1", "inv_0": "inv_1", "inv_1": "inv_1", "nand2_0": "nand2_1", "nand2_1": "nand2_1",
             "nor2_0": "nor2_1", "nor2_1": "nor2_1", "and2_0": "and2_1", "or2_0": "or2_1", "xor2_0": "xor2_1",
             "mux2_0": "mux2_1", "aoi21_0": "a21oi_1", "oai21_0": "o21ai_1", "buf_0": "buf_4",
             "flop": "sdfxtp_1", "flop_reset": "sdfrtp_1"}
SPARE_FLOPS = ("flop", "flop_reset")
# Clusters of each level by clock, and the pin at the root of each clock
SPARE_CLUSTERS = {"lpa_lane": {"clk": 16}, "lpa_top": {"clk": 18, "hclk": 2}}
CLOCK_ROOTS = {"lpa_lane": {("PIN", "clk"): "clk"},
               "lpa_top": {("u_clk_mux.u_cell", "X"): "clk", ("u_hclk_mux.u_cell", "X"): "hclk"}}
# No spare stands between hard blocks closer than this side by side
SPARE_CHANNEL_MAX = 100.0
POWER_PINS = {"VPWR", "VGND", "VPB", "VNB"}

failures = []
# Misses that signoff/pending lists, under floorplan- and the item's name with dashes
pending = set()
listed = []


def verdict(ok, item, detail):
    key = "floorplan-" + re.sub(r"\W+", "-", item).strip("-")
    if not ok and key in pending:
        print(f"PENDING {item}: {detail} (listed as {key})")
        listed.append(item)
        return
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def read_lef(paths):
    """Size of each macro, and the direction of each of its signal pins (None where the LEF gives none)."""
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                    directions[macro] = {}
                elif macro and pin is None and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    key = pin.replace("\\", "")
                    if pin not in POWER_PINS:
                        directions[macro][key] = None
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif pin and key in directions[macro]:
                    if words[0] == "DIRECTION":
                        directions[macro][key] = words[1]
                    elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                        del directions[macro][key]
    return sizes, directions


def read_def(path):
    """The parts of a DEF that the checks need, in microns."""
    design = {"components": {}, "pins": {}, "pin_places": {}, "rows": [], "blockages": [], "nets": {},
              "layers": set(), "tracks": {}, "port_directions": {}}
    with open(path) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["scale"] = scale
    design["name"] = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    die_dbu = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    die = [v / scale for v in die_dbu]
    design["die"] = die
    design["die_dbu"] = die_dbu

    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"][(axis, layer)] = (int(start), int(count), int(step))

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    # Components and nets statement by statement: one that does not read is kept for the check to fail on
    design["unread"] = []
    count, section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S).groups()
    statements = def_statements(section, "COMPONENTS", design["unread"])
    for statement in statements:
        match = re.fullmatch(r"- (\S+) (\S+)((?:\s+\+.*)?)", statement, re.S)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3)) if match else None
        if not match or (not place and re.search(r"\+ (PLACED|FIXED|COVER)\b", match.group(3))):
            design["unread"].append(f"component {statement[:80]}")
        elif place:
            design["components"][match.group(1)] = (match.group(2), int(place.group(2)) / scale,
                                                    int(place.group(3)) / scale, place.group(4))
        else:
            design["components"][match.group(1)] = (match.group(2), None, None, None)
    if len(statements) != int(count):
        design["unread"].append(f"COMPONENTS {count}, but {len(statements)} statements")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        name, _, rest = match.groups()
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        design["port_directions"][name] = direction.group(1) if direction else None
        layers = re.findall(r"LAYER (\S+)", rest)
        design["layers"].update(layers)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if "SPECIAL" not in rest and place:
            design["pins"][name] = (int(place.group(2)) / scale, int(place.group(3)) / scale)
            design["pin_places"][name.replace("\\", "")] = (layers[0] if layers else None,
                                                           int(place.group(2)), int(place.group(3)))

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages.group(1)):
            box = [int(v) / scale for v in match.groups()[1:]]
            design["blockages"].append(("SOFT" in match.group(1), box))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", special.group(1)))

    # A net's connections stand ahead of its first option
    count, section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S).groups()
    statements = def_statements(section, "NETS", design["unread"])
    for statement in statements:
        match = re.fullmatch(r"- (\S+)(.*)", statement, re.S)
        connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0] if match else ""
        if not match or not re.fullmatch(r"(?:\s*\(\s*[^\s()]+\s+[^\s()]+\s*\))*\s*", connections):
            design["unread"].append(f"net {statement[:80]}")
            continue
        design["nets"][match.group(1)] = re.findall(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*\)", connections)
        design["layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", match.group(2)))
    if len(statements) != int(count):
        design["unread"].append(f"NETS {count}, but {len(statements)} statements")
    design["routed"] = bool(re.search(r"^\s*\+ ROUTED ", section, re.M))
    design["pin_net"] = {pin: net for net, pins in design["nets"].items() for pin in pins}
    return design


def def_statements(section, name, unread):
    statements = [statement.strip() for statement in section.split(";")]
    if statements[-1]:
        unread.append(f"{name}: no semicolon after {statements[-1][:80]}")
    return [statement for statement in statements if statement]


def pin_edge(design, x, y):
    x0, y0, x1, y1 = design["die"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pin_sides(design, expected_side):
    misses = []
    for name, (x, y) in sorted(design["pins"].items()):
        side = pin_edge(design, x, y)
        if side != expected_side(name):
            misses.append(f"{name} on {side}")
    verdict(not misses, "pin sides", f"{len(design['pins'])} pins" if not misses else ", ".join(misses[:8]))


# Pin plans

class PlanError(Exception):
    pass


def plan_bits(entry):
    """Names of one plan entry: a port, BUS[i], or BUS[a:b] from bit a to bit b, and the entry's lowest bit."""
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)(?::(\d+))?\])?", entry)
    if not match:
        raise PlanError(f"cannot read {entry}")
    bus, first, last = match.groups()
    if first is None:
        return bus, None, [bus]
    first = int(first)
    last = first if last is None else int(last)
    step = 1 if last >= first else -1
    return bus, min(first, last), [f"{bus}[{bit}]" for bit in range(first, last + step, step)]


def read_plan(path):
    """Rows of (edge, layer, place, entries); a line that starts with a blank continues the row above."""
    rows = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0].rstrip("\n")
            if not line.strip():
                continue
            words = line.split()
            if line[0].isspace():
                if not rows:
                    raise PlanError(f"{path}: continuation before the first row")
                rows[-1][3].extend(words)
            elif len(words) < 4:
                raise PlanError(f"{path}: row without pins: {line.strip()}")
            else:
                rows.append((words[0], words[1], words[2], words[3:]))
    return rows


def plan_value(text, values):
    if not re.fullmatch(r"[-+*/().0-9a-z_]+", text):
        raise PlanError(f"cannot read {text}")
    for name in re.findall(r"[a-z_][a-z_0-9]*", text):
        if name not in values:
            raise PlanError(f"no value for {name} in {text}")
    return float(eval(text, {"__builtins__": {}}, dict(values)))


def read_lef_pins(path, macro):
    """Centre and layer of each signal pin's first shape, in microns from the macro's origin."""
    with open(path) as stream:
        text = stream.read()
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.M | re.S).group(1)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, pin = match.groups()
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", pin)
        x0, y0, x1, y1 = (float(v) for v in shape.groups()[1:])
        pins[name.replace("\\", "")] = (shape.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def instance_pin(design, instance, pin, lane_pins, lane_size):
    """Where a lane instance's pin stands in the top, in database units."""
    if instance not in design["components"] or design["components"][instance][1] is None:
        raise PlanError(f"no placed instance {instance}")
    master, x, y, orient = design["components"][instance]
    if pin not in lane_pins:
        raise PlanError(f"{master} has no pin {pin}")
    layer, pin_x, pin_y = lane_pins[pin]
    if orient == "N":
        local_x = pin_x
    elif orient == "FN":
        local_x = lane_size[0] - pin_x
    else:
        raise PlanError(f"{instance} stands {orient}, which the plan does not know")
    scale = design["scale"]
    return layer, round((x + local_x) * scale), round((y + pin_y) * scale)


def plan_places(design, rows, values, lane_pins=None, lane_size=None):
    """Edge, layer and place along the edge in database units of every planned pin, in the plan's order."""
    scale = design["scale"]
    x0, y0, x1, y1 = design["die_dbu"]
    places = {}
    last = {}
    for edge, layer, place, entries in rows:
        if edge not in ("north", "south", "east", "west"):
            raise PlanError(f"no edge {edge}")
        axis = "X" if edge in ("north", "south") else "Y"
        start, length = (x0, x1 - x0) if axis == "X" else (y0, y1 - y0)
        if (axis, layer) not in design["tracks"]:
            raise PlanError(f"no {axis} tracks of {layer} in the DEF")
        track_start, track_count, track_step = design["tracks"][(axis, layer)]

        names = []
        wanted = []
        span = re.fullmatch(r"(\S+)\.\.(\S+)", place)
        first = re.fullmatch(r"@([0-9.]+)", place)
        if first:
            dbu = start + math.floor(float(first.group(1)) * scale + 0.5)
            if (dbu - track_start) % track_step:
                raise PlanError(f"{place} is not on a {layer} track")
            for entry in entries:
                names += plan_bits(entry)[2]
            track = (dbu - track_start) // track_step
            if track + len(names) > track_count:
                raise PlanError(f"the row from {place} runs off the {edge} edge")
            wanted = [track_start + (track + k) * track_step for k in range(len(names))]
        elif span:
            edge_values = dict(values, edge=length / scale)
            low = plan_value(span.group(1), edge_values)
            high = plan_value(span.group(2), edge_values)
            for entry in entries:
                names += plan_bits(entry)[2]
            for k in range(len(names)):
                micron = low + (k + 0.5) * (high - low) / len(names)
                dbu = start + math.floor(micron * scale + 0.5)
                track = (dbu - track_start + track_step // 2) // track_step
                track = min(max(track, 0), track_count - 1)
                wanted.append(track_start + track * track_step)
        else:
            if lane_pins is None:
                raise PlanError(f"{place} is no span, and this level lines up with no instance")
            over = place.startswith("over:")
            place = place.removeprefix("over:")
            for entry in entries:
                bus, base, bits = plan_bits(entry)
                for name in bits:
                    bit = re.search(r"\[(\d+)\]$", name)
                    inner = f"{bus}[{int(bit.group(1)) - base}]" if bit else name
                    _, pin_x, pin_y = instance_pin(design, place, inner, lane_pins, lane_size)
                    names.append(name)
                    wanted.append(pin_x if axis == "X" else pin_y)
            if over:
                # over the instance, the plan's order in equal shares of the extent of its pins
                low, high = min(wanted), max(wanted)
                wanted = []
                for k in range(len(names)):
                    dbu = low + math.floor((k + 0.5) * (high - low) / len(names) + 0.5)
                    wanted.append(track_start + (dbu - track_start + track_step // 2) // track_step * track_step)
            else:
                # straight across, the pins take the instance's order along the edge
                pairs = sorted(zip(names, wanted), key=lambda pair: pair[1])
                names = [name for name, _ in pairs]
                wanted = [dbu for _, dbu in pairs]

        for name, dbu in zip(names, wanted):
            if name in places:
                raise PlanError(f"{name} is planned twice")
            if edge in last and dbu - last[edge] < track_step:
                raise PlanError(f"{name} is not a track or more past the pin before it on the {edge} edge")
            last[edge] = dbu
            places[name] = (edge, layer, dbu)
    return places


def check_pin_plan(design, plan_path, values, lane_pins=None, lane_size=None):
    """Every placed pin on the edge, layer and place that the committed plan gives it."""
    try:
        places = plan_places(design, read_plan(plan_path), values, lane_pins, lane_size)
    except (OSError, PlanError, SyntaxError, ZeroDivisionError) as error:
        verdict(False, "pin plan", f"{plan_path}: {error}")
        return
    scale = design["scale"]
    misses = []
    for name, (edge, layer, dbu) in places.items():
        if name not in design["pin_places"]:
            misses.append((name, f"planned {edge} {layer} at {dbu / scale:.2f} um, not in the DEF"))
            continue
        placed_layer, x, y = design["pin_places"][name]
        placed_edge = pin_edge(design, x / scale, y / scale)
        position = x if placed_edge in ("north", "south") else y
        if placed_edge != edge or placed_layer != layer or abs(position - dbu) > PIN_TOLERANCE * scale:
            misses.append((name, f"{placed_edge} {placed_layer} at {position / scale:.2f} um, "
                                 f"plan {edge} {layer} at {dbu / scale:.2f} um"))
    for name in sorted(set(design["pin_places"]) - set(places)):
        misses.append((name, "placed, but not in the plan"))
    for name, detail in misses[:20]:
        verdict(False, f"pin {name}", detail)
    verdict(not misses, "pin plan", f"{len(places)} pins of {plan_path} as planned" if not misses
            else f"{len(misses)} pins off {plan_path}")


def check_layers(design, setup):
    top = TOP_LAYER[design["name"]]
    with open(setup) as stream:
        setting = re.search(r"^set routing_layers (\S+)", stream.read(), re.M)
    verdict(setting is not None and setting.group(1) == f"met1-{top}", "routing layers in the flow",
            setting.group(1) if setting else f"no routing_layers in {setup}")
    used = sorted(design["layers"] & set(LAYERS), key=LAYERS.index)
    above = [layer for layer in used if LAYERS.index(layer) > LAYERS.index(top)]
    verdict(not above, "layers in the DEF", f"{', '.join(used)}, limit {top}")


def check_scan(design):
    flops = [n for n, c in design["components"].items() if re.search(r"__e?df[a-z]+_\d+$", c[0])]
    scan_flops = {n for n, c in design["components"].items() if re.search(r"__s(e)?df[a-z]+_\d+$", c[0])}
    verdict(not flops and scan_flops, "scan flops",
            f"{len(scan_flops)} scan flops, {len(flops)} plain" + (f" such as {flops[0]}" if flops else ""))

    # Follow scan_en from its port through buffers and inverter pairs (inverting buffers too) to every SCE pin
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    reached = set()
    seen = set()
    nets = [(net, 0) for net, pins in design["nets"].items() if ("PIN", "scan_en") in pins]
    while nets:
        net, inverted = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"][net]:
            master = design["components"].get(inst, ("",))[0]
            if pin == "SCE" and not inverted:
                reached.add(inst)
            elif pin == "A" and re.search(r"__((clk)?buf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d\d)_\d+$", master):
                nets.append((pin_net.get((inst, "X")), inverted))
            elif pin == "A" and re.search(r"__((clk)?inv|clkinvlp|bufinv)_\d+$", master):
                nets.append((pin_net.get((inst, "Y")), 1 - inverted))
    missing = scan_flops - reached
    verdict(scan_flops and not missing, "scan enable",
            f"{len(reached & scan_flops)} of {len(scan_flops)} scan flops on scan_en")
    print("NOTE scan chains: count and lengths are judged by the scan check, not here")
    return reached


def trace_back(design, directions, net, roots):
    """Follow a net back through buffers, inverters and clock gates to its source.

    Returns the kind of source (root, port, cell, tie or error), its name, the clock gates passed and whether
    the way inverts."""
    components = design["components"]
    gates = []
    inverted = False
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        terms = design["nets"].get(net, [])
        for term in terms:
            if term in roots:
                return "root", roots[term], gates, inverted
        ports = [pin for inst, pin in terms if inst == "PIN" and design["port_directions"].get(pin) != "OUTPUT"]
        if ports:
            return "port", f"port {ports[0]}", gates, inverted

        drivers = []
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = components.get(inst, (None,))[0]
            if pin.replace("\\", "") not in directions.get(master, {}):
                return "error", f"{inst} {pin}, a pin that the LEFs do not give ({master})", gates, inverted
            if directions[master][pin.replace("\\", "")] == "OUTPUT":
                drivers.append((inst, pin, master))
        if len(drivers) != 1:
            return "error", f"{len(drivers)} drivers on {net}", gates, inverted

        inst, pin, master = drivers[0]
        inputs = sorted(name for name, direction in directions[master].items() if direction == "INPUT")
        if re.search(r"__s?dlclkp_\d+$", master):
            gates.append(inst)
            net = design["pin_net"].get((inst, "CLK"))
        elif inputs == ["A"] and pin in ("X", "Y"):
            inverted ^= pin == "Y"
            net = design["pin_net"].get((inst, "A"))
        else:
            kind = "tie" if re.search(r"__conb_\d+$", master) else "cell"
            return kind, f"{net} ({inst} {pin}, {master.replace(KIT, '')})", gates, inverted
    return "error", "an open input" if net is None else f"a loop through {net}", gates, inverted


def box_of(sizes, component):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def judge(item, faults, detail):
    """PASS with the detail where nothing is wrong, or FAIL with the first few faults."""
    more = f" and {len(faults) - 4} more" if len(faults) > 4 else ""
    verdict(not faults, item, detail if not faults else "; ".join(faults[:4]) + more)


def check_spares(design, library, scan_enabled, region, blocks=(), utilization=None):
    sizes, directions = library
    components = design["components"]
    level = design["name"]
    roots = CLOCK_ROOTS[level]
    expected = SPARE_CLUSTERS[level]

    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes or c[0] not in directions})
    judge("cell masters", [f"{master} is in no LEF" for master in unknown],
          f"{len(components)} components, every master in the LEFs")

    # Clusters by name
    clusters = defaultdict(dict)
    strays = []
    for name in components:
        match = re.fullmatch(r"(spare\d\d)_(\w+)", name)
        if match:
            clusters[match.group(1)][match.group(2)] = name
        elif name.startswith("spare"):
            strays.append(name)
    spares = {name for cells in clusters.values() for name in cells.values()} | set(strays)
    if not spares:
        verdict(False, "spare cells", f"none in this DEF, where {level} wants {sum(expected.values())} clusters")
        return
    pins_of = defaultdict(dict)
    for (inst, pin), net in design["pin_net"].items():
        if inst in spares:
            pins_of[inst][pin.replace("\\", "")] = net

    # Mix
    order = [KIT + master for master in dict.fromkeys(SPARE_MIX.values())]
    masters = defaultdict(int)
    for name in spares:
        masters[components[name][0]] += 1
    print("NOTE spare cells by type: " + ", ".join(
        f"{master.replace(KIT, '')} {masters[master]}"
        for master in sorted(masters, key=lambda m: (order.index(m) if m in order else len(order), m))))

    # The flops are not dont_touch, so repair may give one another drive strength; only the function counts
    faults = [f"{name} is in no cluster" for name in sorted(strays)]
    resized = []
    for cluster, cells in sorted(clusters.items()):
        for kind, master in SPARE_MIX.items():
            placed = components[cells[kind]][0] if kind in cells else None
            if placed is None:
                faults.append(f"{cluster} lacks {kind}")
            elif re.sub(r"_\d+$", "", placed) != KIT + re.sub(r"_\d+$", "", master):
                faults.append(f"{cells[kind]} is {placed.replace(KIT, '')}, not {master}")
            elif placed != KIT + master:
                resized.append(f"{cells[kind]} {placed.replace(KIT, '')}")
        faults += [f"{cells[kind]} is a cell too many" for kind in sorted(cells) if kind not in SPARE_MIX]
    if resized:
        print(f"NOTE spare cells of another drive strength than the mix: {', '.join(resized)}")
    judge("spare mix", faults, f"{len(clusters)} clusters of {len(SPARE_MIX)} cells, each with the whole mix")

    # Gates and tie cells
    # A gate whose output is on a net has been taken up by a fix in metal: every input must then have left the
    # tie net. The others are judged as spares.
    inputs = []
    outputs = []
    ties = []
    used = []
    input_count = 0
    output_count = 0
    for cluster, cells in sorted(clusters.items()):
        tie_net = f"{cluster}_tie_lo"
        loads = set()
        for kind, name in sorted(cells.items()):
            pins = directions.get(components[name][0], {})
            nets = pins_of[name]
            inputs += [f"{name} {pin} is no pin of its LEF" for pin in nets if pin not in pins]
            if kind == "tie":
                loads.add((name, "LO"))
                if nets.get("LO") != tie_net or nets.get("HI"):
                    ties.append(f"{name} LO on {nets.get('LO') or 'no net'}, HI on {nets.get('HI') or 'no net'}")
                continue
            if kind in SPARE_FLOPS:
                if nets.get("D") == tie_net:
                    loads.add((name, "D"))
                elif nets.get("D"):
                    drives = [entry for entry in design["nets"].get(nets.get("Q"), []) if entry[0] != name]
                    used.append(f"{name} D on {nets['D']}, Q {nets.get('Q')} to "
                                + ", ".join(f"{inst} {pin}" for inst, pin in drives))
                continue
            driven = [pin for pin, direction in pins.items() if direction == "OUTPUT" and nets.get(pin)]
            if driven:
                taken = []
                for pin, direction in sorted(pins.items()):
                    if direction == "INPUT":
                        if nets.get(pin) == tie_net or not nets.get(pin):
                            inputs.append(f"{name} {pin} of a used spare on {nets.get(pin) or 'no net'}")
                        taken.append(f"{pin} {nets.get(pin)}")
                for pin in driven:
                    drives = [entry for entry in design["nets"].get(nets[pin], []) if entry[0] != name]
                    taken.append(f"{pin} {nets[pin]} to " + ", ".join(f"{inst} {load}" for inst, load in drives))
                used.append(f"{name} " + ", ".join(taken))
                continue
            for pin, direction in sorted(pins.items()):
                if direction == "INPUT":
                    input_count += 1
                    loads.add((name, pin))
                    if nets.get(pin) != tie_net:
                        inputs.append(f"{name} {pin} on {nets.get(pin) or 'no net'}")
                elif direction == "OUTPUT":
                    output_count += 1
                    if nets.get(pin):
                        outputs.append(f"{name} {pin} on {nets[pin]}")
                else:
                    inputs.append(f"{name} {pin} has no direction in its LEF")
        if tie_net not in design["nets"]:
            ties.append(f"no net {tie_net}")
        for inst, pin in design["nets"].get(tie_net, []):
            diode = re.search(r"__diode_\d+$", components.get(inst, ("",))[0]) and pin == "DIODE"
            if (inst, pin.replace("\\", "")) not in loads and not diode:
                ties.append(f"{tie_net} also on {inst} {pin}")
    if used:
        print(f"NOTE spare cells used by a fix in metal: {len(used)}")
        for line in used:
            print(f"NOTE used {line}")
    judge("spare gate inputs", inputs + ([] if input_count else ["no gate inputs"]),
          f"{input_count} pins of unused gates, each on its own cluster's tie net"
          + (f", and every input of the {len(used)} used cells off it" if used else ""))
    judge("spare gate outputs", outputs + ([] if output_count else ["no gate outputs"]),
          f"{output_count} pins of unused gates, none on a net")
    judge("spare tie cells", ties, f"{len(clusters)} ties, LO on the cluster's tie net and HI open")

    # Flops: data, clock, reset and scan
    flops = []
    data = []
    clock = []
    reset = []
    enable = []
    chain = []
    clock_of = {}
    reset_of = {}
    for cluster, cells in sorted(clusters.items()):
        sources = set()
        for kind in SPARE_FLOPS:
            if kind not in cells:
                continue
            name = cells[kind]
            nets = pins_of[name]
            flops.append(name)
            if not nets.get("D"):
                data.append(f"{name} D open")

            source_kind, source, gates, inverted = trace_back(design, directions, nets.get("CLK"), roots)
            sources.add(source if source_kind == "root" else None)
            if gates:
                clock.append(f"{name} gated by {gates[0]}")
            elif source_kind != "root":
                clock.append(f"{name} CLK from {source}")
            elif inverted:
                clock.append(f"{name} CLK inverted from {source}")

            if name not in scan_enabled:
                enable.append(f"{name} SCE not on scan_en")
            chain += [f"{name} {pin} open" for pin in ("SCD", "Q") if not nets.get(pin)]

            if kind == "flop_reset":
                net = nets.get("RESET_B")
                source_kind, source, gates, inverted = trace_back(design, directions, net, {})
                reset_of[cluster] = source
                if net is None:
                    reset.append(f"{name} RESET_B open")
                elif re.fullmatch(r"spare\d\d_tie_lo", net) or source_kind == "tie":
                    reset.append(f"{name} RESET_B on a tie, {source}")
                elif source_kind == "error" or gates or inverted:
                    reset.append(f"{name} RESET_B on {net} from {source}" + (", inverted" if inverted else "")
                                 + (f", through {gates[0]}" if gates else ""))
        clock_of[cluster] = next(iter(sources)) if len(sources) == 1 else None
        if len(sources) > 1:
            clock.append(f"{cluster} flops on different clocks")
    if not flops:
        data.append("no spare flops")
    taken_flops = sum(1 for line in used if re.match(r"spare\d\d_flop", line))
    judge("spare flop data", data, f"{len(flops) - taken_flops} D pins on their clusters' tie nets"
          + (f", {taken_flops} taken by a fix" if taken_flops else ""))
    judge("spare flop clocks", clock,
          f"{len(flops)} flops on {', '.join(sorted(set(filter(None, clock_of.values()))))}, none gated")
    counts = defaultdict(int)
    for source in reset_of.values():
        counts[source] += 1
    judge("spare flop resets", reset + ([] if reset_of else ["no spare reset flops"]),
          f"{len(reset_of)} reset flops on reset trees, "
          + ", ".join(f"{count} from {source}" for source, count in sorted(counts.items())))
    judge("spare scan enable", enable, f"{len(flops)} of {len(flops)} spare flops on scan_en")
    judge("spare scan chains", chain, f"{len(flops)} spare flops with SCD and Q on nets")

    # Places: regions at the level's own grain, and the channels that no spare may stand in
    unplaced = sorted(name for name in spares if components[name][1] is None or components[name][0] not in sizes)
    judge("spare placement", [f"{name} not placed or of no size" for name in unplaced], f"{len(spares)} cells placed")
    boxes = {name: box_of(sizes, components[name]) for name in spares if name not in unplaced}
    places = {}
    for cluster, cells in sorted(clusters.items()):
        placed = [boxes[name] for name in cells.values() if name in boxes]
        if not placed:
            continue
        x = sum(box[0] + box[2] for box in placed) / (2 * len(placed))
        y = sum(box[1] + box[3] for box in placed) / (2 * len(placed))
        width = max(box[2] for box in placed) - min(box[0] for box in placed)
        height = max(box[3] for box in placed) - min(box[1] for box in placed)
        places[cluster] = (region(x, y), y)
        print(f"NOTE {cluster}: {places[cluster][0]}, {clock_of[cluster] or 'no clock'}, {len(cells)} cells around "
              f"{x:.1f} {y:.1f} um over {width:.1f} x {height:.1f} um, reset from {reset_of.get(cluster, 'nothing')}")
    tally = defaultdict(int)
    for cluster, (place, y) in sorted(places.items(), key=lambda item: -item[1][1]):
        tally[f"{place} {clock_of[cluster] or 'no clock'}"] += 1
    print(f"NOTE spare clusters of {level} by region and clock: "
          + ", ".join(f"{key} {count}" for key, count in tally.items()))

    if blocks:
        channels = []
        for west, (wx0, wy0, wx1, wy1) in blocks:
            for east, (ex0, ey0, ex1, ey1) in blocks:
                if 0 < ex0 - wx1 < SPARE_CHANNEL_MAX and min(wy1, ey1) > max(wy0, ey0):
                    channels.append((f"{west}-{east}", (wx1, max(wy0, ey0), ex0, min(wy1, ey1))))
        cluster_of = {name: cluster for cluster, cells in clusters.items() for name in cells.values()}
        inside = defaultdict(int)
        for name, (x0, y0, x1, y1) in boxes.items():
            for label, (cx0, cy0, cx1, cy1) in channels:
                if x0 < cx1 - 0.001 and x1 > cx0 + 0.001 and y0 < cy1 - 0.001 and y1 > cy0 + 0.001:
                    inside[(cluster_of.get(name, name), label)] += 1
                    break
        judge("spare channels", [f"{cluster} has {count} cells in {label}"
                                 for (cluster, label), count in sorted(inside.items())],
              f"no spare cell in the {len(channels)} channels under {SPARE_CHANNEL_MAX:.0f} um between hard blocks")

    # Counts
    want = sum(expected.values())
    verdict(len(clusters) == want, "spare clusters", f"{len(clusters)}, want {want}")
    if len(expected) > 1:
        for name, want in expected.items():
            have = sum(1 for source in clock_of.values() if source == name)
            verdict(have == want, f"spare clusters on {name}", f"{have}, want {want}")
    spare_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in boxes)
    total = sum(1 for master, *_ in components.values()
                if master.startswith(("sky130_fd_sc_hd__", "sky130_ef_sc_hd__"))
                and not re.search(r"__(fill|decap|tap)", master))
    print(f"NOTE spare cells: {len(spares)}, {spare_area:.1f} um2")
    print(f"NOTE cells: {total} with spares, {total - len(spares)} without (fill, decap and tap cells not counted)")
    if utilization:
        cell_area, core_area = utilization
        print(f"NOTE lane utilization without spares: {100.0 * (cell_area - spare_area) / core_area:.1f}%, "
              f"{100.0 * cell_area / core_area:.1f}% with them")


def check_lane(design, setup):
    library = read_lef(CELL_LEFS)
    sizes = library[0]
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values() if c[0] in sizes
                    and "__fill" not in c[0] and "__decap" not in c[0])
    core_area = sum((x1 - x0) * 2.72 for x0, _, x1 in design["rows"])
    utilization = 100.0 * cell_area / core_area
    if design["routed"]:
        verdict(abs(utilization - LANE_UTILIZATION) <= LANE_UTILIZATION_TOLERANCE, "lane utilization",
                f"{utilization:.1f}% (target {LANE_UTILIZATION:.0f} +- {LANE_UTILIZATION_TOLERANCE})")
    else:
        print(f"NOTE lane utilization: {utilization:.1f}% before routing, not judged; the target applies to the routed DEF")

    # The surface macro's read data leave by the north edge and slot 1's write side by the south edge, both
    # within 50 um of the memory corner
    def bit(name):
        match = re.match(r"\w+\[(\d+)\]$", name)
        return int(match.group(1)) if match else None

    def side(name):
        if name.startswith("mem_read_data") and bit(name) < 32:
            return "north"
        if name.startswith("mem_write_data") and bit(name) >= 64 or name == "mem_write_enable[2]":
            return "south"
        if name.startswith("mem_"):
            return "west"
        if name.startswith("pix_") or name == "drop":
            return "south"
        return "north"
    check_pin_sides(design, side)
    x0 = design["die"][0]
    corner = [name for name, (x, y) in design["pins"].items()
              if pin_edge(design, x, y) in ("north", "south") and name.startswith("mem_")]
    far = [name for name in corner if design["pins"][name][0] - x0 > 50]
    verdict(corner and not far, "memory corner", f"{len(corner)} pins within 50 um" if not far else ", ".join(far[:8]))

    # Memory pins stand at their own macro's height: slot 1 at the bottom, slot 0, then the surface macro
    def mean_y(bus, low, high):
        ys = [design["pins"][f"{bus}[{i}]"][1] for i in range(low, high + 1)]
        return sum(ys) / len(ys)
    for bus in ("mem_read_data", "mem_write_data"):
        heights = [mean_y(bus, 64, 95), mean_y(bus, 32, 63), mean_y(bus, 0, 31)]
        verdict(heights == sorted(heights), f"{bus} order", " < ".join(f"{h:.0f}" for h in heights))

    sram_height = read_lef([args.sram_lef])[0][SRAM][1]
    pitch = math.ceil((sram_height + STACK_CHANNEL_MIN) / STACK_GRID) * STACK_GRID
    check_pin_plan(design, plan_file, {"macro": sram_height, "pitch": pitch})

    check_layers(design, setup)
    scan_enabled = check_scan(design)

    # Spares by thirds of the core height
    bottom = min(y for _, y, _ in design["rows"])
    third = (max(y for _, y, _ in design["rows"]) + 2.72 - bottom) / 3

    def region(x, y):
        return "south" if y < bottom + third else "middle" if y < bottom + 2 * third else "north"
    check_spares(design, library, scan_enabled, region, utilization=(cell_area, core_area))


def check_top(design, setup):
    sizes, _ = read_lef(CELL_LEFS)
    components = design["components"]
    lanes = {}
    for index in range(4):
        master, x, y, orient = components.get(f"u_lane{index}", (None, None, None, None))
        verdict(master == "lpa_lane" and x is not None, f"u_lane{index}", f"{master} at {x}, {y} {orient}")
        lanes[index] = (x, y, orient)
    lane_width, lane_height = read_lef([args.lane_lef])[0]["lpa_lane"]
    sram_width, sram_height = read_lef([args.sram_lef])[0][SRAM]

    # Lanes 1 and 3 mirrored, so that every memory edge faces its own stack
    for index, (x, y, orient) in lanes.items():
        want = "FN" if index % 2 else "N"
        verdict(orient == want, f"u_lane{index} orientation", f"{orient}, want {want}")

    # Plain channels between the lanes of a pair
    for west, east in ((0, 1), (2, 3)):
        gap = lanes[east][0] - (lanes[west][0] + lane_width)
        verdict(0 < gap <= PAIR_CHANNEL_MAX, f"channel u_lane{west}-u_lane{east}", f"{gap:.2f} um, at most {PAIR_CHANNEL_MAX:.0f}")
        soft = any(s and b[0] <= lanes[west][0] + lane_width + 0.01 and b[2] >= lanes[east][0] - 0.01
                   for s, b in design["blockages"])
        verdict(soft, f"soft blockage u_lane{west}-u_lane{east}", "present" if soft else "missing")

    # Stacks: west of their lane at R0, east of it at MY, every top edge just above a 6.9 um step
    macros = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if master != SRAM:
            continue
        match = re.match(r"u_stack(\d)\.u_mem_(surf|slot0|slot1)\.u_sram\.u_macro$", name.replace("\\", ""))
        verdict(match is not None, f"macro {name}", "in a stack" if match else "in no stack")
        if match:
            macros[int(match.group(1))].append((name, x, y, orient))
    for index in range(4):
        stack = macros[index]
        lane_x = lanes[index][0]
        west = bool(stack) and stack[0][1] + sram_width <= lane_x
        want = "N" if index % 2 == 0 else "FN"
        verdict(len(stack) == 3, f"stack {index}", f"{len(stack)} macros")
        verdict(len({m[1] for m in stack}) == 1, f"stack {index} column", f"x {sorted({m[1] for m in stack})}")
        verdict(west == (index % 2 == 0), f"stack {index} side", "west of its lane" if west else "east of its lane")
        for name, x, y, orient in stack:
            verdict(orient == want, f"{name} orientation", f"{orient}, want {want}")
            offset = (y + sram_height) % STACK_GRID
            verdict(STACK_EDGE_OFFSET[0] <= offset <= STACK_EDGE_OFFSET[1], f"{name} top edge",
                    f"{offset:.2f} um above a {STACK_GRID} um step")

    # Keep-outs: no cell within the halo of a macro or lane
    blocks = [(x, y, x + sram_width, y + sram_height) for s in macros.values() for _, x, y, _ in s]
    blocks += [(x, y, x + lane_width, y + lane_height) for x, y, _ in lanes.values()]
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if master not in sizes or x is None:
            continue
        width, height = sizes[master]
        for x0, y0, x1, y1 in blocks:
            if x < x1 + HALO - 0.01 and x + width > x0 - HALO + 0.01 and y < y1 + HALO - 0.01 and y + height > y0 - HALO + 0.01:
                intruders.append(name)
                break
    verdict(not intruders, "keep-outs", f"{HALO} um halos" + (f", {len(intruders)} cells inside, such as {intruders[0]}" if intruders else ""))

    def side(name):
        if name in ("clk", "rst_n") or name.startswith(("frag_", "surf_")):
            return "north"
        if name.startswith("pix_"):
            return "south"
        return "east"
    check_pin_sides(design, side)

    # The lanes' pins on the top's tracks, so that the router reaches them in the mirrored copies too
    lane_pins = read_lef_pins(args.lane_lef, "lpa_lane")
    across = {"met1": "Y", "met2": "X", "met3": "Y", "met4": "X", "met5": "Y"}
    off = []
    for index in range(4):
        for pin in sorted(lane_pins):
            try:
                layer, x, y = instance_pin(design, f"u_lane{index}", pin, lane_pins, (lane_width, lane_height))
            except PlanError as error:
                off.append(str(error))
                break
            axis = across.get(layer)
            if (axis, layer) not in design["tracks"]:
                off.append(f"u_lane{index}/{pin} on {layer}, which has no tracks here")
                continue
            start, count, step = design["tracks"][(axis, layer)]
            if ((x if axis == "X" else y) - start) % step:
                off.append(f"u_lane{index}/{pin}")
    verdict(not off, "lane pins on tracks", f"{4 * len(lane_pins)} pins of the four lanes" if not off
            else f"{len(off)} off, such as {', '.join(off[:4])}")

    check_pin_plan(design, plan_file, {}, lane_pins, (lane_width, lane_height))
    check_layers(design, setup)
    scan_enabled = check_scan(design)

    # Spares by band, column and the channels between columns; a stack's three macros make one column
    hard = [(name.replace("\\", "").replace(".u_sram.u_macro", ""), (x, y, x + sram_width, y + sram_height))
            for stack in macros.values() for name, x, y, _ in stack]
    hard += [(f"u_lane{index}", (x, y, x + lane_width, y + lane_height)) for index, (x, y, _) in lanes.items()]
    spans = defaultdict(list)
    for name, box in hard:
        spans[name.split(".")[0]] += [box[0], box[2]]
    columns = sorted((min(xs), max(xs), name) for name, xs in spans.items())
    south = min(box[1] for name, box in hard if name.startswith("u_lane"))
    north = max(box[3] for name, box in hard if name.startswith("u_lane"))

    def region(x, y):
        if y >= north:
            return "north band"
        if y <= south:
            return "south band"
        west = [name for x0, x1, name in columns if x1 < x]
        east = [name for x0, x1, name in columns if x0 > x]
        if len(west) + len(east) < len(columns):
            return next(f"{name} column" for x0, x1, name in columns if x0 <= x <= x1)
        if not west or not east:
            return "west edge" if not west else "east edge"
        return f"channel {west[-1]}-{east[0]}"
    library = read_lef(CELL_LEFS + [args.lane_lef, args.sram_lef])
    check_spares(design, library, scan_enabled, region, hard)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--setup", help="the level's flow settings (setup.tcl)")
parser.add_argument("--plan", help="the level's pin plan (pin_plan.txt)")
parser.add_argument("--lane-lef", default="build/lpa_lane/pnr/abstract/lpa_lane.lef")
parser.add_argument("--sram-lef", default=f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lef/{SRAM}.lef")
parser.add_argument("--pending", default="signoff/pending", help="the list of open misses")
args = parser.parse_args()

if os.path.exists(args.pending):
    with open(args.pending) as stream:
        pending = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}

placed = read_def(args.def_file)
setup_file = args.setup or f"flow/{placed['name']}/setup.tcl"
plan_file = args.plan or f"flow/{placed['name']}/pin_plan.txt"
print(f"{placed['name']}: {args.def_file}, die {placed['die'][2]:.2f} x {placed['die'][3]:.2f} um")
verdict(not placed["unread"], "DEF read", f"{len(placed['components'])} components and {len(placed['nets'])} nets"
        if not placed["unread"] else f"{len(placed['unread'])} statements not read, such as {placed['unread'][0]}")
if placed["name"] == "lpa_lane":
    check_lane(placed, setup_file)
elif placed["name"] == "lpa_top":
    check_top(placed, setup_file)
else:
    verdict(False, "design", f"unknown level {placed['name']}")
print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the checks above failed"
      + (f", {len(listed)} listed miss{'es' if len(listed) > 1 else ''} open" if listed else ""))
sys.exit(1 if failures else 0)
