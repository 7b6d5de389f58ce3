# ============================================================================
# power_breakdown.py: sign-off power of one level by group and unit
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("signoff", type=Path)
parser.add_argument("tsv", type=Path)
parser.add_argument("--instances", type=Path)
parser.add_argument("--config", type=Path)
parser.add_argument("--block", action="append", default=[], metavar="CELL=SIGNOFF")
arguments = parser.parse_args()
report_path = arguments.signoff / "report.json"
instances_path = arguments.instances or arguments.signoff / "power" / "instances.tsv"
netlist_path = arguments.signoff / "layout" / "final.v"


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


for path in (report_path, instances_path, netlist_path):
    if not path.is_file():
        fail(f"{path} is missing")

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

try:
    report = json.loads(report_path.read_text())
except json.JSONDecodeError as error:
    fail(f"{report_path} is not JSON: {error}")
figures = report.get("figures", {})
if "power_mw" not in figures:
    fail(f"{report_path} holds no figure power_mw")
power_mw = float(figures["power_mw"])

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal_w", "switching_w", "leakage_w", "total_w")

instances = {}
with instances_path.open(newline="") as handle:
    reader = csv.DictReader(handle, delimiter="\t")
    missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{instances_path} lacks the columns {', '.join(missing)}")
    for line, row in enumerate(reader, start=2):
        try:
            watts = tuple(float(row[part]) for part in PARTS)
        except (TypeError, ValueError):
            fail(f"{instances_path} line {line}: a power value is not a number")
        instances[row["instance"]] = (row["cell"], watts)
if not instances:
    fail(f"{instances_path} lists no instance")

# ----------------------------------------------------------------------------
# Power stated outside the instance list
# ----------------------------------------------------------------------------

# Sign-off adds to each macro instance the macro_mw of its configuration
# and to each hardened block the power_mw of that block's own run. The
# instance list holds neither, so both are read here.
stated = {}
if arguments.config:
    config_paths = [arguments.config]

    # Included files are named from the project's root, above signoff/
    root = arguments.config.resolve().parent.parent
    while config_paths:
        path = config_paths.pop()
        if not path.is_file():
            fail(f"{path} is missing")
        config = tomllib.loads(path.read_text())
        includes = config.get("include", [])
        config_paths += [root / include for include in ([includes] if isinstance(includes, str) else includes)]
        stated.update(config.get("power", {}).get("macro_mw", {}))
for block in arguments.block:
    cell, _, folder = block.partition("=")
    block_report = Path(folder) / "report.json"
    if not block_report.is_file():
        fail(f"{block_report} is missing")
    block_figures = json.loads(block_report.read_text()).get("figures", {})
    if "power_mw" not in block_figures:
        fail(f"{block_report} holds no figure power_mw")
    stated[cell] = float(block_figures["power_mw"])
cells = {cell for cell, _ in instances.values()}
unused = sorted(cell for cell in stated if cell not in cells)

# ----------------------------------------------------------------------------
# Kinds by cell and name, as cell_census.py sorts them
# ----------------------------------------------------------------------------

FLOP_CELL    = re.compile(r"sg13g2_(s?df|dl[hl])")
TIE_CELL     = re.compile(r"sg13g2_tie(hi|lo)$")
GATE_CELL    = re.compile(r"sg13g2_s?lgcp")
DELAY_CELL   = re.compile(r"sg13g2_dlygate")
DIODE_CELL   = re.compile(r"sg13g2_antenna")
FILL_CELL    = re.compile(r"sg13g2_(fill|decap)")
SRAM_CELL    = re.compile(r"RM_IHPSG13_")
PARTITION    = "ulta_site"
PHY          = "rxphy_x4"

CLOCK_NAMES  = re.compile(r"^(clkbuf_|clkload\d|delaybuf_|eco2?_clkbuf_)")
PORT_NAMES   = re.compile(r"^(input\d+|output\d+|scan_\w*buffer\d*)$")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|fanout|wire|max_cap|max_length|load_slew|place|clone|eco2?_drv_buffer_)\d*")
HOLD_NAMES   = re.compile(r"^hold\d+$")
PATCH_NAMES  = re.compile(r"^rev_")
SPARE_NAMES  = re.compile(r"^spare_")


def kind_of(name, cell):
    if FILL_CELL.match(cell):
        return "fill"
    if cell == PARTITION:
        return "partitions"
    if cell == PHY:
        return "phy"
    if SRAM_CELL.match(cell):
        return "srams"
    if SPARE_NAMES.match(name):
        return "spare_flops" if FLOP_CELL.match(cell) else "spare_gates"
    if DIODE_CELL.match(cell):
        return "diodes"
    if TIE_CELL.match(cell):
        return "ties"
    if GATE_CELL.match(cell):
        return "clock_gates"
    if FLOP_CELL.match(cell):
        return "registers"
    if HOLD_NAMES.match(name):
        return "hold"
    if CLOCK_NAMES.match(name):
        return "clock_tree"
    if PORT_NAMES.match(name):
        return "port_buffers"
    if REPAIR_NAMES.match(name):
        return "repair"
    if DELAY_CELL.match(cell):
        return "hold"
    if PATCH_NAMES.match(name):
        return "patch"
    return "logic"


# Groups in table order, each with its kinds
GROUPS = [
    ("clock network",        ["clock_tree", "clock_gates"]),
    ("registers",            ["registers"]),
    ("combinational logic",  ["logic", "ties", "repair", "port_buffers", "hold", "diodes", "patch"]),
    ("spare cells",          ["spare_flops", "spare_gates"]),
    ("SRAM macros",          ["srams"]),
    ("partitions",           ["partitions"]),
    ("PHY",                  ["phy"]),
    ("fill",                 ["fill"]),
]
KIND_LABELS = {
    "clock_tree":   "clock tree",
    "clock_gates":  "clock gates",
    "logic":        "synthesized logic",
    "ties":         "ties",
    "repair":       "timing repair buffers",
    "port_buffers": "port buffers",
    "hold":         "hold buffers",
    "diodes":       "antenna diodes",
    "patch":        "REVISION patch",
    "spare_flops":  "spare flip-flops",
    "spare_gates":  "spare gates and ties",
    "fill":         "fill",
}

kinds = {name: kind_of(name, cell) for name, (cell, _) in instances.items()}

# ----------------------------------------------------------------------------
# Netlist connections
# ----------------------------------------------------------------------------

# Directions are not in the netlist, so standard-cell pins are known by
# name, and a pin of another name stops the run
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
INPUT_PINS  = {"A", "B", "C", "D", "A0", "A1", "A2", "A3", "B1", "B2", "C1", "D1", "A_N", "B_N", "C_N", "D_N",
               "S", "S0", "S1", "CLK", "RESET_B", "SET_B", "SCD", "SCE", "GATE", "GATE_N", "TE", "TE_B"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")

text = netlist_path.read_text()
output_ports = set()
netlisted = set()
driven = defaultdict(list)
loads = defaultdict(list)
for statement in text.split(";"):
    statement = statement.strip()
    if statement.startswith("endmodule"):
        statement = statement[len("endmodule"):].strip()
    head = IDENTIFIER.match(statement)
    if head is None:
        continue
    word = head.group(0)
    if word == "output":
        declaration = re.match(r"output\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
        port = declaration.group(3).lstrip("\\")
        if declaration.group(1) is None:
            output_ports.add(port)
        else:
            low, high = sorted((int(declaration.group(1)), int(declaration.group(2))))
            output_ports.update(f"{port}[{bit}]" for bit in range(low, high + 1))
        continue
    if word in KEYWORDS:
        continue
    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if match is None:
        continue
    cell, name, body = match.groups()
    name = name.lstrip("\\")
    netlisted.add(name)
    standard = cell.startswith("sg13g2_")
    for pin, connection in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
        if standard and pin not in OUTPUT_PINS | INPUT_PINS:
            fail(f"{netlist_path}: pin {pin} of {name} ({cell}) has no known direction")
        for net in IDENTIFIER.findall(connection):
            net = net.lstrip("\\")
            if standard and pin in OUTPUT_PINS:
                driven[name].append(net)
            else:
                loads[net].append(name)

absent = [name for name in instances if kinds[name] != "fill" and name not in netlisted]
if absent:
    fail(f"{len(absent)} instances of {instances_path} are not in {netlist_path}, first {absent[:5]}")

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A named instance belongs to the unit and sub-unit its name gives.
# Synthesized logic has no hierarchy in its name, so it is given the unit
# of the registers, macros and ports that its outputs reach. Some
# registers also leave synthesis with a bare number for a name (the
# register file's site_delay among them) and stand in a row of their own.
SYNTHESIS_NAME = re.compile(r"^_\d+_$")


def path_of(name):
    parts = name.split(".")
    if kinds[name] in ("srams", "partitions", "phy"):
        return (parts[0], parts[1] if len(parts) > 2 else "(own)")
    if len(parts) == 1:
        return ("(registers without unit)" if SYNTHESIS_NAME.match(name) else "(top level)", "(own)")
    return (parts[0], parts[1] if len(parts) > 2 else "(own)")


ATTRIBUTED = {"logic", "ties"}
ENDPOINTS = {"registers", "clock_gates", "srams", "partitions", "phy"}
sys.setrecursionlimit(100000)
reached = {}


def reach(name):
    if name in reached:
        return reached[name]
    reached[name] = frozenset()
    found = set()
    for net in driven.get(name, []):
        if net in output_ports:
            found.add(("(ports)", "(own)"))
        for load in loads.get(net, []):
            if load == name or load not in instances:
                continue
            if kinds[load] in ENDPOINTS or (kinds[load] in ATTRIBUTED and "." in load):
                found.add(path_of(load))
            else:
                found |= reach(load)
    reached[name] = frozenset(found)
    return reached[name]


def unit_of(name):
    kind = kinds[name]
    if kind in ATTRIBUTED and "." not in name:
        paths = reach(name)
        units = {unit for unit, _ in paths}
        if not units:
            return ("(unloaded logic)", "(own)")
        if len(units) > 1:
            return ("(logic shared by units)", "(own)")
        subunits = {subunit for _, subunit in paths}
        return (units.pop(), subunits.pop() if len(subunits) == 1 else "(shared in unit)")
    if kind in ENDPOINTS | ATTRIBUTED:
        return path_of(name)
    if kind in ("spare_flops", "spare_gates"):
        return ("(spare cells)", "(own)")
    return (f"({KIND_LABELS[kind]})", "(own)")


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------


# Cells, then internal, switching, leakage, stated and total power in mW
def zero():
    return [0, 0.0, 0.0, 0.0, 0.0, 0.0]


def add(sums, values):
    sums[0] += values[0]
    for index in range(1, 6):
        sums[index] += values[index]


by_kind = defaultdict(zero)
by_unit = defaultdict(zero)
by_subunit = defaultdict(zero)
for name, (cell, watts) in instances.items():
    internal, switching, leakage, listed = (value * 1e3 for value in watts)
    extra = stated.get(cell, 0.0)
    values = (1, internal, switching, leakage, extra, listed + extra)
    add(by_kind[kinds[name]], values)
    unit, subunit = unit_of(name)
    add(by_unit[unit], values)
    add(by_subunit[(unit, subunit)], values)

total = zero()
for sums in by_kind.values():
    add(total, sums)

# A rounded figure is met to half a unit of its last digit
digits = repr(power_mw)
decimals = len(digits.split(".")[1]) if "." in digits and "e" not in digits else 0
tolerance = max(0.5 * 10 ** -decimals, 1e-6 * power_mw)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

HEADER = f"{'':<36} {'Cells':>7} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Stated':>9} {'Total':>9} {'Share':>6}"
rows = []


def line(label, sums, table, key):
    rows.append((table, key, sums))
    share = 100.0 * sums[5] / total[5] if total[5] else 0.0
    print(f"{label:<36} {sums[0]:>7,} {sums[1]:>9.3f} {sums[2]:>9.3f} {sums[3]:>9.4f} {sums[4]:>9.3f} "
          f"{sums[5]:>9.3f} {share:>5.1f}%")


print(f"power_breakdown: {report_path.parent}, {len(instances)} instances, mW")
for cell in sorted(stated):
    print(f"power_breakdown: {cell} stated at {stated[cell]:.4f} mW an instance")
print()
print("Power by group")
print(HEADER)
for group, members in GROUPS:
    sums = zero()
    for kind in members:
        add(sums, by_kind[kind])
    if sums[0] == 0:
        continue
    line(group, sums, "group", group)
    if len(members) > 1:
        for kind in members:
            if by_kind[kind][0]:
                line(f"  {KIND_LABELS[kind]}", by_kind[kind], "kind", kind)
line("total", total, "total", "total")

# Sign-off's own groups count the spare flip-flops as sequential and the
# other spares as combinational
COMPARED = [
    ("clock_power_mw",         ["clock_tree", "clock_gates"]),
    ("sequential_power_mw",    ["registers", "spare_flops"]),
    ("combinational_power_mw", ["logic", "ties", "repair", "port_buffers", "hold", "diodes", "patch", "spare_gates"]),
    ("macro_power_mw",         ["srams", "partitions", "phy"]),
    ("leakage_power_mw",       None),
    ("power_mw",               None),
]
print()
print("Against sign-off's figures")
print(f"{'':<36} {'Sign-off':>9} {'Here':>9} {'Difference':>10}")
for figure, members in COMPARED:
    if figure not in figures:
        continue
    if members is None:
        here = total[3] if figure == "leakage_power_mw" else total[5]
    else:
        here = sum(by_kind[kind][5] for kind in members)
    print(f"{figure:<36} {float(figures[figure]):>9.3f} {here:>9.3f} {here - float(figures[figure]):>+10.4f}")

print()
print("Power by unit, synthesized logic by the registers it feeds")
print(HEADER)
for unit in sorted(by_unit, key=lambda unit: (unit.startswith("("), -by_unit[unit][5])):
    line(unit, by_unit[unit], "unit", unit)
    subunits = sorted((key for key in by_subunit if key[0] == unit), key=lambda key: -by_subunit[key][5])
    if len(subunits) > 1:
        for key in subunits:
            line(f"  {key[1]}", by_subunit[key], "subunit", f"{key[0]}.{key[1]}")
line("total", total, "total", "total")

with arguments.tsv.open("w") as handle:
    handle.write("table\tkey\tcells\tinternal_mw\tswitching_mw\tleakage_mw\tstated_mw\ttotal_mw\n")
    for table, key, sums in rows:
        handle.write(f"{table}\t{key}\t{sums[0]}\t" + "\t".join(f"{value:.6f}" for value in sums[1:]) + "\n")
    handle.write(f"signoff\tpower_mw\t\t\t\t\t\t{power_mw}\n")

print()
difference = total[5] - power_mw
if abs(difference) > tolerance:
    absent_cells = f", and no instance of {', '.join(unused)} is listed" if unused else ""
    fail(f"groups add up to {total[5]:.4f} mW, sign-off's power_mw is {power_mw} ({difference:+.4f} mW){absent_cells}")
print(f"power_breakdown: groups add up to {total[5]:.4f} mW, sign-off's power_mw {power_mw} ({difference:+.1e} mW)")
