#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import gatelevel

BENCH = Path(__file__).with_name("xprop_tb.sv")


def main():
    parser = argparse.ArgumentParser(description="four-state run after both resets: no control output unknown")
    parser.add_argument("sources", nargs="+", help="the final netlist, or the RTL files in order")
    parser.add_argument("--label", required=True, help="netlist or rtl, for the report")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in args.sources + args.model if not Path(path).is_file()]
    if missing:
        print(f"xprop ({args.label}): missing {missing[0]}")
        return 1
    # The RTL needs the cell models too, for the clock gate that its wrapper instantiates.
    files = gatelevel.cell_model_files(work / "cells") + args.model + args.sources + [str(BENCH)]
    try:
        status, log = gatelevel.simulate(files, "xprop_tb", work, f"xprop_{args.label}")
    except (OSError, ValueError) as error:
        print(f"xprop ({args.label}): the simulation cannot run: {error}")
        return 1
    for line in log.splitlines():
        if "xprop" in line:
            print(f"{line} ({args.label})")
    if status != 0 or "xprop: control outputs known in every cycle" not in log:
        print(f"xprop ({args.label}): FAIL (simulator exit {status}, log {work / f'xprop_{args.label}.log'})")
        return 1
    print(f"xprop ({args.label}): PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
