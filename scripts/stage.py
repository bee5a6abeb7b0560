#!/usr/bin/env python3
"""Runs a flow stage unless the content of its inputs is unchanged."""

import argparse
import hashlib
import os
import subprocess
import sys

STAMPS = os.path.join("build", "stamps")


def files_under(paths, excluded):
    found = []
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"stage: input {path} does not exist")
        if os.path.isfile(path):
            found.append(path)
            continue
        for root, dirs, names in os.walk(path):
            dirs.sort()
            for name in sorted(names):
                found.append(os.path.join(root, name))
    excluded = [os.path.normpath(path) for path in excluded]
    kept = set()
    for path in found:
        path = os.path.normpath(path)
        if any(path == skip or path.startswith(skip + os.sep) for skip in excluded):
            continue
        kept.add(path)
    return sorted(kept)


def digest(args):
    sha = hashlib.sha256()
    sha.update(("command " + " ".join(args.command) + "\n").encode())
    for key in args.key:
        sha.update(("key " + key + "\n").encode())

    # a stage reruns whenever one that it follows has run again
    for stage in args.after:
        previous = os.path.join(STAMPS, stage)
        if not os.path.isfile(previous):
            sys.exit(f"stage: {args.name} follows {stage}, which has no stamp")
        with open(previous) as handle:
            sha.update(("after " + handle.read().strip() + "\n").encode())
    for path in files_under(args.inputs, args.exclude):
        sha.update(("file " + path + "\n").encode())
        with open(path, "rb") as handle:
            sha.update(hashlib.sha256(handle.read()).hexdigest().encode())
    return sha.hexdigest()


def dry_run():
    """True under make -n, whose flags reach this script in MAKEFLAGS."""
    # GNU make puts its one-letter flags first, as one word without a dash
    flags = os.environ.get("MAKEFLAGS", "").split()
    if not flags or flags[0].startswith("-") or "=" in flags[0]:
        return False
    return "n" in flags[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--key", action="append", default=[])
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--exclude", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stage: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    args.command = sys.argv[split + 1:]
    if not args.command:
        sys.exit("stage: no command after --")

    stamp = os.path.join(STAMPS, args.name)
    current = digest(args)

    # make -n runs a recipe line that names $(MAKE), so this script runs
    # under a dry run too; it then reports and leaves the stamp alone, since
    # the command that it calls builds nothing
    if dry_run():
        state = "up to date" if os.path.isfile(stamp) and open(stamp).read().strip() == current else "would run"
        print(f"stage: {args.name} {state} ({current[:12]}), dry run", flush=True)
        return 0
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if os.path.isfile(stamp) and outputs_present:
        with open(stamp) as handle:
            if handle.read().strip() == current:
                print(f"stage: {args.name} is up to date ({current[:12]})", flush=True)
                return 0

    os.makedirs(STAMPS, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage: {args.name} runs ({current[:12]})", flush=True)
    status = subprocess.call(args.command)
    if status != 0:
        print(f"stage: {args.name} failed with status {status}", flush=True)
        return status
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage: {args.name} left no {' '.join(missing)}", flush=True)
        return 1
    with open(stamp, "w") as handle:
        handle.write(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
