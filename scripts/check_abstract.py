#!/usr/bin/env python3
"""Check the hand-off views against the routed block they were written from."""

import argparse
import concurrent.futures
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import abstract_lef  # noqa: E402
import check_edge  # noqa: E402

TOP = "cherbourg_vo"
CORNERS = ("slow", "typ", "fast")
CELL_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
GROUPS = ("trk", "odo", "res", "reg", "scan")
CLOCKS = ("clk", "hk_clk")
SESSION_LIMIT_S = 1800

# The bound on a view against the routed block depends on its side. A view
# that is optimistic (more slack, an earlier latest or a later earliest
# clock-to-output than the block) hides a miss at the top, and may differ by
# 10 ps. A view that is pessimistic costs the top margin only, and may differ
# by 20 ps: 10 ps for the port's net, which the view lumps into one pin
# capacitance that the driver at the top sees whole, and for the clock pin;
# and 10 ps for the model writer's own error, which `writer` measures at
# each corner (release 4.0: up to +8.9 ps on trk_ready's latest arc at slow,
# against the same session's flat timing at the same slew and load). A view
# of the wrong corner, or one written with two corners loaded, moves the
# clock-to-output by hundreds of picoseconds and fails on either side.
TIMING_OPTIMISM_NS = 0.010
TIMING_PESSIMISM_NS = 0.020
TIMING_BOUNDS_TEXT = (f"bound {TIMING_OPTIMISM_NS * 1000:.0f} ps optimistic, "
                      f"{TIMING_PESSIMISM_NS * 1000:.0f} ps pessimistic")
# A hand-off bound may be tighter than sign-off's, never looser. The
# generator rounds its corrections to the file's 0.1 ps in the tight
# direction, so only the timer's own rounding may show.
SDC_TOLERANCE_NS = 0.00005
# Releases 2.0 and 2.1 held the mean arrival of clk at the registers on port
# paths within 20 ps of release 1.1's at each corner (design review, row R9),
# so that the 128 MHz top took them with new views alone. Release 3.0 is a new
# chip revision whose top is timed anew (row R16): the comparison is then a
# report, and a tolerance makes it a check again.
ARRIVAL_CLOCKS = ("clk",)


class CheckError(Exception):
    pass


# Measurement procedures of every session. Each writes its figures to a file
# of its own, which is read back line by line.
MEASURE_TCL = r"""
proc check_finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc check_ports {prefix direction} {
  set found {}
  foreach port [get_ports -quiet ${prefix}_*] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

proc check_worst_slack {key ports side corner} {
  if {[llength $ports] == 0} {
    return none
  }
  set options [list $key $ports -path_delay $side -group_path_count 1]
  if {$corner ne ""} {
    lappend options -corner $corner
  }
  set worst none
  foreach end [find_timing_paths {*}$options] {
    set slack [get_property $end slack]
    if {[check_finite $slack] && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.5f $worst]
}

proc check_extreme_arrival {ports side} {
  set found none
  foreach port $ports {
    set value [get_property $port arrival_$side]
    if {![check_finite $value]} {
      continue
    }
    if {$found eq "none" || ($side eq "max" ? $value > $found : $value < $found)} {
      set found $value
    }
  }
  if {$found eq "none"} {
    return none
  }
  return [format %.5f $found]
}

# mean of early and late arrival over the registers, SRAMs left out
proc check_mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "no register is clocked by $clock"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc check_each_port {out label} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk hk_clk}} {
      continue
    }
    if {$direction eq "input"} {
      puts $out "port $label $name in setup [check_worst_slack -from $port max {}] hold [check_worst_slack -from $port min {}]"
    } else {
      puts $out "port $label $name out setup [check_worst_slack -to $port max {}] hold [check_worst_slack -to $port min {}] arrival_max [check_extreme_arrival $port max] arrival_min [check_extreme_arrival $port min]"
    }
  }
}

proc check_groups {out label corner arrivals} {
  foreach group {trk odo res reg scan} {
    set inputs [check_ports $group input]
    set outputs [check_ports $group output]
    puts $out "group $label $group in setup [check_worst_slack -from $inputs max $corner] hold [check_worst_slack -from $inputs min $corner]"
    set line "group $label $group out setup [check_worst_slack -to $outputs max $corner] hold [check_worst_slack -to $outputs min $corner]"
    if {$arrivals} {
      append line " arrival_max [check_extreme_arrival $outputs max] arrival_min [check_extreme_arrival $outputs min]"
    }
    puts $out $line
  }
  if {$corner eq ""} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
  } else {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
  }
  puts $out [format "worst %s setup %.5f hold %.5f" $label $setup $hold]
}

# The time that each port's budget sets: the latest and earliest arrival at
# an input, and the setup and hold requirement at an output, from the edge
proc check_bounds {out label} {
  sta::worst_slack -max
  sta::worst_slack -min
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk hk_clk}} {
      continue
    }
    set pin [sta::get_port_pin $port]
    set late {}
    set early {}
    foreach edge {rise fall} {
      set arrival_max [get_property $pin arrival_max_$edge]
      set arrival_min [get_property $pin arrival_min_$edge]
      if {[get_property $port direction] eq "input"} {
        if {[check_finite $arrival_max]} {
          lappend late $arrival_max
        }
        if {[check_finite $arrival_min]} {
          lappend early $arrival_min
        }
      } else {
        set slack_max [get_property $pin slack_max_$edge]
        set slack_min [get_property $pin slack_min_$edge]
        if {[check_finite $arrival_max] && [check_finite $slack_max]} {
          lappend late [expr {$arrival_max + $slack_max}]
        }
        if {[check_finite $arrival_min] && [check_finite $slack_min]} {
          lappend early [expr {$arrival_min - $slack_min}]
        }
      }
    }
    if {[get_property $port direction] eq "input"} {
      set setup [expr {[llength $late] ? [format %.5f [tcl::mathfunc::max {*}$late]] : "none"}]
      set hold [expr {[llength $early] ? [format %.5f [tcl::mathfunc::min {*}$early]] : "none"}]
      puts $out "bound $label $name in setup $setup hold $hold"
    } else {
      set setup [expr {[llength $late] ? [format %.5f [tcl::mathfunc::min {*}$late]] : "none"}]
      set hold [expr {[llength $early] ? [format %.5f [tcl::mathfunc::max {*}$early]] : "none"}]
      puts $out "bound $label $name out setup $setup hold $hold"
    }
  }
}
"""


# Files of figures

NUMBER = r"(-?[0-9]+\.[0-9]+|none)"
GROUP_LINE = re.compile(
    rf"group (\S+) ({'|'.join(GROUPS)}) (in|out) setup {NUMBER} hold {NUMBER}"
    rf"(?: arrival_max {NUMBER} arrival_min {NUMBER})?$")
PORT_LINE = re.compile(
    rf"port (\S+) (\S+) (in|out) setup {NUMBER} hold {NUMBER}(?: arrival_max {NUMBER} arrival_min {NUMBER})?$")
WORST_LINE = re.compile(rf"worst (\S+) setup {NUMBER} hold {NUMBER}$")
BOUND_LINE = re.compile(rf"bound (\S+) (\S+) (in|out) setup {NUMBER} hold {NUMBER}$")
CLOCK_LINE = re.compile(rf"clock ({'|'.join(CLOCKS)}) {NUMBER}$")


def value(text):
    return None if text == "none" else float(text)


def read_figures(path, labels, arrivals):
    """Figures of one session: {(label, group, direction, quantity): value}, and mean clock arrivals."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing: the session wrote no figures")
    figures = {}
    clocks = {}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise CheckError(f"{path} does not end with 'done': the session stopped early")
    for number, line in enumerate(lines[:-1], 1):
        if match := GROUP_LINE.match(line):
            label, group, direction, setup, hold, latest, earliest = match.groups()
            figures[(label, group, direction, "setup")] = value(setup)
            figures[(label, group, direction, "hold")] = value(hold)
            if direction == "out" and arrivals:
                if latest is None:
                    raise CheckError(f"{path}:{number}: no clock-to-output on an output group")
                figures[(label, group, direction, "arrival_max")] = value(latest)
                figures[(label, group, direction, "arrival_min")] = value(earliest)
        elif match := PORT_LINE.match(line):
            label, port, direction, *numbers = match.groups()
            for quantity, text in zip(("setup", "hold", "arrival_max", "arrival_min"), numbers):
                if text is not None:
                    figures[(label, "port " + port, direction, quantity)] = value(text)
        elif match := BOUND_LINE.match(line):
            label, port, direction, setup, hold = match.groups()
            figures[(label, "bound " + port, direction, "bound_setup")] = value(setup)
            figures[(label, "bound " + port, direction, "bound_hold")] = value(hold)
        elif match := WORST_LINE.match(line):
            label, setup, hold = match.groups()
            figures[(label, "all", "-", "setup")] = value(setup)
            figures[(label, "all", "-", "hold")] = value(hold)
        elif match := CLOCK_LINE.match(line):
            if match.group(2) == "none":
                raise CheckError(f"{path}:{number}: no mean clock arrival for {match.group(1)}")
            clocks[match.group(1)] = float(match.group(2))
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line!r}")
    for label in labels:
        for group in GROUPS:
            for direction in ("in", "out"):
                if (label, group, direction, "setup") not in figures:
                    raise CheckError(f"{path} has no figures for {label} {group} {direction}")
        if (label, "all", "-", "setup") not in figures:
            raise CheckError(f"{path} has no worst slack for {label}")
    return figures, clocks


# The sign of (candidate - reference) on which a candidate view is optimistic
OPTIMISTIC_SIGN = {"setup": +1, "hold": +1, "arrival_max": -1, "arrival_min": +1}

QUANTITIES = {
    "setup": "setup slack",
    "hold": "hold slack",
    "arrival_max": "clock to output, latest",
    "arrival_min": "clock to output, earliest",
}


def compare(title, reference, candidate, reference_name, candidate_name, tolerance, rows):
    """Print one table; the rows are (key in reference, key in candidate). Returns the failures.

    tolerance is one bound for both sides, or (optimistic, pessimistic) for a
    view against the block."""
    failures = []
    print(title)
    print(f"{'port group':<14} {'quantity':<27} {reference_name:>12} {candidate_name:>12} {'diff ps':>8}")
    for reference_key, candidate_key in rows:
        if reference_key not in reference or candidate_key not in candidate:
            missing = reference_key if reference_key not in reference else candidate_key
            raise CheckError(f"no figure for {' '.join(missing)}")
        first, second = reference[reference_key], candidate[candidate_key]
        _, group, direction, quantity = reference_key
        name = "worst of all" if group == "all" else f"{group}_ {'inputs' if direction == 'in' else 'outputs'}"
        if first is None and second is None:
            verdict, shown_diff = "", "-"
        elif first is None or second is None:
            verdict, shown_diff = "FAIL", "-"
        else:
            difference = second - first
            shown_diff = f"{difference * 1000:+.1f}"
            if isinstance(tolerance, tuple):
                optimism, pessimism = tolerance
                bound = optimism if difference * OPTIMISTIC_SIGN[quantity] > 0 else pessimism
            else:
                bound = tolerance
            verdict = "FAIL" if abs(difference) > bound + 1e-9 else ""
            if verdict and isinstance(tolerance, tuple):
                verdict += " optimistic" if bound == optimism else " pessimistic"
        shown = ["none" if item is None else f"{item:.4f}" for item in (first, second)]
        print(f"{name:<14} {QUANTITIES[quantity]:<27} {shown[0]:>12} {shown[1]:>12} {shown_diff:>8} {verdict}".rstrip())
        if verdict:
            side = verdict[len("FAIL"):]
            failures.append(f"{title.split(';')[0]}: {name} {QUANTITIES[quantity]}{side and ','}{side}")
    print()
    return failures


def group_rows(label_a, label_b, arrivals=True, worst=False):
    rows = []
    for group in GROUPS:
        for direction in ("in", "out"):
            quantities = ["setup", "hold"]
            if direction == "out" and arrivals:
                quantities += ["arrival_max", "arrival_min"]
            for quantity in quantities:
                rows.append(((label_a, group, direction, quantity), (label_b, group, direction, quantity)))
    if worst:
        for quantity in ("setup", "hold"):
            rows.append(((label_a, "all", "-", quantity), (label_b, "all", "-", quantity)))
    return rows


# Sessions

class Timer:
    """Runs one Tcl session with the command that the make include gives."""

    def __init__(self, template, work):
        if "{script}" not in template or "{log}" not in template:
            raise CheckError("the timer command needs {script} and {log} in it")
        self.template = template
        self.work = Path(work)
        self.work.mkdir(parents=True, exist_ok=True)

    def run(self, name, body):
        script = self.work / f"{name}.tcl"
        log = self.work / f"{name}.log"
        figures = self.work / f"{name}.txt"
        figures.unlink(missing_ok=True)
        script.write_text(MEASURE_TCL + f"set figures [open {tcl_word(figures)} w]\n" + body
                          + "puts $figures done\nclose $figures\n")
        command = shlex.split(self.template.format(script=script, log=log))
        start = time.monotonic()
        try:
            result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                    timeout=SESSION_LIMIT_S)
        except FileNotFoundError:
            raise CheckError(f"the timer {command[0]} is not installed") from None
        except subprocess.TimeoutExpired:
            raise CheckError(f"session {name} ran over {SESSION_LIMIT_S} s; log {log}") from None
        if result.returncode != 0:
            raise CheckError(f"session {name} ended with {result.returncode}; log {log}")
        print(f"check_abstract: session {name} took {time.monotonic() - start:.0f} s")
        return figures


def tcl_word(text):
    return "{" + str(text) + "}"


def block_libraries(args, corner):
    return [f"{args.platform}/lib/sg13g2_stdcell_{CELL_CORNER[corner]}.lib",
            f"{args.sram_dir}/lib/{SRAM}_{SRAM_CORNER[corner]}.lib"]


def block_lefs(args):
    return [f"{args.platform}/lef/sg13g2_tech.lef", f"{args.platform}/lef/sg13g2_stdcell.lef",
            f"{args.sram_dir}/lef/{SRAM}.lef"]


def read_block(args, corners):
    """Tcl that loads the hand-off netlist and parasitics at one corner or at several."""
    lines = [f"read_lef {tcl_word(lef)}" for lef in block_lefs(args)]
    if len(corners) > 1:
        lines.append(f"define_corners {' '.join(corners)}")
        for corner in corners:
            lines += [f"read_liberty -corner {corner} {tcl_word(lib)}" for lib in block_libraries(args, corner)]
    else:
        lines += [f"read_liberty {tcl_word(lib)}" for lib in block_libraries(args, corners[0])]
    lines += [f"read_verilog {tcl_word(Path(args.views) / f'{TOP}.v')}", f"link_design {TOP}"]
    for corner in corners:
        option = f"-corner {corner} " if len(corners) > 1 else ""
        lines.append(f"read_spef {option}{tcl_word(Path(args.views) / f'{TOP}_{corner}.spef')}")
    return "\n".join(lines) + "\n"


# Constraints

def sdc_commands(path):
    """Commands of an SDC file as written by write_sdc, continuation lines joined."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    commands = []
    pending = ""
    for line in path.read_text().splitlines():
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        command = " ".join((pending + line).split())
        pending = ""
        if command and not command.startswith("#"):
            commands.append(command)
    return commands


PORT_DELAY = re.compile(
    r"set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay"
    r" -reference_pin \[get_pins \{[^}]+\}\] \[get_ports \{(\S+)\}\]$")


# Cells and pins inside the block, which the abstract does not have. The
# hand-off file may name them in one list with ports.
INNER_OBJECT = re.compile(r" ?\[get_(?:cells|pins) \{[^}]*\}\]")
EMPTY_OPTION = re.compile(r"-(?:from|to|through) (?:\[list *\]|-|[0-9]|$)|-(?:from|to|through)$")


def integration_constraints(handoff):
    """The hand-off constraints as a top of the block sees them.

    Returns the commands for the routed block, those for the abstract (which
    has no inner cells or pins), and the port budgets as (direction, budget,
    clock, side, port)."""
    block, abstract, budgets = [], [], []
    for command in sdc_commands(handoff):
        if command.startswith(("set_input_delay", "set_output_delay")):
            match = PORT_DELAY.match(command)
            if not match:
                raise CheckError(f"{handoff}: port delay not understood: {command}")
            direction, budget, clock, side, port = match.groups()
            budgets.append((direction, float(budget), clock, side, port))
            continue
        if command.startswith(("source ", "read_sdc ")):
            raise CheckError(f"{handoff} loads another file: {command}")
        if command.startswith("current_design"):
            continue
        # The views hold the clock latency inside their arcs, so a bound on
        # ports and clocks alone is taken with the latency in both sessions.
        if not INNER_OBJECT.search(command):
            command = command.replace(" -ignore_clock_latency", "")
        block.append(command)
        outer = INNER_OBJECT.sub("", command)
        if not EMPTY_OPTION.search(outer):
            abstract.append(outer)
    if not budgets:
        raise CheckError(f"{handoff} gives no port budgets")
    return block, abstract, budgets


def budget_tcl(budgets):
    """Port budgets counted from the mean clock arrival, held in the array mean."""
    lines = []
    for direction, budget, clock, side, port in budgets:
        sign = "+" if direction == "input" else "-"
        lines.append(f"set_{direction}_delay [expr {{{budget!r} {sign} $mean({clock})}}] -clock [get_clocks {{{clock}}}] "
                     f"{side} -add_delay [get_ports {{{port}}}]")
    return "\n".join(lines) + "\n"


def wrapper_verilog(macro):
    """A top that holds the block and nothing else, its ports wired straight through."""
    buses = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"])
        if direction is None:
            raise CheckError(f"pin {name} has direction {pin['direction']}")
        entry = buses.setdefault(base, [direction, []])
        if entry[0] != direction:
            raise CheckError(f"bus {base} mixes directions")
        if index is not None:
            entry[1].append(index)
    declarations = []
    for base, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        declarations.append(f"  {direction} {width}{base}")
    connections = ",\n".join(f"    .{base}({base})" for base in buses)
    return (f"module abstract_top (\n" + ",\n".join(declarations) + "\n);\n"
            f"  {macro['name']} u_block (\n{connections}\n  );\nendmodule\n")


# Subcommands

def check_timing(args):
    """Times the block flat and as its views in a small top, at each corner."""
    timer = Timer(args.timer, args.work)
    views = Path(args.views)
    block_sdc, abstract_sdc, budgets = integration_constraints(views / f"{TOP}_func.sdc")
    (timer.work / "block.sdc").write_text("\n".join(block_sdc) + "\n")
    (timer.work / "abstract.sdc").write_text("\n".join(abstract_sdc) + "\n")
    try:
        macro = abstract_lef.read_macro(args.lef or views / f"{TOP}.lef")
    except (abstract_lef.LefError, OSError, ValueError, IndexError) as error:
        raise CheckError(str(error)) from None
    (timer.work / "abstract_top.v").write_text(wrapper_verilog(macro))
    budgets_tcl = budget_tcl(budgets)

    failures = []
    for corner in args.corners:
        block = read_block(args, [corner])
        block += f"read_sdc {tcl_word(timer.work / 'block.sdc')}\n"
        block += "foreach clock {clk hk_clk} {\n  set mean($clock) [check_mean_arrival $clock]\n"
        block += "  puts $figures [format {clock %s %.6f} $clock $mean($clock)]\n}\n"
        block += budgets_tcl + "check_groups $figures block {} 1\ncheck_each_port $figures block\n"
        block_figures, means = read_figures(timer.run(f"block_{corner}", block), ["block"], True)
        if set(means) != set(CLOCKS):
            raise CheckError(f"the block session at {corner} gave no mean arrival for every clock")

        liberty = args.liberty or views / f"{TOP}_{corner}.lib"
        abstract = "".join(f"read_lef {tcl_word(lef)}\n" for lef in block_lefs(args)[:2])
        abstract += f"read_lef {tcl_word(args.lef or views / f'{TOP}.lef')}\n"
        abstract += f"read_liberty {tcl_word(block_libraries(args, corner)[0])}\n"
        abstract += f"read_liberty {tcl_word(liberty)}\n"
        abstract += f"read_verilog {tcl_word(timer.work / 'abstract_top.v')}\nlink_design abstract_top\n"
        abstract += f"read_sdc {tcl_word(timer.work / 'abstract.sdc')}\n"
        abstract += "".join(f"set mean({clock}) {means[clock]!r}\n" for clock in CLOCKS)
        abstract += budgets_tcl + "check_groups $figures abstract {} 1\ncheck_each_port $figures abstract\n"
        abstract_figures, _ = read_figures(timer.run(f"abstract_{corner}", abstract), ["abstract"], True)

        title = (f"corner {corner}; {Path(liberty).name} against the routed block; "
                 f"slack and arrival in ns; {TIMING_BOUNDS_TEXT}")
        failures += compare(title, block_figures, abstract_figures, "block", "abstract",
                            (TIMING_OPTIMISM_NS, TIMING_PESSIMISM_NS), group_rows("block", "abstract"))
        report_ports(corner, block_figures, abstract_figures)
    return failures


def report_ports(corner, block, abstract):
    """For information: the ports whose own figures differ most, which a group's worst can hide."""
    found = []
    for (label, item, direction, quantity), first in block.items():
        if label != "block" or not item.startswith("port ") or not item[5:].startswith(tuple(f"{group}_" for group in GROUPS)):
            continue
        second = abstract.get(("abstract", item, direction, quantity))
        if first is not None and second is not None:
            found.append((abs(second - first), item[5:], quantity, first, second))
        elif (first is None) != (second is None):
            found.append((float("inf"), item[5:], quantity, first, second))
    if not found:
        raise CheckError(f"no port figures at {corner}")
    print(f"corner {corner}; for information: the largest differences of single ports")
    for _, port, quantity, first, second in sorted(found, reverse=True)[:6]:
        shown = ["none" if item is None else f"{item:.4f}" for item in (first, second)]
        difference = "-" if None in (first, second) else f"{(second - first) * 1000:+.1f}"
        print(f"{port:<14} {QUANTITIES[quantity]:<27} {shown[0]:>12} {shown[1]:>12} {difference:>8}")
    print()


# A bound is looser for the block where the hand-off figure is on this side
# of sign-off's: +1 where a later time gives the block more room, -1 where
# an earlier one does
BOUNDS = {
    ("in", "bound_setup"): ("latest input arrival", -1),
    ("in", "bound_hold"): ("earliest input arrival", +1),
    ("out", "bound_setup"): ("output setup requirement", +1),
    ("out", "bound_hold"): ("output hold requirement", -1),
}


def port_group(port):
    prefix = port.split("_")[0]
    return prefix if prefix in GROUPS else "resets"


def signoff_modes(path):
    """Each mode of the sign-off settings: its one SDC and the variables it reads."""
    try:
        settings = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read the modes of {path}: {error}")
    modes = {}
    for entry in settings.get("mode", []):
        if len(entry.get("sdc", [])) != 1:
            raise CheckError(f"mode {entry.get('name')} of {path} does not name exactly one SDC")
        modes[entry["name"]] = (Path(entry["sdc"][0]), entry.get("vars", {}))
    return modes


def check_sdc(args):
    """Reads every bound of the hand-off constraints against sign-off's reading of the project's, at each corner."""
    timer = Timer(args.timer, args.work)
    views = Path(args.views)
    if args.handoff and len(args.modes) != 1:
        raise CheckError("--handoff stands for the file of one mode: give exactly one of --modes")
    modes = signoff_modes(args.mode_settings)
    sessions = []
    for mode in args.modes:
        if mode not in modes:
            raise CheckError(f"{args.mode_settings} has no mode {mode}")
        handoff = Path(args.handoff) if args.handoff else views / f"{TOP}_{mode}.sdc"
        project, variables = modes[mode]
        project = Path(args.constraints) / project.name
        # Both functional modes read one file, so the mode's variables are
        # set before it is read, as sign-off sets them.
        settings = "".join(f"set ::{name} {tcl_word(str(value))}\n" for name, value in sorted(variables.items()))
        for path in (handoff, project):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        for command in sdc_commands(handoff):
            if command.startswith(("source ", "read_sdc ")) or "at_mean_arrival" in command:
                raise CheckError(f"{handoff} loads another file or calls at_mean_arrival: {command}")

        # Each file with one corner loaded, as sign-off reads the project's
        # and as a top reads the hand-off file at that corner
        for corner in args.corners:
            for name, sdc in (("signoff", project), ("handoff", handoff)):
                body = read_block(args, [corner]) + "set ::clock_tree_built 1\n"
                body += settings if name == "signoff" else ""
                body += f"read_sdc {tcl_word(sdc)}\ncheck_bounds $figures {name}\ncheck_groups $figures {name} {{}} 0\n"
                sessions.append((mode, corner, name, f"sdc_{mode}_{corner}_{name}", body))

    def run(session):
        mode, corner, name, stem, body = session
        return read_figures(timer.run(stem, body), [name], False)[0]

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        found = list(pool.map(run, sessions))
    figures = {(mode, corner, name): result for (mode, corner, name, _, _), result in zip(sessions, found)}

    failures = []
    for mode in args.modes:
        for corner in args.corners:
            failures += compare_bounds(mode, corner, figures[(mode, corner, "signoff")], figures[(mode, corner, "handoff")])
    return failures


def compare_bounds(mode, corner, signoff, handoff):
    """One table of bounds and one of slack; a hand-off figure looser than sign-off's fails."""
    where = f"mode {mode}, corner {corner}"
    failures = []
    summary = {}
    for (label, item, direction, quantity), first in sorted(signoff.items()):
        if not item.startswith("bound "):
            continue
        port = item[6:]
        name, side = BOUNDS[(direction, quantity)]
        key = ("handoff", item, direction, quantity)
        if key not in handoff:
            raise CheckError(f"{where}: the hand-off session gave no figures for {port}")
        second = handoff[key]
        if first is None and second is None:
            continue
        if first is None:
            # a bound that sign-off does not set can only tighten
            continue
        if second is None:
            failures.append(f"{where}: {port} {name} {first:.4f} ns as signed off, none in the hand-off")
            print(f"check_abstract: FAIL {failures[-1]}")
            continue
        looser = side * (second - first)
        row = summary.setdefault((port_group(port), name), [0, None])
        row[0] += 1
        if row[1] is None or looser > row[1][0]:
            row[1] = (looser, port, first, second)
        if looser > SDC_TOLERANCE_NS:
            failures.append(f"{where}: {port} {name} {second:.4f} ns in the hand-off, "
                            f"{first:.4f} ns as signed off, {looser * 1000:.2f} ps looser")
            print(f"check_abstract: FAIL {failures[-1]}")

    print(f"{where}; each port's bound, hand-off constraints against the project's as sign-off reads them, "
          f"both with this corner alone; ns; looser by more than {SDC_TOLERANCE_NS * 1000:.2f} ps fails")
    print(f"{'port group':<11} {'bound':<25} {'ports':>5} {'loosest port':<15} {'signed off':>11} {'hand-off':>11} {'looser ps':>10}")
    for (group, name), (count, (looser, port, first, second)) in sorted(summary.items()):
        verdict = "FAIL" if looser > SDC_TOLERANCE_NS else ""
        print(f"{group:<11} {name:<25} {count:>5} {port:<15} {first:>11.4f} {second:>11.4f} {looser * 1000:>+10.2f} {verdict}".rstrip())
    print()

    print(f"{where}; worst slack of each port group with the same readings; ns; more slack in the hand-off fails")
    print(f"{'port group':<14} {'quantity':<27} {'signed off':>12} {'hand-off':>12} {'diff ps':>8}")
    for signoff_key, handoff_key in group_rows("signoff", "handoff", arrivals=False, worst=True):
        _, group, direction, quantity = signoff_key
        if signoff_key not in signoff or handoff_key not in handoff:
            raise CheckError(f"{where}: no slack for {group} {direction}")
        first, second = signoff[signoff_key], handoff[handoff_key]
        name = "worst of all" if group == "all" else f"{group}_ {'inputs' if direction == 'in' else 'outputs'}"
        verdict, shown_diff = "", "-"
        if first is not None and second is None:
            verdict = "FAIL"
        elif first is not None:
            shown_diff = f"{(second - first) * 1000:+.1f}"
            verdict = "FAIL" if second - first > SDC_TOLERANCE_NS else ""
        shown = ["none" if item is None else f"{item:.4f}" for item in (first, second)]
        print(f"{name:<14} {QUANTITIES[quantity]:<27} {shown[0]:>12} {shown[1]:>12} {shown_diff:>8} {verdict}".rstrip())
        if verdict:
            failures.append(f"{where}: {name} {QUANTITIES[quantity]} {shown[1]} in the hand-off, {shown[0]} as signed off")
    print()
    return failures


def check_lef(args):
    """The abstract against the layout: pins, supply pins and obstructions."""
    try:
        macro = abstract_lef.read_macro(args.lef)
        spacings = abstract_lef.layer_spacings(args.tech)
    except (abstract_lef.LefError, OSError, ValueError, IndexError) as error:
        raise CheckError(str(error)) from None
    layout = read_def_pins(args.def_file)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"check_abstract: {message}")

    width, height = layout["die"]
    if macro["name"] != layout["design"]:
        fail(f"the macro is {macro['name']}, the layout {layout['design']}")
    if any(abs(a - b) > 0.0005 for a, b in zip(macro["size"], (width, height))):
        fail(f"the macro is {macro['size']}, the die {width} x {height} um")

    # signal pins: the layout's own, on the same layer and edge
    edges = {}
    for name, pin in layout["pins"].items():
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            fail(f"pin {name} of the layout is not in the abstract")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if lef_pin["direction"] != pin["direction"]:
            fail(f"pin {name} is {lef_pin['direction']} in the abstract and {pin['direction']} in the layout")
        if not same_shapes(lef_pin["shapes"], pin["shapes"]):
            fail(f"pin {name} has other shapes in the abstract than in the layout")
            continue
        for layer, rect in pin["shapes"]:
            edge = edge_of(rect, width, height)
            if edge is None:
                fail(f"pin {name} does not reach the die edge")
            else:
                key = (name.split("_")[0] if "_" in name else name, edge, layer)
                edges[key] = edges.get(key, 0) + 1
    for name in macro["pins"]:
        if name not in layout["pins"]:
            fail(f"pin {name} of the abstract is not in the layout")

    # supply pins: exactly the TopMetal1 straps
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef_pin, pin = macro["pins"].get(name), layout["pins"].get(name)
        if lef_pin is None or pin is None:
            fail(f"supply pin {name} is missing from the {'abstract' if lef_pin is None else 'layout'}")
            continue
        layers = {layer for layer, _ in lef_pin["shapes"]}
        if lef_pin["use"] != use or layers != {"TopMetal1"}:
            fail(f"supply pin {name} is {lef_pin['use']} on {sorted(layers)}, not {use} on TopMetal1")
        if not same_shapes(lef_pin["shapes"], pin["shapes"]):
            fail(f"supply pin {name} has other shapes in the abstract than in the layout")
        print(f"check_abstract: supply pin {name}, {len(lef_pin['shapes'])} straps on TopMetal1")

    # obstructions: every layer from Metal1 to TopMetal1 covered, but for
    # the pins and their spacing, and nothing on TopMetal2
    for layer, rect in macro["obs"] + [shape for pin in macro["pins"].values() for shape in pin["shapes"]]:
        if layer not in abstract_lef.BLOCKED_LAYERS:
            fail(f"a shape on {layer}, which belongs to the chip")
            break
    for layer in abstract_lef.BLOCKED_LAYERS:
        pins = [rect for pin in macro["pins"].values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        clearance = spacings[layer]
        holes = [(x1 - clearance, y1 - clearance, x2 + clearance, y2 + clearance) for x1, y1, x2, y2 in pins]
        blocked = [rect for shape_layer, rect in macro["obs"] if shape_layer == layer]
        if not blocked:
            fail(f"no obstruction on {layer}")
            continue
        open_area = sum((x2 - x1) * (y2 - y1)
                        for x1, y1, x2, y2 in abstract_lef.subtract((0.0, 0.0, width, height), holes + blocked))
        if open_area > 1e-6:
            fail(f"{open_area:.3f} um2 of {layer} is neither obstructed nor next to a pin")
        if any(overlaps(pin, rect) for pin in pins for rect in blocked):
            fail(f"an obstruction on {layer} covers a pin")

    print("check_abstract: pins by group, edge and layer")
    for (group, edge, layer), count in sorted(edges.items()):
        print(f"  {group:<8} {edge:<6} {layer:<10} {count}")
    return failures


def same_shapes(first, second):
    def rounded(shapes):
        return sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in shapes)
    return rounded(first) == rounded(second)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    for edge, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)):
        if touches:
            return edge
    return None


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Die and pins of a DEF, in microns."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    units = None
    die = None
    design = None
    pins = {}
    statement = ""
    in_pins = False
    with path.open() as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?[0-9.]+", word)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name, pin = def_pin(statement, units)
                    pins[name] = pin
                    statement = ""
    if design is None or units is None or die is None or not pins:
        raise CheckError(f"{path} has no design name, units, die area or pins")
    return {"design": design, "die": (die[0] / units, die[1] / units), "pins": pins}


def def_pin(statement, units):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = words[1]
    pin = {"direction": None, "use": None, "shapes": []}
    raw = []
    place = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            x1, y1, x2, y2 = (float(words[index + k]) for k in (3, 4, 7, 8))
            raw.append((words[index + 1], (x1, y1, x2, y2)))
            index += 9
            continue
        elif word in ("PLACED", "FIXED"):
            place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        index += 1
    if place is None:
        raise CheckError(f"pin {name} is not placed")
    x0, y0, orient = place
    for layer, (x1, y1, x2, y2) in raw:
        corners = [ORIENT[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
        xs, ys = [x0 + x for x, _ in corners], [y0 + y for _, y in corners]
        pin["shapes"].append((layer, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)))
    return name, pin


# Pins against the release's pin summary, which check_edge.py writes from
# the layout's DEF. The edge check compares the routed DEF with the same file.

def pin_lines(macro):
    lines = [f"macro {macro['name']}", "size " + " ".join(f"{value:.3f}" for value in macro["size"])]
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        lines.append(f"pin {name} {pin['direction']} {pin['use']}")
        for layer, rect in sorted(pin["shapes"]):
            lines.append(f"rect {name} {layer} " + " ".join(f"{value:.3f}" for value in rect))
    return lines


def summary_macro(path):
    """The design, die size and pins of an edge summary, in microns from the die's lower left corner, as an abstract gives them."""
    try:
        first, body = check_edge.read_summary(path, check_edge.SCRIPT, ("design", "units", "die", "port", "shape", "place"))
    except check_edge.EdgeError as error:
        raise CheckError(str(error)) from None
    values = {}
    pins = {}
    shapes = {}
    places = {}
    for line in body:
        words = line.split()
        try:
            if words[0] in ("design", "units", "die"):
                values[words[0]] = words[1:]
            elif words[0] == "port":
                pins[words[1]] = {"direction": words[2], "use": words[3], "shapes": []}
            elif words[0] == "shape":
                shapes.setdefault((words[1], words[2]), []).append(words[3:])
            elif words[0] == "place":
                places[(words[1], words[2])] = (int(words[3]), int(words[4]), words[5])
        except (IndexError, ValueError):
            raise CheckError(f"{path}: line not understood: {line!r}") from None
    units = int(values["units"][0])
    die = [int(value) for value in values["die"]]
    low_x, low_y = min(die[0::2]), min(die[1::2])
    for (name, port), port_shapes in shapes.items():
        if name not in pins or (name, port) not in places:
            raise CheckError(f"{path}: pin {name} port {port} has shapes but no port line or place")
        x0, y0, orient = places[(name, port)]
        for shape in port_shapes:
            points = [int(word) for word in shape[2:] if re.fullmatch(r"-?[0-9]+", word)]
            if shape[0] != "LAYER" or len(points) != 4 or orient not in check_edge.ORIENT:
                raise CheckError(f"{path}: pin {name} has a shape that is no rectangle: {' '.join(shape)}")
            corners = [check_edge.ORIENT[orient](x, y) for x, y in (points[0:2], points[2:4])]
            xs = [(x0 + x - low_x) / units for x, _ in corners]
            ys = [(y0 + y - low_y) / units for _, y in corners]
            pins[name]["shapes"].append((shape[1], (min(xs), min(ys), max(xs), max(ys))))
    size = ((max(die[0::2]) - low_x) / units, (max(die[1::2]) - low_y) / units)
    return first, {"name": values["design"][0], "size": size, "pins": pins}


def check_pins(args):
    """The abstract's size and pins (name, direction, use, layer and rectangles) against the release's pin summary."""
    try:
        macro = abstract_lef.read_macro(args.lef)
    except (abstract_lef.LefError, OSError, ValueError, IndexError) as error:
        raise CheckError(str(error)) from None
    first, release = summary_macro(args.summary)
    lines = pin_lines(macro)
    print(f"check_abstract: {args.lef} against {args.summary}")
    print(f"check_abstract: {first[2:]}")
    found = check_edge.differences(pin_lines(release), lines, "the summary", "the abstract")
    for _, text in found[:check_edge.SHOWN]:
        print(f"check_abstract: {text}")
    if not found:
        rects = sum(1 for line in lines if line.startswith("rect "))
        print(f"check_abstract: size {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, "
              f"{len(macro['pins'])} pins and {rects} rectangles as in the summary")
    return [text for _, text in found]


CLOCKS_ROW = re.compile(r"(\S+)\s+(\S+)\s+(all|ports)\s+([0-9]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$")


def read_clocks_table(path):
    """Rows of a clocks table: {(corner, clock, group): (sinks, earliest, mean, latest)}."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = {}
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or not lines[0].startswith("corner clock"):
        raise CheckError(f"{path} has no clocks table")
    for number, line in enumerate(lines[1:], 2):
        match = CLOCKS_ROW.match(line.strip())
        if not match:
            raise CheckError(f"{path}: row not understood: {line!r}")
        corner, clock, group, sinks, *times = match.groups()
        rows[(corner, clock, group)] = (int(sinks), *(float(time) for time in times))
    return rows


def check_arrival(args):
    """Mean clock arrival at the port registers against the reference release, at each corner."""
    reference = read_clocks_table(args.reference)
    candidate = read_clocks_table(args.clocks)
    failures = []
    tolerance = None if args.tolerance_ps is None else args.tolerance_ps / 1000.0
    bound = "a report, no tolerance" if tolerance is None else f"tolerance {args.tolerance_ps:.0f} ps"
    print(f"mean clock arrival at the port registers, {args.clocks} against {args.reference}; ns; {bound}")
    print(f"{'corner':<7} {'clock':<7} {'sinks':>6} {'reference':>10} {'views':>8} {'diff ps':>8}")
    for corner in CORNERS:
        for clock in ARRIVAL_CLOCKS:
            key = (corner, clock, "ports")
            if key not in reference:
                raise CheckError(f"{args.reference} has no port registers of {clock} at corner {corner}")
            if key not in candidate:
                raise CheckError(f"{args.clocks} has no port registers of {clock} at corner {corner}")
            first, second = reference[key][2], candidate[key][2]
            difference = second - first
            verdict = "FAIL" if tolerance is not None and abs(difference) > tolerance + 1e-9 else ""
            print(f"{corner:<7} {clock:<7} {candidate[key][0]:>6} {first:>10.3f} {second:>8.3f} "
                  f"{difference * 1000:>+8.1f} {verdict}".rstrip())
            if verdict:
                failures.append(f"corner {corner}: {clock} port registers {difference * 1000:+.0f} ps from the reference")
    return failures


# The model writer's own error

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    """A Liberty file as nested groups: (name, arguments, attributes, children)."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def statement():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            return ("attribute", name, value.strip('"'))
        if tokens[position] != "(":
            raise CheckError(f"{path}: cannot read the statement at {name!r}")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = (name, arguments, {}, [])
            while tokens[position] != "}":
                kind, *rest = statement()
                if kind == "attribute":
                    group[2][rest[0]] = rest[1]
                elif kind == "complex":
                    group[2][rest[0]] = rest[1]
                else:
                    group[3].append(rest[0])
            position += 1
            return ("group", group)
        if position < len(tokens) and tokens[position] == ";":
            position += 1
        return ("complex", name, arguments)

    try:
        kind, top = statement()
    except IndexError:
        raise CheckError(f"{path} ends inside a group") from None
    if kind != "group" or top[0] != "library":
        raise CheckError(f"{path} is not a Liberty library")
    return top


def numbers(arguments):
    return [float(item) for argument in arguments for item in argument.replace(",", " ").split()]


def model_first_entries(path):
    """Each output of the model: its pin capacitance, and for each clock arc the
    rise and fall delay at the first slew and load of its tables, with those
    first indices."""
    library = liberty_groups(path)
    templates = {}
    for child in library[3]:
        if child[0] == "lu_table_template":
            templates[child[1][0]] = child[2]
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    pins = []

    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                pins.append(child)
            elif child[0] == "bus":
                collect(child)

    collect(cells[0])
    outputs = {}
    for name, arguments, attributes, children in pins:
        if attributes.get("direction") != "output":
            continue
        capacitance = float(attributes.get("rise_capacitance", attributes.get("capacitance", "nan")))
        arcs = []
        for timing in children:
            if timing[0] != "timing" or timing[2].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            arc = {}
            for table in timing[3]:
                if table[0] not in ("cell_rise", "cell_fall"):
                    continue
                variables = dict(templates.get(table[1][0], {})) if table[1] else {}
                variables.update(table[2])
                axes = {}
                for number in ("1", "2"):
                    variable = variables.get(f"variable_{number}")
                    index = variables.get(f"index_{number}")
                    if variable and index is not None:
                        axes[variable] = numbers(index)
                values = numbers(table[2].get("values", []))
                if not values:
                    raise CheckError(f"{path}: {arguments[0]} has a {table[0]} without values")
                arc[table[0]] = (values[0], axes)
            if arc:
                arcs.append((timing[2].get("related_pin"), arc))
        outputs[arguments[0]] = (capacitance, arcs)
    if not outputs:
        raise CheckError(f"{path} has no output pins")
    return outputs


FLAT_LINE = re.compile(rf"port (\S+) max_rise {NUMBER} max_fall {NUMBER} min_rise {NUMBER} min_fall {NUMBER}$")


def read_flat(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing: the views were written without the writer's figures")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise CheckError(f"{path} does not end with 'done'")
    flat = {}
    for number, line in enumerate(lines[:-1], 1):
        match = FLAT_LINE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: line not understood: {line!r}")
        flat[match.group(1)] = tuple(value(item) for item in match.groups()[1:])
    return flat


def check_writer(args):
    """For information: each corner's timing view at its first table entry
    against the flat timing of the session that wrote it, at the same clock
    slew and load. Fails only where a figure is missing."""
    views = Path(args.views)
    if (args.flat or args.liberty) and len(args.corners) != 1:
        raise CheckError("--flat and --liberty stand for the files of one corner: give exactly one of --corners")
    for corner in args.corners:
        model = model_first_entries(args.liberty or views / f"{TOP}_{corner}.lib")
        flat = read_flat(args.flat or views / "logs" / f"writer_flat_{corner}.txt")
        rows = []
        for port, (capacitance, arcs) in sorted(model.items()):
            if port not in flat:
                raise CheckError(f"corner {corner}: no flat figures for {port}")
            if not arcs:
                continue
            entries = {"rise": [], "fall": []}
            for related, arc in arcs:
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" not in arc:
                        raise CheckError(f"corner {corner}: {port} has an arc from {related} without cell_{edge}")
                    delay, axes = arc[f"cell_{edge}"]
                    slews = axes.get("input_net_transition", [0.0])
                    loads = axes.get("total_output_net_capacitance")
                    if slews[0] != 0.0:
                        raise CheckError(f"corner {corner}: {port}'s tables start at a clock slew of {slews[0]} ns, not 0")
                    if loads is None or abs(loads[0] - capacitance) > 1e-5:
                        raise CheckError(f"corner {corner}: {port}'s tables start at a load of "
                                         f"{loads and loads[0]} pF, not at its pin's {capacitance} pF")
                    entries[edge].append(delay)
            max_rise, max_fall, min_rise, min_fall = flat[port]
            for label, model_value, flat_value in (
                    ("latest rise", max(entries["rise"]), max_rise), ("latest fall", max(entries["fall"]), max_fall),
                    ("earliest rise", min(entries["rise"]), min_rise), ("earliest fall", min(entries["fall"]), min_fall)):
                if flat_value is None:
                    raise CheckError(f"corner {corner}: no flat {label} arrival at {port}")
                rows.append((model_value - flat_value, port, label, flat_value, model_value, len(arcs)))
        if not rows:
            raise CheckError(f"corner {corner}: no output with a clock arc")
        print(f"corner {corner}; the model's first table entry (clock slew 0, the port's own net) against the flat "
              f"timing of the session that wrote it, without derating; ns; for information")
        late = [row for row in rows if row[2].startswith("latest")]
        early = [row for row in rows if row[2].startswith("earliest")]
        print(f"{len(rows) // 4} outputs; latest arcs {min(late)[0] * 1000:+.1f} to {max(late)[0] * 1000:+.1f} ps, "
              f"earliest arcs {min(early)[0] * 1000:+.1f} to {max(early)[0] * 1000:+.1f} ps against flat")
        print(f"{'port':<16} {'arrival':<14} {'flat':>9} {'model':>9} {'diff ps':>8} {'arcs':>5}")
        for difference, port, label, flat_value, model_value, count in sorted(rows, key=lambda row: -abs(row[0]))[:args.rows]:
            print(f"{port:<16} {label:<14} {flat_value:>9.5f} {model_value:>9.5f} {difference * 1000:>+8.1f} {count:>5}")
        print()
    return []


def check_figures(args):
    """Compares two files of figures, as the timing check does."""
    reference, _ = read_figures(args.block, ["block"], True)
    candidate, _ = read_figures(args.abstract, ["abstract"], True)
    return compare(f"{args.abstract} against {args.block}; {TIMING_BOUNDS_TEXT}",
                   reference, candidate, "block", "abstract", (TIMING_OPTIMISM_NS, TIMING_PESSIMISM_NS),
                   group_rows("block", "abstract"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    def session_options(command):
        command.add_argument("--views", required=True, help="folder of the hand-off views")
        command.add_argument("--platform", required=True, help="the kit's platform folder")
        command.add_argument("--sram-dir", required=True, help="run-time copy of the SRAM views")
        command.add_argument("--timer", required=True, help="command line with {script} and {log}")
        command.add_argument("--work", required=True, help="folder for the sessions' scripts and logs")

    timing = commands.add_parser("timing", help=check_timing.__doc__)
    session_options(timing)
    timing.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    timing.add_argument("--liberty", help="timing view to check in place of the corner's own")
    timing.add_argument("--lef", help="abstract to check in place of the views' own")

    sdc = commands.add_parser("sdc", help=check_sdc.__doc__)
    session_options(sdc)
    sdc.add_argument("--constraints", required=True, help="folder of the project's constraints")
    sdc.add_argument("--modes", nargs="+", default=["func", "func_144", "shift"])
    sdc.add_argument("--mode-settings", default="signoff/cherbourg_vo.common.toml",
                     help="sign-off settings that give each mode's SDC and variables")
    sdc.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    sdc.add_argument("--handoff", help="hand-off constraints to check in place of the views' own, for one mode")
    sdc.add_argument("--jobs", type=int, default=1, help="sessions at once")

    lef = commands.add_parser("lef", help=check_lef.__doc__)
    lef.add_argument("lef")
    lef.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    lef.add_argument("--tech", required=True, help="technology LEF")

    pins = commands.add_parser("pins", help=check_pins.__doc__)
    pins.add_argument("lef")
    pins.add_argument("--summary", required=True, help="the release's pin summary, written by check_edge.py")

    figures = commands.add_parser("compare", help=check_figures.__doc__)
    figures.add_argument("block")
    figures.add_argument("abstract")

    arrival = commands.add_parser("arrival", help=check_arrival.__doc__)
    arrival.add_argument("clocks", help="clocks table of the views")
    arrival.add_argument("--reference", required=True, help="clocks table of the reference release")
    arrival.add_argument("--tolerance-ps", type=float, help="fail beyond this difference at any corner")

    writer = commands.add_parser("writer", help=check_writer.__doc__)
    writer.add_argument("--views", required=True, help="folder of the hand-off views")
    writer.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    writer.add_argument("--liberty", help="timing view to read in place of the corner's own")
    writer.add_argument("--flat", help="flat figures to read in place of the corner's own, for one corner")
    writer.add_argument("--rows", type=int, default=8, help="ports to list, largest difference first")

    args = parser.parse_args()
    action = {"timing": check_timing, "sdc": check_sdc, "lef": check_lef, "pins": check_pins,
              "compare": check_figures, "arrival": check_arrival, "writer": check_writer}[args.command]
    try:
        failures = action(args)
    except CheckError as error:
        print(f"check_abstract: FAIL {error}")
        sys.exit(1)
    if failures:
        print(f"check_abstract: FAIL {args.command}, {len(failures)} findings: " + "; ".join(failures[:8]))
        sys.exit(1)
    print(f"check_abstract: PASS {args.command}")


if __name__ == "__main__":
    main()
