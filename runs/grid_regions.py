#==============================================================================
# grid_regions.py  Router grid use by region of a stacked-bank floorplan
#==============================================================================
# usage: python3 runs/grid_regions.py USAGE EMPTY [CUT]
# USAGE and EMPTY are grid_usage.tcl dumps of one database, the second with
# GRID_EMPTY=1. CUT (um) is the x at which the nets crossing are counted.
import re
import sys
from collections import defaultdict

REGIONS = ("inner banks, inside", "inner banks, pin row", "outer banks",
           "vertical channels", "horizontal channels", "band", "margin")


def read_dump(path):
    dump = {"macro": [], "strap": [], "net": [], "layer": {}, "gcell": {}}
    with open(path) as handle:
        for line in handle:
            kind, *fields = line.split()
            if kind in ("die", "core"):
                dump[kind] = [float(v) for v in fields]
            elif kind == "macro":
                dump[kind].append([float(v) for v in fields])
            elif kind == "strap":
                dump[kind].append((float(fields[1]), float(fields[2])))
            elif kind == "net":
                dump[kind].append((fields[0], float(fields[1]), float(fields[2]), fields[3]))
            elif kind == "layer":
                dump[kind][fields[0]] = fields[1]
            elif kind == "gcell":
                box = tuple(float(v) for v in fields[1:5])
                dump[kind][(fields[0], box)] = (float(fields[5]), float(fields[6]))
    return dump


def stem(name):
    # Leading words of an instance or net name (bank_rdata, place)
    match = re.match(r"[A-Za-z]+(_[A-Za-z]+)*", name.lstrip("\\"))
    return match.group(0) if match else ""


def bank_rows(dump):
    # Bank rows bottom first, each bank with the y of its signal pin edge
    rows = defaultdict(list)
    for x0, y0, x1, y1, pins in dump["macro"]:
        rows[(y0, y1)].append((x0, x1, y0 if pins - y0 < y1 - pins else y1))
    rows = [(y0, y1, sorted(banks)) for (y0, y1), banks in sorted(rows.items())]
    if len(rows) != 4:
        sys.exit("grid_regions.py: %d bank rows, four expected" % len(rows))
    return rows


def region(rows, box):
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    for index, (y0, y1, banks) in enumerate(rows):
        if not y0 <= cy < y1:
            continue
        for x0, x1, pin_y in banks:
            if x0 <= cx < x1:
                if index in (0, 3):
                    return "outer banks"
                if abs(cy - pin_y) < box[3] - box[1]:
                    return "inner banks, pin row"
                return "inner banks, inside"
        return "vertical channels"
    if rows[0][1] <= cy < rows[1][0] or rows[2][1] <= cy < rows[3][0]:
        return "horizontal channels"
    if rows[1][1] <= cy < rows[2][0]:
        return "band"
    return "margin"


def main():
    used = read_dump(sys.argv[1])
    empty = read_dump(sys.argv[2])
    if used["die"] != empty["die"] or used["gcell"].keys() != empty["gcell"].keys():
        sys.exit("grid_regions.py: %s and %s differ in die or GCells" % (sys.argv[1], sys.argv[2]))
    rows = bank_rows(used)
    layers = [name for name in used["layer"] if any(key[0] == name for key in used["gcell"])]
    vertical = [name for name in layers if used["layer"][name] == "VERTICAL"]
    horizontal = [name for name in layers if used["layer"][name] == "HORIZONTAL"]

    # The stored grid counts every track as capacity and the blockages and
    # layer adjustment as usage, so the empty route's usage is taken off both.
    def granted(key):
        capacity, usage = empty["gcell"][key]
        return capacity - usage

    def routed(key):
        return used["gcell"][key][1] - empty["gcell"][key][1]

    # Overflow by region and layer
    overflow = defaultdict(lambda: defaultdict(float))
    for (name, box), (capacity, usage) in used["gcell"].items():
        if usage > capacity:
            overflow[region(rows, box)][name] += usage - capacity
    print("Overflow by region, tracks")
    print("%-22s" % "Region" + "".join("%10s" % name for name in layers) + "%10s" % "Total")
    for name in REGIONS:
        counts = [overflow[name][layer] for layer in layers]
        print("%-22s" % name + "".join("%10d" % count for count in counts) + "%10d" % sum(counts))
    print("%-22s" % "total" + "".join("%10d" % sum(overflow[r][layer] for r in REGIONS) for layer in layers)
          + "%10d" % sum(sum(overflow[r].values()) for r in REGIONS))

    # Vertical channels across the middle GCell row of each inner bank row
    # The edge channels take in the die's margin beyond the core, whose
    # tracks the router grants too.
    core = used["core"]
    for label, (y0, y1, banks) in (("lower", rows[1]), ("upper", rows[2])):
        middle = (y0 + y1) / 2
        spans = [("west edge", float("-inf"), banks[0][0], banks[0][0] - core[0])]
        spans += [("inner %d" % (i + 1), banks[i][1], banks[i + 1][0], banks[i + 1][0] - banks[i][1])
                  for i in range(len(banks) - 1)]
        spans += [("east edge", banks[-1][1], float("inf"), core[2] - banks[-1][1])]
        print()
        print("Vertical channels at the %s inner banks, y = %.1f um" % (label, middle))
        print("%-12s%12s%12s%12s" % ("Channel", "Width, um", "Capacity", "Used"))
        for name, left, right, width in spans:
            capacity = usage = 0
            for key in used["gcell"]:
                layer, box = key
                if layer in vertical and box[1] <= middle < box[3] and left <= (box[0] + box[2]) / 2 < right:
                    capacity += granted(key)
                    usage += routed(key)
            print("%-12s%12.2f%12d%12d" % (name, width, capacity, usage))

    # Horizontal tracks over the band's height in the GCell column of each
    # strap's centre line, for the columns at 90% use or more
    band = defaultdict(lambda: [0, 0])
    for key in used["gcell"]:
        layer, box = key
        if layer in horizontal and rows[1][1] <= (box[1] + box[3]) / 2 < rows[2][0]:
            band[box[0], box[2]][0] += granted(key)
            band[box[0], box[2]][1] += routed(key)
    centres = [(x0 + x1) / 2 for x0, x1 in used["strap"]]
    print()
    print("Strap columns over the band at 90%% use or more, y = %.2f to %.2f um" % (rows[1][1], rows[2][0]))
    print("%-12s%12s%12s%12s" % ("Column, um", "Capacity", "Used", "Use, %"))
    for (x0, x1), (capacity, usage) in sorted(band.items()):
        if any(x0 <= centre < x1 for centre in centres) and capacity and usage >= 0.9 * capacity:
            print("%-12.1f%12d%12d%12.1f" % (x0, capacity, usage, 100.0 * usage / capacity))

    # Nets with pins on both sides of the cut, by name or by driver
    if len(sys.argv) > 3:
        cut = float(sys.argv[3])
        groups = defaultdict(int)
        crossing = [net for net in used["net"] if net[1] < cut < net[2]]
        for name, _, _, driver in crossing:
            word = stem(name)
            groups["net " + word if word not in ("", "net") else "driven by " + (stem(driver) or driver)] += 1
        print()
        print("Nets with pins on both sides of x = %.2f um: %d" % (cut, len(crossing)))
        for group, count in sorted(groups.items(), key=lambda item: -item[1])[:5]:
            print("%8d  %s" % (count, group))


if __name__ == "__main__":
    main()
