#!/usr/bin/env python3
# ============================================================================
# damaged_gds.py: Metal5 stripe too near a via stack pad
# ============================================================================

# The layout that the wide-space check must fail: a 1.6 um Metal5 stripe
# with the 1.93 x 0.62 um Metal5 pad of a rail's via stack 0.23 um above it.

import sys

import klayout.db as db

LOWER_METALS = [(8, 0), (10, 0), (30, 0), (50, 0)]
METAL5 = (67, 0)

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell('m5e_damaged')
metal5 = layout.layer(*METAL5)

# Stripe
cell.shapes(metal5).insert(db.Box(0, 0, 20000, 1600))

# Via stack pad
cell.shapes(metal5).insert(db.Box(9035, 1830, 10965, 2450))

# One clean line on each lower metal
for index, (layer, datatype) in enumerate(LOWER_METALS):
    lower = layout.layer(layer, datatype)
    cell.shapes(lower).insert(db.Box(0, 5000 + 2000 * index, 20000, 5200 + 2000 * index))

layout.write(sys.argv[1])
