"""Check a level's Liberty model against flat timing of its netlist and SPEF at the same corner."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("liberty_check.tcl")

# Supply pins that write_timing_model lists as plain inputs. The netlist has
# no such ports, and they carry no arcs.
SUPPLY_PINS = {"VDD", "VSS"}

TOP_CELLS = {"tile": "caprx_tile", "top": "caprx"}
MODEL_SECONDS = 600
FLAT_SECONDS = 3600


def fail(message):
    print(f"FAIL: {message}")
    return 1


def run_session(role, table, environment, seconds, threads):
    """One sta session of liberty_check.tcl; the table must end with its count line."""
    log = table.with_suffix(".log")
    environment = {**os.environ, **environment, "LIBCHECK_ROLE": role, "LIBCHECK_TABLE": str(table)}
    table.unlink(missing_ok=True)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPT)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        return f"the {role} session ran over {seconds} s, see {log}"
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
    print(next((line for line in lines if line.startswith(role)), f"{role}: no summary line"))
    return None


def read_table(path):
    """Ports and arcs of a table, or the reason why it cannot be used."""
    ports, arcs, count = {}, {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] == "arc" and len(fields) == 6:
            try:
                arcs[tuple(fields[1:5])] = float(fields[5])
            except ValueError:
                return None, None, f"{path} line {number} has no number: {line}"
        elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            count = int(fields[1])
        else:
            return None, None, f"{path} line {number} is not understood: {line}"
    if count is None:
        return None, None, f"{path} has no end line, so the session stopped early"
    if count != len(arcs):
        return None, None, f"{path} counts {count} arcs but holds {len(arcs)}"
    if not arcs:
        return None, None, f"{path} holds no arc"
    return ports, arcs, None


def interface(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TOP_CELLS), required=True)
    parser.add_argument("--liberty", required=True, help="model under test")
    parser.add_argument("--min-liberty", help="min model, read for min analysis beside --liberty")
    parser.add_argument("--corner", required=True, help="name of the corner of --libs, for the report")
    parser.add_argument("--libs", required=True, help="kit Liberty files of that corner, space separated")
    parser.add_argument("--sdc", required=True, help="the level's view SDC")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tile-netlist", help="the tile under every instance, for --level top")
    parser.add_argument("--tile-spef")
    parser.add_argument("--work", required=True, help="folder for tables and logs")
    parser.add_argument("--flat-table", help="reuse the flat table of an earlier run at the same corner")
    parser.add_argument("--load", type=float, default=10.0, help="load on every output (fF)")
    # A view drops its output driver's own load and adds the table's (1.3 ps
    # at 10 fF on the tile) and interpolates in 7-point tables, so 3 ps covers
    # both. The relative part is for nets that a view lumps, such as a macro
    # pin's capacitance in place of its RC tree. On the top's longest arcs,
    # about 900 ps at SS, the sum stays under the 8 ps of hold uncertainty in
    # the top's SDC.
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    # Inputs
    libs = options.libs.split()
    files = [options.liberty, options.sdc, *libs]
    if options.min_liberty is not None:
        files.append(options.min_liberty)
    if not options.flat_table:
        files += [options.netlist, options.spef]
        if options.level == "top":
            files += [options.tile_netlist, options.tile_spef]
    else:
        files.append(options.flat_table)
    missing = [name for name in files if not name or not Path(name).is_file()]
    if not libs:
        missing.append("kit Liberty (--libs is empty)")
    if missing:
        return fail(f"missing input: {', '.join(str(name) for name in missing)}")
    liberty = Path(options.liberty)
    cell = TOP_CELLS[options.level]
    if not re.search(rf'\bcell\s*\(\s*"?{cell}"?\s*\)', liberty.read_text(errors="replace")):
        return fail(f"{liberty} holds no cell {cell}")

    # Sessions
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    common = {"LIBCHECK_SDC": options.sdc, "LIBCHECK_LOAD": str(options.load)}
    model_table = work / f"model_{liberty.stem}.txt"
    problem = run_session("model", model_table,
                          {**common, "LIBCHECK_LIBERTY": str(liberty), "LIBCHECK_CELL": cell,
                           "LIBCHECK_MIN": options.min_liberty or ""},
                          MODEL_SECONDS, 1)
    if problem:
        return fail(problem)
    if options.flat_table:
        flat_table = Path(options.flat_table)
    else:
        flat_table = work / f"flat_{options.level}_{options.corner}.txt"
        flat = {**common, "MEASURE_LIBS": " ".join(libs), "MEASURE_CORNER": options.corner}
        if options.level == "top":
            flat |= {"TOP_NETLIST": options.netlist, "TOP_SPEF": options.spef,
                     "TILE_NETLIST": options.tile_netlist, "TILE_SPEF": options.tile_spef}
        else:
            flat |= {"TILE_NETLIST": options.netlist, "TILE_SPEF": options.spef}
        problem = run_session(f"flat_{options.level}", flat_table, flat, FLAT_SECONDS, options.threads)
        if problem:
            return fail(problem)
    model_ports, model_arcs, problem = read_table(model_table)
    if problem:
        return fail(problem)
    flat_ports, flat_arcs, problem = read_table(flat_table)
    if problem:
        return fail(problem)

    # Ports
    failures = []
    for port in sorted(set(model_ports) | set(flat_ports)):
        if port not in flat_ports:
            if port not in SUPPLY_PINS:
                failures.append(f"port {port} is in the model but not in the netlist")
        elif port not in model_ports:
            failures.append(f"port {port} is missing from the model")
        elif model_ports[port] != flat_ports[port]:
            failures.append(f"port {port} is an {model_ports[port]} in the model and an {flat_ports[port]} in the netlist")

    # Arcs
    # A key is port, kind (setup, hold, output_max, output_min), transition
    # and clock. Each figure must lie within tolerance-ps plus tolerance-pct
    # of the flat figure.
    worst = {}
    missed = {}
    deviations = []
    for key in sorted(set(model_arcs) | set(flat_arcs)):
        port, kind = key[0], key[1]
        name = " ".join(key)
        if key not in model_arcs:
            failures.append(f"arc {name} is missing from the model (flat {flat_arcs[key]:.1f} ps)")
            continue
        if key not in flat_arcs:
            failures.append(f"arc {name} is in the model ({model_arcs[key]:.1f} ps) but not in flat timing")
            continue
        difference = model_arcs[key] - flat_arcs[key]
        allowed = options.tolerance_ps + options.tolerance_pct / 100 * abs(flat_arcs[key])
        group = (interface(port), kind)
        count, largest, at = worst.get(group, (0, 0.0, ""))
        if abs(difference) >= abs(largest):
            largest, at = difference, port
        worst[group] = (count + 1, largest, at)
        if abs(difference) > allowed:
            missed[kind] = missed.get(kind, 0) + 1
            deviations.append(f"arc {name}: model {model_arcs[key]:.1f} ps, flat {flat_arcs[key]:.1f} ps, "
                              f"off by {difference:+.1f} ps against {allowed:.1f} ps")

    # Report
    min_model = f" with {Path(options.min_liberty).name} for min" if options.min_liberty else ""
    print(f"model {liberty.name}{min_model} against flat {options.level} at {options.corner}, "
          f"tolerance {options.tolerance_ps:g} ps + {options.tolerance_pct:g}%")
    print(f"{'interface':<16} {'kind':<11} {'arcs':>5} {'worst model - flat (ps)':>24}  port")
    for (name, kind), (count, largest, at) in sorted(worst.items()):
        print(f"{name:<16} {kind:<11} {count:>5} {largest:>+24.2f}  {at}")
    # Missing ports and arcs are all listed, deviations only the first 40
    for line in failures + deviations[:40]:
        print(f"FAIL: {line}")
    if len(deviations) > 40:
        print(f"FAIL: and {len(deviations) - 40} more arcs off")
    failures += deviations
    if failures:
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(missed.items()))
        return fail(f"{liberty.name} disagrees with flat timing at {options.corner} in {len(failures)} items"
                    + (f" (arcs off: {kinds})" if kinds else ""))
    print(f"PASS: {liberty.name} agrees with flat timing at {options.corner}: "
          f"{len(model_arcs)} arcs on {len(flat_ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
