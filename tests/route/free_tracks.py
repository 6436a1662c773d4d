#!/usr/bin/env python3
"""Free M7 tracks of the routed top.

Of every three M7 tracks (pitch 0.064 um from 0.016 um) the third, at 0.144
um plus multiples of 0.192 um, stays free over the whole outline. This reads
every wire and via of the final DEF, signal and supply nets alike, and fails
on any M7 shape that lies on or crosses such a track, and on a DEF without M7
routing or without the sections it needs.

usage: free_tracks.py DEF TECH_LEF
"""
import re
import sys

FIRST_FREE_UM = 0.144
GROUP_UM = 0.192
LAYER = "M7"


def main():
    path, tech_lef = sys.argv[1:3]
    units = None
    # The technology's own vias that have an M7 shape.
    vias_on_layer = set()
    with open(tech_lef) as lef:
        via_name = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via_name = words[1]
            elif via_name and words[:2] == ["LAYER", LAYER]:
                vias_on_layer.add(via_name)
            elif via_name and words[:2] == ["END", via_name]:
                via_name = None
    section = None
    net = None
    layer = None
    shapes = 0
    hits = []
    via_name = None

    def free(x):
        offset = (x / units - FIRST_FREE_UM) / GROUP_UM
        return abs(offset - round(offset)) < 1e-6

    def crosses(x0, x1):
        lo, hi = sorted((x0 / units, x1 / units))
        k = -(-(lo - FIRST_FREE_UM) // GROUP_UM)
        return FIRST_FREE_UM + k * GROUP_UM <= hi + 1e-9

    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "VIAS":
                section = "VIAS"
            elif words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "NETS", "SPECIALNETS"):
                section = None
            elif section == "VIAS":
                if words[0] == "-":
                    via_name = words[1]
                if ("+ RECT" in line or "+ LAYERS" in line) and LAYER in words:
                    vias_on_layer.add(via_name)
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    net = words[1]
                # Each routing statement names its layer, then points and vias.
                for match in re.finditer(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW) (\S+)([^;+]*?)(?=NEW|;|\+|$)", line):
                    layer = match.group(1)
                    body = match.group(2)
                    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body)
                    tail = body.split(")")[-1].split()
                    via = tail[0] if tail else None
                    xs = []
                    last = None
                    for px, py in points:
                        x = last if px == "*" else float(px)
                        xs.append(x)
                        last = x
                    if layer == LAYER and xs:
                        shapes += 1
                        if len(xs) > 1 and xs[0] != xs[-1]:
                            if crosses(xs[0], xs[-1]):
                                hits.append((net, "wire across", xs[0] / units, xs[-1] / units))
                        elif free(xs[0]):
                            hits.append((net, "wire on", xs[0] / units, xs[0] / units))
                    if via and via in vias_on_layer and xs and free(xs[-1]):
                        hits.append((net, f"via {via} on", xs[-1] / units, xs[-1] / units))
    if units is None:
        sys.exit(f"FREETRACK FAIL: {path} has no UNITS")
    print(f"M7 shapes read: {shapes}; vias with M7 shapes: {len(vias_on_layer)}")
    if not shapes:
        print("FREETRACK FAIL: no M7 routing in the DEF")
        sys.exit(1)
    for net, kind, x0, x1 in hits[:10]:
        print(f"{net}: {kind} a free track at x {x0:.3f}..{x1:.3f} um")
    if hits:
        print(f"FREETRACK FAIL: {len(hits)} M7 shapes on or across the free tracks")
        sys.exit(1)
    print("FREETRACK PASS")


if __name__ == "__main__":
    main()
