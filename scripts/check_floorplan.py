#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets of a placed DEF
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ============================================================================
# Targets
# ============================================================================

DIE_AREA_UM2 = 52812.5
DIE_AREA_TOLERANCE = 0.5
UTILIZATION_LIMIT = 60.0
ASPECT_TARGET = 1.3
ASPECT_TOLERANCE = 0.03
REGION_DENSITY_LIMIT = 60.0
PIN_KEEPOUT_UM = 4.0
SIDE_KEEPOUT_UM = 1.0
EDGE_REACH_UM = 6.0
TOP_SIGNAL_LAYER = 7
SLVT_LIMIT = 32.0
# A lane's chain holds only that lane's flops, which sit above the lane's own
# pins, so each chain is held to start and end within this share of the die
# width of its own flop nearest the scan pins.
CHAIN_END_REACH = 0.1
CHAINS_BY_CLOCK = {"core_clk": 11, "mgmt_clk": 1, "rx_clk0": 1, "rx_clk1": 1,
                   "rx_clk2": 1, "rx_clk3": 1}

# Plan regions as fractions of the core, x then y
REGIONS = {
    "south_west":  (0.000, 0.629, 0.000, 0.295),
    "tu12_banks":  (0.629, 1.000, 0.230, 1.000),
    "south_east":  (0.629, 1.000, 0.000, 0.221),
    "centre_west": (0.000, 0.629, 0.295, 1.000),
}

# South edge west to east, then west edge south to north
SOUTH_ORDER = [r"line0_|rx_clk0|rx_rst0_n", r"line1_|rx_clk1|rx_rst1_n",
               r"line2_|rx_clk2|rx_rst2_n", r"line3_|rx_clk3|rx_rst3_n",
               r"demap_", r"event_"]
WEST_ORDER = [r"core_clk|core_rst_n|mgmt_clk|mgmt_rst_n", r"reg_", r"scan_"]

failures = []
results = []


def check(name, passed, figure):
    results.append((name, passed, figure))
    if not passed:
        failures.append(name)


# ============================================================================
# LEF and DEF reading
# ============================================================================

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
                statement = ""
            elif stripped.startswith("END "):
                section = None
            elif section in ("COMPONENTS", "PINS", "NETS"):
                statement += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        master = words[2]
        match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        design["components"][name] = (master, location)
    elif section == "PINS":
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            return
        match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\w+)", statement)
        design["pins"][name] = (int(match.group(2)), int(match.group(3)),
                                layer.group(1) if layer else None) if match else None
    elif section == "NETS":
        pins = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["nets"][name] = pins


# ============================================================================
# Checks
# ============================================================================

def core_box(design):
    xs = [row[0] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    step = 54
    right = max(row[0] + row[2] * step for row in design["rows"])
    top = max(ys) + 270
    return min(xs), min(ys), right, top


def component_area(design, sizes, classes, kinds):
    total = 0.0
    for name, (master, location) in design["components"].items():
        if master in sizes and classes.get(master) in kinds:
            total += sizes[master][0] * sizes[master][1]
    return total


def check_outline(design, sizes, classes):
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_box(design)
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    aspect = height / width
    check("aspect", abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE,
          f"{aspect:.3f} (core {width:.1f} x {height:.1f} um)")
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    check("die area", abs(die_area - DIE_AREA_UM2) <= DIE_AREA_TOLERANCE,
          f"{die_area:.1f} um2 (fixed outline {DIE_AREA_UM2} um2)")

    # Reported inside the fixed outline, bounded by the regions' density limit
    cells = component_area(design, sizes, classes, {"CORE"})
    macros = component_area(design, sizes, classes, {"BLOCK"})
    utilization = 100.0 * (cells + macros) / (width * height)
    check("utilization", utilization <= UTILIZATION_LIMIT,
          f"{utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2)")


def macro_boxes(design, sizes, classes):
    dbu = design["dbu"]
    boxes = {}
    for name, (master, location) in design["components"].items():
        if classes.get(master) == "BLOCK" and location:
            width, height = sizes[master]
            x, y, orient = location
            boxes[name] = (master, x / dbu, y / dbu, x / dbu + width, y / dbu + height, orient)
    return boxes


def check_macros(design, sizes, classes):
    dbu = design["dbu"]
    x0, y0, x1, y1 = [value / dbu for value in core_box(design)]
    boxes = macro_boxes(design, sizes, classes)
    check("macro_count", len(boxes) == 10, f"{len(boxes)} macros")

    for name, (master, left, bottom, right, top, orient) in sorted(boxes.items()):
        inside = left >= x0 - 1e-3 and bottom >= y0 - 1e-3 and right <= x1 + 1e-3 and top <= y1 + 1e-3
        on_grid = round(left * 1000) % 54 == 0 and round(bottom * 1000) % 270 == 0
        check(f"macro_legal/{name}", inside and on_grid and orient in ("N", "FN"),
              f"{orient} at ({left:.3f}, {bottom:.3f})")

    def find(pattern):
        return [box for name, box in boxes.items() if re.search(pattern, name)]

    def region_of(box):
        cx = ((box[1] + box[3]) / 2 - x0) / (x1 - x0)
        cy = ((box[2] + box[4]) / 2 - y0) / (y1 - y0)
        for region, (rx0, rx1, ry0, ry1) in REGIONS.items():
            if rx0 <= cx <= rx1 and ry0 <= cy <= ry1:
                return region
        return "none"

    for box in find(r"u_deskew"):
        check("macro_region/deskew", region_of(box) == "south_west", region_of(box))
    for box in find(r"u_demap"):
        check("macro_region/demap", region_of(box) == "south_east", region_of(box))
    for box in find(r"u_au4"):
        check("macro_region/au4_context", region_of(box) == "centre_west", region_of(box))
    banks = sorted(find(r"u_tu12"), key=lambda box: box[1])
    if len(banks) == 2:
        bank0, bank1 = banks
        check("tu12_bank0", bank0[5] == "FN" and y1 - bank0[4] <= EDGE_REACH_UM,
              f"{bank0[5]}, top {y1 - bank0[4]:.2f} um below the core edge")
        check("tu12_bank1", bank1[5] == "N" and y1 - bank1[4] <= EDGE_REACH_UM
              and x1 - bank1[3] <= EDGE_REACH_UM,
              f"{bank1[5]}, {x1 - bank1[3]:.2f} um from the east edge")
        channel = bank1[1] - bank0[3]
        check("tu12_channel", 18.0 <= channel <= 26.0, f"{channel:.2f} um")
        for box in find(r"u_bip2"):
            between = box[1] >= bank0[3] and box[3] <= bank1[1]
            check("regfile_in_channel", between, f"x {box[1]:.2f} to {box[3]:.2f}")
    else:
        check("tu12_banks", False, f"{len(banks)} banks found")
    return boxes


def check_keepouts(design, sizes, classes, boxes):
    dbu = design["dbu"]
    worst = None
    for name, (master, location) in design["components"].items():
        if classes.get(master) != "CORE" or not location:
            continue
        width, height = sizes[master]
        left, bottom = location[0] / dbu, location[1] / dbu
        right, top = left + width, bottom + height
        for macro, (_, mleft, mbottom, mright, mtop, _) in boxes.items():
            near_x = left < mright + PIN_KEEPOUT_UM and right > mleft - PIN_KEEPOUT_UM
            near_y = bottom < mtop + SIDE_KEEPOUT_UM and top > mbottom - SIDE_KEEPOUT_UM
            if near_x and near_y:
                worst = f"{name} at ({left:.2f}, {bottom:.2f}) beside {macro}"
                break
        if worst:
            break
    check("keepouts", worst is None, worst or f"no cell within {PIN_KEEPOUT_UM} um of a macro side")


def check_region_density(design, sizes, classes, boxes):
    dbu = design["dbu"]
    x0, y0, x1, y1 = [value / dbu for value in core_box(design)]
    for region, (rx0, rx1, ry0, ry1) in REGIONS.items():
        left, right = x0 + rx0 * (x1 - x0), x0 + rx1 * (x1 - x0)
        bottom, top = y0 + ry0 * (y1 - y0), y0 + ry1 * (y1 - y0)
        area = (right - left) * (top - bottom)
        blocked = 0.0
        for _, mleft, mbottom, mright, mtop, _ in boxes.values():
            overlap_x = max(0.0, min(right, mright + PIN_KEEPOUT_UM) - max(left, mleft - PIN_KEEPOUT_UM))
            overlap_y = max(0.0, min(top, mtop + SIDE_KEEPOUT_UM) - max(bottom, mbottom - SIDE_KEEPOUT_UM))
            blocked += overlap_x * overlap_y
        cells = 0.0
        for master, location in design["components"].values():
            if classes.get(master) != "CORE" or not location:
                continue
            cx = location[0] / dbu + sizes[master][0] / 2
            cy = location[1] / dbu + sizes[master][1] / 2
            if left <= cx < right and bottom <= cy < top:
                cells += sizes[master][0] * sizes[master][1]
        density = 100.0 * cells / max(area - blocked, 1.0)
        check(f"region_density/{region}", density <= REGION_DENSITY_LIMIT, f"{density:.1f}%")


def check_pins(design):
    dbu = design["dbu"]
    die = design["die"]
    south = []
    west = []
    for name, place in design["pins"].items():
        if place is None:
            check(f"pin_placed/{name}", False, "unplaced")
            continue
        x, y, layer = place
        if y <= die[1] + 1000:
            south.append((x, name))
        elif x <= die[0] + 1000:
            west.append((y, name))
        else:
            check(f"pin_side/{name}", False, f"at ({x / dbu:.1f}, {y / dbu:.1f})")

    def group_order(pins, order, side):
        positions = []
        for _, name in sorted(pins):
            for index, pattern in enumerate(order):
                if re.match(pattern, name):
                    positions.append(index)
                    break
            else:
                check(f"pin_side/{name}", False, f"unexpected on the {side} edge")
        in_order = all(a <= b for a, b in zip(positions, positions[1:]))
        check(f"pin_order/{side}", in_order and len(set(positions)) == len(order),
              f"{len(pins)} pins, groups {sorted(set(positions))}")

    group_order(south, SOUTH_ORDER, "south")
    group_order(west, WEST_ORDER, "west")


def scan_pin_distance(design, instance):
    pins = [place for name, place in design["pins"].items()
            if place and name.startswith("scan_")]
    origin_x = sum(place[0] for place in pins) / max(len(pins), 1)
    origin_y = sum(place[1] for place in pins) / max(len(pins), 1)
    x0, _, x1, _ = core_box(design)
    location = design["components"][instance][1]
    if not location:
        return 1.0
    return ((location[0] - origin_x) ** 2 + (location[1] - origin_y) ** 2) ** 0.5 / (x1 - x0)


def check_chains(design):
    drivers = {}
    loads = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if pin in ("QN", "Q", "Y", "GCLK"):
                drivers[net] = (instance, pin)
            loads.setdefault(net, []).append((instance, pin))
    pin_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    masters = {name: master for name, (master, _) in design["components"].items()}

    # A clock is followed back through buffers and through the clock pin of
    # each clock gate, so gated flops count in their gate's domain.
    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        seen = 0
        while net and seen < 64:
            seen += 1
            if re.match(r"^(core_clk|mgmt_clk|rx_clk\d)$", net) and ("PIN", net) in design["nets"][net]:
                return net
            driver = drivers.get(net)
            if not driver:
                return net
            net = pin_net.get((driver[0], "CLK" if driver[1] == "GCLK" else "A"))
        return None

    # The next scan input or the chain's scan_out pin behind a net, searched
    # through every buffer that the net drives, nearest first. Repair can
    # put the scan connection behind one of several buffers of a Q net.
    def next_link(net, port):
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            pins = design["nets"].get(current, [])
            for instance, pin in pins:
                if instance != "PIN" and pin == "SI":
                    return instance, current
            if ("PIN", port) in pins:
                return None, current
            for instance, pin in pins:
                if pin == "A" and re.match(r"(BUF|HB)", masters.get(instance, "")):
                    queue.append(pin_net.get((instance, "Y")))
        return None, None

    chains = {}
    for index in range(16):
        port = f"scan_out[{index}]"
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        flops = []
        guard = 0
        while net and guard < 100000:
            guard += 1
            instance, net = next_link(net, port)
            if instance is None:
                break
            flops.append(instance)
            net = pin_net.get((instance, "QN")) or pin_net.get((instance, "Q"))
        ends_at_port = net is not None and ("PIN", port) in design["nets"].get(net, [])
        clocks = {clock_of(flop) for flop in flops}
        last = flops[-1] if flops else ""
        chains[index] = (flops, clocks, ends_at_port, last)
        one_clock = len(clocks) == 1
        safe_end = not re.search(r"sync\w*\.stage1|_reset\.stage1", last)
        if flops:
            nearest = min(scan_pin_distance(design, flop) for flop in flops)
            reach = max(scan_pin_distance(design, flop) for flop in (flops[0], last)) - nearest
        else:
            reach = 1.0
        check(f"chain/{index}", bool(flops) and ends_at_port and one_clock and safe_end
              and reach <= CHAIN_END_REACH,
              f"{len(flops)} flops, clock {','.join(sorted(str(c) for c in clocks))}, "
              f"ends within {100 * reach:.0f}% of the width of its flop nearest the scan pins, last {last}")

    per_clock = {}
    for flops, clocks, _, _ in chains.values():
        if len(clocks) == 1:
            clock = next(iter(clocks))
            per_clock[clock] = per_clock.get(clock, 0) + 1
    check("chains_by_clock", per_clock == CHAINS_BY_CLOCK, str(dict(sorted(per_clock.items()))))

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    stitched = set()
    for flops, _, _, _ in chains.values():
        stitched.update(flops)
    check("chains_cover_flops", scan_flops == stitched,
          f"{len(stitched)} of {len(scan_flops)} scan flops on a chain")


def check_threshold_mix(design, classes):
    cells = [master for master, _ in design["components"].values()
             if classes.get(master) == "CORE" and not master.startswith("TAPCELL")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    check("slvt_share", share <= SLVT_LIMIT, f"{share:.1f}% of {len(cells)} cells")


def check_layers(settings_text):
    match = re.search(r"set_routing_layers\s+-signal\s+M(\d)-M(\d)(?:\s+-clock\s+M(\d)-M(\d))?", settings_text)
    if not match:
        check("routing_layers", False, "no set_routing_layers in the flow settings")
        return
    tops = [int(value) for value in (match.group(2), match.group(4)) if value]
    check("routing_layers", max(tops) <= TOP_SIGNAL_LAYER, match.group(0))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and scan swap")
    parser.add_argument("--placed", required=True, help="DEF after placement and chain stitching")
    parser.add_argument("--settings", required=True, help="flow settings that set the routing layers")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or patterns")
    arguments = parser.parse_args()

    paths = []
    for pattern in arguments.lef:
        paths.extend(sorted(glob.glob(os.path.expandvars(pattern))))
    if not paths:
        print("FAIL no LEF file found")
        return 1
    sizes, classes = read_lef_sizes(paths)

    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    with open(arguments.settings) as handle:
        settings_text = handle.read()

    check_outline(floorplan, sizes, classes)
    boxes = check_macros(placed, sizes, classes)
    check_keepouts(placed, sizes, classes, boxes)
    check_region_density(placed, sizes, classes, boxes)
    check_pins(placed)
    check_chains(placed)
    check_threshold_mix(placed, classes)
    check_layers(settings_text)

    for name, passed, figure in results:
        print(f"{'PASS' if passed else 'FAIL'} {name:32s} {figure}")
    print(f"{len(results) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
