#!/usr/bin/env python3
# ==============================================================================
#  power_breakdown.py    Workload power by group, unit, bank and macro
# ==============================================================================

import argparse
import collections
import hashlib
import json
import math
import os
import pathlib
import re
import subprocess
import sys

CYCLES_PER_MACROBLOCK = 352
TOLERANCE = 0.01
FLOW_DIR = pathlib.Path(__file__).resolve().parent

UNIT_ORDER = ("input", "feature", "lane 0", "lane 1", "loop", "output", "registers", "bist", "top")
UNIT_TITLES = {
    "input": "Input (u_input)",
    "feature": "Feature (u_feature)",
    "lane 0": "Lane 0, DC (u_lane[0])",
    "lane 1": "Lane 1, directional (u_lane[1])",
    "loop": "Reconstruction loop (u_reconstruct)",
    "output": "Output (u_output)",
    "registers": "Register port and file (u_registers)",
    "bist": "BIST (u_bist and 12 collars)",
    "top": "Top level (reset synchronizers, lockup latch, spare and decap cells)",
}
TOP_UNITS = {
    "u_input": "input",
    "u_feature": "feature",
    "u_reconstruct": "loop",
    "u_output": "output",
    "u_registers": "registers",
    "u_bist": "bist",
    "u_core_reset_sync": "top",
    "u_reg_reset_sync": "top",
    "scan_lockup_latch": "top",
}
CLOCK_PORTS = ("core_clk", "reg_clk")


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

def read_table(path, columns):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != list(columns):
            raise Failure(f"{path}: header {header}, expected {list(columns)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows.append(fields)
    return rows


def read_activity(path):
    """Toggle rate per second and duty of every annotated pin."""
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with path.open() as lines:
        for line in lines:
            found = pattern.match(line.rstrip("\n"))
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise Failure(f"{path} holds no pin activity")
    return activity


def read_clock_energies(path, pins):
    """Rise energy in pJ of each state-dependent table of the macro's clock pins."""
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    text = path.read_text()
    tables = {}
    for pin in pins:
        start = text.find(f"pin({pin})")
        if start < 0:
            raise Failure(f"{path}: no pin {pin}")
        end = text.find("bus(", start)
        found = re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\)',
                           text[start:end])
        if not found:
            raise Failure(f"{path}: no state-dependent power on {pin}")
        tables[pin] = [(condition, float(value)) for condition, value in found]
    return tables


def state_energy(tables, pin, state):
    """Energy of one rising clock edge on pin, with the port's pins in state."""
    energy = 0.0
    for condition, value in tables[pin]:
        expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        if eval(expression, {}, dict(state)):
            energy += value
    return energy


def independent_energy(tables, pin, duties):
    """Energy of one rising edge with each when condition weighted by the
    product of its pins' duties, as if the pins were independent."""
    energy = 0.0
    for condition, value in tables[pin]:
        weight = 1.0
        for negated, name in re.findall(r"(!?)\s*(\w+)", condition):
            weight *= 1.0 - duties[name] if negated else duties[name]
        energy += weight * value
    return energy


def instance_unit(name):
    """Unit of an instance with a hierarchical name, None for generic names."""
    if ".u_collar." in name:
        return "bist"
    if name.startswith("spare_c"):
        return "top"
    top = name.split(".")[0]
    lane = re.fullmatch(r"u_lane\[(\d+)\]", top)
    if lane:
        return f"lane {lane.group(1)}"
    return TOP_UNITS.get(top)


def port_unit(port):
    for prefix, unit in (("m_axis", "output"), ("s_axis", "input"), ("reg_", "registers")):
        if port.startswith(prefix):
            return unit
    return "top"


def bank_of(register):
    """RTL register name of a flop, and whether synthesis found an enable."""
    base, _, kind = register.partition("$")
    scope, dot, leaf = base.rpartition(".")
    leaf = re.sub(r"\[.*$", "", leaf)
    return scope + dot + leaf, "E_" in kind


def element_of(register):
    """Unpacked element and bit of a flop: the last index is the bit."""
    base = register.partition("$")[0]
    indices = re.findall(r"\[(\d+)\]", base.rpartition(".")[2])
    if not indices:
        return "", None
    return "".join(f"[{index}]" for index in indices[:-1]), int(indices[-1])


# ------------------------------------------------------------------------------
#  Timing session
# ------------------------------------------------------------------------------

def run_sta(signoff, out, threads):
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, POWER_SIGNOFF=str(signoff), POWER_OUT=str(out))
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit",
               str(FLOW_DIR / "power_breakdown.tcl")]
    with (out / "openroad.log").open("w") as log:
        status = subprocess.run(command, cwd=out, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    text = (out / "openroad.log").read_text()
    if status != 0 or "power-breakdown:" not in text:
        raise Failure(f"OpenROAD exited {status}, see {out / 'openroad.log'}")


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, instances, nets):
        self.cell = {row[0]: row[1] for row in instances}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.net_of = {}
        for net, pin, role in nets:
            self.net_of[pin] = net
            if role == "driver":
                self.driver[net] = pin
                inst, _, _ = pin.rpartition("/")
                if inst:
                    self.outputs[inst].append(net)
            else:
                self.loads[net].append(pin)

    def clock_tree(self):
        """Clock cells with their root and gate, and every clock sink with its own."""
        cells = {}
        sinks = {}
        pending = [(self.net_of[root], root, None) for root in CLOCK_PORTS if root in self.net_of]
        if len(pending) != len(CLOCK_PORTS):
            raise Failure(f"a clock port of {CLOCK_PORTS} is not in the netlist")
        while pending:
            net, root, gate = pending.pop()
            for pin in self.loads[net]:
                inst, _, port = pin.rpartition("/")
                cell = self.cell.get(inst, "")
                if cell.startswith("sg13g2_slgcp") and port == "CLK":
                    cells[inst] = (root, gate)
                    pending += [(out_net, root, inst) for out_net in self.outputs[inst]]
                elif cell.startswith(("sg13g2_buf", "sg13g2_inv")) and port == "A":
                    cells[inst] = (root, gate)
                    pending += [(out_net, root, gate) for out_net in self.outputs[inst]]
                elif inst:
                    sinks[pin] = (root, gate)
        return cells, sinks

    def source_port(self, pin):
        """Port that reaches a pin through buffers and inverters only."""
        while True:
            driver = self.driver.get(self.net_of.get(pin))
            if driver is None:
                return "undriven"
            inst, _, _ = driver.rpartition("/")
            if not inst:
                return driver
            cell = self.cell.get(inst, "")
            if not cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
                return f"{inst} ({cell})"
            pin = f"{inst}/A"

    def sink_units(self, named):
        """Unit shares of every generic instance, from the loads that it drives."""
        shares = {}

        def share(inst):
            if inst in shares:
                return shares[inst]
            shares[inst] = None
            total = collections.Counter()
            count = 0
            for net in self.outputs[inst]:
                for pin in self.loads[net]:
                    load, _, _ = pin.rpartition("/")
                    count += 1
                    if not load:
                        total[port_unit(pin)] += 1
                    elif load in named:
                        total[named[load]] += 1
                    else:
                        part = share(load)
                        if part is None:
                            total["top"] += 1
                        else:
                            for unit, weight in part.items():
                                total[unit] += weight
            result = {unit: weight / count for unit, weight in total.items()} if count else {"top": 1.0}
            shares[inst] = result
            return result

        sys.setrecursionlimit(100000)
        for inst in self.cell:
            if inst not in named:
                share(inst)
        return shares


# ------------------------------------------------------------------------------
#  Cycle trace of the RTL workload run
# ------------------------------------------------------------------------------

def observer_source(banks, gates, macros, domains):
    lines = ["`timescale 1ns/1ps", "module power_observer;", "",
             "  longint unsigned core_edges = 0, reg_edges = 0;",
             "  always @(posedge ime_tb.core_clk) core_edges++;",
             "  always @(posedge ime_tb.reg_clk) reg_edges++;", ""]
    # Each bank is sampled as the bits that its flops hold in the netlist,
    # element by element, since the simulator cannot stream a two-dimensional
    # unpacked array.
    for index, (bank, bits) in enumerate(banks.items()):
        clock = "ime_tb.reg_clk" if domains[bank] == "reg_clk" else "ime_tb.core_clk"
        elements = collections.OrderedDict()
        for element, bit in bits:
            elements.setdefault(element, []).append(bit)
        lines += [f"  // {bank}",
                  f"  bit [{len(bits) - 1}:0] bank{index}_last;",
                  f"  bit bank{index}_seen = 0;",
                  f"  longint unsigned bank{index}_cycles = 0, bank{index}_toggles = 0;",
                  f"  always @(posedge {clock}) begin : bank{index}_sample",
                  f"    bit [{len(bits) - 1}:0] now;"]
        parts = []
        copies = []
        for number, (element, element_bits) in enumerate(elements.items()):
            if element_bits == [None]:
                parts.append(f"ime_tb.dut.{bank}{element}")
                continue
            lines.append(f"    bit [{max(element_bits)}:0] element{number};")
            copies.append(f"    element{number} = ime_tb.dut.{bank}{element};")
            parts += [f"element{number}[{bit}]" for bit in element_bits]
        lines += copies
        lines += [f"    now = {{{', '.join(parts)}}};",
                  f"    if (bank{index}_seen && now != bank{index}_last) bank{index}_cycles++;",
                  f"    if (bank{index}_seen) bank{index}_toggles += $countones(now ^ bank{index}_last);",
                  f"    bank{index}_last = now;",
                  f"    bank{index}_seen = 1;",
                  "  end", ""]
    for index, gate in enumerate(gates):
        lines += [
            f"  longint unsigned gate{index}_cycles = 0;",
            f"  always @(posedge ime_tb.core_clk) if (ime_tb.dut.{gate}.enable) gate{index}_cycles++;", ""]
    for index, wrapper in enumerate(macros):
        path = f"ime_tb.dut.{wrapper}"
        lines += [
            f"  // {wrapper}",
            f"  longint unsigned macro{index}_count [11];",
            f"  bit [31:0] macro{index}_din;",
            f"  bit [7:0] macro{index}_write_address, macro{index}_read_address;",
            f"  initial foreach (macro{index}_count[i]) macro{index}_count[i] = 0;",
            f"  always @(posedge ime_tb.core_clk) begin : macro{index}_sample",
            "    longint unsigned din, write_address, read_address;",
            f"    din = $countones({path}.write_data ^ macro{index}_din);",
            f"    write_address = $countones({path}.write_address ^ macro{index}_write_address);",
            f"    read_address = $countones({path}.read_address ^ macro{index}_read_address);",
            f"    macro{index}_count[0] += {path}.port_a_enable;",
            f"    macro{index}_count[1] += {path}.port_b_enable;",
            f"    macro{index}_count[2] += {path}.write_enable && !{path}.port_a_enable;",
            f"    macro{index}_count[3] += {path}.read_enable && !{path}.port_b_enable;",
            f"    macro{index}_count[4] += din;",
            f"    macro{index}_count[5] += {path}.port_a_enable ? 0 : din;",
            f"    macro{index}_count[6] += write_address;",
            f"    macro{index}_count[7] += {path}.port_a_enable ? 0 : write_address;",
            f"    macro{index}_count[8] += read_address;",
            f"    macro{index}_count[9] += {path}.port_b_enable ? 0 : read_address;",
            f"    macro{index}_count[10] += {path}.bist_command != 0;",
            f"    macro{index}_din = {path}.write_data;",
            f"    macro{index}_write_address = {path}.write_address;",
            f"    macro{index}_read_address = {path}.read_address;",
            "  end", ""]
    lines += ["  final begin", "    string path;", "    int file;",
              '    if (!$value$plusargs("power_counts=%s", path)) path = "counts.txt";',
              "    file = $fopen(path, \"w\");",
              '    $fdisplay(file, "time %0.3f", $realtime);',
              '    $fdisplay(file, "edges %0d %0d", core_edges, reg_edges);']
    for index in range(len(banks)):
        lines.append(f'    $fdisplay(file, "bank {index} %0d %0d", bank{index}_cycles, bank{index}_toggles);')
    for index in range(len(gates)):
        lines.append(f'    $fdisplay(file, "gate {index} %0d", gate{index}_cycles);')
    for index in range(len(macros)):
        counts = " ".join("%0d" for _ in range(11))
        values = ", ".join(f"macro{index}_count[{i}]" for i in range(11))
        lines.append(f'    $fdisplay(file, "macro {index} {counts}", {values});')
    lines += ["    $fclose(file);", "  end", "", "endmodule", "",
              "bind ime_tb power_observer u_power_observer ();", ""]
    return "\n".join(lines)


def core_period(figures, design):
    """Core clock period in ns of the sign-off run, which must be that of the design file."""
    clocks = [clock for clock in json.loads(design.read_text()).get("clocks", []) if clock.get("port") == "core_clk"]
    if len(clocks) != 1 or not isinstance(clocks[0].get("period_ns"), (int, float)):
        raise Failure(f"{design}: no period_ns of core_clk")
    if not isinstance(figures.get("period_ns"), (int, float)):
        raise Failure("the sign-off run has no figure period_ns")
    if abs(figures["period_ns"] - clocks[0]["period_ns"]) > 1e-6:
        raise Failure(f"the sign-off run has a period of {figures['period_ns']:g} ns, {design} "
                      f"{clocks[0]['period_ns']:g} ns")
    return float(figures["period_ns"])


def run_trace(design, kit, out, threads, banks, gates, macros, domains, recorded, period_ns):
    out = out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    observer = out / "power_observer.sv"
    observer.write_text(observer_source(banks, gates, macros, domains))
    description = json.loads(design.read_text())
    root = design.resolve().parent
    files = [root / name for name in description["files"] + description["bench"]["files"]]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise Failure(f"source files missing: {' '.join(missing)}")

    # Sources that differ from those the sign-off run recorded are listed;
    # the toggle comparison with the netlist run then shows whether the
    # workload is still the same.
    changed = []
    for name in description["files"] + description["bench"]["files"]:
        digest = hashlib.sha256((root / name).read_bytes()).hexdigest()
        if recorded.get(name, digest) != digest:
            changed.append(name)
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]
    includes = sorted({f"-I{name.parent}" for name in files})
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
             "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-DFUNCTIONAL",
             "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", description["bench"]["top"], "--Mdir", str(out / "obj"), "-o", "bench",
             *includes, *map(str, models), *map(str, files), str(observer)]
    with (out / "build.log").open("w") as log:
        status = subprocess.run(build, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"Verilator build failed, see {out / 'build.log'}")

    # The sign-off activity run used seed 1 of the workload test over the
    # whole run, and so does this one.
    counts = out / "counts.txt"
    counts.unlink(missing_ok=True)
    run = [str(out / "obj" / "bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={period_ns:g}",
           f"+power_counts={counts}"]
    with (out / "run.log").open("w") as log:
        status = subprocess.run(run, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode
    text = (out / "run.log").read_text()
    if status != 0 or "BENCH PASS" not in text or not counts.is_file():
        raise Failure(f"RTL workload run failed, see {out / 'run.log'}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))

    trace = {"bank": {}, "gate": {}, "macro": {}}
    for line in counts.read_text().splitlines():
        fields = line.split()
        if fields[0] == "time":
            trace["time_ns"] = float(fields[1])
        elif fields[0] == "edges":
            trace["core_edges"], trace["reg_edges"] = int(fields[1]), int(fields[2])
        else:
            trace[fields[0]][int(fields[1])] = [int(value) for value in fields[2:]]
    if len(trace["bank"]) != len(banks) or len(trace["gate"]) != len(gates) or len(trace["macro"]) != len(macros):
        raise Failure(f"{counts} is incomplete")
    trace["figures"] = figures
    trace["changed"] = changed
    return trace


# ------------------------------------------------------------------------------
#  Breakdown
# ------------------------------------------------------------------------------

def mw(value):
    return value * 1e3


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run, broken down")
    parser.add_argument("--signoff", default="build/signoff/ime", type=pathlib.Path)
    parser.add_argument("--design", default="design.json", type=pathlib.Path)
    parser.add_argument("--out", default="build/power_breakdown", type=pathlib.Path)
    parser.add_argument("--threads", default=4, type=int)
    parser.add_argument("--kit", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref")
    parser.add_argument("--reuse-sta", action="store_true", help="keep the tables of an earlier timing session")
    args = parser.parse_args()
    for name in ("signoff", "design", "out", "kit"):
        setattr(args, name, getattr(args, name).resolve())

    try:
        report = json.loads((args.signoff / "report.json").read_text())
        figures = report["figures"]
        signoff_mw = figures["power_mw"]
        window_ns = figures["workload_ns"]
        period_ns = core_period(figures, args.design)
        activity = read_activity(args.signoff / "activity" / "activity.tcl")

        sta_dir = args.out / "sta"
        if not (args.reuse_sta and (sta_dir / "instances.tsv").is_file()):
            run_sta(args.signoff, sta_dir, args.threads)
        instances = read_table(sta_dir / "instances.tsv",
                               ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w",
                                "clock_pin_internal_w"))
        netlist = Netlist(instances, read_table(sta_dir / "nets.tsv", ("net", "pin", "role")))
        breakdown(args, report, figures, signoff_mw, window_ns, period_ns, activity, instances, netlist)
    except (Failure, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"power-breakdown FAIL  {error}")
        sys.exit(1)


def breakdown(args, report, figures, signoff_mw, window_ns, period_ns, activity, instances, netlist):
    power = {}
    clock_pin = {}
    for name, cell, internal, switching, leakage, _, clock_only in instances:
        power[name] = (float(internal), float(switching), float(leakage))
        if clock_only:
            clock_pin[name] = float(clock_only)
    cell = netlist.cell
    total = sum(sum(values) for values in power.values())
    deviation = mw(total) / signoff_mw - 1.0

    macros = sorted(name for name in clock_pin if cell[name].startswith("RM_"))
    # The spare flops are clocked from a tie and stand on no tree
    registers = sorted(name for name in clock_pin if name not in macros and not name.startswith("spare_c"))
    clock_cells, sinks = netlist.clock_tree()
    gates = sorted(name for name in clock_cells if cell[name].startswith("sg13g2_slgcp"))

    # Units
    named = {}
    for name in cell:
        unit = instance_unit(name)
        if unit:
            named[name] = unit
    shares = netlist.sink_units(named)

    def unit_shares(name):
        return {named[name]: 1.0} if name in named else shares[name]

    # A clock cell's power is shared equally among the pins of its own net,
    # and a clock cell among those loads hands its part on to the pins below
    # it. A gate therefore carries one pin's part of the buffer ahead of it,
    # not one part per flop behind it.
    tree_share = collections.defaultdict(float)
    inherited = collections.defaultdict(float)
    for root in CLOCK_PORTS:
        pending = [(netlist.net_of[root], 0.0)]
        while pending:
            net, part = pending.pop()
            loads = netlist.loads[net]
            for pin in loads:
                inst = pin.rpartition("/")[0]
                if inst in clock_cells and pin not in sinks:
                    carried = part / len(loads) + sum(power[inst][:2])
                    for out_net in netlist.outputs[inst]:
                        pending.append((out_net, carried))
                else:
                    tree_share[pin] += part / len(loads)

    # Groups, dynamic parts without leakage
    groups = collections.OrderedDict()
    for title in ("Clock tree, core_clk ahead of the gates", "Clock gates", "Clock buffers after the gates",
                  "Clock tree, reg_clk", "Register clock pins", "Registers, data and output",
                  "Combinational logic", "Macros", "Leakage"):
        groups[title] = [0.0, 0.0]
    unit_table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (internal, switching, leakage) in power.items():
        groups["Leakage"][0] += leakage
        for unit, weight in unit_shares(name).items():
            unit_table[unit]["leakage"] += weight * leakage
        if name in clock_cells:
            root, gate = clock_cells[name]
            if cell[name].startswith("sg13g2_slgcp"):
                key = "Clock gates"
            elif root == "reg_clk":
                key = "Clock tree, reg_clk"
            elif gate:
                key = "Clock buffers after the gates"
            else:
                key = "Clock tree, core_clk ahead of the gates"
            groups[key][0] += internal
            groups[key][1] += switching
            continue
        if name in registers:
            groups["Register clock pins"][0] += clock_pin[name]
            groups["Registers, data and output"][0] += internal - clock_pin[name]
            groups["Registers, data and output"][1] += switching
            unit_table[named[name]]["clock pins"] += clock_pin[name]
            unit_table[named[name]]["registers"] += internal + switching - clock_pin[name]
        elif name in macros:
            groups["Macros"][0] += internal
            groups["Macros"][1] += switching
            unit_table[named[name]]["macros"] += internal + switching
        else:
            groups["Combinational logic"][0] += internal
            groups["Combinational logic"][1] += switching
            for unit, weight in unit_shares(name).items():
                unit_table[unit]["logic"] += weight * (internal + switching)
    for pin, value in tree_share.items():
        inst = pin.rpartition("/")[0]
        for unit, weight in unit_shares(inst).items():
            unit_table[unit]["clock tree"] += weight * value

    # Sign-off's own grouping, clock network first
    signoff_groups = {
        "clock_power_mw": sum(sum(power[name]) for name in clock_cells),
        "sequential_power_mw": sum(sum(power[name]) for name in registers),
        "macro_power_mw": sum(sum(power[name]) for name in macros),
    }
    signoff_groups["combinational_power_mw"] = total - sum(signoff_groups.values())

    # Banks
    bank_flops = collections.defaultdict(list)
    bank_enable = {}
    for name in registers:
        bank, enable = bank_of(name)
        bank_flops[bank].append(name)
        bank_enable[bank] = bank_enable.get(bank, False) or enable
    register_pin = {}
    for pin in sinks:
        inst = pin.rpartition("/")[0]
        if inst in power and inst in registers:
            register_pin[inst] = pin
    missing = [name for name in registers if name not in register_pin]
    if missing:
        raise Failure(f"{len(missing)} registers have no clock pin on the tree, first {missing[0]}")
    domains = {}
    sources = {}
    for bank, flops in bank_flops.items():
        roots = {sinks[register_pin[flop]][0] for flop in flops}
        feeds = {sinks[register_pin[flop]][1] for flop in flops}
        if len(roots) != 1:
            raise Failure(f"bank {bank} is clocked by {sorted(roots)}")
        domains[bank] = roots.pop()
        sources[bank] = feeds
    traced_banks = {bank: [element_of(flop) for flop in flops]
                    for bank, flops in sorted(bank_flops.items()) if "." in bank}
    bank_index = {bank: index for index, bank in enumerate(traced_banks)}
    wrappers = [name.rpartition(".")[0] for name in macros]
    gate_paths = [name.rpartition(".")[0] for name in gates]
    trace = run_trace(args.design, args.kit, args.out / "trace", args.threads,
                      traced_banks, gate_paths, wrappers, domains, report.get("inputs", {}), period_ns)
    core_cycles = trace["core_edges"]
    reg_cycles = trace["reg_edges"]
    window_s = window_ns * 1e-9

    def toggles(pin):
        found = activity.get(pin.replace("/", "."))
        return found[0] * window_s if found else math.nan

    def duty(pin):
        found = activity.get(pin.replace("/", "."))
        return found[1] if found else math.nan

    bank_rows = []
    for bank, flops in bank_flops.items():
        clock_pins = sum(clock_pin[flop] for flop in flops)
        data = sum(power[flop][0] + power[flop][1] for flop in flops) - clock_pins
        tree = sum(tree_share[register_pin[flop]] for flop in flops)
        netlist_toggles = sum(toggles(f"{flop}/Q") for flop in flops)
        cycles = reg_cycles if domains[bank] == "reg_clk" else core_cycles
        if bank in traced_banks:
            changed, rtl_toggles = trace["bank"][bank_index[bank]]
            new_share = changed / cycles
        else:
            rtl_toggles, new_share = math.nan, math.nan
        feeds = sources[bank]
        if feeds == {None}:
            source = f"{domains[bank]}, ungated"
        else:
            source = " ".join(sorted(gate.rpartition(".")[0] if gate else domains[bank] for gate in feeds))
        bank_rows.append({
            "bank": bank, "unit": named.get(flops[0], "top"), "flops": len(flops), "clock": source,
            "domain": domains[bank],
            "enable": "yes" if bank_enable[bank] else "no",
            "clock_pins_mw": mw(clock_pins), "tree_mw": mw(tree), "data_mw": mw(data),
            "leakage_mw": mw(sum(power[flop][2] for flop in flops)),
            "total_mw": mw(clock_pins + tree + data + sum(power[flop][2] for flop in flops)),
            "new_data": new_share, "rtl_toggles": rtl_toggles, "netlist_toggles": netlist_toggles})
    bank_rows.sort(key=lambda row: -row["total_mw"])

    gate_rows = []
    for index, gate in enumerate(gates):
        tree_after = sum(sum(power[name][:2]) for name, (_, upstream) in clock_cells.items() if upstream == gate)
        flops = [flop for flop in registers if sinks[register_pin[flop]][1] == gate]
        banks = sorted({bank_of(flop)[0] for flop in flops})
        gate_rows.append({
            "gate": gate.rpartition(".")[0], "unit": named.get(gate, "top"),
            "enable": trace["gate"][index][0] / core_cycles,
            "gate_duty": duty(f"{gate}/GATE"),
            "pulses": toggles(f"{gate}/GCLK") / 2 / core_cycles,
            "sce_toggles": toggles(f"{gate}/SCE"), "sce_duty": duty(f"{gate}/SCE"),
            "sce_source": netlist.source_port(f"{gate}/SCE"),
            "flops": len(flops), "banks": banks,
            "gate_mw": mw(sum(power[gate][:2])), "tree_mw": mw(tree_after),
            "clock_pins_mw": mw(sum(clock_pin[flop] for flop in flops))})

    # Port A writes and port B reads. The clock-pin energy is taken once
    # with the states that the trace counted cycle by cycle, and once with
    # every when condition weighted by a product of duties, which is how the
    # timer reads the recorded activity.
    energies = read_clock_energies(args.signoff / "power" / "macro0.lib", ("A_CLK", "B_CLK"))
    macro_rows = []
    for index, macro in enumerate(macros):
        counts = trace["macro"][index]
        if counts[10]:
            raise Failure(f"{macro}: BIST commands in the workload run")
        traced = (counts[0] * state_energy(energies, "A_CLK", {"A_MEN": 1, "A_WEN": 1, "A_REN": 0})
                  + counts[2] * state_energy(energies, "A_CLK", {"A_MEN": 0, "A_WEN": 1, "A_REN": 0})
                  + counts[1] * state_energy(energies, "B_CLK", {"B_MEN": 1, "B_WEN": 0, "B_REN": 1})
                  + counts[3] * state_energy(energies, "B_CLK", {"B_MEN": 0, "B_WEN": 0, "B_REN": 1})) * 1e-12
        independent = 0.0
        for port in ("A", "B"):
            duties = {f"{port}_{name}": duty(f"{macro}/{port}_{name}") for name in ("MEN", "WEN", "REN")}
            rises = toggles(f"{macro}/{port}_CLK") / 2 / window_s
            independent += rises * independent_energy(energies, f"{port}_CLK", duties) * 1e-12
        internal, switching, leakage = power[macro]
        macro_rows.append({
            "macro": macro, "unit": named[macro],
            "internal_mw": mw(internal), "switching_mw": mw(switching), "leakage_mw": mw(leakage),
            "total_mw": mw(internal + switching + leakage), "clock_pins_mw": mw(clock_pin[macro]),
            "write": counts[0] / core_cycles, "read": counts[1] / core_cycles,
            "wen_only": counts[2] / core_cycles, "ren_only": counts[3] / core_cycles,
            "write_duty": duty(f"{macro}/A_MEN"), "read_duty": duty(f"{macro}/B_MEN"),
            "din_toggles": counts[4], "din_idle_toggles": counts[5],
            "din_netlist_toggles": sum(toggles(f"{macro}/A_DIN[{bit}]") for bit in range(32)),
            "address_toggles": counts[6] + counts[8], "address_idle_toggles": counts[7] + counts[9],
            "bist_cycles": counts[10],
            "traced_clock_mw": mw(traced / window_s), "independent_clock_mw": mw(independent)})

    unit_rows = []
    for unit in UNIT_ORDER:
        parts = unit_table.get(unit, {})
        row = {"unit": unit, "title": UNIT_TITLES[unit]}
        for key in ("clock tree", "clock pins", "registers", "logic", "macros", "leakage"):
            row[key] = mw(parts.get(key, 0.0))
        row["total"] = sum(row[key] for key in ("clock tree", "clock pins", "registers", "logic", "macros", "leakage"))
        unit_rows.append(row)
    unknown = set(unit_table) - set(UNIT_ORDER)
    if unknown:
        raise Failure(f"power assigned to unknown units {sorted(unknown)}")

    # The RTL trace against the netlist run of sign-off, bank by bank
    compared = [row for row in bank_rows if not math.isnan(row["rtl_toggles"])]
    differing = [row for row in compared
                 if abs(row["rtl_toggles"] - row["netlist_toggles"]) > max(16.0, 0.01 * row["netlist_toggles"])]
    rtl_sum = sum(row["rtl_toggles"] for row in compared)
    netlist_sum = sum(row["netlist_toggles"] for row in compared)

    sink_kinds = collections.Counter()
    for pin in sinks:
        inst, _, port = pin.rpartition("/")
        sink_kinds[f"{netlist.cell[inst]}/{port}"] += 1

    result = {
        "report": report, "figures": figures, "signoff_mw": signoff_mw, "window_ns": window_ns, "period_ns": period_ns,
        "total": total, "deviation": deviation, "groups": groups, "signoff_groups": signoff_groups,
        "units": unit_rows, "banks": bank_rows, "gates": gate_rows, "macros": macro_rows, "trace": trace,
        "clock_cells": len(clock_cells), "gate_count": len(gates), "sink_kinds": sink_kinds,
        "registers": len(registers), "macro_count": len(macros),
        "compared": len(compared), "differing": differing, "rtl_sum": rtl_sum, "netlist_sum": netlist_sum,
    }
    write_outputs(args, result)
    if abs(rtl_sum / netlist_sum - 1.0) > TOLERANCE:
        raise Failure(f"the RTL trace toggles the banks {rtl_sum} times, sign-off's netlist run "
                      f"{netlist_sum:.0f} times")
    if abs(deviation) > TOLERANCE:
        raise Failure(f"total {mw(total):.3f} mW is {100 * deviation:+.2f}% off sign-off's {signoff_mw:.3f} mW")
    print(f"power-breakdown PASS  {mw(total):.3f} mW against sign-off's {signoff_mw:.3f} mW "
          f"({100 * deviation:+.3f}%), tables in {args.out}")


# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

def write_tsv(path, rows, columns):
    with path.open("w") as table:
        table.write("\t".join(columns) + "\n")
        for row in rows:
            values = []
            for column in columns:
                value = row[column]
                if isinstance(value, float):
                    values.append("-" if math.isnan(value) else f"{value:.6g}")
                elif isinstance(value, list):
                    values.append(" ".join(value))
                else:
                    values.append(str(value))
            table.write("\t".join(values) + "\n")


def percent(value):
    return "-" if math.isnan(value) else f"{100 * value:.1f}"


def write_outputs(args, result):
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    write_tsv(out / "banks.tsv", result["banks"],
              ("bank", "unit", "flops", "domain", "clock", "enable", "clock_pins_mw", "tree_mw", "data_mw",
               "leakage_mw", "total_mw", "new_data", "rtl_toggles", "netlist_toggles"))
    write_tsv(out / "gates.tsv", result["gates"],
              ("gate", "unit", "enable", "gate_duty", "pulses", "sce_toggles", "sce_duty", "sce_source", "flops",
               "gate_mw", "tree_mw", "clock_pins_mw", "banks"))
    write_tsv(out / "macros.tsv", result["macros"],
              ("macro", "unit", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "clock_pins_mw", "write",
               "read", "wen_only", "ren_only", "write_duty", "read_duty", "din_toggles", "din_idle_toggles",
               "din_netlist_toggles", "address_toggles", "address_idle_toggles", "bist_cycles",
               "traced_clock_mw", "independent_clock_mw"))
    write_tsv(out / "units.tsv", result["units"],
              ("unit", "clock tree", "clock pins", "registers", "logic", "macros", "leakage", "total"))

    trace = result["trace"]
    total_mw = mw(result["total"])
    signoff_mw = result["signoff_mw"]
    lines = [f"# Generated by flow/power_breakdown.py from {args.signoff}", "",
             f"sign-off run    {result['report'].get('name')}, verdict {result['report'].get('verdict')}",
             f"window          {result['window_ns']:.1f} ns (whole workload run); RTL trace "
             f"{trace['time_ns']:.1f} ns, {trace['core_edges']} core_clk and {trace['reg_edges']} reg_clk edges",
             f"bench figures   " + " ".join(f"{key} {value}" for key, value in sorted(trace["figures"].items())),
             f"total           {total_mw:.3f} mW, sign-off {signoff_mw:.3f} mW, {100 * result['deviation']:+.3f}%",
             f"energy          {total_mw * CYCLES_PER_MACROBLOCK * result['period_ns'] * 1e-3:.2f} nJ per macroblock "
             f"({CYCLES_PER_MACROBLOCK} cycles of {result['period_ns']:g} ns)",
             f"clock network   {result['clock_cells']} cells ({result['gate_count']} gates), sinks "
             + ", ".join(f"{count} {kind}" for kind, count in sorted(result["sink_kinds"].items())),
             f"trace check     {result['compared']} banks, RTL {result['rtl_sum']} and netlist "
             f"{result['netlist_sum']:.0f} output toggles, {len(result['differing'])} banks differ",
             "sources         " + (", ".join(trace["changed"]) + " differ from the sign-off run's"
                                   if trace["changed"] else "as recorded by the sign-off run")]
    for row in result["differing"]:
        lines.append(f"  differs        {row['bank']}: RTL {row['rtl_toggles']}, netlist {row['netlist_toggles']:.0f}")

    lines += ["", "group                                     internal_mw  switching_mw  total_mw   share"]
    for title, (internal, switching) in result["groups"].items():
        lines.append(f"{title:<40}  {mw(internal):11.3f}  {mw(switching):12.3f}  {mw(internal + switching):8.3f}  "
                     f"{100 * mw(internal + switching) / total_mw:5.1f}%")
    lines += ["", "sign-off grouping        this run  report.json"]
    for key, value in result["signoff_groups"].items():
        lines.append(f"{key:<22}  {mw(value):10.3f}  {result['figures'].get(key, math.nan):11.3f}")

    lines += ["", "unit                                            clock_tree  clock_pins  registers  logic   "
              "macros  leakage  total    share"]
    for row in result["units"]:
        lines.append(f"{row['title']:<46}  {row['clock tree']:10.3f}  {row['clock pins']:10.3f}  "
                     f"{row['registers']:9.3f}  {row['logic']:6.3f}  {row['macros']:6.3f}  {row['leakage']:7.4f}  "
                     f"{row['total']:7.3f}  {100 * row['total'] / total_mw:5.1f}%")

    header = ("bank                                              flops  clock_pins  tree   data   total  "
              "new_data%  enable  clock")

    def bank_line(row):
        return (f"{row['bank']:<48}  {row['flops']:5d}  {row['clock_pins_mw']:10.3f}  {row['tree_mw']:5.3f}  "
                f"{row['data_mw']:5.3f}  {row['total_mw']:6.3f}  {percent(row['new_data']):>9}  "
                f"{row['enable']:>6}  {row['clock']}")

    lines += ["", "Banks, the 40 largest", header]
    lines += [bank_line(row) for row in result["banks"][:40]]
    idle = [row for row in result["banks"]
            if row["clock"].endswith("ungated") and not math.isnan(row["new_data"]) and row["new_data"] < 0.10]
    idle.sort(key=lambda row: -(row["clock_pins_mw"] + row["tree_mw"]))
    lines += ["", f"Ungated banks taking new data in under 10% of their cycles: {len(idle)} banks, "
              f"{sum(row['flops'] for row in idle)} flops, clock pins "
              f"{sum(row['clock_pins_mw'] for row in idle):.3f} mW, tree share "
              f"{sum(row['tree_mw'] for row in idle):.3f} mW", header]
    lines += [bank_line(row) for row in idle]

    lines += ["", "gate                                            enable%  GATE_duty%  pulses%  flops  gate_mw  "
              "tree_mw  clock_pins_mw  SCE"]
    for row in result["gates"]:
        lines.append(f"{row['gate']:<46}  {percent(row['enable']):>7}  {percent(row['gate_duty']):>10}  "
                     f"{percent(row['pulses']):>7}  {row['flops']:5d}  {row['gate_mw']:7.4f}  {row['tree_mw']:7.4f}  "
                     f"{row['clock_pins_mw']:13.4f}  {row['sce_source']}, {row['sce_toggles']:.0f} toggles")

    lines += ["", "Macros. clock_pins_mw is the timer's, independent_mw the same from products of duties,",
              "traced_mw the clock-pin power with the port states of each traced cycle.",
              "macro                                  total_mw  clock_pins_mw  independent_mw  traced_mw  write%  "
              "read%  A_MEN_duty%  B_MEN_duty%  DIN_idle%  address_idle%"]
    for row in result["macros"]:
        din_idle = row["din_idle_toggles"] / row["din_toggles"] if row["din_toggles"] else math.nan
        address_idle = row["address_idle_toggles"] / row["address_toggles"] if row["address_toggles"] else math.nan
        lines.append(f"{row['macro']:<37}  {row['total_mw']:8.3f}  {row['clock_pins_mw']:13.3f}  "
                     f"{row['independent_clock_mw']:14.3f}  {row['traced_clock_mw']:9.3f}  {percent(row['write']):>6}  {percent(row['read']):>5}  {percent(row['write_duty']):>11}  "
                     f"{percent(row['read_duty']):>11}  {percent(din_idle):>9}  {percent(address_idle):>13}")
    clock_pins = sum(row["clock_pins_mw"] for row in result["macros"])
    traced = sum(row["traced_clock_mw"] for row in result["macros"])
    lines.append(f"{'all macros':<37}  {sum(row['total_mw'] for row in result['macros']):8.3f}  {clock_pins:13.3f}  "
                 f"{sum(row['independent_clock_mw'] for row in result['macros']):14.3f}  {traced:9.3f}")
    lines += ["", f"With the traced port states the macros' clock pins draw {traced - clock_pins:+.3f} mW more, "
              f"a total of {total_mw + traced - clock_pins:.3f} mW."]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:9]))


if __name__ == "__main__":
    main()
