#!/usr/bin/env python3
# Floorplan and scan check
#
# A miss whose row stands in the pending list (floorplan_LEVEL_ITEM, with the item's / as _) is
# printed as open and does not fail the check, as sign-off treats its own pending rows. A miss
# without a row fails, and so does a row of this level under which nothing misses.

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"

TARGETS = {
    "lane": {
        "width_um": 1544.0,
        "utilization_pct": 52.0,
        "utilization_band_pct": 5.0,
        "macros": {BANK: 4},
        "bank_edges": True,
        "clock_off_centre_pct": 5.0,
        "keep_out_side_um": 4.8,
        "keep_out_end_um": 7.56,
        "edges": [("w_", "west"), ("e_", "east"), ("", "north")],
        "paired": ("w_", "e_"),
        "top_signal_layer": "Metal5",
        "chains": {0: "clk", 1: "clk"},
    },
    "top": {
        "width_um": 6376.0,
        "clock_off_centre_pct": 10.0,
        "utilization_pct": 52.0,
        "utilization_band_pct": 5.0,
        "macros": {
            "RM_IHPSG13_1P_256x32_c2_bm_bist": 2,
            "RM_IHPSG13_1P_512x64_c2_bm_bist": 1,
            "aw_lane": 4,
        },
        "channel_um": 40.0,
        "keep_out_side_um": 4.8,
        "keep_out_end_um": 7.56,
        "edges": [("rin_", "west"), ("wout_", "east"), ("", "north")],
        "paired": None,
        "top_signal_layer": "TopMetal1",
        "chains": {8: "clk", 9: "clk", 10: "apb_clk"},
        "lane_chains": True,
    },
}

misses = []


def report(name, passed, text):
    print(f"check_floorplan: {'ok  ' if passed else 'MISS'} {name}: {text}", flush=True)
    if not passed:
        misses.append(name)


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def box_of(shape, block):
    return [microns(value, block) for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]


# outline and utilization
def utilization(block):
    # The lanes are taken out of the top's figure, which is that of its strip, margins and channels.
    core = box_of(block.getCoreArea(), block)
    used, blocked = 0.0, 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth(), block) * microns(master.getHeight(), block)
        if master.getName() == "aw_lane":
            blocked += area
        elif not master.isFiller():
            used += area
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    return 100.0 * used / core_area, blocked > 0


def check_outline(block, targets, start):
    die = box_of(block.getDieArea(), block)
    core = box_of(block.getCoreArea(), block)
    width = die[2] - die[0]
    report("outline", abs(width - targets["width_um"]) < 0.01,
           f"die {width:.2f} x {die[3] - die[1]:.2f} um, plan width {targets['width_um']:.0f} um")

    # Judge the starting utilization, which the floorplan's database gives once cells are added.
    percent, lanes = utilization(block)
    where = " outside the lanes" if lanes else ""
    if start is not None:
        print(f"check_floorplan: note utilization here: {percent:.1f}% of the core{where}, not judged", flush=True)
        percent, lanes = utilization(start)
    target, band = targets["utilization_pct"], targets["utilization_band_pct"]
    report("utilization", abs(percent - target) <= band,
           f"{percent:.1f}% of the core{where}{' at the floorplan' if start is not None else ''}, "
           f"plan {target:.0f}% within {band:.0f} points")
    return die, core


# pins by edge
def edge_of(box, die):
    west, south, east, north = die
    if box[0] <= west:
        return "west"
    if box[2] >= east:
        return "east"
    if box[3] >= north:
        return "north"
    if box[1] <= south:
        return "south"
    return "inside"


def check_pins(block, targets, die):
    allowed = LAYERS[:LAYERS.index(targets["top_signal_layer"]) + 1]
    heights, wrong, unplaced, layers = {}, [], [], []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            unplaced.append(name)
            continue
        count += 1
        shape = pins[0].getBoxes()[0]
        box = box_of(shape, block)
        side = next(side for prefix, side in targets["edges"] if name.startswith(prefix))
        if edge_of(box, die) != side:
            wrong.append(f"{name} on the {edge_of(box, die)} edge, not the {side}")
        if shape.getTechLayer().getName() not in allowed:
            layers.append(f"{name} on {shape.getTechLayer().getName()}")
        heights[name] = (box[1] + box[3]) / 2
    report("pins/placed", not unplaced, f"{count} signal pins placed" + (f", none for {unplaced[:4]}" if unplaced else ""))
    report("pins/edges", not wrong, "every pin on its edge" if not wrong else "; ".join(wrong[:4]))
    report("pins/layers", not layers, f"pins on {allowed[0]} to {allowed[-1]}" if not layers else "; ".join(layers[:4]))

    if targets["paired"]:
        west, east = targets["paired"]
        unmatched = [name for name in heights if name.startswith(west)
                     and abs(heights.get(east + name[len(west):], -1.0) - heights[name]) > 0.001]
        pairs = sum(1 for name in heights if name.startswith(west))
        report("pins/pairs", pairs and not unmatched,
               f"{pairs} west pins level with their east twins" if pairs and not unmatched
               else f"{len(unmatched)} of {pairs} west pins without a level east twin, first {unmatched[:3]}")
    pin = block.findBTerm("clk")
    if pin is None or not pin.getBPins():
        report("pins/clock", False, "clk has no pin")
    else:
        box = box_of(pin.getBPins()[0].getBoxes()[0], block)
        centre, middle = (box[0] + box[2]) / 2, (die[0] + die[2]) / 2
        share = targets["clock_off_centre_pct"]
        over = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()
                and inst.getMaster().getName() != "aw_lane"
                and box_of(inst.getBBox(), block)[0] <= centre <= box_of(inst.getBBox(), block)[2]]
        report("pins/clock", edge_of(box, die) == "north" and not over
               and abs(centre - middle) <= share / 100.0 * (die[2] - die[0]),
               f"clk on the {edge_of(box, die)} edge at x {centre:.1f} um, die centre {middle:.1f} um, "
               f"plan within {share:.0f}% of the width" + (f", over {over}" if over else ", over no memory"))


# macros, their orientation and keep-outs
def check_macros(block, targets, core):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    report("macros/count", counts == targets["macros"], f"found {counts}, plan {targets['macros']}")
    loose = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report("macros/fixed", not loose, "every macro fixed" if not loose else f"not fixed: {loose[:4]}")

    if targets.get("bank_edges"):
        banks = sorted((inst for inst in macros if inst.getMaster().getName() == BANK),
                       key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
        row = block.getRows()[0].getSite().getHeight() if block.getRows() else 0
        placed = [(inst.getOrient(),
                   "south" if inst.getBBox().yMin() - core.yMin() < row else
                   "north" if core.yMax() - inst.getBBox().yMax() < row else "inside",
                   "west" if inst.getBBox().xMin() == core.xMin() else
                   "east" if core.xMax() - inst.getBBox().xMax() < block.getDbUnitsPerMicron() else "inside")
                  for inst in banks]
        plan = [("MX", "south", "west"), ("MX", "south", "east"), ("R0", "north", "west"), ("R0", "north", "east")]
        report("macros/orientation", placed == plan,
               f"banks {placed}, plan MX on the south edge and R0 on the north edge, pins facing the logic")

        # the north pins stand in the gap between the north banks
        north = [inst.getBBox() for inst in banks[2:]]
        outside = []
        for bterm in block.getBTerms():
            pins = bterm.getBPins()
            if bterm.getSigType() in ("POWER", "GROUND") or not pins:
                continue
            box = pins[0].getBoxes()[0]
            if box.yMax() >= block.getDieArea().yMax() and len(north) == 2 and \
                    not (north[0].xMax() < box.xMin() and box.xMax() < north[1].xMin()):
                outside.append(bterm.getName())
        report("pins/north_gap", len(north) == 2 and not outside,
               "every north pin between the north banks" if not outside else f"{len(outside)} outside, first {outside[:3]}")
    else:
        memories = [inst for inst in macros if inst.getMaster().getName() != "aw_lane"]
        north = block.getCoreArea().yMax()
        flush = [inst.getName() for inst in memories
                 if inst.getOrient() != "R0" or north - inst.getBBox().yMax() > block.getDbUnitsPerMicron() * 4]
        report("macros/orientation", not flush,
               "memories R0 and flush with the north edge" if not flush else f"not R0 at the north edge: {flush}")
        lanes = sorted((inst for inst in macros if inst.getMaster().getName() == "aw_lane"),
                       key=lambda inst: inst.getBBox().xMin())
        names = [inst.getName() for inst in lanes]
        gaps = [microns(east.getBBox().xMin() - west.getBBox().xMax(), block) for west, east in zip(lanes, lanes[1:])]
        level = len({inst.getBBox().yMin() for inst in lanes}) == 1 and all(inst.getOrient() == "R0" for inst in lanes)
        report("macros/lanes", level and names == sorted(names) and all(0 < gap <= targets["channel_um"] for gap in gaps),
               f"lanes {names} west to east, channels {[round(gap, 2) for gap in gaps]} um, "
               f"{'one row, R0' if level else 'not one row in R0'}")

    side, end = (targets[key] * block.getDbUnitsPerMicron() for key in ("keep_out_side_um", "keep_out_end_um"))
    crowded = []
    for macro in macros:
        box = macro.getBBox()
        x1, y1, x2, y2 = box.xMin() - side, box.yMin() - end, box.xMax() + side, box.yMax() + end
        for row in block.getRows():
            cells = row.getBBox()
            if cells.xMin() < x2 and x1 < cells.xMax() and cells.yMin() < y2 and y1 < cells.yMax():
                crowded.append(f"{row.getName()} by {macro.getName()}")
    report("macros/keep_out", macros and not crowded,
           f"no cell row within {targets['keep_out_side_um']} um beside or {targets['keep_out_end_um']} um "
           f"above and below a macro" if not crowded else f"{len(crowded)} rows, first {crowded[:3]}")


# routing layers from the flow's own settings
def check_layers(level, targets):
    found = []
    for path in sorted((ROOT / "flow" / f"aw_{level}").glob("*")):
        if path.suffix not in (".mk", ".tcl"):
            continue
        for line in path.read_text().splitlines():
            line = line.split("#")[0]
            match = re.search(r"set_routing_layers\b.*-signal\s+\{?(\w+)-(\w+)", line)
            if match:
                found.append((path.name, match[1], match[2]))
            match = re.search(r"\b(MIN|MAX)_ROUTING_LAYER\s*\??=\s*(\w+)", line)
            if match:
                found.append((path.name, *(["", match[2]] if match[1] == "MAX" else [match[2], ""])))
    tops = {top for _, _, top in found if top}
    bottoms = {bottom for _, bottom, _ in found if bottom}
    passed = tops == {targets["top_signal_layer"]} and bottoms <= {"Metal1", "Metal2"}
    report("routing_layers", bool(found) and passed,
           f"signals on {'/'.join(sorted(bottoms)) or '?'} to {'/'.join(sorted(tops)) or '?'} in "
           f"{sorted({name for name, _, _ in found})}, plan up to {targets['top_signal_layer']}" if found
           else f"no routing layer setting in flow/aw_{level}")


# scan chains
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def source_of(net, through):
    """The port or the output pin behind a net, past buffers and the cells in through."""
    for _ in range(200):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None or not hasattr(driver, "getInst"):
            return driver
        inst = driver.getInst()
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]
        name = inst.getMaster().getName()
        if re.match(r"sg13g2_(buf|dlygate|clkbuf)", name) and len(inputs) == 1:
            net = inputs[0].getNet()
        elif name in through:
            net = inst.findITerm(through[name]).getNet()
        else:
            return driver
    return None


def name_of(terminal):
    if terminal is None:
        return "nothing"
    if hasattr(terminal, "getInst"):
        return f"{terminal.getInst().getName()}/{terminal.getMTerm().getName()}"
    return terminal.getName()


def clock_of(inst):
    clock = source_of(inst.findITerm("CLK").getNet(), {"sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK"})
    return name_of(clock)


def check_scan(block, targets):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    report("scan/flops", flops and not plain,
           f"{len(flops)} flops, all scan" if flops and not plain else f"{len(plain)} of {len(flops)} flops without scan, first {plain[:3]}")
    scan = {inst.getName(): inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")}

    unenabled = [name for name, inst in scan.items() if name_of(source_of(inst.findITerm("SCE").getNet(), {})) != "scan_en"]
    report("scan/enable", scan and not unenabled,
           "every scan enable on scan_en" if not unenabled else f"{len(unenabled)} not on scan_en, first {unenabled[:3]}")

    seen, lengths, broken = set(), {}, []
    for chain, clock in targets["chains"].items():
        terminal = block.findBTerm(f"scan_out[{chain}]")
        step = source_of(terminal.getNet(), {}) if terminal and terminal.getNet() else None
        length, clocks, last = 0, set(), None
        while step is not None and hasattr(step, "getInst") and step.getInst().getName() in scan:
            inst = step.getInst()
            if inst.getName() in seen:
                broken.append(f"chain {chain} meets {inst.getName()} twice")
                break
            seen.add(inst.getName())
            last = last or inst.getName()
            clocks.add(clock_of(inst))
            length += 1
            step = source_of(inst.findITerm("SCD").getNet(), {})
        if name_of(step) != f"scan_in[{chain}]":
            broken.append(f"chain {chain} reaches {name_of(step)} after {length} flops, not scan_in[{chain}]")
        if clocks - {clock}:
            broken.append(f"chain {chain} has flops on {sorted(clocks)}, plan {clock}")
        if last and re.search(r"sync.*meta", last):
            broken.append(f"chain {chain} ends on synchronizer stage {last}")
        lengths[chain] = length
    missing = len(scan) - len(seen)
    report("scan/chains", not broken and not missing,
           f"chains {lengths}" + (f"; {'; '.join(broken[:3])}" if broken else "")
           + (f"; {missing} scan flops on no chain" if missing else ""))

    # lane chains pass straight through the top
    if targets.get("lane_chains"):
        wrong = []
        for lane in range(4):
            inst = block.findInst(f"u_lane{lane}")
            for chain in range(2):
                port = 2 * lane + chain
                into = inst and source_of(inst.findITerm(f"scan_in[{chain}]").getNet(), {})
                out = block.findBTerm(f"scan_out[{port}]")
                back = out and out.getNet() and source_of(out.getNet(), {})
                if name_of(into) != f"scan_in[{port}]":
                    wrong.append(f"u_lane{lane}/scan_in[{chain}] from {name_of(into)}")
                if name_of(back) != f"u_lane{lane}/scan_out[{chain}]":
                    wrong.append(f"scan_out[{port}] from {name_of(back)}")
        report("scan/lane_chains", not wrong,
               "chains 0 to 7 run through the lanes in order" if not wrong else "; ".join(wrong[:3]))


def pending_rows(path, level):
    # rows of the pending list for this level's floorplan items, key and reason
    rows = {}
    for line in Path(path).read_text().splitlines():
        key, _, reason = line.strip().partition(" ")
        if key.startswith(f"floorplan_{level}_"):
            if not reason.strip():
                raise ValueError(f"{path}: row {key} gives no reason")
            rows[key] = reason.strip()
    return rows


def verdict(level, missed, rows):
    # Split the misses into listed and unlisted, and find rows under which nothing misses.
    # Returns the exit code and the lines to print.
    keys = {name: f"floorplan_{level}_{name.replace('/', '_')}" for name in missed}
    listed = [name for name in missed if keys[name] in rows]
    unlisted = [name for name in missed if keys[name] not in rows]
    stale = sorted(set(rows) - set(keys.values()))
    lines = [f"check_floorplan: OPEN {name}: listed as {keys[name]}: {rows[keys[name]]}" for name in listed]
    lines += [f"check_floorplan: MISS pending row {key} lists no miss of this database" for key in stale]
    if unlisted or stale:
        failed = unlisted + [f"row {key}" for key in stale]
        lines.append(f"check_floorplan: FAIL, {len(failed)} misses: {', '.join(failed)}")
        return 1, lines
    if listed:
        lines.append(f"check_floorplan: OPEN, {len(listed)} listed "
                     f"{'miss' if len(listed) == 1 else 'misses'}: {', '.join(listed)}")
        return 0, lines
    lines.append("check_floorplan: PASS")
    return 0, lines


def selftest():
    # The verdict on made-up misses and rows, each case with the outcome that it must give.
    cases = [
        ("no miss, no row", [], {}, 0, "PASS"),
        ("a listed miss", ["utilization"], {"floorplan_top_utilization": "why"}, 0, "OPEN"),
        ("an unlisted miss", ["utilization"], {}, 1, "FAIL"),
        ("a listed and an unlisted miss", ["utilization", "pins/edges"],
         {"floorplan_top_utilization": "why"}, 1, "FAIL"),
        ("a row with no miss", [], {"floorplan_top_utilization": "why"}, 1, "FAIL"),
        ("a row for another item", ["pins/edges"], {"floorplan_top_utilization": "why"}, 1, "FAIL"),
        ("a nested item's row", ["pins/edges"], {"floorplan_top_pins_edges": "why"}, 0, "OPEN"),
    ]
    wrong = 0
    for name, missed, rows, code, word in cases:
        got, lines = verdict("top", missed, rows)
        good = got == code and lines[-1].startswith(f"check_floorplan: {word}")
        wrong += not good
        print(f"check_floorplan selftest: {'ok  ' if good else 'WRONG'} {name}: exit {got}, {lines[-1]}")
    print(f"check_floorplan selftest: {'PASS' if not wrong else f'FAIL, {wrong} wrong'}")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("database", help="placed .odb, after scan stitching")
    parser.add_argument("--start", help="floorplan .odb that gives the starting utilization of a later database")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"),
                        help="pending list whose floorplan_LEVEL_ITEM rows hold misses open (default: signoff/pending)")
    arguments = parser.parse_args()
    targets = TARGETS[arguments.level]
    rows = pending_rows(arguments.pending, arguments.level)

    blocks = []
    for database in [arguments.database, arguments.start]:
        if database is None:
            blocks.append(None)
            continue
        if not Path(database).is_file():
            print(f"check_floorplan: MISS database: {database} does not exist", flush=True)
            return 1
        print(f"check_floorplan: {arguments.level} from {database}", flush=True)
        db = odb.dbDatabase.create()
        odb.read_db(db, str(database))
        blocks.append(db.getChip().getBlock())
    block, start = blocks

    die, core = check_outline(block, targets, start)
    check_pins(block, targets, die)
    check_macros(block, targets, core)
    check_layers(arguments.level, targets)
    check_scan(block, targets)

    code, lines = verdict(arguments.level, misses, rows)
    print("\n".join(lines), flush=True)
    return code


if __name__ == "__main__" and sys.argv[1:] == ["--selftest"]:
    sys.exit(selftest())

# run inside OpenROAD's Python, which has odb
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", __file__, *sys.argv[1:]]
    sys.exit(subprocess.run(command, env=dict(os.environ, CHECK_FLOORPLAN_INNER="1")).returncode)

if __name__ == "__main__":
    code = main()
    if os.environ.get("CHECK_FLOORPLAN_INNER"):
        os._exit(code)
    sys.exit(code)
