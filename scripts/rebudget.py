#!/usr/bin/env python3
"""Port budgets of ctr_partition before and after the rebudget from flat timing, as a table."""

import argparse
import csv
import fnmatch
import math
import os
import sys
import textwrap
import tkinter
import tomllib

INSTANCES = ["u_partition_nw", "u_partition_ne", "u_partition_sw", "u_partition_se"]
COLUMNS = ["mode", "corner", "check", "instance", "group", "direction", "worst_slack_ps",
           "external_ps", "limit_ps", "worst_pin", "parasitics"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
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
                    if not math.isfinite(row[key]):
                        raise ValueError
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

    # A group without a corner or mode would be budgeted without it, so the set must be whole.
    present = {}
    for row in rows:
        present.setdefault((row["group"], row["direction"]), set()).add((row["mode"], row["corner"], row["check"]))
    for (group, direction), combinations in present.items():
        for mode in MODES:
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    if (mode, corner, check) not in combinations:
                        raise Failure(f"{group} ({direction}) has no {mode} {corner} {check} rows")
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
    ports = {}
    others = []
    for entry in interpreter.splitlist(interpreter.eval("set ::delays")):
        direction, sides, value, patterns = interpreter.splitlist(entry)
        try:
            value = float(value)
        except ValueError:
            raise Failure(f"{path}: unparsed delay {value} on {patterns} in mode {mode}")
        for pattern in interpreter.splitlist(patterns):
            matches = [group for group in groups if fnmatch.fnmatchcase(pattern, group)]
            if not matches:
                others += [(direction, side, value, pattern) for side in interpreter.splitlist(sides)]
            for group in matches:
                listed = ports.setdefault((group, direction), [])
                if pattern not in listed:
                    listed.append(pattern)
                for side in interpreter.splitlist(sides):
                    key = (group, direction, side)
                    if key in budgets and budgets[key] != value:
                        raise Failure(f"{path}: {group} has {side} {direction}put delays of "
                                      f"{budgets[key]:g} and {value:g} ps in mode {mode}")
                    budgets[key] = value
    return {"setup": uncertainty[("clk", "setup")], "hold": uncertainty[("clk", "hold")], "budgets": budgets,
            "ports": ports, "others": others}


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


def split(check, needs, limits, before):
    """needs and limits are (figure, instance) pairs of the top and the partition, in budget terms."""
    sign = 1 if check == "setup" else -1
    need, need_instance = max(needs, key=lambda item: sign * item[0])
    limit, limit_instance = min(limits, key=lambda item: sign * item[0])
    remaining = sign * (limit - need)

    # half each, to the nearest step, a tie going to the top
    if remaining >= 0:
        value = sign * STEP_PS * math.floor(sign * (need + limit) / (2 * STEP_PS) + 0.5 + 1e-9) + 0.0
    else:
        value = before
    return {"value": value, "kept": remaining < 0, "remaining": remaining,
            "partition": sign * (limit - value), "top": sign * (value - need),
            "deciders": (need_instance, limit_instance)}


def rebudget(rows, entries, sdc):
    groups = []
    for row in rows:
        if (row["group"], row["direction"]) not in groups:
            groups.append((row["group"], row["direction"]))
    results = []
    notes = []
    for group, direction in groups:
        for scope in scoped_modes(entries, group, MODES):
            chosen = [row for row in rows if row["group"] == group and row["direction"] == direction
                      and row["mode"] in scope]
            before = {}
            for mode in scope:
                budgets = sdc[mode]["budgets"]
                pair = (budgets.get((group, direction, "min")), budgets.get((group, direction, "max")))
                if None in pair:
                    raise Failure(f"no {direction}put delay for {group} in mode {mode} in the partition's SDC")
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
            setup_shift = {mode: -sdc[mode]["setup"] if direction == "out" else 0.0 for mode in scope}
            hold_shift = {mode: sdc[mode]["hold"] if direction == "out" else 0.0 for mode in scope}
            late = split("setup",
                         [(row["external_ps"] + setup_shift[row["mode"]], row["instance"]) for row in setup],
                         [(row["limit_ps"] + setup_shift[row["mode"]], row["instance"]) for row in setup], old_max)
            early = split("hold",
                          [(row["external_ps"] + hold_shift[row["mode"]], row["instance"]) for row in hold],
                          [(row["limit_ps"] + hold_shift[row["mode"]], row["instance"]) for row in hold], old_min)
            floors = {"setup": ceil_step(max(sdc[mode]["setup"] for mode in scope)),
                      "hold": ceil_step(max(sdc[mode]["hold"] for mode in scope))}

            slack = {}
            for instance in INSTANCES:
                slack[instance] = {
                    "setup": min(row["worst_slack_ps"] for row in setup if row["instance"] == instance),
                    "hold": min(row["worst_slack_ps"] for row in hold if row["instance"] == instance)}
            results.append({
                "group": group, "direction": direction, "modes": scope, "before": (old_min, old_max),
                "setup": late, "hold": early, "floors": floors, "slack": slack})
    return results, notes


def short(instance):
    return instance.removeprefix("u_partition_")


def label(result):
    scope = "" if result["modes"] == MODES else f", {', '.join(result['modes'])}"
    return f"``{result['group']}`` ({result['direction']}{scope})"


def joined(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def findings(results):
    """Sentences for the budgets that do not close and for those below the floor."""
    closing = []
    thin = []
    for result in results:
        for check in ("setup", "hold"):
            split = result[check]
            floor = result["floors"][check]
            if split["kept"]:
                negative = [f"{short(instance)} ({result['slack'][instance][check]:.0f} ps)"
                            for instance in INSTANCES if result["slack"][instance][check] < 0]
                top, partition = (short(instance) for instance in split["deciders"])
                if negative:
                    cause = f"and the flat {check} slack is negative in {joined(negative)}"
                else:
                    cause = (f"although every instance's flat paths pass, because different pins set the two "
                             f"needs (the top's in {top}, the partition's in {partition})")
                sides = []
                for side in ("top", "partition"):
                    margin = split[side]
                    if margin < 0:
                        sides.append(f"the {side} must gain {-margin:.0f} ps ({floor - margin:.0f} ps with "
                                     f"the {floor:g} ps floor)")
                    else:
                        sides.append(f"the {side} keeps {margin:.0f} ps")
                bound = "maximum" if check == "setup" else "minimum"
                closing.append(f"No {check} budget closes for {label(result)}: the two sides' "
                               f"needs overlap by {-split['remaining']:.0f} ps, {cause}. The {bound} stays at "
                               f"{split['value']:g} ps, where {joined(sides)}.")
            elif round(min(split["top"], split["partition"])) < floor:
                thin.append(f"{label(result)} {check}")
    return closing, thin


def table(results, notes, parasitics):
    floors = results[0]["floors"]
    lines = []
    if parasitics == "estimated":
        lines += [
            "These figures are a trial on placement estimates. Wires were estimated from placement and",
            "clocks were ideal, so they show the method and the order of the figures, not the rebudget.",
            ""]
    rule = (
        "Every budget counts from the mean clock arrival at the partition's registers, and one budget serves "
        "all four instances, both corners and the modes shown. The top's need for the maximum is the latest "
        "arrival at any of the group's pins for an input, and for an output the longest time from a pin to "
        "the capture edge at the hub's register, less the setup uncertainty. For the minimum it is the "
        "earliest arrival, or the shortest time to the hub's hold requirement plus the hold uncertainty. "
        "The partition's need is the figure at which its own worst path through those pins has no slack "
        "left. The net at each pin counts as outside the partition. The slack that remains between the two "
        "needs is split in half, and the budget is rounded to the nearest 5 ps, a tie going to the top. "
        f"The floor of each side is {floors['setup']:g} ps of setup and {floors['hold']:g} ps of hold margin, "
        "the clock uncertainty rounded up to 5 ps. Where the two needs overlap no budget closes, so the "
        "budget stays as before and each side short of it must gain the difference. The deciding instances "
        "are those of the top's need and of the partition's. Slacks are the worst of each instance's flat "
        "paths through the group's pins, in ps, over both corners and the modes shown.")
    lines += textwrap.wrap(rule, width=100) + [
        "",
        ".. list-table:: Partition port budgets from flat timing (ps)",
        "   :header-rows: 1",
        "",
        "   * - ports",
        "     - direction",
        "     - before (min, max)",
        "     - after (min, max)",
        "     - deciding instance, top / partition (setup, hold)"]
    for instance in INSTANCES:
        lines.append(f"     - {short(instance)} slack (setup / hold)")
    lines += [
        "     - partition margin (setup / hold)",
        "     - top margin (setup / hold)"]
    for result in results:
        name = f"``{result['group']}``"
        if result["modes"] != MODES:
            name += f" ({', '.join(result['modes'])})"
        after = [f"{result[check]['value']:g}" + (" kept" if result[check]["kept"] else "")
                 for check in ("hold", "setup")]
        deciders = [" / ".join(short(instance) for instance in result[check]["deciders"])
                    for check in ("setup", "hold")]
        lines += [
            f"   * - {name}",
            f"     - {result['direction']}",
            f"     - {result['before'][0]:g}, {result['before'][1]:g}",
            f"     - {', '.join(after)}",
            f"     - {', '.join(deciders)}"]
        for instance in INSTANCES:
            slack = result["slack"][instance]
            lines.append(f"     - {slack['setup']:.0f} / {slack['hold']:.0f}")
        for side in ("partition", "top"):
            lines.append(f"     - {result['setup'][side]:.0f} / {result['hold'][side]:.0f}")

    closing, thin = findings(results)
    paragraphs = closing or ["Every port group has a budget that closes in all four contexts."]
    if thin:
        paragraphs.append(f"The budget closes below a side's floor for {joined(thin)}.")
    if notes:
        paragraphs.append(" ".join(notes))
    for paragraph in paragraphs:
        lines += [""] + textwrap.wrap(paragraph, width=100, break_on_hyphens=False)
    return "\n".join(lines) + "\n"


def port_line(direction, side, value, patterns):
    ports = patterns[0] if len(patterns) == 1 else "{" + " ".join(patterns) + "}"
    return f"set_{direction}put_delay {{*}}$outside -{side} {value:g} [get_ports {ports}]"


def sdc_lines(results, sdc):
    """The port budget lines of the partition's SDC under the new budgets."""
    common = []
    scoped = {mode: [] for mode in MODES}
    for result in results:
        ports = sdc[result["modes"][0]]["ports"][(result["group"], result["direction"])]
        block = common if result["modes"] == MODES else scoped[result["modes"][0]]
        if not any(line == f"# {result['group']}" for line in block):
            block += ["", f"# {result['group']}"]
        block += [port_line(result["direction"], "max", result["setup"]["value"], ports),
                  port_line(result["direction"], "min", result["hold"]["value"], ports)]
    for mode in MODES:
        others = sdc[mode]["others"]
        if others:
            scoped[mode] += ["", "# no flat path, budget as before"]
            scoped[mode] += [port_line(direction, side, value, [pattern])
                             for direction, side, value, pattern in others]
    lines = common[1:]
    for mode in MODES:
        if scoped[mode]:
            lines += ["", f"if {{$mode eq \"{mode}\"}} {{"]
            lines += [f"  {line}" if line else "" for line in scoped[mode][1:]]
            lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat_csv")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--sdc", required=True, help="the partition's constraints")
    parser.add_argument("--out", help="file for the table; standard output without it")
    parser.add_argument("--sdc-out", help="file for the SDC lines of the new budgets; standard output without it")
    arguments = parser.parse_args()
    try:
        rows = read_flat(arguments.flat_csv)
        parasitics = check_complete(rows)
        entries = read_config(arguments.config)
        group_names = sorted({row["group"] for row in rows})
        sdc = {mode: read_sdc(arguments.sdc, mode, group_names) for mode in MODES}
        results, notes = rebudget(rows, entries, sdc)
    except (Failure, OSError, tkinter.TclError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    text = table(results, notes, parasitics)
    if arguments.out:
        text = (f".. Written by scripts/rebudget.py (make rebudget) from {os.path.relpath(arguments.flat_csv)}.\n"
                ".. Run it again rather than editing this file.\n\n" + text)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text + "\n")
    for sentence in findings(results)[0]:
        print(sentence.replace("``", ""), file=sys.stderr)

    lines = sdc_lines(results, sdc)
    if arguments.sdc_out:
        with open(arguments.sdc_out, "w") as handle:
            handle.write(lines)
    else:
        sys.stdout.write(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
