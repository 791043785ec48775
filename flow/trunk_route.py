"""Clock trunk pre-route: pin access stacks and M5/M6 trunks laid by the flow, and their check.

    trunk_route.py tech --tech-lef LEF --tracks make_tracks.tcl --out tech.json
    trunk_route.py plan --tech tech.json --rules rules.json --facts facts.json --out routes.json
    trunk_route.py check --tech tech.json --rules rules.json --facts facts.json --routes routes.json

flow/trunk_route.tcl writes the facts (trunk pins, supply wires, cell and port shapes) and
lays the routes that plan writes. check exits 1 on any violation, and on a file it cannot read.
All coordinates are integer database units.
"""

import argparse
import collections
import itertools
import json
import math
import pathlib
import re
import sys

import rules
import trunk_vias

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6"]
CUTS = ["V1", "V2", "V3", "V4", "V5"]
STACK_VIAS = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56"]
SUPPLIES = ("VDD", "VSS")
BIN = 2000


# technology: layer rules, fixed vias and track grids, in database units

def lef_value(pattern, text, default=0.0):
    found = re.search(pattern, text, flags=re.S)
    return float(found.group(1)) if found else default


def make_tech(tech_text, tracks_text, dbu=1000):
    layers = rules.lef_layers(tech_text)
    bodies = dict(rules.lef_blocks(re.sub(r"#.*", "", tech_text), "LAYER"))
    vias = rules.lef_vias(tech_text)
    grids = rules.track_grids(tracks_text)

    def units(value):
        return round(value * dbu)

    tech = {"dbu": dbu, "layers": {}, "cuts": {}, "vias": {}, "tracks": {}}
    for name in ROUTING:
        layer = layers[name]
        body = bodies[name]
        eol = re.search(r"ENDOFLINE\s+([\d.]+)\s+WITHIN\s+([\d.]+)(?:\s+ENDTOEND\s+([\d.]+))?", body)
        eol_space = lef_value(r"LEF58_SPACING\s*\"\s*SPACING\s+([\d.]+)", body, layer["spacing"])
        keepout = re.search(r"EOLKEEPOUT\s+[\d.]+\s+EXTENSION\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
        corner = lef_value(r"CORNERSPACING.*?SPACING\s+([\d.]+)", body)
        end = max(eol_space, float(eol.group(3) or 0) if eol else 0, float(keepout.group(3)) if keepout else 0, corner)
        side = max(float(eol.group(2)) if eol else 0, float(keepout.group(2)) if keepout else 0, corner)
        tech["layers"][name] = {
            "direction": layer["direction"],
            "width": units(layer["width"]),
            "spacing": units(layer["spacing"]),
            "wide_width": units(layer["wide_width"]) if layer["wide_width"] else None,
            "wide_spacing": units(layer["wide_spacing"]) if layer["wide_spacing"] else None,
            "end_spacing": units(end),
            "side_within": units(side),
            "area": round((layer["area"] or 0) * dbu * dbu),
        }
    for name in CUTS:
        tech["cuts"][name] = {"spacing": units(layers[name]["spacing"])}
    for name in STACK_VIAS:
        tech["vias"][name] = {layer: [units(value) for value in rect] for layer, rect in vias[name].items()}
    for name in ROUTING:
        axis = "x" if tech["layers"][name]["direction"] == "VERTICAL" else "y"
        tech["tracks"][name] = {"axis": axis, "grids": [[units(offset), units(pitch)] for offset, pitch in grids[name][axis]]}
    return tech


def tracks_in(tech, layer, low, high):
    """Track positions of a layer in [low, high], across its direction."""
    found = set()
    for offset, pitch in tech["tracks"][layer]["grids"]:
        first = math.ceil((low - offset) / pitch)
        position = offset + first * pitch
        while position <= high:
            found.add(position)
            position += pitch
    return sorted(found)


def on_track(tech, layer, position):
    return any((position - offset) % pitch == 0 for offset, pitch in tech["tracks"][layer]["grids"])


def via_layers(name):
    digits = re.match(r"VIA(\d)(\d)", name)
    return f"M{digits.group(1)}", f"V{digits.group(1)}", f"M{digits.group(2)}"


def via_shapes(tech, name, x, y):
    """(layer, rect) of a fixed via placed at x, y."""
    return [(layer, [x + rect[0], y + rect[1], x + rect[2], y + rect[3]]) for layer, rect in tech["vias"][name].items()]


# geometry

def width_of(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def gaps(a, b):
    return max(b[0] - a[2], a[0] - b[2]), max(b[1] - a[3], a[1] - b[3])


def conflict(tech, layer, a, b):
    """Whether two shapes of different nets on one layer break its spacing rules."""
    gap_x, gap_y = gaps(a, b)
    if layer in tech["cuts"]:
        spacing = tech["cuts"][layer]["spacing"]
        return gap_x < spacing and gap_y < spacing
    rule = tech["layers"][layer]
    # the spacing table's wide row holds at any parallel run length, so it is kept as a box
    if rule["wide_width"] and max(width_of(a), width_of(b)) >= rule["wide_width"]:
        if gap_x < rule["wide_spacing"] and gap_y < rule["wide_spacing"]:
            return True
    along, across = (gap_y, gap_x) if rule["direction"] == "VERTICAL" else (gap_x, gap_y)
    if along < 0:
        return across < rule["spacing"]
    if across < 0:
        return along < rule["end_spacing"]
    # ends beside each other: end-of-line and corner spacing, taken as one keep-out
    return across < rule["side_within"] and along < rule["end_spacing"]


def reach_margin(tech, layer):
    if layer in tech["cuts"]:
        return tech["cuts"][layer]["spacing"]
    rule = tech["layers"][layer]
    return max(rule["spacing"], rule["wide_spacing"] or 0, rule["end_spacing"], rule["side_within"])


class Index:
    """Shapes by layer in square bins, each with the name of its owner (a net or a cell pin)."""

    def __init__(self, access=None):
        self.bins = collections.defaultdict(list)
        self.access = access

    def add(self, layer, rect, owner):
        item = (tuple(rect), owner)
        for key in self.keys(layer, rect, 0):
            self.bins[key].append(item)

    @staticmethod
    def keys(layer, rect, margin):
        for bin_x in range((rect[0] - margin) // BIN, (rect[2] + margin) // BIN + 1):
            for bin_y in range((rect[1] - margin) // BIN, (rect[3] + margin) // BIN + 1):
                yield layer, bin_x, bin_y

    def near(self, layer, rect, margin):
        seen = set()
        for key in self.keys(layer, rect, margin):
            for item in self.bins.get(key, ()):
                if id(item) not in seen:
                    seen.add(id(item))
                    yield item

    def blocker(self, tech, layer, rect, net):
        """The first shape of another owner that the rect would break spacing with, or None."""
        for other, owner in self.near(layer, rect, reach_margin(tech, layer)):
            if owner == net:
                continue
            if conflict(tech, layer, rect, other):
                return owner, other
        return None


class Access:
    """M2 access points of the other nets' cell pins: a V1 pad on a vertical M1 bar at each
    M2 track. A stack may cover some of a pin's points, never its last free one, so that the
    detailed router can still reach every pin beside a trunk."""

    def __init__(self, tech, obstacles):
        self.index = Index()
        self.free = collections.Counter()
        self.taken = set()
        pad = tech["vias"]["VIA12"]
        for layer, rect, owner in obstacles:
            if layer != "M1" or not owner.startswith("pin ") or rect[3] - rect[1] <= rect[2] - rect[0]:
                continue
            x = (rect[0] + rect[2]) // 2
            for y in tracks_in(tech, "M2", rect[1] - pad["M1"][1], rect[3] - pad["M1"][3]):
                point = [x + pad["M2"][0], y + pad["M2"][1], x + pad["M2"][2], y + pad["M2"][3]]
                self.index.add("M2", point, owner)
                self.free[owner] += 1

    def covered(self, tech, shapes):
        hits = set()
        for layer, rect in shapes:
            if layer != "M2":
                continue
            for point, owner in self.index.near("M2", rect, reach_margin(tech, "M2")):
                if (point, owner) not in self.taken and (overlap(rect, point) or conflict(tech, "M2", rect, point)):
                    hits.add((point, owner))
        return hits

    def starves(self, tech, shapes):
        lost = collections.Counter(owner for _, owner in self.covered(tech, shapes))
        return any(self.free[owner] - count <= 0 for owner, count in lost.items())

    def take(self, tech, shapes):
        for point, owner in self.covered(tech, shapes):
            self.taken.add((point, owner))
            self.free[owner] -= 1


# facts of the block

ORIENT = {
    "R0": lambda x, y: (x, y),
    "MX": lambda x, y: (x, -y),
    "MY": lambda x, y: (-x, y),
    "R180": lambda x, y: (-x, -y),
    "R90": lambda x, y: (-y, x),
    "R270": lambda x, y: (y, -x),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}


def place(rect, origin, orient):
    x0, y0 = ORIENT[orient](rect[0], rect[1])
    x1, y1 = ORIENT[orient](rect[2], rect[3])
    return [min(x0, x1) + origin[0], min(y0, y1) + origin[1], max(x0, x1) + origin[0], max(y0, y1) + origin[1]]


def grown(rect, margin):
    return [rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin]


def load_facts(facts):
    """Trunk pins with their shapes, and every other shape on M1 to M6 as obstacles."""
    tech_layers = set(ROUTING) | set(CUTS)
    pins = {}
    owners = {}
    for net in facts["nets"]:
        for pin in net["pins"]:
            owners[pin["name"]] = net["name"]
    windows = Index()
    for net in facts["nets"]:
        for pin in net["pins"]:
            if pin.get("cell"):
                windows.add("cell", grown(pin["cell"], 1000), pin["name"])
    obstacles = []
    masters = facts.get("masters", {})
    for name, master, origin_x, origin_y, orient, *box in facts.get("insts", []):
        if not any(True for _ in windows.near("cell", box, 0)):
            continue
        geometry = masters[master]
        size = place([0, 0, geometry["size"][0], geometry["size"][1]], (origin_x, origin_y), orient)
        if size != box:
            sys.exit(f"trunk_route: instance {name} placed at {size}, its box is {box}")
        for term, shapes in geometry["pins"].items():
            pin_name = f"{name}/{term}"
            owner = owners.get(pin_name, "pin " + pin_name)
            for layer, *rect in shapes:
                if layer in tech_layers:
                    rect = place(rect, (origin_x, origin_y), orient)
                    obstacles.append((layer, rect, owner))
                    if pin_name in owners:
                        pins.setdefault(pin_name, []).append((layer, rect))
        for layer, *rect in geometry["obs"]:
            if layer in tech_layers:
                obstacles.append((layer, place(rect, (origin_x, origin_y), orient), "cell " + name))
    for net in facts["nets"]:
        for pin in net["pins"]:
            for layer, *rect in pin.get("shapes", []):
                pins.setdefault(pin["name"], []).append((layer, rect))
                obstacles.append((layer, rect, net["name"]))
    for layer, *rest in facts.get("obstacles", []):
        if layer in tech_layers:
            obstacles.append((layer, rest[:4], rest[4] if len(rest) > 4 else "obstruction"))
    via_defs = facts.get("via_defs", {})
    for owner, name, x, y in facts.get("vias", []):
        for layer, *rect in via_defs[name]:
            if layer in tech_layers:
                obstacles.append((layer, [x + rect[0], y + rect[1], x + rect[2], y + rect[3]], owner))
    for net in facts["nets"]:
        for pin in net["pins"]:
            if pin["name"] not in pins:
                sys.exit(f"trunk_route: pin {pin['name']} of {net['name']} has no shape on M1 to M6")
    return pins, obstacles


# pin access stack: V1 on the pin's own M1 bar at an M2 track, an M2 landing to an M3 track,
# an M3 landing to an M4 track and an M4 landing to an M5 track; a pin with an M2 shape
# starts at V2 on that shape

class Stack:
    def __init__(self, pin, points, vias, wires, landings):
        self.pin = pin
        self.points = points
        self.vias = vias
        self.wires = wires
        self.landings = landings
        self.top = points[-1]

    def shapes(self, tech):
        for name, point in self.vias:
            yield from via_shapes(tech, name, *point)
        yield from self.wires


def segment_rect(tech, layer, start, end):
    half = tech["layers"][layer]["width"] // 2
    return [min(start[0], end[0]) - half, min(start[1], end[1]) - half, max(start[0], end[0]) + half, max(start[1], end[1]) + half]


def extent(rects, axis):
    low = min(rect[0 if axis == "x" else 1] for rect in rects)
    high = max(rect[2 if axis == "x" else 3] for rect in rects)
    return low, high


def min_length(tech, layer):
    rule = tech["layers"][layer]
    return math.ceil(rule["area"] / rule["width"]) if rule["area"] else 0


def landing(tech, layer, start_via, start, end_via, end):
    """The segment of one landing between its two vias and the length of its merged metal,
    or None where that metal is shorter than the layer's minimum area allows. No patch is
    laid: the wire encoder's patches are not seen by the path iterator that the rule report
    and the release read, so a landing that needs one is not used."""
    axis = "x" if tech["layers"][layer]["direction"] == "HORIZONTAL" else "y"
    rects = [rect for name, point in ((start_via, start), (end_via, end))
             for shape_layer, rect in via_shapes(tech, name, *point) if shape_layer == layer]
    wires = []
    if start != end:
        wires.append((layer, segment_rect(tech, layer, start, end)))
        rects.append(wires[-1][1])
    low, high = extent(rects, axis)
    if high - low < min_length(tech, layer):
        return None
    return wires, high - low


def pin_stacks(tech, limits, pin_name, shapes, net, index, limit=48):
    """Stacks for one pin that are clear of every other owner's shapes, cheapest first."""
    found = []
    starts = []
    for layer, rect in shapes:
        if layer == "M2":
            # V2 straight on an M2 pin bar that lies on an M2 track
            centre = (rect[1] + rect[3]) // 2
            pad = tech["vias"]["VIA23"]["M2"]
            if rect[3] - rect[1] != pad[3] - pad[1] or not on_track(tech, "M2", centre):
                continue
            for x in tracks_in(tech, "M3", rect[0] - pad[0], rect[2] - pad[2]):
                starts.append(("M2", (x, centre), abs(x - (rect[0] + rect[2]) // 2) // 4))
    for layer, rect in shapes:
        if layer == "M1" and rect[3] - rect[1] > rect[2] - rect[0]:
            # V1 on a vertical M1 bar, its M1 pad inside the bar
            pad = tech["vias"]["VIA12"]["M1"]
            if rect[2] - rect[0] != pad[2] - pad[0]:
                continue
            x = (rect[0] + rect[2]) // 2
            middle = (rect[1] + rect[3]) // 2
            for y in tracks_in(tech, "M2", rect[1] - pad[1], rect[3] - pad[3]):
                starts.append(("M1", (x, y), 1000 + abs(y - middle)))
    starts.sort(key=lambda item: item[2])
    allow = limits["landing"]
    explored = 0
    for start_layer, point, _ in starts:
        # a share of the stacks for each V1 or V2 place, so that two pins of the net side by
        # side can take different M2 tracks
        share = len(found) + max(4, limit // max(1, len(starts)))
        if start_layer == "M1":
            stage1 = [("VIA12", point)]
            # the V1 pad lies inside the pin's own bar, so only its cut and M2 pad are checked
            if blocked(tech, index, net, [shape for shape in via_shapes(tech, "VIA12", *point) if shape[0] != "M1"]):
                continue
            x3_options = sorted(tracks_in(tech, "M3", point[0] - allow["M2"], point[0] + allow["M2"]), key=lambda x: abs(x - point[0]))
        else:
            stage1 = []
            x3_options = [point[0]]
        for x3 in x3_options:
            v2 = (x3, point[1])
            wires2 = []
            if start_layer == "M1":
                found2 = landing(tech, "M2", "VIA12", point, "VIA23", v2)
                if not found2 or found2[1] > allow["M2"]:
                    continue
                wires2, length2 = found2
            vias2 = stage1 + [("VIA23", v2)]
            if blocked(tech, index, net, via_shapes(tech, "VIA23", *v2) + wires2):
                continue
            y4_options = sorted(tracks_in(tech, "M4", v2[1] - allow["M3"], v2[1] + allow["M3"]), key=lambda y: abs(y - v2[1]))
            for y4 in y4_options:
                v3 = (x3, y4)
                found3 = landing(tech, "M3", "VIA23", v2, "VIA34", v3)
                if not found3 or found3[1] > allow["M3"] or blocked(tech, index, net, via_shapes(tech, "VIA34", *v3) + found3[0]):
                    continue
                wires3, length3 = found3
                x5_options = sorted(tracks_in(tech, "M5", x3 - allow["M4"], x3 + allow["M4"]), key=lambda x: abs(x - x3))
                # a few stacks for each landing below M4, so that the pins of a net beside
                # each other find landings apart
                kept = 0
                for x5 in x5_options:
                    if kept >= 3 or len(found) >= share:
                        break
                    explored += 1
                    v4 = (x5, y4)
                    found4 = landing(tech, "M4", "VIA34", v3, "VIA45", v4)
                    if not found4 or found4[1] > allow["M4"] or blocked(tech, index, net, via_shapes(tech, "VIA45", *v4) + found4[0]):
                        continue
                    wires4, length4 = found4
                    lengths = {"M3": length3, "M4": length4}
                    if start_layer == "M1":
                        lengths["M2"] = length2
                    stack = Stack(pin_name, ([point] if start_layer == "M1" else []) + [v2, v3, v4],
                                  vias2 + [("VIA34", v3), ("VIA45", v4)], wires2 + wires3 + wires4, lengths)
                    stack.cost = sum(lengths.values())
                    # a few stacks for each M5 track from each start, so that the spine has
                    # tracks to choose from
                    if sum(1 for other in found if other.top[0] == x5 and other.points[0] == stack.points[0]) >= 3:
                        continue
                    kept += 1
                    found.append(stack)
                    if len(found) >= limit:
                        return sorted(found, key=lambda item: item.cost)
                if explored > 8000:
                    return sorted(found, key=lambda item: item.cost)
    return sorted(found, key=lambda item: item.cost)


def blocked(tech, index, net, shapes):
    for layer, rect in shapes:
        if index.blocker(tech, layer, rect, net):
            return True
    return index.access is not None and index.access.starves(tech, shapes)


def spine_reach(tech):
    """Half-width in x of the metal that the vias on a vertical spine's track lay around it:
    shapes of a net's branches may meet there, where the spine joins them."""
    reach = 0
    for name in ("VIA45", "VIA56"):
        for layer, rect in via_shapes(tech, name, 0, 0):
            if layer in ("M5", "M6"):
                reach = max(reach, -rect[0], rect[2])
    return reach


def own_clash(tech, own, shapes, spine_x):
    """Whether a new branch of a vertical trunk comes near the net's earlier branches
    anywhere but at the spine. Two pieces within spacing that do not touch break the
    end-of-line rules (final-9: two M5 runs of clknet_4_7_0_clk_regs 34 nm apart on one
    track, four router markers). Two pieces that overlap make a loop of metal, which the
    extraction cut in two (this build's route stage: an M6 branch of
    clknet_6_36_0_clk_regs laid over another from the spine, 88 and 4 nodes apart)."""
    reach = spine_reach(tech)
    for layer, rect in shapes:
        if layer in tech["cuts"]:
            continue
        for other_layer, other in own:
            if other_layer != layer:
                continue
            if touching(rect, other):
                meet = (max(rect[0], other[0]), min(rect[2], other[2]))
                if spine_x - reach <= meet[0] and meet[1] <= spine_x + reach:
                    continue
                return True
            if conflict(tech, layer, rect, other):
                return True
    return False


def cut_clash(tech, cuts, layer, rect):
    """Whether a cut of the net itself lies too close to another of its cuts on that layer."""
    return any(other_layer == layer and other != rect and conflict(tech, layer, rect, other) for other_layer, other in cuts)


# trunk of one net: a horizontal M6 spine on one track, and from each pin's stack a vertical
# M5 run on the stack's M5 track to the spine. a port pin on M5 is its own stack top

def run_shapes(tech, x, y_from, y_to, bottom_via="VIA45"):
    """M5 run from a V4 (or a port) at y_from to the V5 at y_to, or None where its metal is
    shorter than the minimum area allows."""
    rects = [rect for layer, rect in via_shapes(tech, "VIA56", x, y_to) if layer == "M5"]
    if bottom_via:
        rects += [rect for layer, rect in via_shapes(tech, bottom_via, x, y_from) if layer == "M5"]
    wires = []
    if y_from != y_to:
        wires.append(("M5", segment_rect(tech, "M5", (x, y_from), (x, y_to))))
        rects.append(wires[-1][1])
    low, high = extent(rects, "y")
    if bottom_via and high - low < min_length(tech, "M5"):
        return None
    return wires


def spine_shapes(tech, xs, y):
    return [("M6", segment_rect(tech, "M6", (xs[index], y), (xs[index + 1], y))) for index in range(len(xs) - 1)]


def route_net(tech, limits, net, pins, index, window):
    """Routes of one net clear of the index, or a reason why none was found."""
    options = {}
    for pin in net["pins"]:
        name = pin["name"]
        layers = {layer for layer, _ in pins[name]}
        if "M5" in layers and not pin.get("cell"):
            rect = next(rect for layer, rect in pins[name] if layer == "M5")
            options[name] = [None, ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)]
            continue
        options[name] = pin_stacks(tech, limits, name, pins[name], net["name"], index)
        if not options[name]:
            return None, f"no clear pin access stack at {name}"
    if len(net["pins"]) < 2:
        return None, "fewer than two pins"

    # ports first: their M5 track is fixed
    order = sorted(options, key=lambda name: options[name][0] is not None)
    tops = [top_of(options[name][0] if options[name][0] else options[name]) for name in order]
    xs = sorted(top[0] for top in tops)
    ys = sorted(top[1] for top in tops)
    middle = ys[len(ys) // 2]
    # the shorter of the two combs first: a horizontal spine costs the x span and the
    # distances in y to it, a vertical spine the reverse
    across = xs[-1] - xs[0] + sum(abs(y - middle) for y in ys)
    along = ys[-1] - ys[0] + sum(abs(x - xs[len(xs) // 2]) for x in xs)
    if along < across:
        route, reason = route_vertical(tech, net, order, options, index, window)
        if route:
            return route, None
    candidates = tracks_in(tech, "M6", min(ys) - window, max(ys) + window)
    candidates.sort(key=lambda y: (sum(abs(y - other) for other in ys), abs(y - middle)))
    reason = "no M6 track clear for the spine"
    for y6 in candidates[:60]:
        chosen, reason = choose_stacks(tech, net["name"], order, options, index, y6)
        if chosen is None:
            continue
        groups = collections.defaultdict(list)
        for name, (stack, top) in chosen.items():
            groups[top[0]].append(top[1])
        xs = sorted(groups)
        spine = spine_shapes(tech, xs, y6) if len(xs) > 1 else []
        if blocked(tech, index, net["name"], spine):
            reason = f"M6 spine at y {y6} blocked"
            continue
        return build_route(tech, net, chosen, xs, y6), None
    if along >= across:
        route, second = route_vertical(tech, net, order, options, index, window)
        if route:
            return route, None
        reason = f"{reason}; {second}"
    return None, reason


def route_vertical(tech, net, order, options, index, window):
    """The transposed trunk: a vertical M5 spine on one track, reached from each pin's stack
    by a short M5 stub to an M6 track near the pin and an M6 branch. Used where the M5 runs
    to a horizontal spine are blocked, as on nets whose pins lie far apart in y."""
    tops = [top_of(options[name][0] if options[name][0] else options[name]) for name in order]
    xs = [top[0] for top in tops]
    middle = sorted(xs)[len(xs) // 2]
    candidates = tracks_in(tech, "M5", min(xs) - window, max(xs) + window)
    candidates.sort(key=lambda x: (sum(abs(x - other) for other in xs), abs(x - middle)))
    reason = "no M5 track clear for a vertical spine"
    for spine_x in candidates[:80]:
        chosen = {}
        cuts = []
        landings = []
        own = []
        own_vias = set()
        for name in order:
            stacks = [options[name]] if options[name][0] is None else options[name]
            found = None
            for option in stacks:
                stack = option if isinstance(option, Stack) else None
                found = branch_to_spine(tech, net["name"], stack, top_of(option), spine_x, index, cuts, landings, own, own_vias)
                if found:
                    break
            if not found:
                reason = f"no clear branch from {name} to the M5 track at x {spine_x}"
                break
            chosen[name] = found
            cuts += found["cuts"]
            landings += [shape for shape in (stack.shapes(tech) if stack else ()) if shape[0] in ("M2", "M3", "M4")]
            own += found["metal"]
            own_vias.update(found["vias"])
        else:
            ys = [item["join"] for item in chosen.values()]
            spine = [("M5", segment_rect(tech, "M5", (spine_x, min(ys)), (spine_x, max(ys))))]
            if max(ys) - min(ys) + 54 < min_length(tech, "M5") or blocked(tech, index, net["name"], spine):
                reason = f"vertical spine at x {spine_x} blocked"
                continue
            return build_vertical(tech, net, chosen, spine_x, sorted(set(ys))), None
    return None, reason


def branch_to_spine(tech, net, stack, top, spine_x, index, cuts, landings, own=(), own_vias=()):
    """Shapes that join one stack top (or port) to the vertical spine, or None. own holds
    the M5 and M6 shapes of the net's branches chosen before: a new branch keeps clear of
    them except at the spine, so that the net has neither a gap within spacing of itself
    nor a loop of metal."""
    x5, y4 = top
    below = [shape for shape in (stack.shapes(tech) if stack else ()) if shape[0] in ("M2", "M3", "M4")]
    if any(layer == other_layer and conflict(tech, layer, rect, other) for layer, rect in below for other_layer, other in landings):
        return None
    stack_cuts = [shape for shape in (stack.shapes(tech) if stack else ()) if shape[0] in tech["cuts"]]
    if any(cut_clash(tech, cuts, layer, rect) for layer, rect in stack_cuts):
        return None
    top_metal = [shape for shape in (stack.shapes(tech) if stack else ()) if shape[0] in ("M5", "M6")]
    if x5 == spine_x:
        if own_clash(tech, own, top_metal, spine_x):
            return None
        return {"stack": stack, "top": top, "join": y4, "y6": None, "wires": [], "vias": [], "cuts": stack_cuts, "metal": top_metal}
    for y6 in sorted(tracks_in(tech, "M6", y4 - 400, y4 + 400), key=lambda y: abs(y - y4)):
        run = run_shapes(tech, x5, y4, y6, "VIA45" if stack else None)
        if run is None:
            continue
        branch = [("M6", segment_rect(tech, "M6", (min(x5, spine_x), y6), (max(x5, spine_x), y6)))]
        vias = [("VIA56", (x5, y6)), ("VIA56", (spine_x, y6))]
        # a VIA56 that another branch of the net already has at the stack's end would be
        # laid twice inside one path; at the spine it is shared, as trunk_vias.py lays it
        if ("VIA56", (x5, y6)) in own_vias:
            continue
        via_parts = [shape for name, point in vias for shape in via_shapes(tech, name, *point)]
        own_cuts = stack_cuts + [shape for shape in via_parts if shape[0] in tech["cuts"]]
        # the branch's two V5 cuts need the cut spacing between them too: a stack on the
        # track beside the spine has none
        if any(cut_clash(tech, cuts + own_cuts, layer, rect) for layer, rect in own_cuts):
            continue
        if blocked(tech, index, net, run + branch + via_parts):
            continue
        metal = top_metal + run + branch + [shape for shape in via_parts if shape[0] in ("M5", "M6")]
        if own_clash(tech, own, metal, spine_x):
            continue
        return {"stack": stack, "top": top, "join": y6, "y6": y6, "wires": run + branch, "vias": vias, "cuts": own_cuts, "metal": metal}
    return None


def build_vertical(tech, net, chosen, spine_x, ys):
    wires = [("M5", segment_rect(tech, "M5", (spine_x, low), (spine_x, high))) for low, high in zip(ys, ys[1:])]
    vias = []
    stacks = []
    paths = [{"layer": "M5", "start": [spine_x, ys[0]], "steps": [["point", spine_x, y] for y in ys[1:]]}]
    for name in sorted(chosen):
        item = chosen[name]
        stack = item["stack"]
        x5, y4 = item["top"]
        wires += item["wires"]
        vias += item["vias"]
        steps = []
        if item["y6"] is not None:
            steps += [["via", "VIA56"], ["point", x5, item["y6"]], ["via", "VIA56"]]
            if y4 != item["y6"]:
                steps.append(["point", x5, y4])
        if stack:
            previous = item["top"]
            for via, point in zip([via for via, _ in reversed(stack.vias)], reversed(stack.points)):
                if point != previous:
                    steps.append(["point", *point])
                steps.append(["via", via])
                previous = point
            vias += [(via, tuple(point)) for via, point in stack.vias]
            wires += stack.wires
            stacks.append({"pin": name, "points": [list(point) for point in stack.points], "landing": stack.landings})
        if steps:
            paths.append({"layer": "M5", "from": [spine_x, item["join"]], "steps": steps})
    return {
        "net": net["name"],
        "pins": [pin["name"] for pin in net["pins"]],
        "wires": [{"layer": layer, "rect": list(rect)} for layer, rect in wires],
        "vias": [{"name": name, "at": list(point)} for name, point in vias],
        "paths": paths,
        "stacks": stacks,
    }


def top_of(option):
    return option.top if isinstance(option, Stack) else option[1]


def choose_stacks(tech, net, order, options, index, y6):
    """One stack for each pin whose M5 run to the M6 track y6 is clear. Pins may share an M5
    track when they lie on one side of the spine, so that one V5 serves them."""
    chosen = {}
    cuts = []
    landings = []
    sides = {}
    for name in order:
        stacks = [options[name]] if options[name][0] is None else options[name]
        for option in stacks:
            stack = option if isinstance(option, Stack) else None
            x5, y4 = top_of(option)
            side = (y4 > y6) - (y4 < y6)
            shared = x5 in sides
            if shared and (sides[x5] != side or side == 0 or any(top[0] == x5 and top[1] == y4 for _, top in chosen.values())):
                continue
            # the port's own M5 shape gives its run the area
            run = run_shapes(tech, x5, y4, y6, "VIA45" if stack else None)
            if run is None:
                continue
            via = [] if shared else via_shapes(tech, "VIA56", x5, y6)
            own_cuts = [shape for shape in (list(stack.shapes(tech)) if stack else []) + via if shape[0] in tech["cuts"]]
            if any(cut_clash(tech, cuts, layer, rect) for layer, rect in own_cuts):
                continue
            # landings of two pins of the net are kept apart, so that each stays one landing
            below = [shape for shape in (stack.shapes(tech) if stack else ()) if shape[0] in ("M2", "M3", "M4")]
            if any(layer == other_layer and conflict(tech, layer, rect, other) for layer, rect in below for other_layer, other in landings):
                continue
            if blocked(tech, index, net, run + via):
                continue
            chosen[name] = (stack, (x5, y4))
            sides[x5] = side
            cuts += own_cuts
            landings += below
            break
        else:
            return None, f"no clear M5 run from {name} to the M6 track at y {y6}"
    return chosen, None


def build_route(tech, net, chosen, xs, y6):
    """The net's wires, vias and the paths that lay them as ordinary wiring: the M6 spine,
    from each of its points a V5 and an M5 run through the V4s on that track, and from each
    V4 the pin's access stack. A net on one M5 track has no spine."""
    wires = spine_shapes(tech, xs, y6) if len(xs) > 1 else []
    vias = []
    stacks = []
    paths = []
    if len(xs) > 1:
        paths.append({"layer": "M6", "start": [xs[0], y6], "steps": [["point", x, y6] for x in xs[1:]]})
    for x5 in xs:
        members = sorted((top[1] for _, top in chosen.values() if top[0] == x5), key=lambda y: abs(y - y6))
        if len(xs) > 1:
            vias.append(("VIA56", (x5, y6)))
            points = [y6] + members
            paths.append({"layer": "M6", "from": [x5, y6], "steps": [["via", "VIA56"]] + [["point", x5, y] for y in members if y != y6]})
        else:
            points = sorted(members)
            paths.append({"layer": "M5", "start": [x5, points[0]], "steps": [["point", x5, y] for y in points[1:]]})
        wires += [("M5", segment_rect(tech, "M5", (x5, low), (x5, high))) for low, high in zip(points, points[1:]) if low != high]
    for name in sorted(chosen):
        stack, top = chosen[name]
        if stack is None:
            continue
        steps = []
        names = [via for via, _ in reversed(stack.vias)]
        previous = top
        for via, point in zip(names, reversed(stack.points)):
            if point != previous:
                steps.append(["point", *point])
            steps.append(["via", via])
            previous = point
        paths.append({"layer": "M5", "from": list(top), "steps": steps})
        vias += [(via, tuple(point)) for via, point in stack.vias]
        wires += stack.wires
        stacks.append({"pin": name, "points": [list(point) for point in stack.points], "landing": stack.landings})
    return {
        "net": net["name"],
        "pins": [pin["name"] for pin in net["pins"]],
        "wires": [{"layer": layer, "rect": list(rect)} for layer, rect in wires],
        "vias": [{"name": name, "at": list(point)} for name, point in vias],
        "paths": paths,
        "stacks": stacks,
    }


def plan(tech, rules_data, facts, rounds=3):
    limits = pin_limits(tech, rules_data)
    pins, obstacles = load_facts(facts)
    # port nets first, then the nets with most pins: they have the fewest choices. a net
    # that finds no route goes first in the next round, since the nets laid before it took
    # its few free tracks (a pin under an M5 strap pair has two, at the pair's edges)
    order = sorted(facts["nets"], key=lambda net: (not any(not pin.get("cell") for pin in net["pins"]), -len(net["pins"]), net["name"]))
    for round_number in range(rounds):
        routes, failures = plan_round(tech, limits, pins, obstacles, order)
        if not failures:
            break
        failed = {failure["net"] for failure in failures}
        order = [net for net in order if net["name"] in failed] + [net for net in order if net["name"] not in failed]
    # two M6 branches that leave a spine at one point each begin with a VIA56 there: the
    # second is laid from the first's via, since sign-off reads two equal cuts as a short
    routes = [trunk_vias.drop_repeated_vias(route)[0] for route in routes]
    routes.sort(key=lambda route: route["net"])
    return {"dbu": tech["dbu"], "nets": routes, "failures": failures, "rounds": round_number + 1}


def plan_round(tech, limits, pins, obstacles, order):
    index = Index(Access(tech, obstacles))
    for layer, rect, owner in obstacles:
        index.add(layer, rect, owner)
    routes = []
    failures = []
    for net in order:
        route, reason = route_net(tech, limits, net, pins, index, 3000)
        if route is None:
            route, reason = route_net(tech, limits, net, pins, index, 20000)
        if route is None:
            failures.append({"net": net["name"], "reason": reason})
            continue
        shapes = [(wire["layer"], wire["rect"]) for wire in route["wires"]]
        shapes += [shape for via in route["vias"] for shape in via_shapes(tech, via["name"], *via["at"])]
        for layer, rect in shapes:
            index.add(layer, rect, net["name"])
        index.access.take(tech, shapes)
        routes.append(route)
    return routes, failures


def pin_limits(tech, rules_data):
    trunk = rules_data["clock_trunk"]
    dbu = tech["dbu"]
    return {
        "landing": {layer: round(value * dbu) for layer, value in trunk["landing_um"].items()},
        "reach": {layer: [round(value * dbu) for value in pair] for layer, pair in trunk["reach_um"].items()},
        "layers": trunk["layers"],
    }


# check of laid routes against the rules, the block's other shapes and each other

def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def components(rects):
    """Groups of rects that touch or overlap, as lists of indices."""
    parent = list(range(len(rects)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first, second in itertools.combinations(range(len(rects)), 2):
        if touching(rects[first], rects[second]):
            parent[find(first)] = find(second)
    groups = collections.defaultdict(list)
    for item in range(len(rects)):
        groups[find(item)].append(item)
    return list(groups.values())


def centre_points(rect, step=5):
    if rect[2] - rect[0] >= rect[3] - rect[1]:
        middle = (rect[1] + rect[3]) / 2
        count = max(1, math.ceil((rect[2] - rect[0]) / step))
        return [(rect[0] + (rect[2] - rect[0]) * index / count, middle) for index in range(count + 1)]
    middle = (rect[0] + rect[2]) / 2
    count = max(1, math.ceil((rect[3] - rect[1]) / step))
    return [(middle, rect[1] + (rect[3] - rect[1]) * index / count) for index in range(count + 1)]


def net_shapes(tech, route):
    shapes = [(wire["layer"], list(wire["rect"]), "wire") for wire in route["wires"]]
    for via in route["vias"]:
        if via["name"] not in tech["vias"]:
            raise ValueError(f"{route['net']} uses {via['name']}, not a fixed via of the technology LEF")
        shapes += [(layer, rect, "via") for layer, rect in via_shapes(tech, via["name"], *via["at"])]
    return shapes


def check(tech, rules_data, facts, routes):
    limits = pin_limits(tech, rules_data)
    pins, obstacles = load_facts(facts)
    dbu = tech["dbu"]
    lowest = min(ROUTING.index(layer) for layer in limits["layers"])
    failures = []
    nets = {net["name"]: net for net in facts["nets"]}
    index = Index()
    for layer, rect, owner in obstacles:
        index.add(layer, rect, owner)
    laid = {}
    for route in routes["nets"]:
        if route["net"] not in nets:
            failures.append(f"{route['net']} is not a trunk net of the facts")
            continue
        laid[route["net"]] = net_shapes(tech, route)
    for name in sorted(set(nets) - set(laid)):
        failures.append(f"{name} is not laid")
    for name, shapes in laid.items():
        for layer, rect, _ in shapes:
            index.add(layer, rect, name)

    def um(value):
        return f"{value / dbu:.3f}"

    for name, shapes in sorted(laid.items()):
        net = nets[name]
        cells = [pin["cell"] for pin in net["pins"] if pin.get("cell")]
        # spacing to the supplies, other nets' pins, cells and the other trunk nets
        pin_m1 = [rect for pin in net["pins"] for pin_layer, rect in pins[pin["name"]] if pin_layer == "M1"]
        for layer, rect, _ in shapes:
            # a V1 pad inside the pin's own M1 bar adds no metal
            if layer == "M1" and any(inside(rect, bar) for bar in pin_m1):
                continue
            hit = index.blocker(tech, layer, rect, name)
            if hit:
                owner, other = hit
                kind = "power strap or supply via" if owner in SUPPLIES else ("trunk net" if owner in nets else "shape")
                failures.append(f"{name}: {layer} {[um(v) for v in rect]} within spacing of {kind} {owner} at {[um(v) for v in other]}")
        # cuts of the net itself: each via laid once, and no two cuts within the cut spacing
        for via, x, y in trunk_vias.repeated_vias(routes_of(routes, name)):
            failures.append(f"{name}: {via} at {um(x)} {um(y)} laid more than once")
        cuts = [(layer, rect) for layer, rect, _ in shapes if layer in tech["cuts"]]
        for (layer, first), (other_layer, second) in itertools.combinations(cuts, 2):
            if layer == other_layer and first != second and conflict(tech, layer, first, second):
                failures.append(f"{name}: {layer} cuts at {[um(v) for v in first]} and {[um(v) for v in second]} closer than the cut spacing")
        # every via on the tracks of its layers (V1 sits on the pin itself)
        for via in routes_of(routes, name)["vias"]:
            lower, _, upper = via_layers(via["name"])
            for layer in (lower, upper):
                if layer == "M1":
                    continue
                axis = tech["tracks"][layer]["axis"]
                position = via["at"][0 if axis == "x" else 1]
                if not on_track(tech, layer, position):
                    failures.append(f"{name}: {via['name']} at {[um(v) for v in via['at']]} off the {layer} tracks")
        # metal joined to a pin shape of the same layer counts with that shape
        for layer in ROUTING[1:]:
            rects = [rect for shape_layer, rect, _ in shapes if shape_layer == layer]
            if not rects:
                continue
            pin_rects = [rect for pin in net["pins"] for pin_layer, rect in pins[pin["name"]] if pin_layer == layer]
            axis = "x" if tech["layers"][layer]["direction"] == "HORIZONTAL" else "y"
            groups = components(rects + pin_rects)
            # pieces of the net on one layer that do not touch but lie within spacing of
            # each other: the gap breaks the end-of-line rules
            for first, second in itertools.combinations(groups, 2):
                pairs = [((rects + pin_rects)[a], (rects + pin_rects)[b]) for a in first for b in second]
                close = [pair for pair in pairs if conflict(tech, layer, *pair)]
                if close:
                    a, b = close[0]
                    failures.append(f"{name}: {layer} pieces at {[um(v) for v in a]} and {[um(v) for v in b]} of the net itself lie within spacing without touching")
            for group in groups:
                members = [(rects + pin_rects)[item] for item in group]
                wires = [rects[item] for item in group if item < len(rects)]
                if not wires:
                    continue
                area = union_area(members)
                if area < tech["layers"][layer]["area"]:
                    failures.append(f"{name}: {layer} wire at {[um(v) for v in wires[0]]} below the minimum area ({area / dbu / dbu:.6f} um2)")
                if ROUTING.index(layer) >= lowest:
                    continue
                low, high = extent(wires, axis)
                if high - low > limits["landing"][layer]:
                    failures.append(f"{name}: {layer} landing of {um(high - low)} um at {[um(v) for v in members[0]]}, longer than the allowance of {um(limits['landing'][layer])} um")
        # wires below the trunk layers stay within the reach of a pin's cell
        for layer, rect, kind in shapes:
            if kind != "wire" or ROUTING.index(layer) >= lowest:
                continue
            reach = limits["reach"][layer]
            if not all(any(box[0] - reach[0] <= x <= box[2] + reach[0] and box[1] - reach[1] <= y <= box[3] + reach[1] for box in cells)
                       for x, y in centre_points(rect)):
                failures.append(f"{name}: {layer} wire at {[um(v) for v in rect]} beyond pin access")
        failures += open_pins(name, net, shapes, pins)
    # every other pin beside a trunk keeps an M2 access point
    access = Access(tech, obstacles)
    lost = collections.Counter(owner for _, owner in access.covered(tech, [(layer, rect) for shapes in laid.values() for layer, rect, _ in shapes]))
    for owner, count in sorted(lost.items()):
        if access.free[owner] - count <= 0:
            failures.append(f"{owner[4:]} of another net is left without M2 access by the trunk landings")
    return failures


def routes_of(routes, name):
    return next(route for route in routes["nets"] if route["net"] == name)


def open_pins(name, net, shapes, pins):
    """Pins of a net that its wires and vias do not join to the others."""
    nodes = [(layer, rect) for layer, rect, _ in shapes]
    owners = []
    for pin in net["pins"]:
        for layer, rect in pins[pin["name"]]:
            nodes.append((layer, rect))
            owners.append((len(nodes) - 1, pin["name"]))
    parent = list(range(len(nodes)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    # a via's shapes share one point: its cut overlaps the pads above and below
    adjacent = {cut: (f"M{cut[1]}", f"M{int(cut[1]) + 1}") for cut in CUTS}
    for first, second in itertools.combinations(range(len(nodes)), 2):
        layer_a, rect_a = nodes[first]
        layer_b, rect_b = nodes[second]
        same = layer_a == layer_b
        stacked = layer_b in adjacent.get(layer_a, ()) or layer_a in adjacent.get(layer_b, ())
        if (same or stacked) and touching(rect_a, rect_b) and (same or overlap(rect_a, rect_b)):
            parent[find(first)] = find(second)
    roots = {find(item) for item, _ in owners}
    if len(roots) <= 1:
        return []
    groups = collections.defaultdict(set)
    for item, pin in owners:
        groups[find(item)].add(pin)
    return [f"{name}: pins {sorted(group)} not joined to the rest of the net" for group in groups.values()][1:]


def inside(rect, box):
    return box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def summary(tech, routes):
    dbu = tech["dbu"]
    length = collections.Counter()
    vias = collections.Counter()
    pins = 0
    at_allowance = 0
    for route in routes["nets"]:
        pins += len(route["pins"])
        for wire in route["wires"]:
            rect = wire["rect"]
            length[wire["layer"]] += max(rect[2] - rect[0], rect[3] - rect[1])
        for via in route["vias"]:
            vias[via["name"]] += 1
        for stack in route["stacks"]:
            at_allowance += bool(stack.get("at_allowance"))
    lines = [f"trunk_route: {len(routes['nets'])} nets laid, {pins} pins, {len(routes.get('failures', []))} nets not laid, in {routes.get('rounds', 1)} rounds"]
    lines.append("trunk_route: wire um " + " ".join(f"{layer} {length[layer] / dbu:.1f}" for layer in ROUTING if length[layer]))
    lines.append("trunk_route: vias " + " ".join(f"{name} {vias[name]}" for name in STACK_VIAS if vias[name]))
    for failure in routes.get("failures", []):
        lines.append(f"trunk_route: not laid {failure['net']}: {failure['reason']}")
    return lines


def mark_allowance(tech, rules_data, routes):
    """Flags each stack whose landing on some layer reaches its allowance."""
    limits = pin_limits(tech, rules_data)
    count = 0
    for route in routes["nets"]:
        for stack in route["stacks"]:
            full = [layer for layer, value in stack["landing"].items() if value >= limits["landing"][layer]]
            stack["at_allowance"] = full
            count += bool(full)
    return count


def tcl_lines(routes):
    """The routes as plain lines for flow/trunk_route.tcl, which reads them without a JSON parser."""
    lines = []
    for route in routes["nets"]:
        lines.append(f"net {route['net']}")
        lines += [f"wire {wire['layer']} {' '.join(map(str, wire['rect']))}" for wire in route["wires"]]
        lines += [f"via {via['name']} {via['at'][0]} {via['at'][1]}" for via in route["vias"]]
        for path in route["paths"]:
            if "start" in path:
                lines.append(f"path {path['layer']} {path['start'][0]} {path['start'][1]}")
            else:
                lines.append(f"branch {path['layer']} {path['from'][0]} {path['from'][1]}")
            for step in path["steps"]:
                lines.append(f"point {step[1]} {step[2]}" if step[0] == "point" else f"cut {step[1]}")
    return lines


def read_json(path, what):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"trunk_route: cannot read the {what} {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("tech")
    make.add_argument("--tech-lef", required=True)
    make.add_argument("--tracks", required=True)
    make.add_argument("--out", required=True)
    lines = commands.add_parser("lines")
    lines.add_argument("--routes", required=True)
    for name in ("plan", "check"):
        command = commands.add_parser(name)
        command.add_argument("--tech", required=True)
        command.add_argument("--rules", required=True)
        command.add_argument("--facts", required=True)
        if name == "plan":
            command.add_argument("--out", required=True)
        else:
            command.add_argument("--routes", required=True)
            command.add_argument("--show", type=int, default=20)
    args = parser.parse_args()

    if args.command == "tech":
        tech = make_tech(pathlib.Path(args.tech_lef).read_text(), pathlib.Path(args.tracks).read_text())
        pathlib.Path(args.out).write_text(json.dumps(tech, indent=1) + "\n")
        return 0
    if args.command == "lines":
        print("\n".join(tcl_lines(read_json(args.routes, "routes"))))
        return 0
    tech = read_json(args.tech, "technology")
    rules_data = read_json(args.rules, "rule set")
    facts = read_json(args.facts, "facts")
    if args.command == "plan":
        routes = plan(tech, rules_data, facts)
        full = mark_allowance(tech, rules_data, routes)
        pathlib.Path(args.out).write_text(json.dumps(routes) + "\n")
        for line in summary(tech, routes):
            print(line)
        print(f"trunk_route: {full} pins with a landing at its allowance")
        return 1 if routes["failures"] else 0
    routes = read_json(args.routes, "routes")
    try:
        failures = check(tech, rules_data, facts, routes)
    except (KeyError, ValueError, TypeError, IndexError) as error:
        failures = [f"cannot run: {error!r}"]
    for line in failures[:args.show]:
        print(f"  {line}")
    print(f"trunk_route check: {'FAIL' if failures else 'PASS'} ({len(failures)} violations)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
