#!/usr/bin/env python3
# Antenna check with diodes counted by layer

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# The kit's antenna deck counts a diode on a net at every layer once any layer joins it, so a gate
# that a lower metal reaches before the diode's own metal is never flagged. These edits make the
# diode count only for the layers that join it, and drop the deck's per-net diode flag. Each
# edit must match the kit's deck exactly as often as given, or the check stops.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : \\g<0>", 1),
    (r"^ *script_dir = .*$", None, 1),
]


def say(text):
    print(f"antenna check: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    print("ANTENNA CHECK FAIL")
    sys.exit(1)


# Write the stricter deck from the kit's, which stays in the kit.
def write_deck(kit_deck, out):
    if not os.path.isfile(kit_deck):
        fail(f"the kit's deck {kit_deck} does not exist")
    with open(kit_deck) as source:
        text = source.read()
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    for pattern, replacement, count in EDITS:
        if replacement is None:
            replacement = f"script_dir = '{deck_dir}'"
        text, made = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if made != count:
            fail(f"the edit of '{pattern}' matched {made} times in {kit_deck}, not {count}")
    with open(out, "w") as deck:
        deck.write(text)
    say(f"wrote {out}")


# Count the report's markers by rule.
def read_report(path):
    if not os.path.isfile(path):
        fail(f"klayout wrote no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"the report {path} does not parse ({error})")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"the report {path} has no categories or no items section")
    counts = {category.findtext("name"): 0 for category in categories.iter("category")}
    markers = []
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in counts:
            fail(f"the report {path} has a marker of the unknown rule '{rule}'")
        counts[rule] += 1
        place = ""
        ratio = 0.0
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: (") and not place:
                place = text[len("polygon: ("):].split(";")[0]
            found = re.match(r"\[#sum_\w+\] float: ([-\d.e+]+)$", text)
            if found:
                ratio = max(ratio, float(found.group(1)))
        markers.append((rule, place, ratio))
    return counts, markers


def main():
    parser = argparse.ArgumentParser(description="Run the kit's antenna deck, with diodes counted by layer, on a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--top-cell", default="aw_top")
    parser.add_argument("--work", required=True, help="folder for the deck, its log and its report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--kit-deck", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    arguments = parser.parse_args()

    # klayout reads relative paths from the deck's folder
    gds = os.path.abspath(arguments.gds)
    work = os.path.abspath(arguments.work)
    if not os.path.isfile(gds):
        fail(f"{gds} does not exist")
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, "antenna_strict.lyrdb")
    log = os.path.join(work, "antenna_strict.log")
    write_deck(arguments.kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    # run the deck, with its progress in the log
    say(f"running the deck on {gds} ({arguments.top_cell}, {arguments.threads} threads), log in {log}")
    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={arguments.top_cell}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        fail(f"klayout stopped with status {result.returncode} after {minutes:.1f} minutes (see {log})")
    say(f"the deck finished in {minutes:.1f} minutes")

    counts, markers = read_report(report)
    if not counts:
        fail(f"the report {report} lists no rule")
    flagged = {rule: count for rule, count in counts.items() if count}
    say(f"{len(counts)} rules, {sum(flagged.values())} markers")
    for rule, count in sorted(flagged.items()):
        say(f"  {rule}: {count}")

    # list the first markers with the gate's corner and the cumulative ratio
    for rule, place, ratio in markers[:20]:
        say(f"  {rule} at ({place}) um, cumulative ratio {ratio:.1f}")
    if flagged:
        print("ANTENNA CHECK FAIL")
        return 1
    print("ANTENNA CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
