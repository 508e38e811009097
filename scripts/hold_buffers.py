# Hold-buffer share of cell area

import argparse
import os
import re
import sys

import odb

LIMIT_PCT = 10.0
ODB_MAGIC = b"EHTABDAN"
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
DELAY_CELL = re.compile(r"sg13g2_dlygate4sd\d_\d+$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


# Count standard cells, leaving out macros, hardened blocks and cells with no signal pin (fill, decap, taps).
def logic_cell(master):
    if master.isBlock() or master.getType() in PHYSICAL_TYPES or not master.getType().startswith("CORE"):
        return False
    return any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())


def judge(path):
    print(f"hold_buffers: reading {path}", flush=True)
    if not os.path.isfile(path):
        print(f"hold_buffers: FAIL, {path} does not exist")
        return False

    # Check the file's magic first, because read_db aborts the whole process on a file that is no database.
    with open(path, "rb") as source:
        if source.read(8) != ODB_MAGIC:
            print(f"hold_buffers: FAIL, {path} is no OpenROAD database")
            return False
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"hold_buffers: FAIL, {path} holds no design")
        return False
    dbu = block.getDbUnitsPerMicron()

    total = 0.0
    cells = 0
    named = [0, 0.0]
    delay_only = [0, 0.0]
    for inst in block.getInsts():
        master = inst.getMaster()
        if not logic_cell(master):
            continue
        area = area_um2(master, dbu)
        cells += 1
        total += area
        if HOLD_NAME.search(inst.getName()):
            named[0] += 1
            named[1] += area
        elif DELAY_CELL.match(master.getName()):
            delay_only[0] += 1
            delay_only[1] += area
    if cells == 0 or total <= 0.0:
        print(f"hold_buffers: FAIL, no standard cells in {block.getName()}")
        return False

    share = 100.0 * (named[1] + delay_only[1]) / total
    print(f"{'Design':<12}{'Cells':>9}{'Area um2':>13}")
    print(f"{block.getName():<12}{cells:>9}{total:>13.0f}")
    print(f"{'hold*':<12}{named[0]:>9}{named[1]:>13.0f}  named by repair_timing -hold")
    print(f"{'delay cells':<12}{delay_only[0]:>9}{delay_only[1]:>13.0f}  other sg13g2_dlygate4sd* cells")
    passed = share < LIMIT_PCT
    print(f"hold_buffers: {'PASS' if passed else 'FAIL'}, {block.getName()} hold buffers {share:.2f}% "
          f"of standard-cell area (limit: under {LIMIT_PCT:.0f}%)", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Judge the area of hold buffers against the cell area. "
                                     "Run it with openroad -python.")
    parser.add_argument("databases", nargs="+", help="routed or placed .odb")
    arguments = parser.parse_args()
    results = [judge(path) for path in arguments.databases]
    return 0 if all(results) else 1


# Leave through os._exit, because openroad -python prints a traceback for sys.exit.
if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
