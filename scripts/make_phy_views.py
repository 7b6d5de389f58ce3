#!/usr/bin/env python3
# ============================================================================
# make_phy_views.py: writes the receive PHY's LEF and Liberty views
# ============================================================================

import argparse
import sys
from pathlib import Path

GENERATOR = "scripts/make_phy_views.py"

# ----------------------------------------------------------------------------
# Datasheet figures
# ----------------------------------------------------------------------------

# Outline, um
WIDTH  = 700.0
HEIGHT = 450.0

# Parallel port and clk on the north edge, centred, one lane after another
TRACK           = 0.48
NORTH_PITCH     = 6 * TRACK
NORTH_LAYERS    = ["Metal2", "Metal3", "Metal4"]
NORTH_PIN_WIDTH = 0.26
NORTH_PIN_DEPTH = 1.0
LANE_PINS       = [("rxd", 16, "output"), ("rxk", 2, "output"), ("rxv", 1, "output"),
                   ("rxe", 1, "output"), ("ctl", 5, "input")]
LANES           = 4

# Serial pairs on the south edge, one pair per 100 um, centred
SERIAL_LAYER      = "Metal4"
SERIAL_PITCH      = 100.0
SERIAL_HALF_GAP   = 4.8
SERIAL_PIN_WIDTH  = 1.0
SERIAL_PIN_DEPTH  = 1.5

# Routing keeps this far from a signal pin inside the obstruction
POCKET_CLEARANCE = 0.35

# Antenna figures, um2
OUTPUT_DIFF_AREA   = 0.8
PARALLEL_GATE_AREA = 0.2
SERIAL_GATE_AREA   = 0.5

# Supply straps on TopMetal2, full width: (name, use, [(y0, y1), ...])
SUPPLY_LAYER = "TopMetal2"
SUPPLIES     = [("VDD",  "POWER",  [(250, 260), (330, 340)]),
                ("VSS",  "GROUND", [(290, 300), (370, 380)]),
                ("VDDA", "POWER",  [(30, 50), (150, 170)])]

# Obstructed layers, of which the pin layers keep pockets at the edges
OBS_LAYERS    = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
POCKET_LAYERS = ["Metal2", "Metal3", "Metal4"]

# Timing, ns: outputs change ARC after clk, inputs need ARC of setup
ARC_NS  = 5.29
HOLD_NS = 0.0

# Capacitance, pF, typical corner
CLK_CAP          = 0.02
SERIAL_CAP       = 0.05
CTL_CAP          = 0.004
MAX_OUTPUT_LOAD  = 0.2
CLK_MAX_SLEW     = 0.5
CTL_MAX_SLEW     = 1.0

# Output slew is the intrinsic slew plus 1.386 R C, the 20 to 80 percent
# swing of an RC stage, with R in kohm and the falling edge 10% stronger
SLEW_RC_FACTOR = 1.386
FALL_STRENGTH  = 0.9

# Table axes: input slew (ns) and load (pF)
SLEW_INDEX = [0.02, 0.05, 0.1, 0.2, 0.5, 1.0]
LOAD_INDEX = [0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2]

# Corners: name, role, volts, celsius, capacitance scale, intrinsic slew (ns), R (kohm)
CORNERS = [
    ("slow_1p08V_125C", "slow", 1.08, 125, 1.05, 0.06, 1.3),
    ("typ_1p20V_25C",   "typ",  1.20, 25,  1.00, 0.04, 0.9),
    ("fast_1p32V_m40C", "fast", 1.32, -40, 0.97, 0.03, 0.7),
]


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def um(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def figure(value):
    text = f"{round(value, 4):.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def north_pins():
    names = []
    for lane in range(LANES):
        for base, width, direction in LANE_PINS:
            for bit in range(width):
                names.append((f"{base}[{width * lane + bit}]", direction))
        if lane == LANES // 2 - 1:
            names.append(("clk", "input"))

    # clk takes the track nearest the middle
    middle = names.index(("clk", "input"))
    clk_x = round(WIDTH / 2 / TRACK) * TRACK
    pins = []
    for index, (name, direction) in enumerate(names):
        x = clk_x + (index - middle) * NORTH_PITCH
        layer = NORTH_LAYERS[index % len(NORTH_LAYERS)]
        rect = (x - NORTH_PIN_WIDTH / 2, HEIGHT - NORTH_PIN_DEPTH, x + NORTH_PIN_WIDTH / 2, HEIGHT)
        pins.append((name, direction, layer, rect))
    return pins


def south_pins():
    pins = []
    for lane in range(LANES):
        centre = WIDTH / 2 + (lane - (LANES - 1) / 2) * SERIAL_PITCH
        for name, offset in (("rx_p", -SERIAL_HALF_GAP), ("rx_n", SERIAL_HALF_GAP)):
            x = round((centre + offset) / TRACK) * TRACK
            rect = (x - SERIAL_PIN_WIDTH / 2, 0.0, x + SERIAL_PIN_WIDTH / 2, SERIAL_PIN_DEPTH)
            pins.append((f"{name}[{lane}]", "input", SERIAL_LAYER, rect))
    return pins


def lef_pin(name, direction, layer, rect):
    lines = [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;"]
    lines.append(f"    USE {'CLOCK' if name == 'clk' else 'SIGNAL'} ;")
    if direction == "output":
        lines.append(f"    ANTENNADIFFAREA {um(OUTPUT_DIFF_AREA)} LAYER {layer} ;")
    else:
        area = SERIAL_GATE_AREA if name.startswith("rx_") else PARALLEL_GATE_AREA
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"    ANTENNAGATEAREA {um(area)} LAYER {layer} ;")
    lines += ["    PORT", f"      LAYER {layer} ;",
              "        RECT " + " ".join(um(v) for v in rect) + " ;",
              "    END", f"  END {name}"]
    return lines


def band(y0, y1, pins):
    # Obstruction pieces of one edge band, with a pocket around every pin
    rects = []
    left = 0.0
    for _, _, _, (x0, _, x1, _) in pins:
        rects.append((left, y0, x0 - POCKET_CLEARANCE, y1))
        left = x1 + POCKET_CLEARANCE
    rects.append((left, y0, WIDTH, y1))
    return rects


def make_lef():
    north = north_pins()
    south = south_pins()
    lines = ["# ============================================================================",
             "# rxphy_x4.lef: abstract of the four-lane receive PHY",
             "# ============================================================================",
             "",
             "VERSION 5.8 ;",
             'BUSBITCHARS "[]" ;',
             'DIVIDERCHAR "/" ;',
             "",
             "MACRO rxphy_x4",
             "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;",
             "  FOREIGN rxphy_x4 0 0 ;",
             f"  SIZE {um(WIDTH)} BY {um(HEIGHT)} ;",
             "  SYMMETRY X Y ;"]

    # Signal pins
    for pin in north + south:
        lines += lef_pin(*pin)

    # Supply pins
    for name, use, straps in SUPPLIES:
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {SUPPLY_LAYER} ;"]
        lines += [f"        RECT 0 {um(y0)} {um(WIDTH)} {um(y1)} ;" for y0, y1 in straps]
        lines += ["    END", f"  END {name}"]

    # Obstructions
    north_edge = HEIGHT - NORTH_PIN_DEPTH - POCKET_CLEARANCE
    south_edge = SERIAL_PIN_DEPTH + POCKET_CLEARANCE
    pocketed = [(0.0, south_edge, WIDTH, north_edge)]
    pocketed += band(north_edge, HEIGHT, north)
    pocketed += band(0.0, south_edge, south)
    lines.append("  OBS")
    for layer in OBS_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        rects = pocketed if layer in POCKET_LAYERS else [(0.0, 0.0, WIDTH, HEIGHT)]
        lines += ["      RECT " + " ".join(um(v) for v in rect) + " ;" for rect in rects]
    lines += ["  END", "END rxphy_x4", "", "END LIBRARY"]
    return lines


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def values_table(rows):
    lines = ["          values ( \\"]
    for index, row in enumerate(rows):
        end = ", \\" if index < len(rows) - 1 else " \\"
        lines.append('            "' + ", ".join(figure(v) for v in row) + '"' + end)
    lines.append("          );")
    return lines


def drive_table(kind, rows):
    lines = [f"        {kind} (phy_drive) {{",
             '          index_1 ("' + ", ".join(figure(v) for v in SLEW_INDEX) + '");',
             '          index_2 ("' + ", ".join(figure(v) for v in LOAD_INDEX) + '");']
    lines += values_table(rows)
    lines.append("        }")
    return lines


def constraint(kind, value):
    lines = ["      timing () {", '        related_pin : "clk";', f"        timing_type : {kind};"]
    for table in ("rise_constraint", "fall_constraint"):
        lines += [f"        {table} (scalar) {{", f'          values ("{figure(value)}");', "        }"]
    lines.append("      }")
    return lines


def make_liberty(corner, role, volts, celsius, cap_scale, intrinsic, resistance):
    arc = [[ARC_NS] * len(LOAD_INDEX) for _ in SLEW_INDEX]
    rise = [[intrinsic + resistance * SLEW_RC_FACTOR * load for load in LOAD_INDEX] for _ in SLEW_INDEX]
    fall = [[intrinsic + FALL_STRENGTH * resistance * SLEW_RC_FACTOR * load for load in LOAD_INDEX]
            for _ in SLEW_INDEX]
    widths = sorted({width * LANES for _, width, _ in LANE_PINS}, reverse=True)

    lines = ["/* ============================================================================",
             f"   rxphy_x4_{corner}.lib: receive PHY timing view, {role} corner",
             "   ============================================================================ */",
             "",
             f"library (rxphy_x4_{corner}) {{",
             "  technology (cmos);",
             "  delay_model : table_lookup;",
             '  time_unit : "1ns";',
             '  voltage_unit : "1V";',
             '  current_unit : "1mA";',
             '  leakage_power_unit : "1nW";',
             '  pulling_resistance_unit : "1kohm";',
             "  capacitive_load_unit (1, pf);",
             "  nom_process : 1;",
             f"  nom_temperature : {figure(celsius)};",
             f"  nom_voltage : {figure(volts)};",
             f"  operating_conditions ({corner}) {{",
             "    process : 1;",
             f"    temperature : {figure(celsius)};",
             f"    voltage : {figure(volts)};",
             "  }",
             f"  default_operating_conditions : {corner};",
             f"  voltage_map (VDD, {figure(volts)});",
             f"  voltage_map (VDDA, {figure(volts)});",
             "  voltage_map (VSS, 0);"]

    # Thresholds and defaults
    for edge in ("rise", "fall"):
        lines.append(f"  input_threshold_pct_{edge} : 50;")
    for edge in ("rise", "fall"):
        lines.append(f"  output_threshold_pct_{edge} : 50;")
    for edge in ("rise", "fall"):
        lines += [f"  slew_lower_threshold_pct_{edge} : 20;", f"  slew_upper_threshold_pct_{edge} : 80;"]
    lines += ["  slew_derate_from_library : 1;",
              "  default_max_transition : 1;",
              f"  default_max_capacitance : {figure(MAX_OUTPUT_LOAD)};",
              "  default_fanout_load : 1;",
              f"  default_input_pin_cap : {figure(CTL_CAP)};",
              "  default_output_pin_cap : 0;",
              "  default_inout_pin_cap : 0;",
              "  default_cell_leakage_power : 0;",
              "  default_leakage_power_density : 0;",
              "",
              "  lu_table_template (phy_drive) {",
              "    variable_1 : input_net_transition;",
              "    variable_2 : total_output_net_capacitance;",
              '    index_1 ("' + ", ".join(figure(v) for v in SLEW_INDEX) + '");',
              '    index_2 ("' + ", ".join(figure(v) for v in LOAD_INDEX) + '");',
              "  }"]

    # Bus types
    for width in widths:
        lines += [f"  type (bus_{width}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;",
                  "    downto : true;", "  }"]

    # Cell and supplies
    lines += ["",
              "  cell (rxphy_x4) {",
              f"    area : {figure(WIDTH * HEIGHT)};",
              "    is_macro_cell : true;",
              "    dont_touch : true;",
              "    dont_use : true;",
              "    interface_timing : true;"]
    for name, kind in (("VDD", "primary_power"), ("VDDA", "primary_power"), ("VSS", "primary_ground")):
        lines += [f"    pg_pin ({name}) {{", f"      voltage_name : {name};", f"      pg_type : {kind};", "    }"]

    # Clock
    lines += ["",
              "    pin (clk) {",
              "      direction : input;",
              "      clock : true;",
              f"      capacitance : {figure(CLK_CAP * cap_scale)};",
              f"      max_transition : {figure(CLK_MAX_SLEW)};",
              "      related_power_pin : VDD;",
              "      related_ground_pin : VSS;",
              "    }"]

    # Serial lanes, no timing
    for name in ("rx_p", "rx_n"):
        lines += ["",
                  f"    bus ({name}) {{",
                  f"      bus_type : bus_{LANES};",
                  "      direction : input;",
                  f"      capacitance : {figure(SERIAL_CAP * cap_scale)};",
                  "      related_power_pin : VDDA;",
                  "      related_ground_pin : VSS;",
                  "    }"]

    # Parallel inputs
    for name, width, direction in LANE_PINS:
        if direction != "input":
            continue
        lines += ["",
                  f"    bus ({name}) {{",
                  f"      bus_type : bus_{width * LANES};",
                  "      direction : input;",
                  f"      capacitance : {figure(CTL_CAP * cap_scale)};",
                  f"      max_transition : {figure(CTL_MAX_SLEW)};",
                  "      related_power_pin : VDD;",
                  "      related_ground_pin : VSS;"]
        lines += constraint("setup_rising", ARC_NS)
        lines += constraint("hold_rising", HOLD_NS)
        lines.append("    }")

    # Parallel outputs
    for name, width, direction in LANE_PINS:
        if direction != "output":
            continue
        lines += ["",
                  f"    bus ({name}) {{",
                  f"      bus_type : bus_{width * LANES};",
                  "      direction : output;",
                  f"      max_capacitance : {figure(MAX_OUTPUT_LOAD)};",
                  "      related_power_pin : VDD;",
                  "      related_ground_pin : VSS;",
                  "      timing () {",
                  '        related_pin : "clk";',
                  "        timing_type : rising_edge;"]
        lines += drive_table("cell_rise", arc)
        lines += drive_table("cell_fall", arc)
        lines += drive_table("rise_transition", rise)
        lines += drive_table("fall_transition", fall)
        lines += ["      }", "    }"]

    lines += ["  }", "}"]
    return lines


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write(path, header, lines):
    path.write_text("\n".join([header] + lines) + "\n")
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)

    write(args.folder / "rxphy_x4.lef", f"# Generated by {GENERATOR}", make_lef())
    for corner in CORNERS:
        write(args.folder / f"rxphy_x4_{corner[0]}.lib", f"/* Generated by {GENERATOR} */",
              make_liberty(*corner))
    return 0


if __name__ == "__main__":
    sys.exit(main())
