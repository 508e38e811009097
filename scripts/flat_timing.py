#!/usr/bin/env python3
# Flat timing judgement

import argparse
import statistics
import sys
from pathlib import Path

INSERTION_LIMIT_NS = 5.1
PORT_OFFSET_LIMIT_NS = 0.3
PORT_SPREAD_LIMIT_NS = 0.8
NEIGHBOUR_PORTS = ["raster_in", "rin_ready", "wout", "mark_in", "mark_ready"]
HOPS = ["rin:top>lane0", "rin:lane0>lane1", "rin:lane1>lane2", "rin:lane2>lane3",
        "wout:lane0>lane1", "wout:lane1>lane2", "wout:lane2>lane3", "wout:lane3>top"]


def read_session(folder):
    figures = folder / "figures.txt"
    if not figures.is_file():
        return None
    session = {"hops": {}, "complete": False}
    for line in figures.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "complete":
            session["complete"] = True
        elif words[0] in ("setup", "hold"):
            session[words[0]] = (float(words[1]), float(words[2]), int(words[3]))
        elif words[0] == "hop":
            hop, check, slack, failing = words[1:]
            session["hops"][(hop, check)] = None if slack == "none" else float(slack)
        elif words[0] == "neighbour":
            ports, check, slack, failing = words[1:]
            session.setdefault("neighbours", {})[(ports, check)] = None if slack == "none" else float(slack)
        else:
            session[words[0]] = " ".join(words[1:])
    return session


def failure_reason(folder):
    log = folder / "session.log"
    if not log.is_file():
        return "the session left no log"
    for line in log.read_text(errors="replace").splitlines():
        if "FAILED:" in line or line.startswith("Error"):
            return line.strip()
    return "the session ended before its figures were complete"


def read_latencies(folder):
    latencies = {}
    if not (folder / "latencies.txt").is_file():
        return latencies
    for line in (folder / "latencies.txt").read_text().splitlines():
        clock, pin, cell, early, late = line.split()
        latencies[pin] = (clock, cell, float(early), float(late))
    return latencies


def group_of(pin):
    head = pin.split("/")[0]
    return head if head.startswith("u_lane") else "top"


def verdict(run, lines, misses):
    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"FLAT TIMING {'FAIL' if misses else 'PASS'}")
    print("\n".join(lines[-len(misses) - 1:]))
    (run / "flat_timing.rpt").write_text("\n".join(lines) + "\n")
    print(f"flat timing: wrote {run / 'flat_timing.rpt'}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of one run.")
    parser.add_argument("run", type=Path, help="folder that holds one folder per session")
    parser.add_argument("sessions", nargs="+", help="session names, such as func-slow")
    arguments = parser.parse_args()

    lines = []
    misses = []

    def say(text=""):
        print(text)
        lines.append(text)

    sessions = {}
    for name in arguments.sessions:
        print(f"flat timing: reading {arguments.run / name}")
        session = read_session(arguments.run / name)
        if session is None or not session["complete"]:
            reason = failure_reason(arguments.run / name)
            misses.append(f"{name}: could not run ({reason})")
            continue
        sessions[name] = session

    say("Flat timing of aw_top with its four aw_lane instances")
    say()
    if not sessions:
        return verdict(arguments.run, lines, misses)
    for name, session in sessions.items():
        parasitics = session["parasitics"]
        if parasitics == "estimated":
            parasitics = "placement estimates, not extracted"
        say(f"{name}: parasitics {parasitics}, clocks {session['clocks']}, constraints {session['sdc']}")
    say()

    # setup and hold
    say("Setup and hold (ns)")
    say(f"{'session':<12} {'setup WNS':>10} {'TNS':>10} {'failing':>8} {'hold WNS':>10} {'TNS':>10} {'failing':>8}")
    for name, session in sessions.items():
        setup, hold = session["setup"], session["hold"]
        say(f"{name:<12} {setup[0]:>10.3f} {setup[1]:>10.3f} {setup[2]:>8} {hold[0]:>10.3f} {hold[1]:>10.3f} {hold[2]:>8}")
        for check, figures in (("setup", setup), ("hold", hold)):
            if figures[0] < 0:
                misses.append(f"{name}: {check} WNS {figures[0]:.3f} ns, {figures[2]} endpoints")
    say()

    # feedthrough hops
    say("Hold slack on the feedthrough hops (ns)")
    say(f"{'hop':<18}" + "".join(f"{name:>12}" for name in sessions))
    for hop in HOPS:
        row = f"{hop:<18}"
        for name, session in sessions.items():
            slack = session["hops"].get((hop, "hold"))
            if slack is None:
                row += f"{'no path':>12}"
                misses.append(f"{name}: no hold path found on hop {hop}")
                continue
            row += f"{slack:>12.3f}"
            if slack < 0:
                misses.append(f"{name}: hold slack {slack:.3f} ns on hop {hop}")
        say(row)
    say()

    # stream and mark ports against the neighbours' registers
    functional = {name: session for name, session in sessions.items() if session["mode"] == "func"}
    if functional:
        say("Slack of the stream and mark ports against the neighbours' port registers (ns), setup / hold")
        say(f"{'ports':<12}" + "".join(
            f"{name + ' at ' + session.get('neighbour_arrival', '?')[:4]:>22}" for name, session in functional.items()))
        for ports in NEIGHBOUR_PORTS:
            row = f"{ports:<12}"
            for name, session in functional.items():
                figures = []
                for check in ("setup", "hold"):
                    slack = session.get("neighbours", {}).get((ports, check))
                    if slack is None:
                        figures.append("none")
                        misses.append(f"{name}: no {check} path between {ports} and the neighbours")
                        continue
                    figures.append(f"{slack:.3f}")
                    if slack < 0:
                        misses.append(f"{name}: {check} slack {slack:.3f} ns on {ports} against the neighbours")
                row += f"{' / '.join(figures):>22}"
            say(row)
        say()

    # insertion and port registers
    say(f"Clock insertion at flops and memory clock pins (ns), limit {INSERTION_LIMIT_NS}")
    say(f"{'session':<12} {'clock':<8} {'group':<8} {'pins':>6} {'latest':>8} {'earliest':>9}")
    arrivals = {}
    for name, session in sessions.items():
        folder = arguments.run / name
        if session["clocks"] != "propagated":
            say(f"{name:<12} not measured with ideal clocks")
            misses.append(f"{name}: insertion and port arrivals not measured with ideal clocks")
            continue
        latencies = read_latencies(folder)
        if not latencies:
            misses.append(f"{name}: no register clock pin recorded")
            continue
        groups = {}
        for pin, (clock, cell, early, late) in latencies.items():
            kind = "memory" if cell.startswith("RM_") else "flop"
            groups.setdefault((clock, kind), []).append((late, early, pin))
        for (clock, kind), values in sorted(groups.items()):
            latest = max(values)
            earliest = min(values, key=lambda value: value[1])
            say(f"{name:<12} {clock:<8} {kind:<8} {len(values):>6} {latest[0]:>8.3f} {earliest[1]:>9.3f}")
            if latest[0] > INSERTION_LIMIT_NS:
                misses.append(f"{name}: insertion {latest[0]:.3f} ns at {latest[2]}")
        by_group = {}
        for pin, (clock, cell, early, late) in latencies.items():
            if clock == "clk":
                by_group.setdefault(group_of(pin), []).append(late)
        say(f"{name:<12} clk latest by level: " + ", ".join(
            f"{group} {max(values):.3f}" for group, values in sorted(by_group.items())))

        listing = folder / "port_registers.txt"
        pins = listing.read_text().split() if listing.is_file() else []
        if not pins:
            misses.append(f"{name}: no port register found")
            continue
        missing = [pin for pin in pins if pin not in latencies]
        if missing:
            misses.append(f"{name}: no clock arrival at port register {missing[0]}")
            continue
        arrivals[name] = {pin: (latencies[pin][0], (latencies[pin][2] + latencies[pin][3]) / 2) for pin in pins}
    say()

    if arrivals:
        say(f"Clock arrival at the port registers (ns), midway between early and late, "
            f"within {PORT_OFFSET_LIMIT_NS} of their mean and {PORT_SPREAD_LIMIT_NS} apart")
        say(f"{'session':<12} {'clock':<8} {'pins':>6} {'mean':>8} {'earliest':>9} {'latest':>8} {'offset':>8} {'spread':>8}")
        for name, pins in arrivals.items():
            clocks = sorted({clock for clock, _ in pins.values()})
            for clock in clocks:
                times = {pin: time for pin, (owner, time) in pins.items() if owner == clock}
                mean = statistics.fmean(times.values())
                farthest = max(times, key=lambda pin: abs(times[pin] - mean))
                offset = abs(times[farthest] - mean)
                spread = max(times.values()) - min(times.values())
                say(f"{name:<12} {clock:<8} {len(times):>6} {mean:>8.3f} {min(times.values()):>9.3f} "
                    f"{max(times.values()):>8.3f} {offset:>8.3f} {spread:>8.3f}")
                if offset > PORT_OFFSET_LIMIT_NS:
                    misses.append(f"{name}: port register {farthest} is {offset:.3f} ns from the mean of {clock}")
                if spread > PORT_SPREAD_LIMIT_NS:
                    misses.append(f"{name}: port register arrivals on {clock} spread over {spread:.3f} ns")
        say()

    if any(session["parasitics"] == "estimated" for session in sessions.values()):
        say("Note that these figures rest on placement estimates and do not sign off flat timing.")
    return verdict(arguments.run, lines, misses)


if __name__ == "__main__":
    sys.exit(main())
