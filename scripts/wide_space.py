#!/usr/bin/env python3
# ============================================================================
# wide_space.py: wide-line spacing rules of Metal1 to Metal5
# ============================================================================

# The kit's deck checks M1.e, M1.f, Mn.e and Mn.f as a separation between a
# metal and its own wide part, with shielding on, so that a shape which is
# itself wide shields its own edge: a Metal5 pad 0.23 um from a 1.6 um
# stripe, both wide, passes it. Here the same separation runs with shielding
# off. A marker is counted once for each place, as each side of such a pair
# marks the other. Markers between two shapes of a kit SRAM's own layout are
# counted apart and not judged, as that layout is the kit's.

import argparse
import json
import os
import sys

import klayout.db as db

LAYERS = {'Metal1': (8, 0), 'Metal2': (10, 0), 'Metal3': (30, 0), 'Metal4': (50, 0), 'Metal5': (67, 0)}
MACRO_CELLS = 'RM_IHPSG13_*'
RULE_FILE = 'libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json'


def load_rules():
    pdk_root = os.environ.get('PDK_ROOT')
    if not pdk_root:
        raise SystemExit('WIDE SPACE FAIL: PDK_ROOT is not set')
    path = os.path.join(pdk_root, 'ihp-sg13g2', RULE_FILE)
    values = json.load(open(path))['drc_rules']
    rules = []
    for metal in LAYERS:
        prefix = 'M1' if metal == 'Metal1' else 'Mn'
        for suffix in ('e', 'f'):
            key = f'{prefix}_{suffix}'
            rules.append((f'M{metal[-1]}.{suffix}', metal, values[key], values[f'{key}_w'], values[f'{key}_cr']))
    return rules


def places(region, space, width, run, dbu):
    half = round(width / 2 / dbu)
    wide = region.sized(-half).sized(half)
    pairs = region.separation_check(wide, round(space / dbu), False, db.Metrics.Euclidian, None,
                                    round(run / dbu) + 1, None, False)
    found = {}
    for pair in pairs.each():
        centre = pair.bbox().center()
        found.setdefault((centre.x, centre.y), pair.distance())
    return found


def main():
    parser = argparse.ArgumentParser(description='Wide-line spacing rules of Metal1 to Metal5')
    parser.add_argument('gds')
    parser.add_argument('--top', required=True, help='top cell')
    parser.add_argument('--shown', type=int, default=3, help='markers listed for each rule')
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f'WIDE SPACE FAIL: {error}')
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f'WIDE SPACE FAIL: no cell {args.top} in {args.gds}')
        return 1
    dbu = layout.dbu

    # Whole layer, and the kit SRAMs' own shapes
    regions = {}
    for metal, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            print(f'WIDE SPACE FAIL: no {metal} ({layer}/{datatype}) in {args.gds}')
            return 1
        own_shapes = top.begin_shapes_rec(index)
        own_shapes.unselect_cells(MACRO_CELLS)
        macro_shapes = top.begin_shapes_rec(index)
        macro_shapes.unselect_all_cells()
        macro_shapes.select_cells(MACRO_CELLS)
        macro = db.Region(macro_shapes).merged()
        regions[metal] = (db.Region(own_shapes) + macro).merged(), macro

    failed = 0
    print(f"{'rule':<6} {'metal':<7} {'space':>6} {'width':>6} {'run':>6} {'shapes':>9} {'markers':>8} {'in SRAMs':>9}")
    for name, metal, space, width, run in load_rules():
        merged, macro = regions[metal]
        found = places(merged, space, width, run, dbu)
        in_macros = places(macro, space, width, run, dbu)
        markers = sorted((centre, distance) for centre, distance in found.items() if centre not in in_macros)
        print(f'{name:<6} {metal:<7} {space:6.2f} {width:6.2f} {run:6.2f} {merged.count():9d} {len(markers):8d} '
              f'{len(in_macros):9d}')
        for (x, y), distance in markers[:args.shown]:
            print(f'FAIL  {name} at ({x * dbu:.2f}, {y * dbu:.2f}), space {distance * dbu:.3f} um')
        failed += len(markers)

    if failed:
        print(f'WIDE SPACE FAIL: {failed} markers')
        return 1
    print('WIDE SPACE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
