#!/bin/bash
# The spare check must pass on a good layout and fail on each damaged copy of it. The layout is SPARES_DEF when it
# is given (the ECO's output), or else a small one that the test writes.
cd "$(dirname "$0")/.."
work=$(mktemp -d /tmp/check_spares.XXXXXX)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ -z "$FLOW_HOME" ] || [ ! -d "$FLOW_HOME/platforms/asap7/lef" ]; then
    echo "no ASAP7 platform under FLOW_HOME"
    echo "0 passed, 1 failed"
    exit 1
fi
lef_dir=$FLOW_HOME/platforms/asap7/lef
lefs="$lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_64x64.lef"

# SMALL LAYOUT
# Five groups in a row 40 um apart, 4,200 inverters on a 1 um lattice around them (1.43% spares, 23.1 um at most
# from a group), and a macro, a tap and a filler beyond the reach of the last group, which the check must leave out.
python3 - "$work/small.def" <<'PYTHON'
import sys

group = ["INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R",
         "NAND2xp5_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_R", "AOI21xp5_ASAP7_75t_R",
         "OAI21xp5_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"]
inputs = {"INVx1": ["A"], "BUFx2": ["A"], "NAND2xp5": ["A", "B"], "NOR2xp33": ["A", "B"],
          "AOI21xp5": ["A1", "A2", "B"], "OAI21xp5": ["A1", "A2", "B"], "AO22x1": ["A1", "A2", "B1", "B2"],
          "SDFHx1": ["CLK", "D", "SE", "SI"]}
components = []
nets = []
for column in range(5):
    x = 20000 + 40000 * column
    used = {}
    pins = []
    for index, master in enumerate(group):
        cell = master.split("_")[0]
        name = f"spare_{column}_0_{cell}_{used.get(cell, 0)}"
        used[cell] = used.get(cell, 0) + 1
        components.append(f"- {name} {master} + PLACED ( {x - 2000 + 400 * index} {11340 + 270 * (index % 2)} ) N")
        pins += [f"( {name} {pin} )" for pin in inputs[cell]]
    components.append(f"- spare_{column}_0_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( {x} 11880 ) N")
    nets.append(f"- spare_{column}_0_tie {' '.join(pins)} ( spare_{column}_0_TIELOx1_0 L ) + USE SIGNAL")
for column in range(200):
    for row in range(21):
        components.append(f"- logic_{column}_{row} INVx1_ASAP7_75t_R + PLACED ( {1000 * column} {1080 * row} ) N")
for column in range(199):
    nets.append(f"- n{column} ( logic_{column}_0 Y ) ( logic_{column + 1}_0 A ) + USE SIGNAL")
components.append("- u_bank.u_macro fakeregfile_64x64 + FIXED ( 202000 0 ) N")
components.append("- TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 212000 1080 ) N")
components.append("- FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 212000 2160 ) N")

with open(sys.argv[1], "w") as handle:
    handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN small ;\n")
    handle.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 215000 30000 ) ;\n")
    handle.write(f"COMPONENTS {len(components)} ;\n")
    handle.writelines(f"    {line} ;\n" for line in components)
    handle.write(f"END COMPONENTS\nNETS {len(nets)} ;\n")
    handle.writelines(f"    {line} ;\n" for line in nets)
    handle.write("END NETS\nEND DESIGN\n")
PYTHON
layout=${SPARES_DEF:-$work/small.def}
if [ ! -f "$layout" ]; then
    echo "no layout at $layout"
    echo "0 passed, 1 failed"
    exit 1
fi

# run_check NAME DEF pass|fail PATTERN [OPTION...]
run_check() {
    name=$1
    def=$2
    expected=$3
    pattern=$4
    shift 4
    python3 scripts/check_spares.py "$def" --lef $lefs "$@" > "$work/$name.log" 2>&1
    status=$?
    if [ "$expected" = pass ]; then outcome=$((status == 0)); else outcome=$((status == 1)); fi
    if [ "$outcome" -eq 1 ] && grep -q -- "$pattern" "$work/$name.log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected $expected and '$pattern'"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# damage NAME [DEF]: writes a copy of the layout, or of DEF, with one fault, keeping the section counts right
damage() {
    python3 - "${2:-$layout}" "$work/$1.def" "$1" <<'PYTHON'
import re
import sys

source, target, fault = sys.argv[1:]
text = open(source).read()


def section(name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}\n")
    head_end = text.index("\n", start + 1)
    return start, head_end, end


def statements(name):
    start, head_end, end = section(name)
    return [item for item in text[head_end:end].split(";") if item.strip()]


def rebuild(name, items):
    global text
    start, head_end, end = section(name)
    body = "".join(item + ";" for item in items) + "\n"
    text = text[:start] + f"\n{name} {len(items)} ;" + body.rstrip("\n") + text[end:]


def item_name(item):
    return item.split()[1]


def remove_cells(doomed):
    components = [item for item in statements("COMPONENTS") if item_name(item) not in doomed]
    nets = []
    for item in statements("NETS"):
        if item_name(item) in doomed:
            continue
        nets.append(re.sub(r"\( (\S+) (\S+) \) ?", lambda m: "" if m.group(1) in doomed else m.group(0), item))
    rebuild("COMPONENTS", components)
    rebuild("NETS", nets)


def signal_net(nets):
    return next(i for i, item in enumerate(nets) if not item_name(item).startswith("spare_")
                and not re.search(r"\+ USE (POWER|GROUND)", item))


def add_pins(item, pins):
    name = item_name(item)
    return item.replace(f"- {name} ", f"- {name} {' '.join(f'( {cell} {pin} )' for cell, pin in pins)} ", 1)


def connect_spares(unloaded):
    # An inverter, the flop and a NAND of the next group in a ring, the flop's clock, enable and scan input on a
    # logic net. Unloaded moves the inverter's input to the logic net as well, so the NAND drives nothing.
    global text
    second_group = next(re.match(r"spare_\d+_\d+_", name).group(0) for name in spares
                        if not name.startswith(first_group))
    inverter, flop, nand = first_group + "INVx1_0", first_group + "SDFHx1_0", second_group + "NAND2xp5_0"
    for cell, pin in [(inverter, "A"), (flop, "CLK"), (flop, "D"), (flop, "SE"), (flop, "SI"), (nand, "A"),
                      (nand, "B")]:
        text = re.sub(rf"\( {re.escape(cell)} {pin} \)\s*", "", text, count=1)
    nets = statements("NETS")
    index = signal_net(nets)
    logic_pins = [(flop, "CLK"), (flop, "SE"), (flop, "SI")] + ([(inverter, "A")] if unloaded else [])
    nets[index] = add_pins(nets[index], logic_pins)
    ring = [[(inverter, "Y"), (flop, "D"), (nand, "A")], [(flop, "QN"), (nand, "B")],
            [(nand, "Y")] + ([] if unloaded else [(inverter, "A")])]
    nets += [add_pins(f"\n    - eco_used_{number} + USE SIGNAL ", pins) for number, pins in enumerate(ring)]
    rebuild("NETS", nets)
    print(inverter, flop, nand, sep="\n")


spares = sorted({item_name(item) for item in statements("COMPONENTS") if item_name(item).startswith("spare_")})
first_group = re.match(r"spare_\d+_\d+_", spares[0]).group(0)
if fault == "groups_removed":
    remove_cells({name for name in spares + [item_name(item) for item in statements("NETS")]
                  if re.match(r"spare_[12]_\d+_", name)})
elif fault == "cell_removed":
    remove_cells({first_group + "NAND2xp5_1"})
elif fault == "no_spares":
    remove_cells({name for name in spares + [item_name(item) for item in statements("NETS")]
                  if name.startswith("spare_")})
elif fault == "output_connected":
    nets = statements("NETS")
    index = next(i for i, item in enumerate(nets) if not item_name(item).startswith("spare_")
                 and not re.search(r"\+ USE (POWER|GROUND)", item))
    name = item_name(nets[index])
    nets[index] = nets[index].replace(f"- {name} ", f"- {name} ( {first_group}BUFx2_0 Y ) ", 1)
    rebuild("NETS", nets)
elif fault in ("input_open", "used_input_open"):
    text = text.replace(f"( {first_group}SDFHx1_0 SI ) ", "", 1)
elif fault == "bad_name":
    text = text.replace(f"{first_group}INVx1_1 ", "spare_extra_INVx1 ")
elif fault == "unread_section":
    text = text.replace("\nCOMPONENTS ", "\nREGIONS 1 ;\n    - r0 ( 0 0 ) ( 1000 1000 ) ;\nEND REGIONS\nCOMPONENTS ", 1)
elif fault == "unread_component":
    text = re.sub(r"(- logic\S* \S+ \+ |- _\S+ \S+ \+ )PLACED", r"\1PLACD", text, count=1)
elif fault in ("used", "used_unloaded"):
    connect_spares(fault == "used_unloaded")
else:
    sys.exit(f"no damage {fault}")
open(target, "w").write(text)
PYTHON
}

run_check clean "$layout" pass "PASS check_spares"
run_check missing "$work/absent.def" fail "cannot read DEF"

# two grid columns of groups taken out, so that the cells between them are too far from the rest
damage groups_removed
run_check groups_removed "$work/groups_removed.def" fail "from the nearest group, over 25.0 um"

# the same good layout held to a tighter distance and a smaller share
run_check distance_limit "$layout" fail "from the nearest group, over 5.0 um" --max-distance 5
run_check share_limit "$layout" fail "of the logic cells, outside 0.8% to 0.5%" --max-share 0.5
run_check free_distance "$layout" pass "largest distance to a free SDFHx1: " --max-free-distance 100
run_check free_distance_limit "$layout" fail "from the nearest free [A-Za-z0-9]*, over 5.0 um" --max-free-distance 5

damage cell_removed
run_check cell_removed "$work/cell_removed.def" fail "missing {'NAND2xp5_ASAP7_75t_R': 1}"

damage output_connected
run_check output_connected "$work/output_connected.def" fail "output spare_[0-9_]*BUFx2_0/Y is connected"

damage input_open
run_check input_open "$work/input_open.def" fail "input spare_[0-9_]*SDFHx1_0/SI is open"

damage bad_name
run_check bad_name "$work/bad_name.def" fail "spare spare_extra_INVx1 has no group"

damage no_spares
run_check no_spares "$work/no_spares.def" fail "no spare cells"

damage unread_section
run_check unread_section "$work/unread_section.def" fail "cannot read section or statement 'REGIONS 1 ;'"

damage unread_component
run_check unread_component "$work/unread_component.def" fail "cannot read option PLACD"

# USED SPARES
# Three spares of two groups connected in a ring, named in used.txt, and lists or layouts that break the rules.
damage used > "$work/used.txt"
run_check used_clean "$work/used.def" pass "spares used: 3 of" --used "$work/used.txt"
if [ -z "$SPARES_DEF" ]; then
    # The flop of group 0_0 is used, so the nearest free flop from the west edge is that of group 1_0.
    run_check used_spread "$work/used.def" pass "largest distance to a free SDFHx1: 63.61 um, at logic_0_0$" \
        --used "$work/used.txt"
    run_check used_left "$work/used.def" pass "spares left: 52 of 55, tie cells aside: INVx1 9, BUFx2 5" \
        --used "$work/used.txt"
else
    echo "SKIP used_spread, used_left: their figures are those of the small layout"
fi
run_check used_list_missing "$work/used.def" fail "cannot read the list of used spares" --used "$work/absent.txt"

sed -n 's/INVx1_0$/BUFx2_0/p' "$work/used.txt" | cat "$work/used.txt" - > "$work/used_tied.txt"
run_check used_tied "$work/used.def" fail "input spare_[0-9_]*BUFx2_0/A of a used spare is still on the tie net" \
    --used "$work/used_tied.txt"

grep -v NAND2xp5 "$work/used.txt" > "$work/unlisted_connected.txt"
run_check unlisted_connected "$work/used.def" fail "input spare_[0-9_]*NAND2xp5_0/A is on net eco_used_0, not on" \
    --used "$work/unlisted_connected.txt"

damage used_input_open "$work/used.def"
run_check used_input_open "$work/used_input_open.def" fail "input spare_[0-9_]*SDFHx1_0/SI of a used spare is open" \
    --used "$work/used.txt"

damage used_unloaded > /dev/null
run_check used_unloaded "$work/used_unloaded.def" fail \
    "output spare_[0-9_]*NAND2xp5_0/Y of a used spare drives net eco_used_2, which has no load" --used "$work/used.txt"

{ cat "$work/used.txt"; echo spare_unknown_INVx1_0; } > "$work/used_unknown.txt"
run_check used_unknown "$work/used.def" fail "used spare spare_unknown_INVx1_0 is no spare cell of the DEF" \
    --used "$work/used_unknown.txt"

sed -n 's/INVx1_0$/TIELOx1_0/p' "$work/used.txt" | cat "$work/used.txt" - > "$work/used_tie.txt"
run_check used_tie "$work/used.def" fail "used spare spare_[0-9_]*TIELOx1_0 is a tie cell" --used "$work/used_tie.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
