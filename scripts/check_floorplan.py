#!/usr/bin/env python3
"""Floorplan and scan rules of the placed design"""

import argparse
import os
import re
import sys

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.5
CHANNEL = 15.0
CHANNEL_TOLERANCE = 0.5
CORE_CHAINS = 15
SCAN_ENABLE_FANOUT = 100
ROUTING_LAYERS = ("M2", "M7")
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
REPEATER = r"^(BUF|HB|INV|CKINV)"
STRIPE, RAW, TAG = "fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64"

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def passed(message):
    print(f"  ok   {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:.*?)\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
            section.group(1), re.M):
        components[name] = (master, int(x) / units, int(y) / units, orient)
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M)
    unplaced = len(masters) - len(components)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    pins = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        if "+ SPECIAL" in entry:
            continue
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", entry)
        pins[name] = (layer.group(1) if layer else None,
                      int(place.group(1)) / units if place else None,
                      int(place.group(2)) / units if place else None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    nets = {}
    for entry in re.split(r";\s*\n", section.group(1)):
        head = re.match(r"\s*- (\S+)", entry)
        if head:
            # Only the connections, ahead of the first keyword: in a routed layout the wiring
            # that follows holds points, such as ( 176049 141165 ), that read like connections
            nets[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", entry, maxsplit=1)[0])

    return dict(die=die, rows=rows, components=components, masters=masters, unplaced=unplaced,
                pins=pins, nets=nets)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_settings(config):
    """Exported settings, with those of an included file of the same folder read first"""
    text = open(config).read()
    settings = {}
    for included in re.findall(r"^include \$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", text, re.M):
        settings.update(read_settings(os.path.join(os.path.dirname(config), included)))
    settings.update(re.findall(r"^(?:override )?export (\w+)\s*=\s*(.*?)\s*$", text, re.M))
    for name in re.findall(r"^undefine (\w+)\s*$", text, re.M):
        settings.pop(name, None)
    return settings


def check_settings(config):
    print("Settings")
    settings = read_settings(config)
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if (low, high) == ROUTING_LAYERS:
        passed(f"signals route on {low} to {high}")
    else:
        fail(f"routing layers are {low} to {high}, expected {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if name not in settings:
            fail(f"{name} is not set")
    halo = min(float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0)))
    if halo >= 1.0:
        passed(f"macro halo of {halo} um")
    else:
        fail(f"macro halo of {halo} um is under 1 um")
    return halo


def check_utilization(floorplan, sizes, core):
    print("Starting utilization")
    area = 0.0
    for master in floorplan["masters"]:
        if master not in sizes:
            fail(f"no LEF size for {master}")
            continue
        area += sizes[master][0] * sizes[master][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    message = f"{utilization:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core"
    if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE:
        passed(message)
    else:
        fail(f"{message}, outside {UTILIZATION} +- {UTILIZATION_TOLERANCE}%")


def check_macros(design, sizes, core, halo):
    print("Macros")
    boxes = {name: (c[0], c[3], box_of(c, sizes)) for name, c in design["components"].items()
             if c[0] in (STRIPE, RAW, TAG)}
    count = {m: sum(1 for master, _, _ in boxes.values() if master == m) for m in (STRIPE, RAW, TAG)}
    if count != {STRIPE: 4, RAW: 2, TAG: 1}:
        fail(f"macro count {count}")
        return None
    middle = (core[0] + core[2]) / 2
    west = {n: b for n, b in boxes.items() if b[2][2] <= middle and b[0] != TAG}
    east = {n: b for n, b in boxes.items() if b[2][0] >= middle and b[0] != TAG}
    for side, group, orient in (("west", west, "FN"), ("east", east, "N")):
        stripes = sorted((b[2] for b in group.values() if b[0] == STRIPE), key=lambda box: box[0])
        raws = [b[2] for b in group.values() if b[0] == RAW]
        wrong = [n for n, b in group.items() if b[1] != orient]
        if wrong:
            fail(f"{side} macro orientation is not {orient} for {', '.join(sorted(wrong))}")
        else:
            passed(f"{side} macros face the centre ({orient})")
        if len(stripes) != 2 or len(raws) != 1:
            fail(f"{side} column holds {len(stripes)} stripes and {len(raws)} raw buffers")
            continue
        outer, inner = (stripes[0], stripes[1]) if side == "west" else (stripes[1], stripes[0])
        edge_gap = outer[0] - core[0] if side == "west" else core[2] - outer[2]
        raw_gap = raws[0][0] - core[0] if side == "west" else core[2] - raws[0][2]
        channel = inner[0] - outer[2] if side == "west" else outer[0] - inner[2]
        if max(edge_gap, raw_gap) > 0.05:
            fail(f"{side} column is {max(edge_gap, raw_gap):.3f} um off the core edge")
        if abs(channel - CHANNEL) > CHANNEL_TOLERANCE:
            fail(f"{side} channel is {channel:.2f} um, expected {CHANNEL}")
        if min(outer[1], inner[1]) < raws[0][3]:
            fail(f"{side} stripes do not stand above the raw buffer")
        if core[1] + 0.05 < raws[0][1] or core[3] - max(outer[3], inner[3]) > 0.05:
            fail(f"{side} column does not span the core height")
        passed(f"{side} column: channel {channel:.2f} um, stripes from {outer[1]:.2f} um, raw buffer to {raws[0][3]:.2f} um")
    tag = next(b[2] for b in boxes.values() if b[0] == TAG)
    centre = (max(b[2][2] for b in west.values()), min(b[2][0] for b in east.values()))
    if tag[0] >= centre[0] and tag[2] <= centre[1] and tag[1] >= (core[1] + core[3]) / 2:
        passed("tag SRAM in the north of the centre")
    else:
        fail("tag SRAM is not in the north of the centre")

    macro_boxes = [b[2] for b in boxes.values()]
    for index, box in enumerate(macro_boxes):
        for other in macro_boxes[index + 1:]:
            if overlap(box, other):
                fail("macros overlap")
    intruders = 0
    for name, component in design["components"].items():
        if component[0] in (STRIPE, RAW, TAG) or component[0] not in sizes:
            continue
        cell = box_of(component, sizes)
        for box in macro_boxes:
            grown = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
            if overlap(cell, grown):
                intruders += 1
                break
    if intruders:
        fail(f"{intruders} cells inside the macro halos")
    else:
        passed(f"no cell within {halo} um of a macro")
    return centre, {name: b[2] for name, b in boxes.items()}


def check_pins(design, core, centre, macro_boxes):
    print("Pins")
    die = design["die"]
    raws = sorted((b for b in macro_boxes.values() if b[3] - b[1] < 60 and b[2] - b[0] > 30), key=lambda b: b[0])
    south_span = (raws[0][2], raws[1][0]) if len(raws) == 2 else centre
    middle = (die[1] + die[3]) / 2
    rules = [
        (r"^(quad_|axi_|scan_|test_mode$|clk$|rst_n$)", "north", centre, None, None),
        (r"^l2_", "south", south_span, None, None),
        (r"^xbus_in_", "west", (middle - 25, middle + 25), "M6", None),
        (r"^(xbus_out_|mask_)", "east", (middle - 35, middle + 25), "M6", None),
    ]
    for pattern, side, span, layer, _ in rules:
        names = [n for n in design["pins"] if re.match(pattern, n)]
        if not names:
            fail(f"no pins match {pattern}")
            continue
        wrong = []
        for name in names:
            pin_layer, x, y = design["pins"][name]
            if x is None:
                wrong.append(name)
                continue
            where = {"north": y >= die[3] - 0.5, "south": y <= die[1] + 0.5,
                     "west": x <= die[0] + 0.5, "east": x >= die[2] - 0.5}[side]
            along = x if side in ("north", "south") else y
            if not where or not span[0] - 0.5 <= along <= span[1] + 0.5 or (layer and pin_layer != layer):
                wrong.append(name)
        if wrong:
            fail(f"{len(wrong)} of {len(names)} pins off the {side} span {span[0]:.1f} to {span[1]:.1f}"
                 f"{' on ' + layer if layer else ''}, such as {wrong[0]}")
        else:
            passed(f"{len(names)} pins on the {side} side{' on ' + layer if layer else ''}")
    high = [n for n, (layer, _, _) in design["pins"].items() if layer and layer not in SIGNAL_LAYERS]
    if high:
        fail(f"signal pins above M7, such as {high[0]}")


def check_chains(design):
    print("Scan chains")
    components = design["components"]
    driver_of, loads_of = {}, {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            master = components.get(instance, ("",))[0]
            if instance == "PIN" or (pin in ("Y", "QN", "GCLK") and master):
                driver_of.setdefault(net, (instance, pin))
            loads_of.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net

    def next_scan_inputs(net):
        found = []
        for instance, pin in loads_of.get(net, []):
            master = components.get(instance, ("",))[0]
            if pin == "SI" and master.startswith("SDFH"):
                found.append(instance)
            elif pin == "A" and re.match(REPEATER, master):
                found.extend(next_scan_inputs(net_of.get((instance, "Y"))))
        return found

    def driven_by_scan_enable(net):
        for _ in range(64):
            source = driver_of.get(net) if net is not None else None
            if source is None:
                return False
            if source == ("PIN", "scan_en"):
                return True
            if source[0] == "PIN" or not re.match(REPEATER, components[source[0]][0]):
                return False
            net = net_of.get((source[0], "A"))
        return False

    # Follow repeaters, and the output gate that ANDs the chain end with scan_en
    def reaches(net, target):
        pending, seen = [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads_of.get(net, []):
                master = components.get(instance, ("",))[0]
                if (instance, pin) == target:
                    return True
                if pin == "A" and re.match(REPEATER, master):
                    pending.append(net_of.get((instance, "Y")))
                elif pin in ("A", "B") and master.startswith("AND2"):
                    other = net_of.get((instance, "B" if pin == "A" else "A"))
                    if driven_by_scan_enable(other):
                        pending.append(net_of.get((instance, "Y")))
        return False

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        inversions = 0
        for _ in range(64):
            source = driver_of.get(net) if net is not None else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1] if inversions % 2 == 0 else f"inverted {source[1]}"
            master = components[source[0]][0]
            if master.startswith("ICG"):
                net = net_of.get((source[0], "CLK"))
            elif re.match(REPEATER, master):
                inversions += 1 if re.match(r"^(INV|CKINV)", master) else 0
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    lengths, chained = [], set()
    for chain in range(CORE_CHAINS + 1):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None:
            following = next_scan_inputs(net)
            if len(following) != 1:
                break
            flop = following[0]
            if flop in chained:
                fail(f"chain {chain} loops at {flop}")
                break
            order.append(flop)
            chained.add(flop)
            net = net_of.get((flop, "QN"))
        ends = net is not None and reaches(net, ("PIN", f"scan_out[{chain}]"))
        if not order or not ends:
            fail(f"chain {chain} is not stitched from scan_in[{chain}] to scan_out[{chain}]")
            continue
        clocks = {clock_of(flop) for flop in order}
        expected = "clk" if chain < CORE_CHAINS else "axi_clk"
        if clocks != {expected}:
            fail(f"chain {chain} mixes clocks {sorted(str(c) for c in clocks)}, expected {expected}")
        lengths.append(len(order))
        print(f"       chain {chain:2d} on {expected}: {len(order)} flops")
    missing = scan_flops - chained
    if missing:
        fail(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    core = lengths[:CORE_CHAINS]
    if len(lengths) == CORE_CHAINS + 1 and max(core) - min(core) <= 1:
        passed(f"16 chains, clk chains of {min(core)} to {max(core)} flops, {lengths[-1]} on axi_clk")
    elif len(lengths) == CORE_CHAINS + 1:
        fail(f"clk chains of {min(core)} to {max(core)} flops are not balanced")

    fanouts = []
    pending = [net_of.get(("PIN", "scan_en"))]
    while pending:
        net = pending.pop()
        if net is None:
            fail("scan_en drives nothing")
            break
        loads = [term for term in loads_of.get(net, []) if term[0] != "PIN"]
        fanouts.append(len(loads))
        for instance, pin in loads:
            if pin == "A" and re.match(REPEATER, components.get(instance, ("",))[0]):
                pending.append(net_of.get((instance, "Y")))
    if fanouts and max(fanouts) <= SCAN_ENABLE_FANOUT and len(fanouts) > 1:
        passed(f"scan_en on a tree of {len(fanouts)} nets, largest fanout {max(fanouts)}")
    elif fanouts:
        fail(f"scan_en is not on a buffer tree (largest fanout {max(fanouts)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="layout settings")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    arguments = parser.parse_args()

    lefs = [os.path.join(arguments.platform, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", f"{STRIPE}.lef", f"{RAW}.lef", f"{TAG}.lef")]
    try:
        print(f"Reading {len(lefs)} LEF files")
        sizes = read_lef_sizes(lefs)
        print(f"Reading {arguments.floorplan}")
        floorplan = read_def(arguments.floorplan)
        print(f"Reading {arguments.placed}")
        placed = read_def(arguments.placed)
    except (OSError, AttributeError) as error:
        sys.exit(f"check_floorplan: cannot read the inputs: {error}")

    halo = check_settings(arguments.config)
    macro_boxes = [box_of(c, sizes) for c in placed["components"].values() if c[0] in (STRIPE, RAW, TAG)]
    rows = placed["rows"]
    if not rows or not macro_boxes:
        sys.exit("check_floorplan: the placed DEF has no rows or no macros")
    core = (min([r[0] for r in rows] + [b[0] for b in macro_boxes]),
            min([r[1] for r in rows] + [b[1] for b in macro_boxes]),
            max([r[0] + r[2] for r in rows] + [b[2] for b in macro_boxes]),
            max([r[1] + 0.27 for r in rows] + [b[3] for b in macro_boxes]))
    check_utilization(floorplan, sizes, core)
    result = check_macros(placed, sizes, core, halo)
    print("Placement")
    if placed["unplaced"]:
        fail(f"{placed['unplaced']} components are not placed")
    else:
        passed(f"{len(placed['components'])} components placed")
    if result:
        check_pins(placed, core, *result)
    check_chains(placed)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} rules missed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
