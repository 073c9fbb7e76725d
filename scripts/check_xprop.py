#!/usr/bin/env python3
"""Fail when a control output of cherbourg_vo is X or Z after reset, or when a window read returns unknown data while reg_ack is high, in a four-state run (as tests/cases/checks/xprop_unreset_valid.v and xprop_window_unknown.v do)."""

import argparse
import re

from check_sim import CheckError, main_guard, simulate

BENCH_TOP = "cvo_xprop_tb"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {top}, {files} and {args}")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell or macro model, repeatable")
    parser.add_argument("--label", required=True, help="name of the design view in the report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--sim-extra", default="", help="simulator options for this design view only")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("design", nargs="+", help="RTL files or one netlist")
    args = parser.parse_args()

    # The bench goes first, so that the cells' timescale does not carry over to it.
    files = [args.bench] + args.design + args.model
    output = simulate(args.simulator, BENCH_TOP, files, [], args.log, args.timeout, extra=args.sim_extra)

    for line in output.splitlines():
        if line.startswith("XPROP"):
            print(f"{args.label}: {line}")
    summary = re.search(r"^XPROP edges checked (\d+), unknown (\d+), result words (\d+)", output, re.M)
    if summary is None:
        raise CheckError(f"{args.label}: the bench printed no summary, log in {args.log}")
    if "XPROP FAIL" in output or not re.search(r"^XPROP PASS$", output, re.M):
        raise CheckError(f"{args.label}: unknown control outputs or no traffic, log in {args.log}")
    window = re.search(r"^XPROP window reads (\d+), bad read data (\d+)", output, re.M)
    if window is None:
        raise CheckError(f"{args.label}: the bench printed no window read summary, log in {args.log}")
    edges = int(summary[1])
    if edges < 1000:
        raise CheckError(f"{args.label}: only {edges} clock edges were checked")
    if int(window[1]) < 2:
        raise CheckError(f"{args.label}: only {window[1]} window reads were made")
    if int(window[2]) != 0:
        raise CheckError(f"{args.label}: {window[2]} window read edges with unknown or wrong data, log in {args.log}")
    print(f"PASS {args.label}: {edges} clock edges, no unknown control output, {summary[3]} result words, "
          f"{window[1]} window reads with known data")
    return 0


if __name__ == "__main__":
    main_guard(main)
