"""Figures of the layout run's ECOs: cells added, removed, moved and resized, and setup WNS before and after.

Run by make eco-figures (openroad -python). ECO_FIGURES names each ECO as
"NAME LEVEL START END" (separated by ';'), where START and END are results
folders of LEVEL's variants (such as base, eco) holding 6_final.odb and whose
logs hold 6_report.json. Cells are counted by instance name between the two
databases: added and removed by name, moved where the origin changed, and
resized where the master changed. Fill cells are left out, since every ECO
that reroutes removes and places them again. Setup WNS is the flow's final
report's (finish__timing__setup__ws, worst over the flow's corners, on its own
extraction), in the platform's time unit, ps for ASAP7. A missing database,
report or figure stops the script with an error, and prints no line for that
ECO.
"""

import json
import os
import sys

import odb


def fail(text):
    print(f"eco_figures: {text}", file=sys.stderr)
    sys.exit(1)


def cells(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith("FILLER"):
            continue
        found[inst.getName()] = (inst.getOrigin(), master.getName())
    return found


def setup_wns(path):
    if not os.path.isfile(path):
        fail(f"no final report {path}")
    with open(path) as stream:
        metrics = json.load(stream)
    key = "finish__timing__setup__ws"
    if key not in metrics:
        fail(f"no {key} in {path}")
    return float(metrics[key])


def main():
    build = os.environ.get("ECO_FIGURES_BUILD", "build")
    spec = os.environ.get("ECO_FIGURES", "")
    ecos = [entry.split() for entry in spec.split(";") if entry.strip()]
    if not ecos:
        fail("ECO_FIGURES names no ECO")
    print(f"{'ECO':<24} {'level':<9} {'from':<8} {'to':<8} {'added':>6} {'removed':>8} {'moved':>6} "
          f"{'resized':>8} {'WNS before':>11} {'WNS after':>10}")
    for entry in ecos:
        if len(entry) != 4:
            fail(f"unread entry {' '.join(entry)}")
        name, level, start, end = entry
        results = os.path.join(build, level, "results", "asap7", level)
        logs = os.path.join(build, level, "logs", "asap7", level)
        before = cells(os.path.join(results, start, "6_final.odb"))
        after = cells(os.path.join(results, end, "6_final.odb"))
        added = len(after.keys() - before.keys())
        removed = len(before.keys() - after.keys())
        kept = before.keys() & after.keys()
        moved = sum(1 for cell in kept if before[cell][0] != after[cell][0])
        resized = sum(1 for cell in kept if before[cell][1] != after[cell][1])
        wns_before = setup_wns(os.path.join(logs, start, "6_report.json"))
        wns_after = setup_wns(os.path.join(logs, end, "6_report.json"))
        print(f"{name:<24} {level:<9} {start:<8} {end:<8} {added:>6} {removed:>8} {moved:>6} {resized:>8} "
              f"{wns_before:>8.1f} ps {wns_after:>7.1f} ps")


main()
