#!/usr/bin/env python3
import argparse
import sys

KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "drc_violations", "unrouted_nets")


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for line in summary:
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in KEYS:
                raise ValueError(f"{path}: unexpected line: {line.rstrip()}")
            figures[fields[0]] = float(fields[1])
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return figures


def open_items(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    # A stage ahead of the level's last lists its own misses under a key of its own.
    parser.add_argument("--open-key")
    args = parser.parse_args()

    try:
        figures = read_summary(args.summary)
        listed = open_items(args.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    if figures["drc_violations"] != 0:
        failures.append(f"router DRC count is {figures['drc_violations']:.0f} (negative: no report)")
    if figures["unrouted_nets"] != 0:
        failures.append(f"{figures['unrouted_nets']:.0f} nets have no wire")
    open_key = args.open_key or f"{args.level}:slack"
    timing_listed = open_key in listed
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if figures[key] < 0:
            if timing_listed:
                print(f"open: {key} {figures[key]:.1f} ps, listed as {open_key}")
            else:
                failures.append(f"{key} is {figures[key]:.1f} ps and {open_key} is not listed")

    for failure in failures:
        print(f"FAIL: {args.level} {failure}")
    if failures:
        return 1
    print(f"PASS: {args.level} routed, " + ", ".join(f"{key} {figures[key]:g}" for key in KEYS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
