#!/usr/bin/env python3
# ============================================================================
# check_phy_views.py: holds the PHY views to their datasheet figures
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VIEWS = ROOT / "views" / "rxphy_x4"

# Datasheet figures
WIDTH = 700.0
HEIGHT = 450.0
ARC_NS = 5.29
HOLD_NS = 0.0
TOLERANCE = 1e-4
VERTICAL_PITCH = 0.48
CENTRE_TOLERANCE = 1.0
POCKET_DEPTH = 2.0
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4"}
OBS_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal2"
CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "typical": ("typ_1p20V_25C", 1.20, 25.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}
PARALLEL = {"rxd": (64, "output"), "rxk": (8, "output"), "rxv": (4, "output"),
            "rxe": (4, "output"), "ctl": (20, "input")}
SERIAL = {"rx_p": (4, "input"), "rx_n": (4, "input")}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "VDDA": "POWER"}


def expected_pins():
    pins = {"clk": "input"}
    for name, (width, direction) in {**PARALLEL, **SERIAL}.items():
        for bit in range(width):
            pins[f"{name}[{bit}]"] = direction
    return pins


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed.append(message)
        return condition


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def parse_lef(path):
    text = re.sub(r"#.*", "", Path(path).read_text())
    tokens = text.replace(";", " ; ").split()
    macro = {"pins": {}, "obs": [], "size": None, "class": None, "name": None}
    index = 0

    def statement():
        nonlocal index
        words = []
        while tokens[index] != ";":
            words.append(tokens[index])
            index += 1
        index += 1
        return words

    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            macro["name"] = tokens[index + 1]
            index += 2
            continue
        if macro["name"] is None:
            index += 1
            continue
        if word == "CLASS":
            macro["class"] = statement()[1]
        elif word == "SIZE":
            words = statement()
            macro["size"] = (float(words[1]), float(words[3]))
        elif word == "PIN":
            name = tokens[index + 1]
            index += 2
            pin = {"direction": None, "use": None, "shapes": []}
            layer = None
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] in ("DIRECTION", "USE"):
                    words = statement()
                    pin[words[0].lower()] = words[1]
                elif tokens[index] == "LAYER":
                    layer = statement()[1]
                elif tokens[index] == "RECT":
                    words = statement()
                    pin["shapes"].append((layer, *map(float, words[1:5])))
                else:
                    index += 1
            index += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            index += 1
            layer = None
            while tokens[index] != "END":
                if tokens[index] == "LAYER":
                    layer = statement()[1]
                elif tokens[index] == "RECT":
                    words = statement()
                    macro["obs"].append((layer, *map(float, words[1:5])))
                else:
                    index += 1
            index += 1
        elif word == "END" and index + 1 < len(tokens) and tokens[index + 1] == macro["name"]:
            break
        else:
            index += 1
    return macro


def uncovered(rects, box):
    # Area of box that no rectangle covers, by coordinate compression.
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1, *[min(max(r[0], x0), x1) for r in rects], *[min(max(r[2], x0), x1) for r in rects]})
    ys = sorted({y0, y1, *[min(max(r[1], y0), y1) for r in rects], *[min(max(r[3], y0), y1) for r in rects]})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-6


def check_lef(path, result):
    macro = parse_lef(path)
    pins = macro["pins"]
    result.check(macro["name"] == "rxphy_x4", f"LEF macro is {macro['name']}, not rxphy_x4")
    result.check(macro["class"] == "BLOCK", f"LEF class is {macro['class']}, not BLOCK")
    result.check(macro["size"] == (WIDTH, HEIGHT), f"LEF size is {macro['size']}, not {WIDTH} x {HEIGHT}")

    # Signal pins
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    expected = expected_pins()
    result.check(set(signals) == set(expected),
                 f"LEF signal pins differ: missing {sorted(set(expected) - set(signals))}, "
                 f"extra {sorted(set(signals) - set(expected))}")
    for name, pin in signals.items():
        if name in expected:
            result.check(pin["direction"] == expected[name].upper(),
                         f"LEF pin {name} is {pin['direction']}, not {expected[name].upper()}")
        result.check(len(pin["shapes"]) > 0, f"LEF pin {name} has no shape")

    # Parallel port and clock on the north edge
    north = [name for name in signals if name == "clk" or name.split("[")[0] in PARALLEL]
    centres = []
    for name in north:
        for layer, x0, y0, x1, y1 in signals[name]["shapes"]:
            result.check(layer in SIGNAL_LAYERS, f"LEF pin {name} is on {layer}, not Metal2 to Metal4")
            result.check(y1 == HEIGHT, f"LEF pin {name} does not reach the north edge")
            result.check(y0 >= HEIGHT - POCKET_DEPTH, f"LEF pin {name} reaches below the north edge band")
            centre = (x0 + x1) / 2
            result.check(on_grid(centre, VERTICAL_PITCH),
                         f"LEF pin {name} centre x={centre} is off the {VERTICAL_PITCH} um track grid")
            centres.append(centre)
    if centres:
        span_centre = (min(centres) + max(centres)) / 2
        result.check(abs(span_centre - WIDTH / 2) <= CENTRE_TOLERANCE,
                     f"LEF parallel port is centred at x={span_centre:.2f}, not {WIDTH / 2}")

    # Serial pins on the south edge
    for name in signals:
        if name.split("[")[0] in SERIAL:
            for layer, x0, y0, x1, y1 in signals[name]["shapes"]:
                result.check(y0 == 0.0, f"LEF pin {name} does not reach the south edge")
                result.check(y1 <= POCKET_DEPTH, f"LEF pin {name} reaches beyond the south edge band")

    # Supplies on TopMetal2
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if not result.check(pin is not None, f"LEF has no supply pin {name}"):
            continue
        result.check(pin["use"] == use, f"LEF pin {name} is USE {pin['use']}, not {use}")
        result.check(len(pin["shapes"]) > 0, f"LEF pin {name} has no shape")
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            result.check(layer == SUPPLY_LAYER, f"LEF pin {name} is on {layer}, not {SUPPLY_LAYER}")
            if name == "VDDA":
                result.check(y1 <= HEIGHT / 2, f"LEF pin VDDA shape at y={y0}..{y1} is not over the south half")
            else:
                result.check(y0 >= HEIGHT / 2, f"LEF pin {name} shape at y={y0}..{y1} is not over the north half")

    # Obstructions over the whole macro, pin pockets aside
    interior = (0.0, POCKET_DEPTH, WIDTH, HEIGHT - POCKET_DEPTH)
    for layer in OBS_LAYERS:
        rects = [r[1:] for r in macro["obs"] if r[0] == layer]
        if not result.check(rects, f"LEF has no obstruction on {layer}"):
            continue
        gap = uncovered(rects, interior)
        result.check(gap < 1e-6, f"LEF obstruction on {layer} leaves {gap:.2f} um2 open inside the macro")
        if layer not in SIGNAL_LAYERS:
            edge_gap = uncovered(rects, (0.0, 0.0, WIDTH, HEIGHT))
            result.check(edge_gap < 1e-6, f"LEF obstruction on {layer} leaves {edge_gap:.2f} um2 open")
        for name, pin in signals.items():
            for pin_layer, x0, y0, x1, y1 in pin["shapes"]:
                if pin_layer != layer:
                    continue
                overlap = any(r[0] < x1 and x0 < r[2] and r[1] < y1 and y0 < r[3] for r in rects)
                result.check(not overlap, f"LEF obstruction on {layer} overlaps pin {name}")
    return {name: pin["direction"].lower() for name, pin in signals.items() if pin["direction"]}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;'
                         r'|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;)', re.S)
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = pattern.match(text, position)
        if not match:
            raise ValueError(f"{path}: cannot read Liberty near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1].attributes[match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1].attributes[match.group(5)] = match.group(6).strip()
        else:
            stack.pop()
    return root


def table_values(group):
    values = group.attributes.get("values", "")
    return [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", values)]


def index_values(group, key):
    return [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", group.attributes.get(key, ""))]


def check_liberty(role, path, result):
    corner, volts, celsius = CORNERS[role]
    label = f"{role} Liberty"
    result.check(Path(path).name == f"rxphy_x4_{corner}.lib",
                 f"{label} file {Path(path).name} is not named rxphy_x4_{corner}.lib")
    try:
        root = parse_liberty(path)
    except ValueError as error:
        result.check(False, str(error))
        return {}
    library = root.children("library")
    if not result.check(len(library) == 1, f"{label} has {len(library)} library groups"):
        return {}
    library = library[0]
    conditions = library.children("operating_conditions")
    result.check(conditions and abs(float(conditions[0].attributes.get("voltage", 0)) - volts) < TOLERANCE
                 and abs(float(conditions[0].attributes.get("temperature", 999)) - celsius) < TOLERANCE,
                 f"{label} operating conditions are not {volts} V, {celsius} C")
    result.check(library.attributes.get("time_unit") == "1ns", f"{label} time unit is not 1ns")
    result.check(library.attributes.get("capacitive_load_unit", "").replace(" ", "") == "1,pf",
                 f"{label} capacitance unit is not 1 pF")

    cells = [cell for cell in library.children("cell") if cell.name == "rxphy_x4"]
    if not result.check(len(cells) == 1, f"{label} has no cell rxphy_x4"):
        return {}
    cell = cells[0]
    result.check(abs(float(cell.attributes.get("area", 0)) - WIDTH * HEIGHT) < TOLERANCE,
                 f"{label} area is {cell.attributes.get('area')}, not {WIDTH * HEIGHT:.0f}")

    supplies = {group.name: group.attributes.get("pg_type") for group in cell.children("pg_pin")}
    result.check(supplies == {"VDD": "primary_power", "VSS": "primary_ground", "VDDA": "primary_power"},
                 f"{label} pg_pins are {supplies}, not VDD, VSS and VDDA")

    widths = {}
    for kind in library.children("type"):
        widths[kind.name] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            bits = [group.name]
        elif group.kind == "bus":
            first, last = widths.get(group.attributes.get("bus_type"), (0, 0))
            step = -1 if first >= last else 1
            bits = [f"{group.name}[{bit}]" for bit in range(first, last + step, step)]
        else:
            continue
        direction = group.attributes.get("direction")
        for bit in bits:
            pins[bit] = direction
        check_liberty_pin(label, group, direction, result)
    return pins


def check_liberty_pin(label, group, direction, result):
    name = group.name
    if direction == "input":
        capacitance = float(group.attributes.get("capacitance", -1))
        result.check(0 < capacitance <= 0.2, f"{label} pin {name} capacitance {capacitance} pF is not sensible")
    if name == "clk":
        result.check(group.attributes.get("clock") == "true", f"{label} pin clk is not a clock")
        return
    timings = group.children("timing")
    if name in SERIAL:
        result.check(not timings, f"{label} serial pin {name} has a timing arc")
        return
    if direction == "output":
        result.check(float(group.attributes.get("max_capacitance", 0)) > 0, f"{label} pin {name} has no max_capacitance")
        arcs = [t for t in timings if t.attributes.get("timing_type") == "rising_edge"
                and t.attributes.get("related_pin") == "clk"]
        if not result.check(len(arcs) == 1, f"{label} pin {name} has no rising clk arc"):
            return
        for table in ("cell_rise", "cell_fall"):
            values = [v for g in arcs[0].children(table) for v in table_values(g)]
            result.check(values and all(abs(v - ARC_NS) < TOLERANCE for v in values),
                         f"{label} pin {name} {table} is {sorted(set(values))}, not {ARC_NS} ns")
        for table in ("rise_transition", "fall_transition"):
            groups = arcs[0].children(table)
            if not result.check(groups, f"{label} pin {name} has no {table} table"):
                continue
            loads = index_values(groups[0], "index_2")
            values = table_values(groups[0])
            rows = [values[i:i + len(loads)] for i in range(0, len(values), len(loads))] if loads else []
            rising = rows and all(row == sorted(row) and row[0] > 0 and row[-1] > row[0] for row in rows)
            result.check(rising, f"{label} pin {name} {table} does not grow with load")
    elif direction == "input":
        for kind, target in (("setup_rising", ARC_NS), ("hold_rising", HOLD_NS)):
            arcs = [t for t in timings if t.attributes.get("timing_type") == kind
                    and t.attributes.get("related_pin") == "clk"]
            if not result.check(len(arcs) == 1, f"{label} pin {name} has no {kind} arc to clk"):
                continue
            values = [v for table in ("rise_constraint", "fall_constraint")
                      for g in arcs[0].children(table) for v in table_values(g)]
            result.check(len(values) >= 2 and all(abs(v - target) < TOLERANCE for v in values),
                         f"{label} pin {name} {kind} is {sorted(set(values))}, not {target} ns")


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def model_ports(path):
    text = re.sub(r"//.*", "", Path(path).read_text())
    header = re.search(r"module\s+rxphy_x4\b.*?\((.*?)\);", text, re.S)
    ports = {}
    if not header:
        return ports
    for direction, msb, lsb, name in re.findall(
            r"(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def compare(result, first_label, first, second_label, second):
    result.check(first == second,
                 f"{first_label} and {second_label} differ: "
                 + ", ".join(f"{pin} {first.get(pin)}/{second.get(pin)}"
                             for pin in sorted(set(first) | set(second)) if first.get(pin) != second.get(pin))[:400])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default=str(VIEWS / "rxphy_x4.lef"))
    parser.add_argument("--model", default=str(VIEWS / "rxphy_x4_model.sv"))
    for role, (corner, _, _) in CORNERS.items():
        parser.add_argument(f"--{role}", default=str(VIEWS / f"rxphy_x4_{corner}.lib"))
    args = parser.parse_args()

    result = Result()
    lef_pins = check_lef(args.lef, result)
    model = model_ports(args.model)
    result.check(model, f"{args.model} has no module rxphy_x4")
    compare(result, "LEF", lef_pins, "model", model)
    for role in CORNERS:
        lib_pins = check_liberty(role, getattr(args, role), result)
        compare(result, "LEF", lef_pins, f"{role} Liberty", lib_pins)

    for message in result.failed:
        print(f"FAIL {message}")
    print(f"phy views: {result.passed} passed, {len(result.failed)} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
