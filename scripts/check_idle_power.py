#!/usr/bin/env python3
"""Fail when the standard cells draw more than 15% of their workload power with the clock running and no frame, at one functional mode's core clock (tests/cases/checks/power_idle_high.txt fails the limit); break a window's power down on request; `summary DIR...` tabulates the modes' results."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

from check_scan import Netlist
from check_sim import CheckError, main_guard, simulate
from power_breakdown import read_liberty, timer_groups

WINDOW_TOP = "cvo_power_window"
DUT_SCOPE = "cvo_power_window.bench.dut"
WINDOWS = (("busy", "busy_start_ns", "busy_end_ns"), ("idle", "idle_start_ns", "idle_end_ns"))
MIN_ANNOTATED = 0.95
NET_ACTIVITY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$", re.M)
CORE_CLOCK = "clk"
PERIOD_VARIABLE = "CVO_CLK_PERIOD"
# The simulator rounds each half period to 1 ps.
SIMULATED_PERIOD_TOLERANCE_NS = 0.0021
RESULT_FILE = "result.json"
# The data-only pass keeps a trace of clock activity, because the timer
# weighs a flop's output energy by the toggle rate of its related clock pin.
DATA_ONLY_CLOCK = 1e-6


def mode_settings(modes_path, name, sdc):
    """The variables that a functional mode sets for the SDC, from the sign-off configuration's modes."""
    try:
        modes = tomllib.loads(Path(modes_path).read_text()).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read the modes in {modes_path}: {error}")
    found = [mode for mode in modes if mode.get("name") == name]
    if not found:
        known = ", ".join(mode.get("name", "?") for mode in modes)
        raise CheckError(f"no mode {name} in {modes_path} (modes: {known})")
    mode = found[0]
    if [str(Path(path)) for path in mode.get("sdc", [])] != [str(Path(sdc))]:
        raise CheckError(f"mode {name} reads {mode.get('sdc', [])}, not {sdc}")
    variables = {key: str(value) for key, value in mode.get("vars", {}).items()}
    if PERIOD_VARIABLE not in variables:
        raise CheckError(f"mode {name} sets no {PERIOD_VARIABLE}")
    try:
        period = float(variables[PERIOD_VARIABLE])
    except ValueError:
        raise CheckError(f"mode {name} sets {PERIOD_VARIABLE} to {variables[PERIOD_VARIABLE]!r}, not a number")
    if period <= 0:
        raise CheckError(f"mode {name} sets {PERIOD_VARIABLE} to {period}")
    return variables, period


def simulated_period(output, run, period_ns):
    found = re.findall(r"^CLOCK PERIOD ([\d.]+)", output, re.M)
    if len(found) != 1:
        raise CheckError(f"the {run} run printed {len(found)} CLOCK PERIOD lines, not one")
    seen = float(found[0])
    if abs(seen - period_ns) > SIMULATED_PERIOD_TOLERANCE_NS:
        raise CheckError(f"the {run} run clocked the core at {seen} ns, the mode at {period_ns} ns")
    return seen


def timer_period(output, mode, period_ns):
    found = re.findall(rf"^CLOCK PERIOD {CORE_CLOCK} ([\d.]+)\s*$", output, re.M)
    if len(found) != 1:
        raise CheckError(f"the timer printed {len(found)} periods of {CORE_CLOCK}, not one")
    seen = float(found[0])
    if abs(seen - period_ns) > 1e-5:
        raise CheckError(f"the timer read a {CORE_CLOCK} period of {seen} ns, where mode {mode} sets {period_ns} ns")
    return seen


def figures_of(output):
    if "BENCH FAIL" in output or not re.search(r"^BENCH PASS\s*$", output, re.M):
        failure = re.search(r"^BENCH FAIL.*$", output, re.M)
        raise CheckError("the workload run did not pass, so its windows are unknown"
                         + (f": {failure[0]}" if failure else ""))
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([\d.]+)", output, re.M)}
    for _, start, end in WINDOWS:
        if start not in figures or end not in figures:
            raise CheckError(f"the workload run printed no FIGURE {start} or {end}")
        if figures[end] <= figures[start]:
            raise CheckError(f"window {start} to {end} is empty")
    return figures


def pin_activity(net_saif, netlist, window_ns, out_path):
    """Rewrite the simulator's net activity as activity on every cell pin, which the timer reads."""
    text = Path(net_saif).read_text(errors="replace")
    timescale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if timescale is None or duration is None or "(INSTANCE" not in text:
        raise CheckError(f"{net_saif} has no TIMESCALE, DURATION or INSTANCE")
    unit_ns = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale[2]] * int(timescale[1])
    recorded_ns = int(duration[1]) * unit_ns
    if abs(recorded_ns - window_ns) > 0.01 * window_ns:
        raise CheckError(f"{net_saif} covers {recorded_ns:.1f} ns, the window {window_ns:.1f} ns")
    nets = {name.replace("\\", ""): activity for name, activity in NET_ACTIVITY.findall(text)}
    header = text[:text.index("(INSTANCE")]
    pins = 0
    missing = 0
    with open(out_path, "w") as out:
        out.write(header)
        out.write("(INSTANCE cherbourg_vo\n")
        for name, connections in netlist.pins.items():
            rows = []
            for pin, net in connections.items():
                activity = nets.get(net)
                if activity is None:
                    missing += 1
                    continue
                rows.append(f"({pin} {activity})")
            if rows:
                # The timer takes dots as part of a flat name but needs brackets escaped.
                escaped = re.sub(r"([\[\]])", r"\\\1", name)
                out.write(f"(INSTANCE {escaped}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
                pins += len(rows)
        out.write(")\n)\n")
    return pins, missing


def timer_script(args, variables, saifs, out=None):
    lines = [f"read_liberty {lib}" for lib in args.liberty]
    lines += [
        f"read_verilog {args.netlist}",
        "link_design cherbourg_vo",
        f"set ::clock_tree_built {1 if args.clock_tree else 0}",
    ]
    lines += [f"set ::{name} {value}" for name, value in sorted(variables.items())]
    lines += [
        f"read_sdc {args.sdc}",
        f'puts "CLOCK PERIOD {CORE_CLOCK} [get_property [get_clocks {CORE_CLOCK}] period]"',
    ]
    if args.spef:
        lines.append(f"read_spef {args.spef}")
    if args.breakdown:
        masters = read_liberty(args.liberty)
        flops = sorted(name for name, master in masters.items() if master.is_register)
        clock_pins = sorted({masters[name].clock_pin for name in flops})
        lines += [
            f"source {Path(__file__).with_name('register_power.tcl')}",
            f"set registers [register_cells {{{' '.join(flops)}}}]",
        ]
    for window, saif in saifs:
        lines += [
            f'puts "POWER WINDOW {window}"',
            f"read_saif -scope cherbourg_vo {saif}",
            "report_activity_annotation",
            "report_power",
        ]
        if window in args.breakdown:
            lines += [
                f"report_power -instances [get_cells *] -digits 9 > {out / (window + '_instances.txt')}",
                f"set settings [register_activity $registers {{{' '.join(clock_pins)}}}]",
                f"write_clock_origins $settings {out / (window + '_clock_origins.txt')}",
                "scale_register_activity $settings 1 0",
                f"report_power -instances $registers -digits 9 > {out / (window + '_clock_pins.txt')}",
                f"read_saif -scope cherbourg_vo {saif}",
                f"scale_register_activity $settings {DATA_ONLY_CLOCK} 1",
                f"report_power -instances $registers -digits 9 > {out / (window + '_register_data.txt')}",
            ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {top}, {files} and {args}")
    parser.add_argument("--activity", required=True, help="simulator options with {saif}, {scope} and {from_ps}")
    parser.add_argument("--timer", required=True, help="static timer command that runs a Tcl file and exits")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--window-bench", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--liberty", action="append", required=True, help="typical Liberty, cells first")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--modes", required=True, help="TOML file whose [[mode]] tables give each mode's SDC variables")
    parser.add_argument("--mode", required=True, help="functional mode, which sets the bench's and the SDC's core period")
    parser.add_argument("--design", default="design.json", help="design description, whose clocks the breakdown reads")
    parser.add_argument("--spef", help="parasitics of the routed netlist")
    parser.add_argument("--clock-tree", action="store_true", help="the netlist holds its clock tree")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--breakdown", action="append", default=[], choices=[window for window, _, _ in WINDOWS],
                        help="also break this window's power down by class, unit and clock branch")
    parser.add_argument("--tables", help="skip the runs and judge a saved timer report (for the bad case)")
    parser.add_argument("netlist")
    args = parser.parse_args()

    variables, period_ns = mode_settings(args.modes, args.mode, args.sdc)
    print(f"mode {args.mode}: {CORE_CLOCK} period {period_ns} ns")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / RESULT_FILE).unlink(missing_ok=True)
    simulated = None

    if args.tables:
        timer_output = Path(args.tables).read_text()
        print(f"judging the saved report {args.tables}")
    else:
        # The benches go first, so that the cells' timescale does not carry over to them.
        files = [args.bench, args.netlist] + args.model
        if args.spef and not Path(args.spef).is_file():
            raise CheckError(f"missing file: {args.spef}")
        plusargs = shlex.split(args.plusargs) + [f"+period_ns={variables[PERIOD_VARIABLE]}"]

        # windows from a whole run
        output = simulate(args.simulator, WINDOW_TOP, [args.window_bench] + files, plusargs,
                          out / "workload.log", args.timeout)
        simulated = simulated_period(output, "workload", period_ns)
        figures = figures_of(output)

        # activity of each window, in a run that ends with it
        netlist = Netlist(args.netlist)
        saifs = []
        for window, start, end in WINDOWS:
            net_saif = out / f"{window}.nets.saif"
            net_saif.unlink(missing_ok=True)
            activity = args.activity.format(saif=shlex.quote(str(net_saif)), scope=DUT_SCOPE,
                                            from_ps=round(figures[start] * 1000))
            window_output = simulate(args.simulator, WINDOW_TOP, [args.window_bench] + files,
                                     plusargs + [f"+window_end_ns={figures[end]:.3f}"],
                                     out / f"{window}.log", args.timeout, extra=activity)
            if not re.search(r"^WINDOW END", window_output, re.M) or "BENCH FAIL" in window_output:
                raise CheckError(f"the {window} run did not reach the end of its window, log in {out / (window + '.log')}")
            simulated_period(window_output, window, period_ns)
            if not net_saif.is_file():
                raise CheckError(f"the {window} run wrote no activity file {net_saif}")
            pin_saif = out / f"{window}.saif"
            pins, missing = pin_activity(net_saif, netlist, figures[end] - figures[start], pin_saif)
            print(f"{window}: {figures[start]:.1f} to {figures[end]:.1f} ns, activity on {pins} pins, {missing} pins without")
            saifs.append((window, pin_saif))

        script = out / "power.tcl"
        for window in args.breakdown:
            for part in ("instances", "clock_origins", "clock_pins", "register_data"):
                (out / f"{window}_{part}.txt").unlink(missing_ok=True)
        script.write_text(timer_script(args, variables, saifs, out))
        print(f"timer running {script}", flush=True)
        try:
            result = subprocess.run(shlex.split(args.timer) + [str(script)], capture_output=True, text=True,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the timer ran longer than {args.timeout} s")
        timer_output = result.stdout + result.stderr
        (out / "power.log").write_text(timer_output)
        if result.returncode != 0:
            raise CheckError(f"the timer ended with exit status {result.returncode}, log in {out / 'power.log'}")

    unmatched = re.findall(r"^Warning.*not connected to net.*$", timer_output, re.M)
    if unmatched:
        raise CheckError(f"{len(unmatched)} parasitic records name a pin that the netlist does not join "
                         f"to that net, such as: {unmatched[0]}")

    timer_period(timer_output, args.mode, period_ns)
    tables = timer_groups(timer_output)
    if set(tables) != {"busy", "idle"}:
        raise CheckError(f"the timer reported windows {sorted(tables)}, not busy and idle")

    if args.tables:
        print("parasitics: as in the saved report")
    else:
        print("parasitics: " + (args.spef if args.spef else "none, wire loads only (not a routed netlist)"))
    print(f"{'window':8} {'cells mW':>9} {'sequential':>11} {'combinational':>14} {'clock':>8} {'macros mW':>10} {'annotated':>10}")
    cells = {}
    for window in ("busy", "idle"):
        rows = tables[window]
        cells[window] = rows["Total"] - rows["Macro"] - rows["Pad"]
        print(f"{window:8} {cells[window] * 1e3:9.2f} {rows['Sequential'] * 1e3:11.2f} {rows['Combinational'] * 1e3:14.2f} "
              f"{rows['Clock'] * 1e3:8.2f} {rows['Macro'] * 1e3:10.2f} {rows['annotated'] * 100:9.1f}%")
    if not args.tables:
        for window in args.breakdown:
            start_key = next(key for name, key, _ in WINDOWS if name == window)
            breakdown(args, out, window, figures[start_key], period_ns)
    for window in ("busy", "idle"):
        if tables[window]["annotated"] < MIN_ANNOTATED:
            raise CheckError(f"only {tables[window]['annotated'] * 100:.1f}% of the pins have activity in the {window} window")
    if cells["busy"] <= 0:
        raise CheckError("no standard-cell power in the busy window")
    ratio = cells["idle"] / cells["busy"]
    print(f"idle / busy standard-cell power: {ratio * 100:.1f}% (limit {args.limit * 100:.0f}%)")
    result = {
        "mode": args.mode,
        "period_ns": period_ns,
        "simulated_period_ns": simulated,
        "netlist": args.netlist,
        "spef": args.spef,
        "source": args.tables,
        "busy_total_mw": tables["busy"]["Total"] * 1e3,
        "busy_cells_mw": cells["busy"] * 1e3,
        "busy_macros_mw": tables["busy"]["Macro"] * 1e3,
        "idle_total_mw": tables["idle"]["Total"] * 1e3,
        "idle_cells_mw": cells["idle"] * 1e3,
        "idle_share": ratio,
        "limit": args.limit,
    }
    (out / RESULT_FILE).write_text(json.dumps(result, indent=2) + "\n")
    if ratio > args.limit:
        raise CheckError(f"idle standard-cell power is {ratio * 100:.1f}% of the workload's, above {args.limit * 100:.0f}%")
    print("PASS idle power")
    return 0


def summary(folders):
    """Table of the workload and idle power of each mode's run, failing on a missing run or a share over its limit."""
    if not folders:
        raise CheckError("summary needs the result folder of each mode")
    print(f"{'mode':10} {'clk ns':>9} {'workload mW':>12} {'cells mW':>9} {'idle cells mW':>14} {'idle share':>11}  result")
    failed = []
    rows = {}
    for folder in folders:
        path = Path(folder) / RESULT_FILE
        try:
            row = json.loads(path.read_text())
            mode = row["mode"]
            figures = [row[key] for key in ("period_ns", "busy_total_mw", "busy_cells_mw", "idle_cells_mw",
                                            "idle_share", "limit")]
        except (OSError, ValueError, KeyError) as error:
            print(f"{'?':10} {folder}: no result ({error.__class__.__name__}), the run failed or did not run")
            failed.append(str(folder))
            continue
        period, busy_total, busy_cells, idle_cells, share, limit = figures
        verdict = "pass" if share <= limit else f"FAIL, above {limit * 100:.0f}%"
        if share > limit:
            failed.append(mode)
        rows[mode] = row
        print(f"{mode:10} {period:9.6g} {busy_total:12.2f} {busy_cells:9.2f} {idle_cells:14.2f} "
              f"{share * 100:10.1f}%  {verdict}")
    for mode, row in rows.items():
        if row.get("source"):
            print(f"{mode}: judged from the saved report {row['source']}")
        else:
            print(f"{mode}: {row['netlist']}, parasitics {row['spef'] or 'none'}")
    if failed:
        print(f"FAIL idle power at {', '.join(failed)}")
        return 1
    print("PASS idle power at every mode")
    return 0


def breakdown(args, out, window, start_ns, period_ns):
    # The breakdown counts cycles by the periods in the design description,
    # which are func's, so it reads a copy with the mode's core period.
    design = json.loads(Path(args.design).read_text())
    for clock in design["clocks"]:
        if clock["port"] == CORE_CLOCK:
            clock["period_ns"] = period_ns
    clocks = out / "clocks.json"
    clocks.write_text(json.dumps({"clocks": design["clocks"]}, indent=2) + "\n")
    command = [sys.executable, str(Path(__file__).with_name("power_breakdown.py")), args.netlist,
               str(out / f"{window}_instances.txt"), "--window", window,
               "--clock-only", str(out / f"{window}_clock_pins.txt"),
               "--data-only", str(out / f"{window}_register_data.txt"),
               "--clock-origins", str(out / f"{window}_clock_origins.txt"),
               "--saif", str(out / f"{window}.saif"), "--groups", str(out / "power.log"),
               "--json", str(out / f"{window}_breakdown.json"), "--start-ns", f"{start_ns:.3f}",
               "--design", str(clocks)]
    command += [word for lib in args.liberty for word in ("--liberty", lib)]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / f"{window}_breakdown.txt").write_text(result.stdout + result.stderr)
    print(result.stdout + result.stderr, end="")
    if result.returncode != 0:
        raise CheckError(f"the {window} window's breakdown failed, see {out / (window + '_breakdown.txt')}")


if __name__ == "__main__":
    if sys.argv[1:2] == ["summary"]:
        main_guard(lambda: summary(sys.argv[2:]))
    else:
        main_guard(main)
