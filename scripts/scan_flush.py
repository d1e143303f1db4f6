#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 8
CLOCKS = ["core_clk"] * 7 + ["fab_clk"]
EXTRA_CYCLES = 128

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFFHQN\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(\w+)$")

STDCELL_DIR = "platforms/asap7/verilog/stdcell"
LIBERTY_DIR = "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
LIBERTY_VT = {"L": "LVT", "SL": "SLVT"}
MACRO_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeregfile_64x64.v"]


class Failure(Exception):
    pass


# NETLIST
def net_name(text):
    return text.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+nbldpc\b.*?;(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise Failure(f"{path}: no module nbldpc")
    if re.search(r"\bmodule\b", text[match.end():]):
        raise Failure(f"{path}: more than one module, a flat netlist is expected")

    instances = {}
    loads = collections.defaultdict(list)
    drivers = {}
    aliases = collections.defaultdict(list)
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|supply0|supply1)\b", statement):
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if assign:
            target, source = net_name(assign.group(1)), net_name(assign.group(2))
            aliases[source].append(target)
            drivers[target] = ("assign", source)
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if not head:
            raise Failure(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, body = head.group(1), net_name(head.group(2)), head.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = net.strip()
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, loads, drivers, aliases


# CHAIN TRACE
# From a net, buffers, inverters and assignments are followed to the next scan input or scan output, with the
# polarity of the way there.
def scan_targets(net, instances, loads, aliases):
    targets = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for alias in aliases.get(net, []):
            match = re.match(r"scan_out\[(\d+)\]$", alias)
            if match:
                targets.append(("port", int(match.group(1)), inverted))
            else:
                stack.append((alias, inverted))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                targets.append(("flop", name, inverted))
            elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inverted))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inverted ^ 1))
        if re.match(r"scan_out\[(\d+)\]$", net):
            targets.append(("port", int(net[9:-1]), inverted))
    return targets


def clock_port(net, instances, drivers):
    for _ in range(64):
        if net in ("core_clk", "fab_clk"):
            return net
        driver = drivers.get(net)
        if driver is None:
            return f"undriven net {net}"
        if driver[0] == "assign":
            net = driver[1]
            continue
        cell, pins = instances[driver[0]]
        if CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = pins.get("A")
        else:
            return f"{cell} {driver[0]}"
    return "a clock path deeper than 64 cells"


def trace_chains(instances, loads, drivers, aliases):
    chains = []
    on_chain = set()
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        flops = []
        inverters = 0
        while True:
            targets = scan_targets(net, instances, loads, aliases)
            where = f"after {flops[-1]}" if flops else "at its scan input"
            if not targets:
                raise Failure(f"chain {index} ends {where} without reaching a scan output")
            if len(targets) > 1:
                listed = ", ".join(str(target[1]) for target in targets[:4])
                raise Failure(f"chain {index} forks {where} into {listed}")
            kind, target, inverted = targets[0]
            inverters += inverted
            if kind == "port":
                if target != index:
                    raise Failure(f"chain {index} ends at scan_out[{target}]")
                break
            if target in on_chain:
                raise Failure(f"chain {index} reaches {target} a second time")
            on_chain.add(target)
            flops.append(target)
            cell, pins = instances[target]
            clock = clock_port(pins.get("CLK", ""), instances, drivers)
            if clock != CLOCKS[index]:
                raise Failure(f"chain {index} flop {target} is clocked from {clock}, not {CLOCKS[index]}")
            if "QN" not in pins:
                raise Failure(f"chain {index} flop {target} has no QN net")
            net = pins["QN"]
        chains.append({"flops": flops, "inverters": inverters, "inverted": (len(flops) + inverters) % 2})
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    return chains, sorted(scan_flops - on_chain)


# CELL MODELS
# The kit's behavioural models cover the RVT cells only. The other thresholds get models built from their
# Liberty functions in the build folder. Those leave the clock gates out, so a clock gate of another threshold
# runs the kit's RVT model of the same size.
def cell_models(instances, out):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set")
    kit = sorted(glob.glob(os.path.join(flow_home, STDCELL_DIR, "asap7sc7p5t_*_RVT_*.v")))
    if len(kit) != len(LIBERTY_GROUPS):
        raise Failure(f"expected {len(LIBERTY_GROUPS)} RVT model files in {STDCELL_DIR}, found {len(kit)}")
    # tap, filler and decap cells have no ports
    models = kit + [os.path.join(flow_home, STDCELL_DIR, "empty.v")]

    suffixes = {VT_SUFFIX.search(cell).group(1) for cell, _ in instances.values() if VT_SUFFIX.search(cell)}
    unknown = suffixes - {"R"} - set(LIBERTY_VT)
    if unknown:
        raise Failure(f"cells of an unknown threshold: {sorted(unknown)}")
    gates = sorted({cell for cell, _ in instances.values() if CLOCK_GATE.match(cell) and not cell.endswith("_R")})
    if gates:
        target = os.path.join(out, "clock_gates.v")
        with open(target, "w") as handle:
            for cell in gates:
                twin = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
                handle.write(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                             f"  {twin} u_twin (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                             "endmodule\n")
        models.append(target)
    for suffix in sorted(suffixes - {"R"}):
        vt = LIBERTY_VT[suffix]
        libraries = []
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(flow_home, LIBERTY_DIR, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not found:
                raise Failure(f"no {group} {vt} Liberty file at the slow corner")
            libraries.append(found[0])
        target = os.path.join(out, f"cells_{vt}.v")
        script = "read_liberty -ignore_miss_func " + " ".join(libraries) + f"; write_verilog -noattr {target}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
        if result.returncode != 0 or not os.path.exists(target):
            raise Failure(f"Liberty models for {vt} failed: {result.stderr.strip()[-400:]}")
        models.append(target)

    defined = set()
    for model in models + MACRO_MODELS:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(model).read(), flags=re.M))
    missing = sorted({cell for cell, _ in instances.values()} - defined)
    if missing:
        raise Failure(f"no model for {', '.join(missing[:8])}")
    return models + MACRO_MODELS


# SIMULATION
def simulate(netlist, chains, models, out, seconds):
    command = os.environ.get("SIM_FOUR_STATE")
    if not command:
        raise Failure("SIM_FOUR_STATE is not set, run through make")
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + EXTRA_CYCLES
    plusargs = [f"+cycles={cycles}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+inverted{index}={chain['inverted']}"]
    arguments = shlex.split(command) + ["scan_flush_tb", netlist, *models, "tb/scan_flush_tb.sv", *plusargs]
    log = os.path.join(out, "simulation.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation time-out after {seconds} s, see {log}")
    except OSError as error:
        raise Failure(f"simulation did not start: {error}")
    lines = open(log).read().splitlines()
    results = {}
    for line in lines:
        match = re.match(r"SCAN chain (\d) (PASS|FAIL) (.*)$", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3))
    if result.returncode != 0 and not any(status == "FAIL" for status, _ in results.values()):
        tail = "\n".join(lines[-10:])
        raise Failure(f"simulation exit {result.returncode}, see {log}\n{tail}")
    if sorted(results) != list(range(CHAINS)):
        raise Failure(f"simulation reported chains {sorted(results)}, see {log}")
    return results, cycles, result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/scan_flush")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--spares", metavar="PATTERN",
                        help="scan flops whose names match this glob are spare cells, which belong to no chain")
    parser.add_argument("--macro-model", action="append", metavar="FILE",
                        help="a macro model in place of the block's, once for each model")
    arguments = parser.parse_args()
    if arguments.macro_model:
        global MACRO_MODELS
        MACRO_MODELS = arguments.macro_model
    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()
    try:
        if not os.path.isfile(arguments.netlist):
            raise Failure(f"no netlist at {arguments.netlist}")
        instances, loads, drivers, aliases = read_netlist(arguments.netlist)
        chains, unchained = trace_chains(instances, loads, drivers, aliases)
        plain = sum(1 for cell, _ in instances.values() if PLAIN_FLOP.match(cell))
        print(f"netlist {arguments.netlist}: {len(instances)} instances, {sum(len(c['flops']) for c in chains)} "
              f"scan flops on chains, {len(unchained)} off them, {plain} plain flops")
        if arguments.spares:
            spares = [name for name in unchained if fnmatch.fnmatchcase(name, arguments.spares)]
            unchained = [name for name in unchained if name not in spares]
            print(f"{len(spares)} spare scan flops ({arguments.spares}) on no chain")
        if unchained:
            raise Failure(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
        with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
            for index, chain in enumerate(chains):
                handle.writelines(f"{index} {flop}\n" for flop in chain["flops"])

        models = cell_models(instances, arguments.out)
        traced = time.time()
        results, cycles, status = simulate(arguments.netlist, chains, models, arguments.out, arguments.timeout)
        print(f"shifted {cycles} cycles at 100 MHz, trace {traced - start:.1f} s, simulation {time.time() - traced:.1f} s")
        failed = 0
        for index, chain in enumerate(chains):
            verdict, detail = results[index]
            failed += verdict != "PASS"
            print(f"chain {index} {CLOCKS[index]:8} {len(chain['flops']):4} flops, {chain['inverters']} inverters, "
                  f"{'inverting' if chain['inverted'] else 'not inverting'}: {verdict} {detail}")
        if failed or status != 0:
            print(f"FAIL scan-flush: {failed} of {CHAINS} chains failed (simulation exit {status})")
            return 1
        print(f"PASS scan-flush: {CHAINS} chains")
        return 0
    except Failure as failure:
        print(f"FAIL scan-flush: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
