# Bus plan from the routed databases

import argparse
import collections
import csv
import os
import re
import sys

import odb

LANES = 4
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
FLAT_SESSIONS = ("func-slow", "func-fast")
COLUMNS = ["Bus", "Hop", "Segment", "Level", "Ports", "End", "Repeaters", "Other cells",
           "Wire by layer", "Cycles", "Setup, slow (ns)", "Hold, slow (ns)", "Hold, fast (ns)"]

misses = []


def say(text):
    print(f"bus plan: {text}", flush=True)


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_block(path):
    say(f"reading {path}")
    if not os.path.isfile(path):
        sys.exit(f"bus plan: FAIL, {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def is_register(inst):
    master = inst.getMaster()
    return master.isBlock() or any(term.getName() in ("CLK", "GATE") for term in master.getMTerms())


def loads(net):
    for term in net.getITerms():
        if term.isInputSignal() and term.getInst().getMaster().getType() != "CORE_ANTENNACELL":
            yield term


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for port in net.getBTerms():
        if port.getIoType() == "INPUT":
            return port
    return None


def input_net(inst):
    for term in inst.getITerms():
        if term.isInputSignal() and term.getNet() is not None:
            return term.getNet()
    return None


def output_nets(inst):
    return [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]


# Segment
#
# The cells and nets of one stretch of a bus, between registers, ports and lane pins.
class Segment:
    def __init__(self, bus, hop, name, level, ports=""):
        self.bus, self.hop, self.name, self.level, self.ports = bus, hop, name, level, ports
        self.nets = set()
        self.repeaters = collections.Counter()
        self.others = collections.Counter()
        self.stations = set()
        self.cycles = 0
        self.note = ""

    def add_cell(self, inst):
        master = inst.getMaster().getName()
        if REPEATER.match(master):
            self.repeaters[master] += 1
        else:
            self.others[master] += 1


# Walk back from a net through repeaters to the cell or port that drives it.
def trace_back(segment, net):
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        segment.nets.add(net)
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source
        inst = source.getInst()
        if not REPEATER.match(inst.getMaster().getName()):
            return source
        segment.add_cell(inst)
        net = input_net(inst)
    return None


# Walk forward from a net through all logic to the registers in targets, keeping only the cells on
# the way to them.
def trace_forward(segment, net, targets, depth=12):
    parents = {net.getId(): None}
    front = [net]
    nets = {net.getId(): net}
    reached = []
    for _ in range(depth):
        following = []
        for current in front:
            for term in loads(current):
                inst = term.getInst()
                if inst.getName() in targets:
                    reached.append((inst, current.getId()))
                    continue
                if is_register(inst):
                    continue
                for out in output_nets(inst):
                    if out.getId() not in parents:
                        parents[out.getId()] = (current.getId(), inst)
                        nets[out.getId()] = out
                        following.append(out)
        front = following
    for inst, net_id in reached:
        segment.stations.add(inst.getName())
        while net_id is not None:
            segment.nets.add(nets[net_id])
            step = parents[net_id]
            if step is None:
                break
            net_id, cell = step
            segment.add_cell(cell)
    return [inst for inst, _ in reached]


def wire_by_layer(nets):
    lengths = collections.Counter()
    unrouted = 0
    for net in nets:
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted += 1
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    lengths[shape.shape.getTechLayer().getName()] += max(shape.shape.getDX(), shape.shape.getDY())
    return lengths, unrouted


def describe_wire(segment, dbu):
    lengths, unrouted = wire_by_layer(segment.nets)
    total = sum(lengths.values())
    if unrouted:
        misses.append(f"{segment.hop} {segment.name}: {unrouted} nets without wires")
    if total == 0:
        return "no wire"
    parts = [f"{layer} {100 * length / total:.0f}%" for layer, length in lengths.most_common()
             if length >= 0.02 * total]
    return f"{total / dbu:,.0f} um: " + ", ".join(parts)


def counted(counter):
    return ", ".join(f"{count} x {name}" for name, count in sorted(counter.items(), key=lambda item: -item[1])) or "none"


# Name groups of instances or ports with their bit indices folded, such as e_rin_data[63:0].
def folded(names):
    groups = collections.defaultdict(list)
    for name in sorted(names):
        name = plain(name)
        match = re.match(r"^(.*?)\[(\d+)\](.*)$", name)
        if match:
            head, index, tail = match.groups()
            groups[(head, tail)].append(int(index))
        else:
            groups[(name, None)].append(None)
    parts = []
    for (head, tail), indices in groups.items():
        if tail is None:
            parts.append(head if len(indices) == 1 else f"{head} ({len(indices)})")
            continue
        unique = sorted(set(indices))
        bits = f"[{unique[-1]}:{unique[0]}]" if unique == list(range(unique[0], unique[-1] + 1)) else "[*]"
        parts.append(f"{head}{bits}{tail}")
    return ", ".join(parts)


def lane_pins(block, prefix):
    return [port for port in block.getBTerms() if port.getName().startswith(prefix)]


def port_list(block, side):
    return ports_with_layers(lane_pins(block, side + "_"))


def ports_with_layers(ports):
    layers = set()
    for port in ports:
        for pin in port.getBPins():
            layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
    return f"{folded(port.getName() for port in ports)} ({', '.join(sorted(layers))})"


def pin_layers(master, prefix):
    layers = set()
    for term in master.getMTerms():
        if term.getName().startswith(prefix):
            for pin in term.getMPins():
                layers.update(box.getTechLayer().getName() for box in pin.getGeometry())
    return ", ".join(sorted(layers))


def lane_term(inst, name):
    for term in inst.getITerms():
        if term.getMTerm().getName() == name:
            return term
    return None


# Lane segments
#
# The lane's layout is the same in all four places, so its stretches are read once from its own database.
def lane_station_out(block, bus, hop, side):
    segment = Segment(bus, hop, f"station to {side}_* pins", "lane", port_list(block, side))
    for port in lane_pins(block, side + "_"):
        source = trace_back(segment, port.getNet())
        if source is None or not isinstance(source, odb.dbITerm) or not is_register(source.getInst()):
            misses.append(f"{hop}: lane port {port.getName()} is not driven through repeaters by a register")
            continue
        segment.stations.add(source.getInst().getName())
    return segment


def lane_station_in(block, bus, hop, side, stations):
    segment = Segment(bus, hop, f"{side}_* pins to station", "lane", port_list(block, side))
    for port in lane_pins(block, side + "_"):
        if not trace_forward(segment, port.getNet(), stations):
            misses.append(f"{hop}: lane port {port.getName()} reaches no station register")
    segment.cycles = 1
    return segment


def main():
    parser = argparse.ArgumentParser(description="Write the bus plan of the routed top and lane.")
    parser.add_argument("--top", required=True, help="routed top database")
    parser.add_argument("--lane", required=True, help="routed lane database")
    parser.add_argument("--flat", required=True, help="flat timing run folder, with func-slow and func-fast")
    parser.add_argument("--out", required=True, help="CSV table to write")
    arguments = parser.parse_args()

    _, top = read_block(arguments.top)
    _, lane = read_block(arguments.lane)

    # read the hop slacks of flat timing
    slacks = {}
    for session in FLAT_SESSIONS:
        figures = os.path.join(arguments.flat, session, "figures.txt")
        if not os.path.isfile(figures):
            sys.exit(f"bus plan: FAIL, {figures} does not exist; run make flat-timing first")
        for database in (arguments.top, arguments.lane):
            if os.path.getmtime(figures) < os.path.getmtime(database):
                sys.exit(f"bus plan: FAIL, {figures} is older than {database}; run make flat-timing again")
        text = open(figures).read()
        if "complete" not in text.split():
            sys.exit(f"bus plan: FAIL, {figures} is not complete")
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["hop"]:
                slacks[(session, words[1], words[2])] = words[3]
        say(f"read {figures}")

    # find the lanes and their pin layers
    instances = {inst.getName(): inst for inst in top.getInsts() if inst.getMaster().getName() == "aw_lane"}
    names = [f"u_lane{k}" for k in range(LANES)]
    if sorted(instances) != names:
        sys.exit(f"bus plan: FAIL, the top places aw_lane as {sorted(instances)}, not as {names}")
    master = instances["u_lane0"].getMaster()
    layers = {prefix: pin_layers(master, prefix) for prefix in ("w_rin_", "e_rin_", "w_wout_", "e_wout_")}
    say("lane pin layers: " + ", ".join(f"{prefix}* {layer}" for prefix, layer in layers.items()))

    # find the lane's stations from its east pins
    rin_out = lane_station_out(lane, "raster in", "lane stations", "e_rin")
    wout_out = lane_station_out(lane, "warped out", "lane stations", "e_wout")
    say(f"lane ingress station: {folded(rin_out.stations)}")
    say(f"lane egress station: {folded(wout_out.stations)}")
    lane_segments = {
        "rin_in": lambda hop: lane_station_in(lane, "raster in", hop, "w_rin", rin_out.stations),
        "rin_out": lambda hop: lane_station_out(lane, "raster in", hop, "e_rin"),
        "wout_in": lambda hop: lane_station_in(lane, "warped out", hop, "w_wout", wout_out.stations),
        "wout_out": lambda hop: lane_station_out(lane, "warped out", hop, "e_wout"),
    }

    def top_terms(lane_name, prefix):
        return [term for term in instances[lane_name].getITerms() if term.getMTerm().getName().startswith(prefix)]

    # Trace a channel or margin back from the lane pins that it feeds. Its source must be a register
    # (a port register of the top) or the west neighbour's matching east pin.
    def top_into_lane(bus, hop, name, lane_name, prefix, expected):
        segment = Segment(bus, hop, name, "top", f"{lane_name}/{prefix}* ({layers[prefix]})")
        for term in top_terms(lane_name, prefix):
            source = trace_back(segment, term.getNet()) if term.getNet() else None
            if source is None or isinstance(source, odb.dbBTerm):
                misses.append(f"{hop}: {lane_name}/{term.getMTerm().getName()} is not driven through repeaters")
                continue
            inst = source.getInst()
            if expected == "register" and is_register(inst):
                segment.stations.add(inst.getName())
            elif inst.getName() != expected or source.getMTerm().getName() != "e" + term.getMTerm().getName()[1:]:
                misses.append(f"{hop}: {lane_name}/{term.getMTerm().getName()} is driven by "
                              f"{plain(inst.getName())}/{source.getMTerm().getName()}")
        return segment

    rows = []

    def hop_figures(hop):
        figures = []
        for session, check in (("func-slow", "setup"), ("func-slow", "hold"), ("func-fast", "hold")):
            slack = slacks.get((session, hop, check))
            if slack is None or slack == "none":
                misses.append(f"flat timing has no {check} figure for hop {hop} in {session}")
                figures.append("not timed")
            else:
                figures.append(f"{float(slack):.3f}")
        return figures

    dbu = {"top": top.getDbUnitsPerMicron(), "lane": lane.getDbUnitsPerMicron()}

    def add(segment, hop=None):
        say(f"{segment.bus}, {segment.hop}, {segment.name}: {sum(segment.repeaters.values())} repeaters, "
            f"{len(segment.nets)} nets")
        figures = hop_figures(hop) if hop else ["", "", ""]
        end = folded(segment.stations) if segment.stations else segment.note
        rows.append([segment.bus, segment.hop, segment.name, segment.level, segment.ports, end,
                     counted(segment.repeaters), counted(segment.others), describe_wire(segment, dbu[segment.level]),
                     segment.cycles] + figures)

    # Raster in
    port_register = top_into_lane("raster in", "top to lane 0", "port register to lane 0", "u_lane0", "w_rin_", "register")
    # The ingress checks rin_sof against its own field count and sends a start of its own, so
    # rin_sof reaches no port register.
    inputs = [port for port in top.getBTerms() if port.getName().startswith("rin_") and port.getIoType() == "INPUT"]
    ingress = Segment("raster in", "pins to port register", "rin pins to port register", "top")
    passed = []
    for port in inputs:
        if trace_forward(ingress, port.getNet(), port_register.stations):
            passed.append(port)
        elif port.getName() != "rin_sof":
            misses.append(f"raster in: port {port.getName()} reaches no port register")
    ingress.ports = ports_with_layers(passed)
    say(f"raster-in ports that reach the port register: {ingress.ports}")
    ingress.cycles = 1
    add(ingress)
    port_register.stations, port_register.note = set(), "u_lane0 w_rin_* pins"
    add(port_register, "rin:top>lane0")
    add(lane_segments["rin_in"]("top to lane 0"))
    for k in range(1, LANES):
        hop = f"lane {k - 1} to lane {k}"
        segment = lane_segments["rin_out"](hop)
        segment.stations, segment.note = set(), f"u_lane{k - 1} e_rin_* pins"
        add(segment, f"rin:lane{k - 1}>lane{k}")
        segment = top_into_lane("raster in", hop, f"channel, lane {k - 1} to lane {k}",
                                f"u_lane{k}", "w_rin_", f"u_lane{k - 1}")
        segment.note = f"u_lane{k} w_rin_* pins"
        add(segment)
        add(lane_segments["rin_in"](hop))

    # Lane 3's east raster-in pins drive nothing.
    open_pins = Segment("raster in", "lane 3 east pins", "e_rin_* pins, not connected", "top",
                        f"u_lane3/e_rin_* ({layers['e_rin_']})")
    for term in top_terms("u_lane3", "e_rin_"):
        if term.getNet() is not None and list(loads(term.getNet())):
            misses.append(f"u_lane3/{term.getMTerm().getName()} drives a load")
    open_pins.note = "open"
    add(open_pins)

    # Warped out
    tied = Segment("warped out", "lane 0 west pins", "w_wout_* pins, tied low", "top",
                   f"u_lane0/w_wout_* ({layers['w_wout_']})")
    for term in top_terms("u_lane0", "w_wout_"):
        source = driver(term.getNet()) if term.getNet() else None
        if not isinstance(source, odb.dbITerm) or not TIE.match(source.getInst().getMaster().getName()):
            misses.append(f"u_lane0/{term.getMTerm().getName()} is not tied")
            continue
        tied.others[source.getInst().getMaster().getName()] += 1
        tied.nets.add(term.getNet())
    tied.note = "tie cells"
    add(tied)
    add(lane_segments["wout_in"]("lane 0 station"))
    for k in range(1, LANES):
        hop = f"lane {k - 1} to lane {k}"
        segment = lane_segments["wout_out"](hop)
        segment.stations, segment.note = set(), f"u_lane{k - 1} e_wout_* pins"
        add(segment, f"wout:lane{k - 1}>lane{k}")
        segment = top_into_lane("warped out", hop, f"channel, lane {k - 1} to lane {k}",
                                f"u_lane{k}", "w_wout_", f"u_lane{k - 1}")
        segment.note = f"u_lane{k} w_wout_* pins"
        add(segment)
        add(lane_segments["wout_in"](hop))

    # Lane 3 to the warped-out port register, and on to the pins
    egress = Segment("warped out", "port register to pins", "port register to wout pins", "top",
                     ports_with_layers([port for port in top.getBTerms() if port.getName().startswith("wout_")]))
    for port in top.getBTerms():
        if port.getName().startswith("wout_"):
            source = trace_back(egress, port.getNet())
            if not isinstance(source, odb.dbITerm) or not is_register(source.getInst()):
                misses.append(f"warped out: port {port.getName()} is not driven through repeaters by a register")
                continue
            egress.stations.add(source.getInst().getName())
    segment = lane_segments["wout_out"]("lane 3 to top")
    segment.stations, segment.note = set(), "u_lane3 e_wout_* pins"
    add(segment, "wout:lane3>top")
    margin = Segment("warped out", "lane 3 to top", "lane 3 to port register", "top",
                     f"u_lane3/e_wout_* ({layers['e_wout_']})")
    for term in top_terms("u_lane3", "e_wout_"):
        if not trace_forward(margin, term.getNet(), egress.stations):
            misses.append(f"u_lane3/{term.getMTerm().getName()} reaches no port register")
    margin.cycles = 1
    add(margin)
    egress.stations, egress.note = set(), "wout pins"
    add(egress)

    # Count the register stages that each lane's own beats pass, from the raster-in pins to its
    # ingress station and from its egress station to the warped-out pins.
    stages = []
    for k in range(LANES):
        into = 0
        for row in rows:
            if row[0] == "raster in":
                into += row[9]
                if row[2] == "w_rin_* pins to station" and row[1] == ("top to lane 0" if k == 0 else f"lane {k - 1} to lane {k}"):
                    break
        start = "lane 0 station" if k == 0 else f"lane {k - 1} to lane {k}"
        first = next(index for index, row in enumerate(rows)
                     if row[0] == "warped out" and row[1] == start and row[2] == "w_wout_* pins to station")
        out = sum(row[9] for row in rows[first:])
        stages.append(into + out)
        say(f"lane {k}: {into} register stages from the raster-in pins to its ingress station, "
            f"{out} from its egress station to the warped-out pins")
    if len(set(stages)) != 1:
        misses.append(f"the lanes pass different numbers of register stages: {stages}")

    with open(arguments.out, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    say(f"wrote {arguments.out}, {len(rows)} segments")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"BUS PLAN {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
