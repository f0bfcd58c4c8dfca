"""Hand-off SDC that stands alone: the sign-off SDC with every port budget as a plain number, and its check."""

import argparse
import math
import os
import re
import subprocess
import sys
import tkinter
from dataclasses import dataclass
from pathlib import Path

SESSION = Path(__file__).with_name("handoff_sdc.tcl")
SESSION_SECONDS = 3600
SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"

# Commands written through, with any Tcl in their words expanded
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_network", "set_input_delay",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate",
    "set_units", "set_wire_load_mode", "set_wire_load_model",
}
COLLECTIONS = {"get_ports": "port", "get_clocks": "clock", "get_pins": "pin", "get_cells": "cell", "get_nets": "net"}
EVERY = {"all_inputs", "all_outputs", "all_clocks", "all_registers"}
DELAY_FLAGS = {"-max", "-min", "-rise", "-fall", "-add_delay"}

# An input's budget counts from the clock arrival, an output's back to it
BUDGET_SIGN = {"set_input_delay": 1, "set_output_delay": -1}

# Stand-ins for the SDC's Tcl: a collection is the list of its names, each
# tagged with its kind, and the sign-off procs refuse to run.
SANDBOX = r"""
foreach {command kind} {get_ports port get_clocks clock get_pins pin get_cells cell get_nets net} {
  proc $command {args} [format {
    set found {}
    foreach pattern [concat {*}$args] {
      if {[string match -* $pattern]} { error "%1$s $pattern is not expanded" }
      lappend found %2$s:$pattern
    }
    return $found
  } $command $kind]
}
foreach command {all_inputs all_outputs all_clocks all_registers} {
  proc $command {args} [format {
    if {[llength $args]} { error "%1$s $args is not expanded" }
    return [list every:%1$s]
  } $command]
}
foreach command {at_mean_arrival mean_clock_arrival} {
  proc $command {args} [format { error "%s is a proc of the sign-off installation" } $command]
}
"""

# What a stand-alone file holds nowhere but in comments
FOREIGN = [
    (re.compile(r"^\s*source\b"), "a source line"),
    (re.compile(r"\{\*\}"), "an expansion {*}"),
    (re.compile(r"-reference_pin\b"), "a -reference_pin"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)"), "a proc of the sign-off installation"),
    (re.compile(r"/opt/signoff"), "a path of the sign-off installation"),
    (re.compile(r"\$"), "a Tcl variable"),
]


class Unparsed(Exception):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}")


@dataclass
class Word:
    expanded: bool
    kind: str
    raw: str


@dataclass
class Budget:
    command: str
    clock: str
    flags: list
    sides: list
    delay: float
    objects: str


def fail(message):
    print(f"FAIL: {message}")
    return 1


# Tcl words
def close_brace(text, i, line):
    depth = 0
    while i < len(text):
        if text[i] == "\\":
            i += 2
            continue
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise Unparsed(line, "a brace does not close")


def close_bracket(text, i, line):
    i += 1
    while i < len(text):
        c = text[i]
        if c == "\\":
            i += 2
        elif c == "{":
            i = close_brace(text, i, line)
        elif c == '"':
            i = close_quote(text, i, line)
        elif c == "[":
            i = close_bracket(text, i, line)
        elif c == "]":
            return i + 1
        else:
            i += 1
    raise Unparsed(line, "a bracket does not close")


def close_quote(text, i, line):
    i += 1
    while i < len(text):
        c = text[i]
        if c == "\\":
            i += 2
        elif c == "[":
            i = close_bracket(text, i, line)
        elif c == '"':
            return i + 1
        else:
            i += 1
    raise Unparsed(line, "a quote does not close")


def end_bare(text, i, line):
    while i < len(text) and text[i] not in " \t\n;":
        if text[i] == "\\":
            i += 2
        elif text[i] == "[":
            i = close_bracket(text, i, line)
        else:
            i += 1
    return i


def split_words(text, line):
    found = []
    i = 0
    while True:
        while i < len(text) and (text[i] in " \t" or text.startswith("\\\n", i)):
            i += 2 if text[i] == "\\" else 1
        if i >= len(text):
            return found
        if text[i] in "\n;":
            raise Unparsed(line, "holds more than one command")
        expanded = text.startswith("{*}", i) and i + 3 < len(text) and text[i + 3] not in " \t\n"
        if expanded:
            i += 3
        start = i
        if text[i] == "{":
            i, kind = close_brace(text, i, line), "braced"
        elif text[i] == '"':
            i, kind = close_quote(text, i, line), "quoted"
        else:
            i, kind = end_bare(text, i, line), "bare"
        if i < len(text) and text[i] not in " \t\n;\\":
            raise Unparsed(line, f"characters follow {text[start:i]} without a space")
        found.append(Word(expanded, kind, text[start:i]))


def substituted(word):
    return word.kind != "braced" and re.search(r"(?<!\\)[$\[]", word.raw) is not None


def plain_collection(word, line):
    """A collection command with literal arguments, such as [get_ports {a b}], stays as written."""
    if word.kind != "bare" or not word.raw.startswith("[") or close_bracket(word.raw, 0, line) != len(word.raw):
        return False
    inner = split_words(word.raw[1:-1], line)
    return bool(inner) and inner[0].raw in (COLLECTIONS.keys() | EVERY) \
        and not any(item.expanded or substituted(item) for item in inner)


def commands(text, tcl):
    """(first line, last line, text) of each command, comment and blank line."""
    pending, start = [], 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                if line.rstrip().endswith("\\"):
                    raise Unparsed(number, "a comment runs on to the next line")
                yield number, number, line
                continue
        pending.append(line)
        joined = "\n".join(pending)
        if not line.endswith("\\") and tcl.call("info", "complete", joined + "\n"):
            yield start, number, joined
            pending = []
    if pending:
        raise Unparsed(start, "the command does not end")


class Translation:
    """The sign-off SDC read command by command; its Tcl runs in a safe interpreter."""

    def __init__(self, path):
        self.tcl = tkinter.Tcl()
        self.tcl.eval("interp create -safe sandbox")
        self.tcl.call("interp", "eval", "sandbox", SANDBOX)
        self.means = {}
        self.items = []
        self.notes = []
        text = Path(path).read_text()
        self.lines = len(text.splitlines())
        for first, last, command in commands(text, self.tcl):
            self.read(first, last, command)

    def evaluate(self, word, line):
        try:
            value = self.tcl.call("interp", "eval", "sandbox", "list " + word.raw)
        except tkinter.TclError as error:
            raise Unparsed(line, f"{word.raw} does not expand: {error}")
        return self.tcl.splitlist(value)[0]

    def render(self, word, line):
        """The word as plain SDC: collections by name, anything else as its value."""
        if word.expanded:
            raise Unparsed(line, f"{{*}}{word.raw} is not expanded")
        if not substituted(word) or plain_collection(word, line):
            return word.raw
        value = self.evaluate(word, line)
        items = [re.fullmatch(r"(port|clock|pin|cell|net|every):(.*)", item, re.S) for item in self.tcl.splitlist(value)]
        if not any(items):
            return value if re.fullmatch(r"[-+\w.]+", value) else "{" + value + "}"
        if not all(items) or len({item[1] for item in items}) > 1:
            raise Unparsed(line, f"{word.raw} mixes kinds of objects: {value}")
        kind = items[0][1]
        if kind == "every":
            if len(items) > 1:
                raise Unparsed(line, f"{word.raw} joins more than one all_* collection")
            return f"[{items[0][2]}]"
        command = next(name for name, tag in COLLECTIONS.items() if tag == kind)
        return f"[{command} {{{' '.join(item[2] for item in items)}}}]"

    def read(self, first, last, command):
        if not command.strip() or command.lstrip().startswith("#"):
            self.items.append(command)
            return
        words = split_words(command, first)
        name = words[0].raw
        if words[0].kind != "bare" or substituted(words[0]) or words[0].expanded:
            raise Unparsed(first, f"the command name {name} is not plain")
        used = {match for match in re.findall(r"\$\{?(\w+)", command) if match in self.means}

        # Sign-off installation
        if name == "source":
            if len(words) == 2 and words[1].raw == SIGNOFF_HELPER:
                self.notes.append(f"line {first}: source {SIGNOFF_HELPER} left out")
                return
            raise Unparsed(first, f"sources {' '.join(word.raw for word in words[1:])}")
        if name == "set" and len(words) > 1 and words[1].raw in self.means:
            raise Unparsed(first, f"${words[1].raw} from at_mean_arrival is set again")
        mean = len(words) == 3 and name == "set" and re.fullmatch(r"\[at_mean_arrival\s+(\w+)\s*\]", words[2].raw)
        if mean and words[1].kind == "bare" and re.fullmatch(r"\w+", words[1].raw):
            self.means[words[1].raw] = mean[1]
            self.notes.append(f"line {first}: ${words[1].raw} is the mean arrival of {mean[1]}")
            return
        if used:
            if name not in BUDGET_SIGN:
                raise Unparsed(first, f"${sorted(used)[0]} from at_mean_arrival is used in {name}, "
                                      "not as {*}$NAME in set_input_delay or set_output_delay")
            self.items.append(self.budget(words, first))
            return

        # SDC, or Tcl that only feeds later words
        if name in SDC_COMMANDS:
            rendered = [self.render(word, first) for word in words]
            self.items.append(command if rendered == [word.raw for word in words] else " ".join(rendered))
            return
        if name == "set" and len(words) == 3 and words[1].raw == "sdc_version":
            self.items.append(command)
            return
        try:
            self.tcl.call("interp", "eval", "sandbox", command)
        except tkinter.TclError as error:
            raise Unparsed(first, f"{name} is neither SDC nor Tcl that expands: {error}")
        self.notes.append(f"line {first}" + (f"-{last}" if last > first else "") + f": {name} runs as Tcl, its values are written where used")

    def budget(self, words, line):
        name = words[0].raw
        expansions = [word for word in words[1:] if word.expanded]
        variable = len(expansions) == 1 and re.fullmatch(r"\$\{?(\w+)\}?", expansions[0].raw)
        if not variable or variable[1] not in self.means:
            raise Unparsed(line, f"{name} uses the mean arrival other than as one {{*}}$NAME")
        flags, positional = [], []
        for word in words[1:]:
            if word is expansions[0]:
                continue
            if word.kind == "bare" and word.raw.startswith("-") and not re.fullmatch(r"-[\d.]+(e-?\d+)?", word.raw):
                if word.raw not in DELAY_FLAGS:
                    raise Unparsed(line, f"{word.raw} in {name} beside {{*}}${variable[1]}")
                flags.append(word.raw)
            else:
                positional.append(word)
        if len(positional) != 2:
            raise Unparsed(line, f"{name} needs a delay and its objects, and has {' '.join(word.raw for word in positional)}")
        delay = self.evaluate(positional[0], line) if substituted(positional[0]) else positional[0].raw
        try:
            delay = float(delay)
        except ValueError:
            raise Unparsed(line, f"the delay {positional[0].raw} of {name} is not a number")
        sides = [flag for flag in flags if flag in ("-max", "-min")] or ["-max", "-min"]
        rest = [flag for flag in flags if flag not in ("-max", "-min")]
        return Budget(name, self.means[variable[1]], rest, sides, delay, self.render(positional[1], line))

    def budgets(self):
        return [item for item in self.items if isinstance(item, Budget)]


# Sessions
def run_session(role, sdc, table, args):
    log = table.with_suffix(".log")
    environment = {**os.environ, "HANDOFF_SDC_ROLE": role, "HANDOFF_SDC_TABLE": str(table),
                   "HANDOFF_SDC_FILE": str(sdc), "HANDOFF_SDC_LIBS": args.libs, "HANDOFF_SDC_NETLIST": args.netlist,
                   "HANDOFF_SDC_TOP": args.top, "HANDOFF_SDC_SPEF": args.spef, "HANDOFF_SDC_MACRO_LIBS": args.macro_libs}
    table.unlink(missing_ok=True)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return f"the {role} session ran over {SESSION_SECONDS} s, see {log}"
    except OSError as error:
        return f"the {role} session did not start: {error}"
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("FAIL", "Error")):
            return f"{role}: {line}"
    if status != 0:
        return f"the {role} session ended with exit {status}, see {log}"
    if not table.exists():
        return f"the {role} session wrote no table, see {log}"
    for line in lines:
        if line.startswith(("loaded", "parasitics", "constraints", "clock", f"{role}:")):
            print(f"  {line}")
    return None


def read_table(path):
    """Clocks and ports of a session's table, or the reason why it cannot be used."""
    clocks, ports, count = {}, {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        try:
            if fields[0] == "clock" and len(fields) == 10:
                clocks[fields[1]] = {"mean": float(fields[3]), "early": float(fields[5]), "late": float(fields[7]),
                                     "reference": fields[9]}
            elif fields[0] == "port" and len(fields) == 5:
                ports[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "end" and len(fields) == 2:
                count = int(fields[1])
            else:
                return None, None, f"{path} line {number} is not understood: {line}"
        except ValueError:
            return None, None, f"{path} line {number} has no number: {line}"
    if count is None:
        return None, None, f"{path} has no end line, so the session stopped early"
    if count != len(ports) or not ports:
        return None, None, f"{path} counts {count} ports but holds {len(ports)}"
    return clocks, ports, None


def read_written(path):
    """The delays (direction, port, clock), the other commands and the unread delays of a session's write_sdc."""
    text = Path(path).read_text().replace("\\\n", " ")
    delays, others, unread = set(), [], []
    for line in text.splitlines():
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^}]*)\}\]", line)
        if match:
            delays.update((match[1], port, match[2]) for port in match[3].split())
        elif line.startswith(("set_input_delay", "set_output_delay")):
            unread.append(line)
        else:
            others.append(line)
    return delays, others, unread


# Write
def arrivals(clock):
    """Mean arrival moved by half the reference register's spread: late for max, early for min."""
    spread = (clock["late"] - clock["early"]) / 2
    return {"-max": clock["mean"] + spread, "-min": clock["mean"] - spread}


def standalone(translation, clocks, origin):
    lines = [f"# Generated by scripts/handoff_sdc.py {origin}, do not edit",
             "# Port budgets hold the mean clock arrival of this corner as a number; time with propagated clocks."]
    for name in sorted(clocks):
        side = arrivals(clocks[name])
        lines.append(f"# {name}: mean {clocks[name]['mean']:.1f} ps, {side['-max']:.1f} late for -max "
                     f"and {side['-min']:.1f} early for -min")
    for item in translation.items:
        if not isinstance(item, Budget):
            lines.append(item)
            continue
        for flag in item.sides:
            value = item.delay + BUDGET_SIGN[item.command] * arrivals(clocks[item.clock])[flag]
            lines.append(" ".join([item.command, "-clock", item.clock, *item.flags, flag, f"{value:.1f}", item.objects]))
    return "\n".join(lines) + "\n"


def write(args):
    sdc = Path(args.sdc)
    if not sdc.is_file():
        return fail(f"{sdc} is missing")
    try:
        translation = Translation(sdc)
    except Unparsed as error:
        return fail(f"{sdc} {error}")
    budgets = translation.budgets()
    print(f"read {sdc}: {translation.lines} lines, {len(budgets)} budgets against the mean arrival of "
          f"{', '.join(sorted(set(budget.clock for budget in budgets))) or 'no clock'}")
    for note in translation.notes:
        print(f"  {note}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    table = work / "signoff.txt"
    print(f"signoff session on {args.netlist}, {args.spef}")
    problem = run_session("signoff", sdc, table, args)
    if problem:
        return fail(problem)
    clocks, ports, problem = read_table(table)
    if problem:
        return fail(problem)
    missing = sorted(set(budget.clock for budget in budgets) - clocks.keys())
    if missing:
        return fail(f"the signoff session measured no mean arrival of {', '.join(missing)}")

    for name in sorted(clocks):
        side = arrivals(clocks[name])
        print(f"mean arrival of {name} at {args.corner.upper()}: {clocks[name]['mean']:.2f} ps; "
              f"{side['-max']:.2f} late, {side['-min']:.2f} early")
    text = standalone(translation, clocks, f"from {sdc} for {args.top} at {args.corner.upper()}")
    findings = foreign(text)
    if findings:
        return fail(f"the written SDC still holds {findings[0]}")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"wrote {out}: {len(text.splitlines())} lines")
    print(f"PASS: {out.name} stands alone")
    return 0


# Check
def foreign(text):
    findings = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, what in FOREIGN:
            if pattern.search(line):
                findings.append(f"{what} at line {number}: {line.strip()}")
    return findings


def check(args):
    sdc, reference = Path(args.sdc), Path(args.reference)
    for path in (sdc, reference, reference.with_suffix(".sdc")):
        if not path.is_file():
            return fail(f"missing input {path}")
    text = sdc.read_text()
    print(f"read {sdc}: {len(text.splitlines())} lines")
    findings = foreign(text)
    for finding in findings:
        print(f"FAIL: {sdc.name} holds {finding}")
    if findings:
        return 1

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    table = work / "plain.txt"
    print(f"plain session on {args.netlist}, {args.spef}")
    problem = run_session("plain", sdc, table, args)
    if problem:
        return fail(problem)
    clocks, expected, problem = read_table(reference)
    if problem:
        return fail(problem)
    _, found, problem = read_table(table)
    if problem:
        return fail(problem)
    print(f"reference {reference}: {len(expected)} ports, mean arrival "
          + ", ".join(f"{name} {clock['mean']:.2f} ps" for name, clock in sorted(clocks.items())))

    # The written numbers differ from sign-off's only by the distance of its
    # reference register from the mean, about a ps at most, and by rounding.
    for name, clock in sorted(clocks.items()):
        print(f"{name}: the reference register {clock['reference']} lies "
              f"{abs(clock['mean'] - (clock['early'] + clock['late']) / 2):.2f} ps from the mean")

    failures = []
    delays, others, unread = read_written(reference.with_suffix(".sdc"))
    found_delays, found_others, found_unread = read_written(table.with_suffix(".sdc"))
    failures += [f"write_sdc gave a delay that is not understood: {line}" for line in unread + found_unread]
    print(f"constrained: {len({port for _, port, _ in delays})} ports with sign-off, "
          f"{len({port for _, port, _ in found_delays})} alone")
    for direction, port, clock in sorted(delays ^ found_delays):
        side = "only with sign-off" if (direction, port, clock) in delays else "only alone"
        failures.append(f"{direction} delay of {port} against {clock} {side}")
    lost = [line for line in others if line not in found_others] + [line for line in found_others if line not in others]
    for line in lost[:5]:
        failures.append(f"the constraints differ: {line}")
    if len(lost) > 5:
        failures.append(f"and {len(lost) - 5} more constraint lines differ")
    if expected.keys() != found.keys():
        failures.append(f"ports differ: {sorted(expected.keys() ^ found.keys())[:5]}")

    worst = {}
    compared = 0
    for port in sorted(expected.keys() & found.keys()):
        compared += 1
        for index, check_name in ((1, "setup"), (2, "hold")):
            want, got = expected[port][index], found[port][index]
            if math.isinf(want) and math.isinf(got):
                continue
            difference = abs(got - want) if not (math.isinf(want) or math.isinf(got)) else math.inf
            if difference > worst.get(check_name, (-1, ""))[0]:
                worst[check_name] = (difference, port)
            if difference > args.tolerance:
                failures.append(f"{check_name} slack of {port} is {got:.2f} ps alone and {want:.2f} ps with sign-off")
    for check_name in ("setup", "hold"):
        if check_name in worst:
            print(f"{check_name}: largest difference {worst[check_name][0]:.2f} ps at {worst[check_name][1]}")
        else:
            failures.append(f"no port has a {check_name} slack")
    kinds = [expected[port][0] for port in expected.keys() & found.keys()]
    print(f"ports compared: {compared}, " + ", ".join(f"{kinds.count(kind)} {kind}" for kind in ("input", "output", "clock")))
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: and {len(failures) - 20} more")
    if failures:
        return 1
    print(f"PASS: {sdc.name} alone gives the sign-off SDC's port slacks within {args.tolerance:.1f} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = steps.add_parser(name)
        command.add_argument("--sdc", required=True)
        command.add_argument("--top", required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--spef", required=True)
        command.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
        command.add_argument("--macro-libs", default="", help="Liberty files of the macros, separated by spaces")
        command.add_argument("--work", required=True)
        command.add_argument("--threads", type=int, default=2)
    steps.choices["write"].add_argument("--corner", required=True)
    steps.choices["write"].add_argument("--out", required=True)
    steps.choices["check"].add_argument("--reference", required=True, help="table of the signoff session")
    steps.choices["check"].add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
