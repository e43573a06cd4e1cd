#!/usr/bin/env python3
"""Stage times of make signoff, and the stages that have no stamp.

    stage_times.py STAMPS STAGE ...

Prints each stage's wall time in minutes from STAMPS/times.tsv (the last run of each stage), the time from the
first start to the last end, and the stages whose stamp is missing. Exits with 1 when a stage has no stamp, or
when times.tsv has a line it can't read.
"""
import os
import sys
import time


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamps, stages = argv[0], argv[1:]
    times = {}
    path = os.path.join(stamps, "times.tsv")
    if os.path.exists(path):
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                    print(f"{path}:{number}: not a stage line: {line.rstrip()}")
                    return 1
                times[fields[0]] = (int(fields[1]), int(fields[2]))
    missing = [stage for stage in stages if not os.path.exists(os.path.join(stamps, stage))]
    print(f"{'stage':24} {'start (UTC)':>12} {'minutes':>8}")
    for stage in stages:
        if stage in times:
            start, end = times[stage]
            clock = time.strftime("%H:%M", time.gmtime(start))
            mark = "" if stage not in missing else "  (no stamp: this run failed or stopped)"
            print(f"{stage:24} {clock:>12} {(end - start) / 60:8.1f}{mark}")
        else:
            print(f"{stage:24} {'':>12} {'':>8}  not run")
    if times:
        first = min(start for start, _ in times.values())
        last = max(end for _, end in times.values())
        print(f"from the first start to the last end: {(last - first) / 3600:.2f} h")
    if missing:
        print("stages without a stamp: " + " ".join(missing))
        return 1
    print("every stage has its stamp")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
