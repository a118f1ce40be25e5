#!/usr/bin/env python3
import argparse
import math
import re
import sys

KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "drc_violations", "unrouted_nets")

# Listed figures are rounded to 0.1 ps and 0.01 ns, so a summary may lie this far past them.
TOLERANCE_PS = {"setup_wns_ps": 0.05, "setup_tns_ps": 5.0, "hold_wns_ps": 0.05}

NUMBER = r"[-+]?\d+(?:\.\d+)?"
PHRASES = {
    "router setup WNS": re.compile(rf"router setup WNS ({NUMBER}) ps"),
    "router hold WNS": re.compile(rf"router hold WNS ({NUMBER}) ps"),
}
SETUP_TNS = re.compile(rf", TNS ({NUMBER}) ns")

PENDING_HELP = """\
Rows of a key, spaces and a reason. A row waives a router miss only through
figures that its reason gives in these phrases, and only up to them:
"router setup WNS -37.6 ps", optionally followed by ", TNS -0.83 ns", and
"router hold WNS -3.0 ps". A summary may exceed a listed figure by 0.05 ps
(WNS) or 0.005 ns (TNS). DRC violations and unrouted nets are never waived."""


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for line in summary:
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in KEYS or fields[0] in figures:
                raise ValueError(f"{path}: unexpected line: {line.rstrip()}")
            value = float(fields[1])
            if not math.isfinite(value):
                raise ValueError(f"{path}: unexpected line: {line.rstrip()}")
            figures[fields[0]] = value
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return figures


def pending_reasons(path, key):
    reasons = []
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                fields = line.split(None, 1)
                if fields[0] == key:
                    reasons.append(fields[1].strip() if len(fields) > 1 else "")
    if len(reasons) > 1:
        raise ValueError(f"{path}: {key} is listed {len(reasons)} times")
    return reasons[0] if reasons else None


# WAIVED FIGURES
def waived_figures(key, reason):
    waived = {}
    for phrase, pattern in PHRASES.items():
        starts = [match.start() for match in re.finditer(re.escape(phrase), reason)]
        if len(starts) > 1:
            raise ValueError(f"{key} gives {phrase} {len(starts)} times")
        if not starts:
            continue
        match = pattern.match(reason, starts[0])
        if match is None:
            raise ValueError(f"{key} gives {phrase} without a figure in ps")
        quantity = "setup_wns_ps" if "setup" in phrase else "hold_wns_ps"
        waived[quantity] = float(match.group(1))

        if quantity == "setup_wns_ps" and reason.startswith(", TNS", match.end()):
            total = SETUP_TNS.match(reason, match.end())
            if total is None:
                raise ValueError(f"{key} gives a setup TNS without a figure in ns")
            waived["setup_tns_ps"] = float(total.group(1)) * 1000.0

    for quantity, value in waived.items():
        if value >= 0:
            raise ValueError(f"{key} lists {quantity} {value:g}, which is not a miss")
    return waived


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending", help=PENDING_HELP)
    # A stage ahead of the level's last lists its own misses under a key of its own.
    parser.add_argument("--open-key")
    args = parser.parse_args()

    open_key = args.open_key or f"{args.level}:slack"
    try:
        figures = read_summary(args.summary)
        reason = pending_reasons(args.pending, open_key)
        waived = waived_figures(open_key, reason) if reason is not None else {}
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    if figures["drc_violations"] != 0:
        failures.append(f"router DRC count is {figures['drc_violations']:.0f} (negative: no report)")
    if figures["unrouted_nets"] != 0:
        failures.append(f"{figures['unrouted_nets']:.0f} nets have no wire")

    names = {"setup_wns_ps": "router setup WNS", "setup_tns_ps": "router setup TNS", "hold_wns_ps": "router hold WNS"}
    for quantity, name in names.items():
        value = figures[quantity]
        if value >= 0:
            continue
        miss = f"{quantity} is {value:.1f} ps and {open_key}"
        if reason is None:
            failures.append(f"{miss} is not listed")
        elif quantity not in waived:
            failures.append(f"{miss} lists no {name}")
        elif value < waived[quantity] - TOLERANCE_PS[quantity]:
            failures.append(f"{miss} waives no more than {waived[quantity]:.1f} ps")
        else:
            print(f"open: {quantity} {value:g} ps within the {waived[quantity]:.1f} ps listed as {open_key}")

    for failure in failures:
        print(f"FAIL: {args.level} {failure}")
    if failures:
        return 1
    print(f"PASS: {args.level} routed, " + ", ".join(f"{key} {figures[key]:g}" for key in KEYS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
