#!/usr/bin/env python3
"""Hand-off views of each revision, copied from the build folder and listed in a manifest."""

import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ("ccc_bank", "ccc_tlb", "ccc_top")
PARTITIONS = ("ccc_bank", "ccc_tlb")
MODES = ("func", "shift")
CORNERS = ("slow", "fast", "typical")

# Flow variant and sign-off name of every level in each revision. The TLB is delivered from its repair stage
# (the flow's eco variant) in both revisions, and the base top from its flat-timing ECO on the routed database
# (make eco-flat-ccc_top, the flat variant). The ECO revisions are in the rev_eco variants of make
# eco-rev-ccc_bank and eco-rev-ccc_top.
REVISIONS = {
    "base": {
        "ccc_bank": ("base", "ccc_bank"),
        "ccc_tlb": ("eco", "ccc_tlb"),
        "ccc_top": ("flat", "ccc_top"),
    },
    "eco": {
        "ccc_bank": ("rev_eco", "ccc_bank-eco"),
        "ccc_tlb": ("eco", "ccc_tlb"),
        "ccc_top": ("rev_eco", "ccc_top-eco"),
    },
}


def results_dir(build_root, revision, level):
    variant = REVISIONS[revision][level][0]
    return build_root / level / "results" / "asap7" / level / variant


# Source in the results folder and name in the hand-off, for one level
def views(level):
    pairs = [
        ("6_final.gds", f"{level}.gds"),
        ("6_final.v", f"{level}.v"),
        ("6_final.spef", f"{level}.spef"),
        (f"{level}.lef", f"{level}.lef"),
    ]
    pairs += [(f"{level}_{corner}.lib", f"{level}_{corner}.lib") for corner in CORNERS]
    return pairs


def split_list(text):
    return [word for word in text.replace(",", " ").split() if word]


def read_signoff_runs(path):
    runs = {}
    if not path.is_file():
        return runs
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            if row.get("figure") == "run":
                runs[row["name"]] = row["value"]
    return runs


def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


def hand_off(revision, levels, options):
    build_root = Path(options.build_root)
    staging = Path(options.out) / f"{revision}.partial"
    final = Path(options.out) / revision
    logs = Path(options.out) / "logs" / revision
    if options.manifests:
        manifest_dir = Path(options.manifests)
    elif set(levels) == set(LEVELS):
        manifest_dir = Path("handoff")
    else:
        manifest_dir = Path(options.out)
    manifest = manifest_dir / f"{revision}.manifest.tsv"
    problems = []

    # Run of every level
    given = dict(pair.split("=", 1) for pair in options.run)
    recorded = read_signoff_runs(Path(options.signoff_csv))
    runs = {}
    for level in levels:
        name = REVISIONS[revision][level][1]
        run = given.get(level, recorded.get(name))
        if run is None:
            problems.append(f"no run for {level}: {options.signoff_csv} has no row '{name},run,N' and RUN_{level} is not set")
        elif not run.isdigit():
            problems.append(f"run of {level} is '{run}', not a run number")
        else:
            runs[level] = run

    # Inputs
    copies = []
    for level in levels:
        source_dir = results_dir(build_root, revision, level)
        for source, target in views(level):
            copies.append((source_dir / source, Path(level) / target))
    sessions = []
    for level in levels:
        liberty = {"slow": list(options.liberty_slow), "fast": list(options.liberty_fast)}
        if level == "ccc_top":
            for corner in liberty:
                liberty[corner] += [results_dir(build_root, revision, partition) / f"{partition}_{corner}.lib"
                                    for partition in PARTITIONS]
        for mode in MODES:
            constraints = [Path("constraints") / level / f"{mode}.sdc", Path("constraints") / level / "flow.sdc"]
            sessions.append((level, mode, liberty, constraints))
    needed = [source for source, _ in copies]
    for _, _, liberty, constraints in sessions:
        needed += [Path(path) for path in liberty["slow"] + liberty["fast"]] + constraints
    missing = []
    for path in needed:
        if not Path(path).is_file() and path not in missing:
            missing.append(path)
    problems += [f"missing {path}" for path in missing]
    if not options.liberty_slow or not options.liberty_fast:
        problems.append("no Liberty of the standard cells was given for both corners")
    if shutil.which("sta") is None:
        problems.append("sta is not on the PATH")

    if problems:
        for line in problems:
            print(f"handoff {revision}: {line}", file=sys.stderr)
        print(f"handoff {revision}: FAILED, no manifest written", file=sys.stderr)
        return False

    # Copies
    shutil.rmtree(staging, ignore_errors=True)
    logs.mkdir(parents=True, exist_ok=True)
    for source, target in copies:
        (staging / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, staging / target)
        print(f"handoff {revision}: {target} from {source}")

    # Constraints of each mode
    # The mode's SDC and flow.sdc are read on the delivered netlist and parasitics, so that the port budgets'
    # reference register is resolved, and written out without the project's Tcl.
    for level, mode, liberty, constraints in sessions:
        target = Path(level) / f"{level}_{mode}.sdc"
        log = logs / f"{level}_{mode}.log"
        environment = dict(os.environ)
        environment.update({
            "HANDOFF_LEVEL": level,
            "HANDOFF_LIBERTY_SLOW": " ".join(str(path) for path in liberty["slow"]),
            "HANDOFF_LIBERTY_FAST": " ".join(str(path) for path in liberty["fast"]),
            "HANDOFF_NETLIST": str(staging / level / f"{level}.v"),
            "HANDOFF_SPEF": str(staging / level / f"{level}.spef"),
            "HANDOFF_SDC": " ".join(str(path) for path in constraints),
            "HANDOFF_OUT": str(staging / target),
        })
        command = ["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit", "scripts/handoff_sdc.tcl"]
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
        # sta only warns about a netlist, SPEF or SDC that does not match the design, so every message after the
        # Liberty is read fails the step
        text = log.read_text()
        marker = "handoff: Liberty read\n"
        after = text.split(marker, 1)[1] if marker in text else "Error: the Liberty was not read\n"
        stray = [line for line in after.splitlines() if line.startswith(("Warning", "Error"))]
        written = staging / target
        if status != 0 or stray or not written.is_file() or "create_clock" not in written.read_text():
            print(f"handoff {revision}: writing {target} failed (sta exit {status}, {len(stray)} messages), see {log}",
                  file=sys.stderr)
            for line in stray[:3]:
                print(f"handoff {revision}:   {line}", file=sys.stderr)
            shutil.rmtree(staging, ignore_errors=True)
            print(f"handoff {revision}: FAILED, no manifest written", file=sys.stderr)
            return False
        print(f"handoff {revision}: {target} written by sta")

    # Manifest, written only once every file is in place
    rows = []
    for path in sorted(staging.rglob("*")):
        if path.is_file():
            name = path.relative_to(staging)
            rows.append((name.as_posix(), path.stat().st_size, sha256(path), runs[name.parts[0]]))
    shutil.rmtree(final, ignore_errors=True)
    staging.rename(final)
    manifest_dir.mkdir(parents=True, exist_ok=True)
    temporary = manifest.with_suffix(".tsv.new")
    with open(temporary, "w", newline="") as stream:
        stream.write(f"# Generated by make handoff (scripts/handoff.py): the {revision} revision's hand-off files\n")
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(("file", "bytes", "sha256", "run"))
        writer.writerows(rows)
    temporary.replace(manifest)
    print(f"handoff {revision}: {len(rows)} files in {final}, manifest {manifest}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rev", default="base eco", help="revisions, base and/or eco")
    parser.add_argument("--levels", default=" ".join(LEVELS), help="levels to hand off")
    parser.add_argument("--build-root", default="build")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--manifests", default="", help="manifest folder; handoff/ for a whole hand-off")
    parser.add_argument("--signoff-csv", default="runs/signoff.csv")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=N")
    parser.add_argument("--liberty-slow", default="", help="standard cell and SRAM Liberty of the slow corner")
    parser.add_argument("--liberty-fast", default="", help="the same of the fast corner")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    options.liberty_slow = split_list(options.liberty_slow)
    options.liberty_fast = split_list(options.liberty_fast)

    revisions = split_list(options.rev)
    levels = split_list(options.levels)
    unknown = [name for name in revisions if name not in REVISIONS] + [name for name in levels if name not in LEVELS]
    bad_runs = [pair for pair in options.run if "=" not in pair or pair.split("=", 1)[0] not in LEVELS]
    if unknown or bad_runs or not revisions or not levels:
        parser.error(f"unknown revision or level {unknown}, or run not given as LEVEL=N {bad_runs}")
    # A level's run differs between the revisions, so a run given by hand serves one revision only
    if options.run and len(revisions) > 1:
        parser.error("a run given as LEVEL=N needs exactly one revision")

    passed = [hand_off(revision, levels, options) for revision in revisions]
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
