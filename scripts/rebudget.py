#!/usr/bin/env python3
"""Port budgets of ctr_partition before and after the rebudget from flat timing, as a table."""

import argparse
import csv
import fnmatch
import math
import os
import sys
import tkinter
import tomllib

INSTANCES = ["u_partition_nw", "u_partition_ne", "u_partition_sw", "u_partition_se"]
COLUMNS = ["mode", "corner", "check", "instance", "group", "direction", "worst_slack_ps",
           "external_ps", "limit_ps", "worst_pin", "parasitics"]
STEP_PS = 5

# The SDC is run in a Tcl interpreter where the port commands only record their arguments.
SDC_STUBS = r"""
set ::delays {}
set ::uncertainties {}
proc unknown {args} { return "" }
proc source {args} { return "" }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc get_ports {patterns} { return $patterns }
proc get_clocks {patterns} { return $patterns }
proc set_clock_uncertainty {args} {
  lassign $args side value clocks
  foreach clock $clocks { lappend ::uncertainties $clock [string range $side 1 end] $value }
}
proc record {direction arguments} {
  set sides {min max}
  set value ""
  set skip 0
  foreach word [lrange $arguments 0 end-1] {
    if {$skip} { set skip 0; continue }
    switch -- $word {
      -clock - -reference_pin { set skip 1 }
      -min { set sides min }
      -max { set sides max }
      -add_delay {}
      default { set value $word }
    }
  }
  lappend ::delays [list $direction $sides $value [lindex $arguments end]]
}
proc set_input_delay {args} { record in $args }
proc set_output_delay {args} { record out $args }
"""


class Failure(Exception):
    pass


def read_flat(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise Failure(f"{path}: header is {header}, expected {','.join(COLUMNS)}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("worst_slack_ps", "external_ps", "limit_ps"):
                    row[key] = float(row[key])
            except ValueError:
                raise Failure(f"{path} line {number}: unparsed figure in {','.join(fields)}")
            if row["check"] not in ("setup", "hold") or row["direction"] not in ("in", "out"):
                raise Failure(f"{path} line {number}: unknown check or direction in {','.join(fields)}")
            if row["instance"] not in INSTANCES:
                raise Failure(f"{path} line {number}: unknown instance {row['instance']}")
            rows.append(row)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def check_complete(rows):
    seen = {}
    for row in rows:
        key = (row["mode"], row["corner"], row["check"], row["group"], row["direction"])
        instances = seen.setdefault(key, set())
        if row["instance"] in instances:
            raise Failure(f"{row['instance']} appears twice for {' '.join(key)}")
        instances.add(row["instance"])
    for key, instances in sorted(seen.items()):
        for instance in INSTANCES:
            if instance not in instances:
                raise Failure(f"missing {instance} for {' '.join(key)}")
    checks = {row["check"] for row in rows}
    if checks != {"setup", "hold"}:
        raise Failure(f"the flat timing holds only {', '.join(sorted(checks))}")
    kinds = {row["parasitics"] for row in rows}
    if len(kinds) != 1 or not kinds <= {"extracted", "estimated"}:
        raise Failure(f"parasitics must be one of extracted and estimated, found {', '.join(sorted(kinds))}")
    return kinds.pop()


def read_sdc(path, mode, groups):
    interpreter = tkinter.Tcl()
    interpreter.eval(SDC_STUBS)
    interpreter.eval(f"set ::env(SIGNOFF_MODE) {mode}")
    with open(path) as handle:
        interpreter.eval(handle.read())
    uncertainty = {}
    words = interpreter.splitlist(interpreter.eval("set ::uncertainties"))
    for clock, side, value in zip(words[0::3], words[1::3], words[2::3]):
        uncertainty[(clock, side)] = float(value)
    if ("clk", "setup") not in uncertainty or ("clk", "hold") not in uncertainty:
        raise Failure(f"{path}: no setup and hold uncertainty for clk in mode {mode}")
    budgets = {}
    for entry in interpreter.splitlist(interpreter.eval("set ::delays")):
        direction, sides, value, ports = interpreter.splitlist(entry)
        try:
            value = float(value)
        except ValueError:
            raise Failure(f"{path}: unparsed delay {value} on {ports} in mode {mode}")
        for pattern in interpreter.splitlist(ports):
            matches = [group for group in groups if fnmatch.fnmatchcase(pattern, group)]
            for group in matches:
                for side in interpreter.splitlist(sides):
                    key = (group, direction, side)
                    if key in budgets and budgets[key] != value:
                        raise Failure(f"{path}: {group} has {side} {direction}put delays of "
                                      f"{budgets[key]:g} and {value:g} ps in mode {mode}")
                    budgets[key] = value
    return {"setup": uncertainty[("clk", "setup")], "hold": uncertainty[("clk", "hold")], "budgets": budgets}


def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    return config.get("timing", {}).get("port", [])


def config_budget(entries, group, direction, mode):
    key = "input_ns" if direction == "in" else "output_ns"
    for entry in entries:
        if entry.get("name") == group and key in entry and mode in entry.get("modes", [mode]):
            return [round(value * 1000.0, 3) for value in entry[key]]
    return None


def scoped_modes(entries, group, modes):
    """A group whose configured budget differs by mode is budgeted for each mode alone."""
    if any(entry.get("name") == group and "modes" in entry for entry in entries):
        return [[mode] for mode in modes]
    return [modes]


def ceil_step(value):
    return STEP_PS * math.ceil(value / STEP_PS - 1e-9)


def floor_step(value):
    return STEP_PS * math.floor(value / STEP_PS + 1e-9)


def rebudget(rows, entries, sdc_path):
    modes = sorted({row["mode"] for row in rows}, key=lambda mode: (mode != "func", mode))
    groups = []
    for row in rows:
        if (row["group"], row["direction"]) not in groups:
            groups.append((row["group"], row["direction"]))
    group_names = sorted({group for group, _ in groups})
    sdc = {mode: read_sdc(sdc_path, mode, group_names) for mode in modes}
    results = []
    notes = []
    for group, direction in groups:
        for scope in scoped_modes(entries, group, modes):
            chosen = [row for row in rows if row["group"] == group and row["direction"] == direction
                      and row["mode"] in scope]
            if not chosen:
                continue
            before = {}
            for mode in scope:
                budgets = sdc[mode]["budgets"]
                pair = (budgets.get((group, direction, "min")), budgets.get((group, direction, "max")))
                if None in pair:
                    raise Failure(f"{sdc_path}: no {direction}put delay for {group} in mode {mode}")
                before[mode] = pair
                configured = config_budget(entries, group, direction, mode)
                if configured is None:
                    notes.append(f"{group} ({direction}) has no budget in the sign-off configuration "
                                 f"for mode {mode}.")
                elif configured[0] < pair[0] or configured[1] > pair[1]:
                    notes.append(f"{group} ({direction}) is budgeted {configured[0]:g} to {configured[1]:g} ps "
                                 f"in the sign-off configuration and {pair[0]:g} to {pair[1]:g} ps in the SDC "
                                 f"in mode {mode}.")
            if len(set(before.values())) != 1:
                raise Failure(f"{group} ({direction}) has different SDC budgets in modes {', '.join(scope)}")
            old_min, old_max = before[scope[0]]

            # outputs: the setup figure still holds the setup uncertainty, the hold figure lacks the hold one
            setup = [row for row in chosen if row["check"] == "setup"]
            hold = [row for row in chosen if row["check"] == "hold"]
            if not setup or not hold:
                raise Failure(f"{group} ({direction}) lacks setup or hold rows in {', '.join(scope)}")
            setup_shift = {mode: -sdc[mode]["setup"] if direction == "out" else 0.0 for mode in scope}
            hold_shift = {mode: sdc[mode]["hold"] if direction == "out" else 0.0 for mode in scope}
            latest = max(setup, key=lambda row: row["external_ps"] + setup_shift[row["mode"]])
            earliest = min(hold, key=lambda row: row["external_ps"] + hold_shift[row["mode"]])
            new_max = ceil_step(latest["external_ps"] + setup_shift[latest["mode"]])
            new_min = floor_step(earliest["external_ps"] + hold_shift[earliest["mode"]])
            setup_margin = min(row["limit_ps"] + setup_shift[row["mode"]] - new_max for row in setup)
            hold_margin = min(new_min - row["limit_ps"] - hold_shift[row["mode"]] for row in hold)
            slack = {}
            for instance in INSTANCES:
                slack[instance] = (
                    min(row["worst_slack_ps"] for row in setup if row["instance"] == instance),
                    min(row["worst_slack_ps"] for row in hold if row["instance"] == instance))
            results.append({
                "group": group, "direction": direction, "modes": scope,
                "before": (old_min, old_max), "after": (new_min, new_max),
                "setup_decider": latest["instance"], "hold_decider": earliest["instance"],
                "slack": slack, "margin": (setup_margin, hold_margin)})
    return results, notes


def table(results, notes, parasitics, all_modes):
    lines = []
    if parasitics == "estimated":
        lines += [
            "These figures are a trial on placement estimates. Wires were estimated from placement and",
            "clocks were ideal, so they show the method and the order of the figures, not the rebudget.",
            ""]
    lines += [
        "Every budget counts from the mean clock arrival at the partition's registers. The new maximum",
        "input delay of a port group is the latest arrival at any of its pins in flat timing, over the",
        "four instances, both corners and every mode, rounded up to 5 ps. The new maximum output delay",
        "is the longest time from a pin to the capture edge at the hub's register, less the setup",
        "uncertainty, rounded up the same way. The minimum delays take the earliest arrival, and the",
        "shortest time to the hub's hold requirement plus the hold uncertainty, rounded down to 5 ps.",
        "The net at each pin counts as outside the partition. The deciding instance is the one with",
        "that latest or earliest figure. The margin is the least slack that the partition's own paths",
        "keep at the new budget (setup / hold). A negative margin means that no single budget holds",
        "in all four contexts with the present layout, and the partition or the top must gain it.",
        "Slacks are the worst of each instance's flat paths through the group's pins, in ps, over",
        "both corners and the modes shown.",
        "",
        ".. list-table:: Partition port budgets from flat timing (ps)",
        "   :header-rows: 1",
        "",
        "   * - ports",
        "     - direction",
        "     - before (min, max)",
        "     - after (min, max)",
        "     - deciding instance (setup, hold)"]
    for instance in INSTANCES:
        lines.append(f"     - {instance.removeprefix('u_partition_')} slack (setup / hold)")
    lines.append("     - margin (setup / hold)")
    for result in results:
        name = f"``{result['group']}``"
        if result["modes"] != all_modes:
            name += f" ({', '.join(result['modes'])})"
        lines += [
            f"   * - {name}",
            f"     - {result['direction']}",
            f"     - {result['before'][0]:g}, {result['before'][1]:g}",
            f"     - {result['after'][0]:g}, {result['after'][1]:g}",
            f"     - {result['setup_decider'].removeprefix('u_partition_')}, "
            f"{result['hold_decider'].removeprefix('u_partition_')}"]
        for instance in INSTANCES:
            setup, hold = result["slack"][instance]
            lines.append(f"     - {setup:.0f} / {hold:.0f}")
        lines.append(f"     - {result['margin'][0]:.0f} / {result['margin'][1]:.0f}")
    short = []
    for result in results:
        if min(result["margin"]) < 0:
            modes = "" if result["modes"] == all_modes else f", {', '.join(result['modes'])}"
            short.append(f"``{result['group']}`` ({result['direction']}{modes})")
    lines.append("")
    if short:
        lines.append("No single budget closes in all four contexts for " + ", ".join(short) + ".")
    else:
        lines.append("Every port group has a budget that closes in all four contexts.")
    lines += notes
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat_csv")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--sdc", required=True, help="the partition's constraints")
    parser.add_argument("--out", help="file for the table; standard output without it")
    arguments = parser.parse_args()
    try:
        rows = read_flat(arguments.flat_csv)
        parasitics = check_complete(rows)
        entries = read_config(arguments.config)
        results, notes = rebudget(rows, entries, arguments.sdc)
    except (Failure, OSError, tkinter.TclError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    modes = sorted({row["mode"] for row in rows}, key=lambda mode: (mode != "func", mode))
    text = table(results, notes, parasitics, modes)
    if arguments.out:
        text = (f".. Written by scripts/rebudget.py (make rebudget) from {os.path.relpath(arguments.flat_csv)}.\n"
                ".. Run it again rather than editing this file.\n\n" + text)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
