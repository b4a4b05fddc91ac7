#!/usr/bin/env python3
# ============================================================================
#  integration_figures.py    Integration figures of the final layout
# ============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys


class InputError(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return "\n".join("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
                     for row in [header, ["-" * width for width in widths]] + rows)


def clock_period(sdc, clock):
    match = re.search(rf"create_clock\s+-name\s+{clock}\s+-period\s+(\S+)", read(sdc))
    if not match:
        raise InputError(f"{sdc}: no create_clock for {clock}")
    return period_value(match.group(1), f"{sdc}: {clock} period")


def period_value(text, what):
    try:
        period = float(text)
    except (TypeError, ValueError):
        period = math.nan
    if not period > 0.0:
        raise InputError(f"{what} '{text}' is not a period in ns")
    return period


# ----------------------------------------------------------------------------
#  Supply taps
# ----------------------------------------------------------------------------

def supply_taps(arguments):
    cases = {}
    for name, folder in arguments.case:
        path = os.path.join(folder, "taps.csv")
        try:
            rows = list(csv.DictReader(open(path)))
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        if len(rows) != 10:
            raise InputError(f"{path}: {len(rows)} taps, expected 10")
        cases[name] = {int(row["tap"]): row for row in rows}

    header = ["tap", "net", "x (um)"]
    for name in cases:
        header += [f"{name} peak (mA)", f"{name} case (mA)"]
    first = next(iter(cases.values()))
    rows = []
    for tap in sorted(first):
        shape = first[tap]
        row = [tap, shape["net"], f"{(float(shape['x0_um']) + float(shape['x1_um'])) / 2:.1f}"]
        for taps in cases.values():
            if taps[tap]["net"] != shape["net"]:
                raise InputError(f"tap {tap} lies on different nets in the cases")
            row += [taps[tap]["current_peak_ma"], taps[tap]["current_case_ma"]]
        rows.append(row)
    for net in ("VDD", "VSS"):
        row = ["all", net, ""]
        for taps in cases.values():
            row += [f"{sum(float(entry[column]) for entry in taps.values() if entry['net'] == net):.3f}"
                    for column in ("current_peak_ma", "current_case_ma")]
        rows.append(row)

    sources = ", ".join(f"{name} from {folder}" for name, folder in arguments.case)
    return ["Current of each supply tap (TopMetal2 block pin), at peak and at the case power of the drop check",
            f"Read from the power views: {sources}", "", table(header, rows)]


# ----------------------------------------------------------------------------
#  Fill and decoupling cells
# ----------------------------------------------------------------------------

def fill_cells(arguments):
    kit_masters = re.findall(r"^MACRO\s+(\S+)", read(arguments.cell_lef), re.MULTILINE)
    kit_decaps = sorted(name for name in kit_masters if "decap" in name)
    kit_fills = sorted(name for name in kit_masters if re.match(r"sg13g2_fill_\d+$", name))
    if not kit_decaps or not kit_fills:
        raise InputError(f"{arguments.cell_lef}: no fill or no decap masters found")

    counts = {}
    inside = False
    for line in open(arguments.def_path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"]:
            counts[words[2]] = counts.get(words[2], 0) + 1
    if not counts:
        raise InputError(f"{arguments.def_path}: no components")

    rows = [[name, counts.get(name, 0)] for name in kit_fills + kit_decaps]
    fill = sum(counts.get(name, 0) for name in kit_fills)
    decap = sum(counts.get(name, 0) for name in kit_decaps)
    other_decap = sorted(name for name in counts if "decap" in name.lower() and name not in kit_decaps)
    if other_decap:
        raise InputError(f"{arguments.def_path}: unknown decap masters {', '.join(other_decap)}")
    # Gate-area estimate: 2.84 um2 of thin oxide in sg13g2_decap_8
    estimate_ff = {"sg13g2_decap_8": 35.0, "sg13g2_decap_4": 17.5}
    unknown = [name for name in kit_decaps if counts.get(name, 0) and name not in estimate_ff]
    if unknown:
        raise InputError(f"{arguments.def_path}: no capacitance estimate for {', '.join(unknown)}")
    capacitance_nf = sum(counts.get(name, 0) * value for name, value in estimate_ff.items()) / 1e6
    text = [f"Fill and decoupling cells in {arguments.def_path}",
            f"Kit masters from {arguments.cell_lef}", "",
            table(["master", "instances"], rows), "",
            f"fill {fill}, decap {decap}, of {sum(counts.values())} components",
            f"decap {capacitance_nf:.3f} nF between VDD and VSS (estimate from gate area, "
            f"35 fF a sg13g2_decap_8, 17.5 fF a sg13g2_decap_4)"]
    return text, decap > 0


# ----------------------------------------------------------------------------
#  Scan test time
# ----------------------------------------------------------------------------

def scan_time(arguments):
    lengths = {}
    for line in read(arguments.chains).splitlines():
        words = line.split()
        if words and words[0].isdigit():
            lengths[int(words[0])] = int(words[1])
    if not lengths:
        raise InputError(f"{arguments.chains}: no chains")
    longest = max(lengths.values())
    period = clock_period(arguments.shift_sdc, "core_clk")
    if clock_period(arguments.shift_sdc, "reg_clk") != period:
        raise InputError(f"{arguments.shift_sdc}: the two clocks shift at different periods")

    cycles_per_pattern = longest + 1
    rows = [[chain, lengths[chain]] for chain in sorted(lengths)]
    return [f"Scan test time T = (sc + 1) p + sc for p patterns",
            f"Chains from {arguments.chains}, shift period from {arguments.shift_sdc}", "",
            table(["chain", "flops"], rows), "",
            f"chains {len(lengths)}, flops {sum(lengths.values())}, sc (longest) {longest}",
            f"T = {cycles_per_pattern} p + {longest} cycles",
            f"T = ({cycles_per_pattern * period / 1000.0:.2f} p + {longest * period / 1000.0:.2f}) us "
            f"at {period:g} ns"]


# ----------------------------------------------------------------------------
#  Memory BIST run time
# ----------------------------------------------------------------------------

def bist_time(arguments):
    log = read(arguments.bench_log)
    figures = dict(re.findall(r"^FIGURE (bist_start_ns|bist_done_ns) (\d+)", log, re.MULTILINE))
    if len(figures) != 2:
        raise InputError(f"{arguments.bench_log}: no FIGURE bist_start_ns and bist_done_ns")
    fell = re.search(r"BUSY fell between ([0-9.]+) and ([0-9.]+) ns", log)
    if not fell:
        raise InputError(f"{arguments.bench_log}: no 'BUSY fell' line")
    period = period_value(arguments.core_period, f"core period of grade {arguments.grade}")

    # The bench ran at the period on its command line, which must be the grade's
    command = re.search(r"\+period_ns=(\S+)", read(arguments.bench_log + ".cmd"))
    if not command:
        raise InputError(f"{arguments.bench_log}.cmd: no +period_ns")
    if abs(period_value(command.group(1), f"{arguments.bench_log}.cmd: +period_ns") - period) > 1e-6:
        raise InputError(f"{arguments.bench_log} ran at {command.group(1)} ns, grade {arguments.grade} "
                         f"has {period:g} ns")

    start, done = float(figures["bist_start_ns"]), float(figures["bist_done_ns"])
    last_busy = float(fell.group(1))
    rows = [["start written (bist_start_ns)", f"{start:.0f}", ""],
            ["last read with BUSY 1", f"{last_busy:.1f}", ""],
            ["first read with BUSY 0 (bist_done_ns)", f"{done:.0f}", ""],
            ["run, at most", f"{done - start:.0f}", f"{(done - start) / period:.0f}"],
            ["run, at least", f"{last_busy - start:.0f}", f"{(last_busy - start) / period:.0f}"]]
    return [f"Memory BIST run time from {arguments.bench_log}",
            f"Core clock period {period:g} ns, grade {arguments.grade}", "",
            table(["event", "time (ns)", "core cycles"], rows)]


# ----------------------------------------------------------------------------
#  Clock figures of the grade's sign-off run
# ----------------------------------------------------------------------------

CLOCKS = ("core_clk", "reg_clk")
CORNERS = ("slow", "typ", "fast")


def signoff_clocks(arguments):
    path = os.path.join(arguments.signoff, "report.json")
    try:
        figures = json.loads(read(path))["figures"]
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path}: no figures")
    period = period_value(arguments.core_period, f"core period of grade {arguments.grade}")

    # The run must have timed the grade's core period
    run_period = figures.get("period_core_clk_ns")
    if run_period is None or abs(run_period - period) > 1e-6:
        raise InputError(f"{path}: core_clk ran at {run_period} ns, grade {arguments.grade} has {period:g} ns")

    arrivals = {}
    for key, value in figures.items():
        match = re.fullmatch(r"clock_arrival_(\w+?)_func_([a-z]+)_\w+_ns", key)
        if match:
            arrivals[(match.group(1), match.group(2))] = value
    rows = []
    for clock in CLOCKS:
        missing = [corner for corner in CORNERS if (clock, corner) not in arrivals]
        if missing:
            raise InputError(f"{path}: no func arrival of {clock} at {', '.join(missing)}")
        clock_period = figures.get(f"period_{clock}_ns")
        rows.append([clock, f"{clock_period:g}" if clock_period else "-"] +
                    [f"{arrivals[(clock, corner)]:.3f}" for corner in CORNERS])
    for key in ("clock_skew_ns", "port_skew_ns"):
        if key not in figures:
            raise InputError(f"{path}: no figure {key}")

    return ["", f"Sign-off's mean clock arrival in the func mode, from {path}, grade {arguments.grade}", "",
            table(["clock", "period (ns)"] + [f"{corner} (ns)" for corner in CORNERS], rows), "",
            f"clock skew {figures['clock_skew_ns']:.3f} ns, port skew {figures['port_skew_ns']:.3f} ns "
            f"(figures clock_skew_ns and port_skew_ns)"]


# ----------------------------------------------------------------------------
#  Operating conditions of the Liberty views
# ----------------------------------------------------------------------------

def operating_conditions(arguments):
    rows = []
    for path in arguments.liberty:
        text = read(path)
        values = {}
        for key in ("nom_process", "nom_temperature", "nom_voltage"):
            match = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)", text, re.MULTILINE)
            if not match:
                raise InputError(f"{path}: no {key}")
            values[key] = float(match.group(1))
        library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", text, re.MULTILINE)
        rows.append([os.path.basename(path), library.group(1) if library else "?",
                     f"{values['nom_voltage']:g}", f"{values['nom_temperature']:g}", f"{values['nom_process']:g}"])
    return ["Nominal operating conditions of the Liberty views and of the kit's views they rest on", "",
            table(["file", "library", "voltage (V)", "temperature (C)", "process"], rows)]


# ----------------------------------------------------------------------------
#  Timing view changes
# ----------------------------------------------------------------------------

def liberty_tables(path):
    text = read(path)
    tables = {}
    pin = related = kind = None
    pattern = (r'\bpin\s*\(\s*"?([^")]+)"?\s*\)|related_pin\s*:\s*"?([^";]+)"?'
               r'|timing_type\s*:\s*"?(\w+)"?|(\w+)\s*\(\s*[\w.]*\s*\)\s*\{[^{}]*?values\s*\(([^)]*)\)')
    for match in re.finditer(pattern, text):
        if match.group(1):
            pin, related, kind = match.group(1), None, None
        elif match.group(2):
            related = match.group(2)
        elif match.group(3):
            kind = match.group(3)
        else:
            values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", match.group(5))]
            tables[(pin, related, kind, match.group(4))] = values
    if not tables:
        raise InputError(f"{path}: no timing tables")
    return tables


def view_changes(arguments):
    if len(arguments.before) != len(arguments.after) or not arguments.before:
        raise InputError("give one --before and one --after view for each corner")
    lines = ["Changes of the Liberty views from the first layout to the second (ns, largest over each table)", ""]
    rows = []
    for before_path, after_path in zip(arguments.before, arguments.after):
        before = liberty_tables(before_path)
        after = liberty_tables(after_path)
        if set(before) != set(after):
            raise InputError(f"{after_path}: its arcs differ from those of {before_path}")
        largest = {}
        changed = 0
        resized = 0
        for key, values in before.items():
            # A table whose index the new layout's loads or slews moved is
            # compared by its largest entry
            if len(values) != len(after[key]):
                resized += 1
                change = abs(max(after[key], default=0.0) - max(values, default=0.0))
            else:
                change = max((abs(a - b) for a, b in zip(values, after[key])), default=0.0)
            if change > 0.001:
                changed += 1
            kind = key[2] or key[3]
            if change > largest.get(kind, (0.0, None))[0]:
                largest[kind] = (change, key[0])
        for kind, (change, pin) in sorted(largest.items()):
            rows.append([os.path.basename(after_path), kind, f"{change:.3f}", pin or "-"])
        lines.append(f"{os.path.basename(after_path)}: {len(before)} tables, {changed} changed by more than 1 ps, "
                     f"{resized} compared by their largest entry")
    lines += ["", table(["view", "arc type", "largest change", "at pin"], rows)]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("item", choices=["taps", "fill", "scan", "bist", "signoff-clocks", "liberty", "changes"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--append", action="store_true")
    parser.add_argument("--case", nargs=2, action="append", default=[], metavar=("NAME", "FOLDER"))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--cell-lef")
    parser.add_argument("--chains")
    parser.add_argument("--shift-sdc")
    parser.add_argument("--grade")
    parser.add_argument("--core-period")
    parser.add_argument("--bench-log")
    parser.add_argument("--signoff")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--before", action="append", default=[])
    parser.add_argument("--after", action="append", default=[])
    arguments = parser.parse_args()

    passed = True
    try:
        if arguments.item == "taps":
            text = supply_taps(arguments)
        elif arguments.item == "fill":
            text, passed = fill_cells(arguments)
        elif arguments.item == "scan":
            text = scan_time(arguments)
        elif arguments.item == "bist":
            text = bist_time(arguments)
        elif arguments.item == "signoff-clocks":
            text = signoff_clocks(arguments)
        elif arguments.item == "changes":
            text = view_changes(arguments)
        else:
            text = operating_conditions(arguments)
    except (InputError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"{arguments.item} FAIL  {error}")
        return 1

    with open(arguments.out, "a" if arguments.append else "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"{arguments.item} {'PASS' if passed else 'FAIL'}  written to {arguments.out}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
