#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

WIDE_UM = 5.0        # a line is wide above this width
SPACE_UM = 5.0       # least spacing beside a wide line
RUN_UM = 50.0        # parallel run above which the spacing applies
SEARCH_UM = 20.0     # widest spacing that is still reported as the minimum


def fail(message):
    print(f"FAIL TopMetal2 wide-line spacing: {message}")
    sys.exit(1)


def topmetal2_layer():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    with open(path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    fail(f"no TopMetal2 drawing layer in {path}")


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, by default the layout's only top cell")
arguments = parser.parse_args()
if not os.path.isfile(arguments.gds):
    fail(f"no GDS at {arguments.gds}")

# LAYOUT
layout = db.Layout()
layout.read(arguments.gds)
if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {arguments.gds}, name one with --top")
    top = tops[0]
layer_number, datatype = topmetal2_layer()
metal = db.Region(top.begin_shapes_rec(layout.layer(layer_number, datatype)))
metal.merge()
if metal.is_empty():
    fail(f"no shapes on TopMetal2 ({layer_number}/{datatype}) in {top.name}")

# WIDE LINES
# Sizing down and back up by half the width keeps only the parts of a line
# that are wider than the limit. One database unit more makes it strict.
dbu = layout.dbu
half = int(round(WIDE_UM / 2 / dbu)) + 1
wide = metal.sized(-half).sized(half) & metal
print(f"TopMetal2 {layer_number}/{datatype} in {top.name}: {metal.count()} shapes, "
      f"{wide.count()} wider than {WIDE_UM:g} um")
if wide.is_empty():
    print(f"PASS TopMetal2 wide-line spacing: no line wider than {WIDE_UM:g} um, rule does not apply")
    sys.exit(0)

# PARALLEL RUNS
# Every facing pair of edges between a wide line and any other metal that
# runs side by side for over 50 um, up to the search distance. Shielding is
# off because the wide lines are also part of the metal, whose own edges
# would otherwise hide them. A pair of two wide lines is found from both
# sides and is counted once.
run = int(round(RUN_UM / dbu)) + 1
pairs = metal.separation_check(wide, int(round(SEARCH_UM / dbu)), False, db.Metrics.Projection, None, run, None, False)
places = {}
for pair in pairs.each():
    box = pair.bbox()
    places[(box.left, box.bottom, box.right, box.top)] = pair.distance() * dbu
distances = sorted((distance, db.Box(*place)) for place, distance in places.items())
violations = [(distance, box) for distance, box in distances if distance < SPACE_UM - dbu / 2]
for distance, box in violations[:20]:
    print(f"  {distance:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) ({box.right * dbu:.2f}, {box.top * dbu:.2f})")

minimum = f"{distances[0][0]:.3f} um" if distances else f"none within {SEARCH_UM:g} um"
summary = (f"{len(violations)} pairs under {SPACE_UM:g} um beside lines wider than {WIDE_UM:g} um "
           f"over a run of more than {RUN_UM:g} um, minimum spacing {minimum}")
if violations:
    fail(summary)
print(f"PASS TopMetal2 wide-line spacing: {summary}")
