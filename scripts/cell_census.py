# ============================================================================
# cell_census.py: placed cells of one level by kind
# ============================================================================

import os
import re
import sys
from collections import defaultdict

import odb

database_path, tsv_path = sys.argv[1:3]


def fail(message):
    print(f"cell_census: FAIL {message}")
    sys.exit(1)


# A file that is missing or cut short aborts the reader itself
if not os.path.isfile(database_path):
    fail(f"{database_path} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"no block in {database_path}")
block = chip.getBlock()
micron = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Kinds and their name patterns
# ----------------------------------------------------------------------------

# Kinds in table order, and where each stands in the total
KINDS = [
    ("logic",          "combinational logic, as synthesized",        "in"),
    ("scan_flops",     "flip-flops, scan (sdfrbp*)",                 "in"),
    ("other_flops",    "flip-flops, other registers",                "in"),
    ("ties",           "tie cells",                                  "in"),
    ("clock_tree",     "clock tree buffers and inverters",           "in"),
    ("clock_gates",    "clock gates",                                "in"),
    ("repair",         "timing repair buffers",                      "in"),
    ("port_buffers",   "port buffers",                               "in"),
    ("hold",           "hold buffers and delay cells",               "in"),
    ("diodes",         "antenna diodes",                             "in"),
    ("patch",          "REVISION patch logic",                       "in"),
    ("spares",         "spare cells",                                "spare"),
    ("physical",       "taps, fill and decap",                       "aside"),
]
PLACES = {kind: place for kind, _, place in KINDS}

FLOP_MASTER  = re.compile(r"sg13g2_(s?df|dl[hl])")
SCAN_MASTER  = re.compile(r"sg13g2_sdfrbp")
TIE_MASTER   = re.compile(r"sg13g2_tie(hi|lo)$")
GATE_MASTER  = re.compile(r"sg13g2_s?lgcp")
DELAY_MASTER = re.compile(r"sg13g2_dlygate")
DIODE_MASTER = re.compile(r"sg13g2_antenna")
FILL_MASTER  = re.compile(r"sg13g2_(fill|decap)")

# Instance names given by the tree builder (clkbuf_, clkload, delaybuf_ and
# the partitions' clkbuf_u_site), the resizer at placement (place, fanout,
# wire, max_cap, load_slew), the repair of the routed top (eco_drv_buffer_,
# from release 2.0 with the variant's name in front), the top's clock
# balancing (clock_balance_), port buffering and the scan stitch
# (scan_in_buffer, scan_out_buffer).
# The other resizer prefixes are kept for runs that use them.
CLOCK_NAMES  = re.compile(r"^(clkbuf_|clkload\d|delaybuf_|clock_balance_|(release_\d_\d_)?eco2?_clkbuf_)")
PORT_NAMES   = re.compile(r"^(input\d+|output\d+|scan_\w*buffer\d*)$")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|fanout|wire|max_cap|max_length|load_slew|place|clone|(release_\d_\d_)?eco2?_drv_buffer_)\d*")
HOLD_NAMES   = re.compile(r"^hold\d+$")
PATCH_NAMES  = re.compile(r"^rev_")
SPARE_NAMES  = re.compile(r"^spare_")

# Yosys names its cells _N_ and its registers after the RTL signal with
# the cell type in them ($_DFF_P_ and the like)
SYNTHESIS_NAMES = re.compile(r"(^|\.)_\d+_$|\$")

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def on_clock_net(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "CLOCK":
            return True
    return False


def kind_of(inst):
    master = inst.getMaster()
    master_name = master.getName()
    name = inst.getName()
    if master.getType() in PHYSICAL_TYPES or FILL_MASTER.match(master_name):
        return "physical"
    if SPARE_NAMES.match(name):
        return "spares"
    if master.getType() == "CORE_ANTENNACELL" or DIODE_MASTER.match(master_name):
        return "diodes"
    if TIE_MASTER.match(master_name):
        return "ties"
    if GATE_MASTER.match(master_name):
        return "clock_gates"
    if FLOP_MASTER.match(master_name):
        return "scan_flops" if SCAN_MASTER.match(master_name) else "other_flops"
    if HOLD_NAMES.match(name):
        return "hold"
    if CLOCK_NAMES.match(name) or on_clock_net(inst):
        return "clock_tree"
    if PORT_NAMES.match(name):
        return "port_buffers"

    # The repair stage of the routed top bars the two smallest buffers, so
    # repair_design there also buffers with delay cells
    if REPAIR_NAMES.match(name):
        return "repair"
    if DELAY_MASTER.match(master_name):
        return "hold"
    if PATCH_NAMES.match(name):
        return "patch"
    if SYNTHESIS_NAMES.search(name):
        return "logic"
    return None


# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------


def cell_area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / micron / micron


counts = defaultdict(int)
areas = defaultdict(float)
macros = defaultdict(int)
unplaced = []
unknown = []
kinds = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        unplaced.append(inst.getName())
    if master.isBlock():
        macros[master.getName()] += 1
        continue
    kind = kind_of(inst)
    if kind is None:
        unknown.append(f"{inst.getName()} ({master.getName()})")
        continue
    kinds[inst.getName()] = kind
    counts[kind] += 1
    areas[kind] += cell_area(inst)

if unplaced:
    fail(f"{len(unplaced)} instances not placed, first {unplaced[:5]}")
if unknown:
    fail(f"{len(unknown)} cells of no known kind, first {unknown[:10]}")
if counts["scan_flops"] + counts["other_flops"] == 0:
    fail("no flip-flops found")


# ----------------------------------------------------------------------------
# Reset pins tied high
# ----------------------------------------------------------------------------

# A register without reset is mapped onto a reset flip-flop, whose RESET_B
# is then held by a tie-high cell. Antenna diodes on a tie's net do not
# count as loads.
reset_ties = []
tied_flops = []
for inst in block.getInsts():
    kind = kinds.get(inst.getName())
    if kind == "ties":
        output = inst.getFirstOutput()
        net = output.getNet() if output is not None else None
        loads = [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal() and
                                        kinds.get(iterm.getInst().getName()) != "diodes"]
        if loads and all(iterm.getMTerm().getName() == "RESET_B" and
                         kinds.get(iterm.getInst().getName()) in ("scan_flops", "other_flops")
                         for iterm in loads):
            reset_ties.append(inst)
    elif kind in ("scan_flops", "other_flops"):
        reset = inst.findITerm("RESET_B")
        net = reset.getNet() if reset is not None else None
        driver = net.getFirstOutput() if net is not None else None
        if driver is not None and driver.getInst().getMaster().getName() == "sg13g2_tiehi":
            tied_flops.append(inst)

# ----------------------------------------------------------------------------
# Spares in use
# ----------------------------------------------------------------------------

# A spare counts as used once one of its outputs drives a load
used_spares = []
for inst in block.getInsts():
    if kinds.get(inst.getName()) != "spares" or TIE_MASTER.match(inst.getMaster().getName()):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and \
                (any(load.isInputSignal() for load in net.getITerms()) or len(net.getBTerms()) > 0):
            used_spares.append(inst)
            break

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

rows = []
for kind, label, place in KINDS:
    rows.append((kind, label, counts[kind], areas[kind], place))
total_cells = sum(counts[kind] for kind in PLACES if PLACES[kind] == "in")
total_area = sum(areas[kind] for kind in PLACES if PLACES[kind] == "in")
rows.append(("placed_spares_aside", "placed cells, spares aside", total_cells, total_area, "total"))
rows.append(("placed_with_spares", "placed cells with spares", total_cells + counts["spares"],
             total_area + areas["spares"], "total"))
rows.append(("placed_spares_diodes_aside", "placed cells, spares and diodes aside", total_cells - counts["diodes"],
             total_area - areas["diodes"], "total"))
rows.append(("reset_ties", "ties driving only RESET_B", len(reset_ties),
             sum(cell_area(inst) for inst in reset_ties), "part"))
rows.append(("flops_reset_tied_high", "flip-flops with RESET_B tied high", len(tied_flops),
             sum(cell_area(inst) for inst in tied_flops), "part"))
rows.append(("spares_used", "spare cells in use, ties aside", len(used_spares),
             sum(cell_area(inst) for inst in used_spares), "part"))
for master in sorted(macros):
    rows.append((f"macro:{master}", f"macro {master}", macros[master], 0.0, "macro"))

print(f"cell_census: {database_path}")
print(f"{'Kind':<44} {'Cells':>8} {'Area (um2)':>12}  Total")
for kind, label, cells, area, place in rows:
    if place == "macro":
        print(f"{label:<44} {cells:>8,} {'':>12}  {place}")
    else:
        print(f"{label:<44} {cells:>8,} {area:>12,.1f}  {place}")

with open(tsv_path, "w") as handle:
    handle.write("kind\tcells\tarea_um2\ttotal\n")
    for kind, _, cells, area, place in rows:
        handle.write(f"{kind}\t{cells}\t{area:.2f}\t{place}\n")
print(f"cell_census: {total_cells} placed cells, spares aside, {counts['spares']} spares, "
      f"{sum(macros.values())} macros")
