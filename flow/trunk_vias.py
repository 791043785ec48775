"""Repeated vias in the clock trunks' routes.

Where two M6 branches of a vertical trunk leave its M5 spine at one point, each branch's
path of the pre-route (flow/trunk_route.py) starts with its own VIA56 there, so the
released wiring holds two equal cuts at one place. The router and the DRC deck merge them;
sign-off's routing check reads them as a cut short (release build final-7: 36 V5 cuts on 23
nets). This script writes the routes with each via laid once: a path whose first step is a
via already laid at its start point branches instead from that via, on the via's other
layer, and the via leaves the net's via list, so that the branch is a junction of the
wire. A repeated via anywhere else in a path stops the script.

    trunk_vias.py --routes IN.json --out OUT.json
"""
import argparse
import json
import pathlib
import sys


def other_layer(via, layer):
    """The metal layer on the other side of a via such as VIA56 from the given layer."""
    bottom, top = f"M{via[3]}", f"M{via[4]}"
    if layer not in (bottom, top):
        raise ValueError(f"{via} does not touch {layer}")
    return top if layer == bottom else bottom


def repeated_vias(route):
    """(via, x, y) laid more than once by the paths of one net, in path order."""
    seen = set()
    repeated = []
    for path in route["paths"]:
        point = tuple(path["start"] if "start" in path else path["from"])
        for step in path["steps"]:
            if step[0] == "point":
                point = (step[1], step[2])
                continue
            key = (step[1], *point)
            if key in seen:
                repeated.append(key)
            seen.add(key)
    return repeated


def drop_repeated_vias(route):
    """The net's route with each via laid once. Returns the new route and the vias dropped."""
    seen = set()
    paths = []
    dropped = []
    for path in route["paths"]:
        layer = path["layer"]
        point = tuple(path["start"] if "start" in path else path["from"])
        steps = list(path["steps"])
        if steps and steps[0][0] == "via" and (steps[0][1], *point) in seen:
            # the branch starts from the via that an earlier path laid: it branches from
            # that via on the via's far layer at the same point
            via = steps.pop(0)[1]
            dropped.append((via, *point))
            path = {"layer": other_layer(via, layer), "from": list(point), "steps": steps}
        paths.append(path)
        for step in steps:
            if step[0] == "point":
                point = (step[1], step[2])
                continue
            key = (step[1], *point)
            if key in seen:
                raise ValueError(f"{route['net']}: {step[1]} at {point} is laid twice inside a path")
            seen.add(key)
    vias = list(route["vias"])
    for via, x, y in dropped:
        entry = {"name": via, "at": [x, y]}
        if vias.count(entry) < 2:
            raise ValueError(f"{route['net']}: {via} at {x} {y} is listed {vias.count(entry)} times, not twice")
        vias.remove(entry)
    return dict(route, paths=paths, vias=vias), dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        routes = json.loads(pathlib.Path(args.routes).read_text())
        nets = []
        dropped = 0
        changed = 0
        for route in routes["nets"]:
            new, gone = drop_repeated_vias(route)
            if repeated_vias(new):
                raise ValueError(f"{route['net']}: vias still repeated after the change")
            nets.append(new)
            dropped += len(gone)
            changed += bool(gone)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        sys.exit(f"trunk_vias: cannot run: {error}")
    pathlib.Path(args.out).write_text(json.dumps(dict(routes, nets=nets)) + "\n")
    print(f"trunk_vias: {dropped} repeated vias dropped on {changed} of {len(nets)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
