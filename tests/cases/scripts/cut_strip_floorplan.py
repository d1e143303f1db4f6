"""A floorplan of the strip cut down for its check's tests, with the macro lists of the arrangement that made it.

    python3 tests/cases/scripts/cut_strip_floorplan.py build/nbldpc_strip/trial/ends/floorplan/floorplan.def ends

The standard cells become unplaced stand-ins of one master with the same total area, so that the utilization stays.
"""
import gzip
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
STAND_IN = "ICGx8DC_ASAP7_75t_R"
LISTS = {"MACROS_WEST": "STRIP_MACROS_WEST", "MACROS_EAST": "STRIP_MACROS_EAST",
         "MACROS_NORTH": "STRIP_MACROS_MIDDLE_NORTH", "MACROS_SOUTH": "STRIP_MACROS_MIDDLE_SOUTH"}


def make_variable(name):
    result = subprocess.run(["make", "-s", "--no-print-directory", "--eval", "print-%: ; @echo $($*)", f"print-{name}"],
                            cwd=ROOT, capture_output=True, text=True, check=True)
    return result.stdout.strip()


def master_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = pathlib.Path(lef).read_text()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([^;]+);", body).group(1).split()
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind)
    return sizes


def section(text, name):
    match = re.search(rf"\n{name} \d+ ;\n(.*?)\nEND {name}\n", text, re.S)
    if not match:
        sys.exit(f"no {name} section")
    return [" ".join(item.split()) + " ;" for item in match.group(1).split(";") if item.strip()]


def main():
    source, arrangement = sys.argv[1], sys.argv[2]
    text = pathlib.Path(source).read_text()
    sizes = master_sizes(make_variable("SC_LEF").split())

    # CELLS AND MACROS
    macros = []
    area = 0.0
    for line in section(text, "COMPONENTS"):
        name, master = line.split()[1:3]
        if master.startswith("fake"):
            macros.append(line)
        elif master not in sizes:
            sys.exit(f"no size for {master}")
        elif "SPACER" not in sizes[master][2]:
            area += sizes[master][0] * sizes[master][1]
    width, height, _ = sizes[STAND_IN]
    stand_ins = [f"- stand_in_{index} {STAND_IN} ;" for index in range(round(area / (width * height)))]

    # PINS AND THEIR NETS
    pins = section(text, "PINS")
    nets = sorted({re.search(r"\+ NET (\S+)", pin).group(1) for pin in pins})

    header = [line for line in text.split("\n") if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW) ", line)]
    lines = ["# Cut from a floorplan of the strip by tests/cases/scripts/cut_strip_floorplan.py: rows, macros and pins",
             f"# as made, {len(stand_ins)} stand-in cells for {area:.1f} um2 of standard cells, the ports' nets alone.",
             *header,
             f"COMPONENTS {len(macros) + len(stand_ins)} ;", *macros, *stand_ins, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS",
             f"NETS {len(nets)} ;", *[f"- {net} ( PIN {net} ) + USE SIGNAL ;" for net in nets], "END NETS",
             "END DESIGN", ""]
    data = "\n".join(lines).encode()
    (HERE / "strip_floorplan.def.gz").write_bytes(gzip.compress(data, mtime=0))

    lists = [f"{name} {make_variable(f'{variable}_{arrangement}')}" for name, variable in LISTS.items()]
    (HERE / "strip_floorplan_macros.txt").write_text("\n".join(lists) + "\n")
    print(f"{len(macros)} macros, {len(stand_ins)} stand-ins, {len(pins)} pins, {len(data)} bytes")


if __name__ == "__main__":
    main()
