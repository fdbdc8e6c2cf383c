#!/usr/bin/env python3
"""Holds the routed layout's results to zero: setup and hold slack, router
violations, unrouted nets and extraction. A miss passes only while
signoff/pending lists it under its key."""
import argparse
import sys

KEYS = {
    "extracted": "flow_extraction",
    "unrouted_nets": "flow_unrouted_nets",
    "setup_slack_ps": "flow_setup_slack",
    "hold_slack_ps": "flow_hold_slack",
    "router_violations": "flow_router_violations",
}


def read_summary(path):
    values = {}
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in KEYS:
                sys.exit(f"check_flow_results: unreadable line in {path}: {line.rstrip()}")
            values[words[0]] = float(words[1])
    return values


def count_violations(path):
    count = 0
    with open(path) as report:
        for line in report:
            if "violation type" in line:
                count += 1
    return count


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words:
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    values = read_summary(args.summary)
    missing = [name for name in KEYS if name not in values and name != "router_violations"]
    if missing:
        sys.exit(f"check_flow_results: {args.summary} lacks {', '.join(missing)}")
    values["router_violations"] = count_violations(args.drc)
    listed = pending_keys(args.pending)

    misses = {
        "extracted": values["extracted"] != 1,
        "unrouted_nets": values["unrouted_nets"] > 0,
        "setup_slack_ps": values["setup_slack_ps"] < 0,
        "hold_slack_ps": values["hold_slack_ps"] < 0,
        "router_violations": values["router_violations"] > 0,
    }
    failed = 0
    for name, missed in misses.items():
        key = KEYS[name]
        if not missed:
            verdict = "pass"
        elif key in listed:
            verdict = f"open, listed as {key}"
        else:
            verdict = f"FAIL, not listed as {key}"
            failed += 1
        print(f"{name} {values[name]:g}: {verdict}")
    print(f"flow results: {'FAIL' if failed else 'PASS'} ({failed} unlisted)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
