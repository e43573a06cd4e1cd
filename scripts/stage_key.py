#!/usr/bin/env python3
"""Content key of one stage of make signoff.

Writes KEYFILE with a SHA-256 over the named files and folders (every file below each folder, in name order, by
its path and content) and over the words given with --words, such as the stage's thread count. A path given after
--exclude is left out of the folders named (the top's ECO revision scripts, which its base stages don't read). The
file is only rewritten when the key changes, so make, which compares its date with the stage's stamp, runs the
stage again when the content of its inputs changes, and not when only their dates do, as in a fresh checkout.

    stage_key.py KEYFILE [--words "W ..."] PATH ... [--exclude PATH] ...
"""
import hashlib
import os
import sys


def files_below(path):
    if os.path.isfile(path):
        yield path
        return
    if not os.path.isdir(path):
        sys.exit(f"stage_key.py: no file or folder {path}")
    for root, dirs, names in os.walk(path):
        dirs[:] = sorted(d for d in dirs if d not in ("__pycache__", ".git"))
        for name in sorted(names):
            yield os.path.join(root, name)


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    keyfile = argv[0]
    args = argv[1:]
    words = ""
    if args and args[0] == "--words":
        if len(args) < 2:
            sys.exit("stage_key.py: --words needs its words")
        words = args[1]
        args = args[2:]
    paths = []
    excluded = set()
    while args:
        if args[0] == "--exclude":
            if len(args) < 2:
                sys.exit("stage_key.py: --exclude needs a path")
            if not os.path.exists(args[1]):
                sys.exit(f"stage_key.py: no file or folder {args[1]} to exclude")
            excluded.add(os.path.normpath(args[1]))
            args = args[2:]
        else:
            paths.append(args[0])
            args = args[1:]
    if not paths:
        sys.exit("stage_key.py: no input is named")

    def kept(name):
        parts = os.path.normpath(name).split(os.sep)
        return not any(os.sep.join(parts[:i]) in excluded for i in range(1, len(parts) + 1))
    digest = hashlib.sha256()
    digest.update(b"words\0" + words.encode() + b"\0")
    count = 0
    for path in paths:
        for name in filter(kept, files_below(path)):
            with open(name, "rb") as handle:
                content = handle.read()
            digest.update(name.encode() + b"\0" + hashlib.sha256(content).digest())
            count += 1
    key = f"{digest.hexdigest()}  {count} files\n"
    old = None
    if os.path.exists(keyfile):
        with open(keyfile) as handle:
            old = handle.read()
    if old != key:
        os.makedirs(os.path.dirname(keyfile) or ".", exist_ok=True)
        with open(keyfile + ".new", "w") as handle:
            handle.write(key)
        os.replace(keyfile + ".new", keyfile)
        print(f"{keyfile}: {'new key' if old is None else 'inputs changed'}")


if __name__ == "__main__":
    main(sys.argv[1:])
