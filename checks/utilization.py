#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="starting utilization from the floorplan-stage record")
    parser.add_argument("record")
    parser.add_argument("--target-pct", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        with open(args.record) as record:
            lines = record.read().splitlines()
    except OSError as error:
        print(f"utilization: cannot read {args.record} ({error.strerror})")
        return 1
    values = []
    for line in lines:
        words = line.split()
        if words[:1] == ["utilization_pct"]:
            try:
                values.append(float(words[1]))
            except (IndexError, ValueError):
                print(f"utilization: unreadable line in {args.record}: {line.strip()}")
                return 1
    if len(values) != 1:
        print(f"utilization: {args.record} has {len(values)} utilization_pct lines, expected one")
        return 1

    value = values[0]
    low = args.target_pct - args.tolerance_pct
    high = args.target_pct + args.tolerance_pct
    inside = low <= value <= high
    print(f"utilization: {value:.2f}% at the floorplan stage, target {args.target_pct:g} +- {args.tolerance_pct:g}%")
    print(f"utilization: {'PASS' if inside else 'FAIL'}")
    return 0 if inside else 1


if __name__ == "__main__":
    sys.exit(main())
