#!/usr/bin/env python3
"""Delay per millimetre of a repeated wire on M6 at the slow corner, from the kit's Liberty.

    repeater_reach.py PLATFORM_DIR [VT ...]

For each buffer and inverter of the INVBUF library of each flavour (default SLVT RVT LVT),
a chain of equal stages is timed: each stage drives a wire of length L to the next stage's
input, with the cell's delay and output slew taken from its Liberty tables (mean of rise
and fall) at the slew that the stage before hands on, and the wire's Elmore delay added.
The best L for each cell gives its delay per millimetre. Wire resistance is M6's 11.86
ohm/um from the platform's layer table; capacitance is that table's 0.176 fF/um and the
0.24 fF/um that the top's extracted buses read (record top_route_third). The figures leave
out vias, detours and the branches of a net with several loads, so a routed crossing is
slower.
"""
import gzip
import re
import sys

import numpy


def table(text):
    index_1 = [float(x) for x in re.search(r'index_1\s*\("([^"]+)"', text).group(1).split(',')]
    index_2 = [float(x) for x in re.search(r'index_2\s*\("([^"]+)"', text).group(1).split(',')]
    values = re.search(r'values\s*\((.*?)\)\s*;', text, re.S).group(1)
    rows = [[float(x) for x in row.split(',')] for row in re.findall(r'"([^"]+)"', values)]
    return numpy.array(index_1), numpy.array(index_2), numpy.array(rows)


def lookup(tab, slew, load):
    index_1, index_2, values = tab

    def place(index, x):
        j = max(0, min(len(index) - 2, numpy.searchsorted(index, x) - 1))
        return j, (x - index[j]) / (index[j + 1] - index[j])

    a, fa = place(index_1, slew)
    b, fb = place(index_2, load)
    return ((1 - fa) * ((1 - fb) * values[a][b] + fb * values[a][b + 1])
            + fa * ((1 - fb) * values[a + 1][b] + fb * values[a + 1][b + 1]))


def cells(platform, vt):
    path = f"{platform}/lib/NLDM/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz"
    text = gzip.open(path, 'rt').read()
    found = {}
    for body in re.split(r'\n\s*cell\s*\(', text)[1:]:
        name = body.split(')')[0].strip()
        if not re.match(r'(BUF|INV)x', name):
            continue
        pin_cap = float(re.search(r'pin\s*\(\s*A\s*\).*?capacitance\s*:\s*([\d.]+)', body, re.S).group(1))
        tables = {kind: table(re.search(kind + r'\s*\(\w+\)\s*\{(.*?)\}', body, re.S).group(1))
                  for kind in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition')}
        found[name] = (pin_cap, tables)
    if not found:
        raise SystemExit(f"repeater_reach: no buffer or inverter in {path}")
    return found


def best(pin_cap, tables, r, c):
    result = None
    for length in range(20, 400, 10):
        wire_c = c * length
        wire_r = r * length
        slew = 30.0
        for _ in range(10):
            load = wire_c + pin_cap
            delay = (lookup(tables['cell_rise'], slew, load) + lookup(tables['cell_fall'], slew, load)) / 2
            out_slew = (lookup(tables['rise_transition'], slew, load) + lookup(tables['fall_transition'], slew, load)) / 2
            wire = wire_r * (wire_c / 2 + pin_cap)
            slew = out_slew + 1.4 * wire
        per_mm = (delay + wire) / length * 1000
        if result is None or per_mm < result[0]:
            result = (per_mm, length, delay, wire, slew)
    return result


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    platform = sys.argv[1]
    flavours = sys.argv[2:] or ['SLVT', 'RVT', 'LVT']
    r = 0.01186
    print("flavour  fF/um  cell                    ps/mm  stage um  cell ps  wire ps  slew ps")
    for vt in flavours:
        library = cells(platform, vt)
        for c in (0.176, 0.24):
            ranked = sorted((best(cap, tabs, r, c), name) for name, (cap, tabs) in library.items())
            for (per_mm, length, delay, wire, slew), name in ranked[:3]:
                print(f"{vt:8} {c:5.3f}  {name:22} {per_mm:6.0f}  {length:8d}  {delay:7.1f}  {wire:7.1f}  {slew:7.0f}")


if __name__ == '__main__':
    main()
