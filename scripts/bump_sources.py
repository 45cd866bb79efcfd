#!/usr/bin/env python3
"""Writes the [power] sources of the top's sign-off configuration."""
import sys

# M9 straps of the top grid (flow/top/pdn.tcl): 1.6 um wide, each rail's
# straps 50 um apart, VSS centred at 12.5 um and VDD at 37.5 um.
die_width = float(sys.argv[1])
die_height = float(sys.argv[2])
pitch = 50.0
rails = {"VDD": (37.5, 25.0), "VSS": (12.5, 50.0)}

# A bump pad of 16 um lands on its strap over its whole width, so each bump
# feeds five points along the strap, 2.5 um apart.
along = [-5.0, -2.5, 0.0, 2.5, 5.0]

print("# Written by scripts/bump_sources.py %g %g." % (die_width, die_height))
print("[power]")
for rail, (x0, y0) in rails.items():
    points = []
    x = x0
    while x < die_width:
        y = y0
        while y + along[-1] < die_height:
            points.extend('["M9", %.1f, %.1f]' % (x, y + d) for d in along)
            y += pitch
        x += pitch
    print("sources.%s = [" % rail)
    for i in range(0, len(points), 5):
        print("  " + ", ".join(points[i:i + 5]) + ",")
    print("]")
