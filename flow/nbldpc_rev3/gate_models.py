#!/usr/bin/env python3
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "scripts"))
import scan_flush  # noqa: E402

# The kit's flop and latch models keep their state in a UDP, which the simulator turns into blocking assignments
# inside the clocked code. Two such flops in series on one clock then race, and a flop can take its neighbour's new
# value on the same edge. The sequential cells of every threshold are therefore built from their Liberty functions,
# which update on non-blocking assignments, and the clock gates get a latch model of their own.
THRESHOLDS = {"R": "RVT", **scan_flush.LIBERTY_VT}
COMBINATIONAL_GROUPS = [group for group in scan_flush.LIBERTY_GROUPS if group != "SEQ"]


class Failure(Exception):
    pass


def liberty_models(flow_home, vt, groups, target):
    libraries = []
    for group in groups:
        pattern = os.path.join(flow_home, scan_flush.LIBERTY_DIR, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")
        found = sorted(glob.glob(pattern))
        if not found:
            raise Failure(f"no {group} {vt} Liberty file at the slow corner")
        libraries.append(found[0])
    script = "read_liberty -ignore_miss_func " + " ".join(libraries) + f"; write_verilog -noattr {target}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not os.path.exists(target):
        raise Failure(f"Liberty models for {vt} failed: {result.stderr.strip()[-400:]}")
    return target


def clock_gates(cells, target):
    with open(target, "w") as handle:
        for cell in cells:
            handle.write(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                         "  reg enable;\n"
                         "  always_latch if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n")
    return target


# UNDRIVEN OUTPUTS
# A Liberty cell without a function comes out as an empty module, which would leave its outputs floating.
def undriven_outputs(path, used):
    text = open(path).read()
    missing = []
    for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, flags=re.S | re.M):
        if name not in used:
            continue
        for port in re.findall(r"^\s*output\s+(\w+)\s*;", body, flags=re.M):
            if not re.search(rf"^\s*assign\s+{port}\s*=", body, flags=re.M):
                missing.append(f"{name}.{port}")
    return missing


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_models.py NETLIST FOLDER")
    netlist, folder = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set")
    if not os.path.isfile(netlist):
        raise Failure(f"no netlist at {netlist}")
    instances = scan_flush.read_netlist(netlist)[0]
    used = {cell for cell, _ in instances.values()}

    # THRESHOLDS
    suffixes = {scan_flush.VT_SUFFIX.search(cell).group(1) for cell in used if scan_flush.VT_SUFFIX.search(cell)}
    unknown = suffixes - set(THRESHOLDS)
    if unknown:
        raise Failure(f"cells of an unknown threshold: {sorted(unknown)}")

    # KIT MODELS
    models = []
    for group in COMBINATIONAL_GROUPS:
        found = sorted(glob.glob(os.path.join(flow_home, scan_flush.STDCELL_DIR, f"asap7sc7p5t_{group}_RVT_*.v")))
        if len(found) != 1:
            raise Failure(f"expected one RVT model file of {group} in {scan_flush.STDCELL_DIR}, found {len(found)}")
        models += found
    # tap, filler and decap cells have no ports
    models.append(os.path.join(flow_home, scan_flush.STDCELL_DIR, "empty.v"))

    # LIBERTY MODELS
    built = [liberty_models(flow_home, "RVT", ["SEQ"], os.path.join(folder, "sequential_RVT.v"))]
    for suffix in sorted(suffixes - {"R"}):
        vt = THRESHOLDS[suffix]
        built.append(liberty_models(flow_home, vt, scan_flush.LIBERTY_GROUPS, os.path.join(folder, f"cells_{vt}.v")))
    missing = [port for path in built for port in undriven_outputs(path, used)]
    if missing:
        raise Failure(f"no function for {', '.join(missing[:8])}")
    models += built

    # CLOCK GATES
    gates = sorted(cell for cell in used if scan_flush.CLOCK_GATE.match(cell))
    if gates:
        models.append(clock_gates(gates, os.path.join(folder, "clock_gates.v")))

    # COVERAGE
    defined = {}
    for model in models + scan_flush.MACRO_MODELS:
        for name in re.findall(r"^\s*module\s+(\w+)", open(model).read(), flags=re.M):
            defined.setdefault(name, []).append(model)
    absent = sorted(used - set(defined))
    if absent:
        raise Failure(f"no model for {', '.join(absent[:8])}")
    twice = sorted(cell for cell in used if len(set(defined[cell])) > 1)
    if twice:
        raise Failure(f"more than one model for {', '.join(twice[:8])}")
    print("\n".join(models + scan_flush.MACRO_MODELS))


if __name__ == "__main__":
    try:
        main()
    except (Failure, scan_flush.Failure) as failure:
        sys.exit(f"FAIL gate models: {failure}")
