import gzip
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "scripts"


def run(script, *args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, args)],
                          capture_output=True, text=True)


def test_vt_share_passes_under_limit():
    result = run("vt_share.py", CASES / "vt_ok.def")
    assert result.returncode == 0
    assert "slvt_share_pct 25.00" in result.stdout


def test_vt_share_fails_over_limit():
    result = run("vt_share.py", CASES / "vt_over.def")
    assert result.returncode == 1
    assert "over the limit" in result.stdout


def test_vt_share_fails_on_unreadable_def():
    result = run("vt_share.py", CASES / "vt_broken.def")
    assert result.returncode == 1


def test_vt_share_fails_on_missing_file():
    result = run("vt_share.py", CASES / "absent.def")
    assert result.returncode == 1


def test_pin_order_fails_without_pins(tmp_path):
    result = run("pin_order.py", CASES / "vt_ok.def", "--output", tmp_path / "pins.txt")
    assert result.returncode == 1
    assert "FAIL pin_order" in result.stdout


# EAST AND WEST PINS OF THE ABSTRACT
def test_lef_pins_pass_on_matching_twins():
    result = run("check_lef_pins.py", CASES / "lef_pins_ok.lef")
    assert result.returncode == 0
    assert "PASS check_lef_pins: 3 east_ pins" in result.stdout


def test_lef_pins_fail_on_offset():
    result = run("check_lef_pins.py", CASES / "lef_pins_offset.lef")
    assert result.returncode == 1
    assert "east_data[1] (M6 2.224-2.256 depth 0.070) differs from west_data[1]" in result.stdout


def test_lef_pins_fail_on_layer():
    result = run("check_lef_pins.py", CASES / "lef_pins_layer.lef")
    assert result.returncode == 1
    assert "east_valid (M6" in result.stdout


def test_lef_pins_fail_on_width():
    result = run("check_lef_pins.py", CASES / "lef_pins_shape.lef")
    assert result.returncode == 1
    assert "east_data[0] (M4 2.000-2.018" in result.stdout


def test_lef_pins_fail_on_depth():
    result = run("check_lef_pins.py", CASES / "lef_pins_depth.lef")
    assert result.returncode == 1
    assert "east_valid (M4 2.384-2.408 depth 0.050)" in result.stdout


def test_lef_pins_fail_on_order():
    result = run("check_lef_pins.py", CASES / "lef_pins_order.lef")
    assert result.returncode == 1
    assert "order differs at position 0" in result.stdout


def test_lef_pins_fail_without_twin():
    result = run("check_lef_pins.py", CASES / "lef_pins_twin.lef")
    assert result.returncode == 1
    assert "west_valid has no twin east_valid" in result.stdout
    assert "east_ready has no twin west_ready" in result.stdout


def test_lef_pins_fail_off_the_edge():
    result = run("check_lef_pins.py", CASES / "lef_pins_edge.lef")
    assert result.returncode == 1
    assert "east_data[1] has no shape on the east edge" in result.stdout


def test_lef_pins_fail_on_unread_shape():
    result = run("check_lef_pins.py", CASES / "lef_pins_polygon.lef")
    assert result.returncode == 1
    assert "cannot read 'POLYGON" in result.stdout


def test_lef_pins_fail_without_macro():
    result = run("check_lef_pins.py", CASES / "vt_ok.def")
    assert result.returncode == 1
    assert "0 macros" in result.stdout


def test_lef_pins_fail_on_missing_file():
    result = run("check_lef_pins.py", CASES / "absent.lef")
    assert result.returncode == 1
    assert "FAIL check_lef_pins" in result.stdout


# INSERTION DELAY OF THE VIEWS
def insertion(library=None, report=None):
    corner = ["--corner", "ss", library or CASES / "view_ss.lib", report or CASES / "clock_report_ss.txt"]
    return run("check_insertion.py", "--slow", "ss", "--max-insertion", "350", "--max-skew", "80", *corner)


def edited(tmp_path, name, old, new):
    text = (CASES / name).read_text()
    assert text.count(old) == 1
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


def test_insertion_passes_when_view_and_report_agree():
    result = insertion()
    assert result.returncode == 0
    assert "PASS check_insertion: 2 clock and corner pairs" in result.stdout


def test_insertion_reads_the_view_at_the_port_transition(tmp_path):
    report = edited(tmp_path, "clock_report_ss.txt",
                    "core_clk model latest 130.00 ps earliest 100.00 ps transition 0.00 ps",
                    "core_clk model latest 135.00 ps earliest 105.00 ps transition 5.00 ps")
    assert insertion(report=report).returncode == 0


def test_insertion_fails_when_view_and_report_differ(tmp_path):
    report = edited(tmp_path, "clock_report_ss.txt", "core_clk model latest 130.00", "core_clk model latest 128.00")
    result = insertion(report=report)
    assert result.returncode == 1
    assert "SS core_clk: the view's latest arrival is +2.00 ps from the report" in result.stdout


def test_insertion_fails_over_the_limit():
    result = run("check_insertion.py", "--slow", "ss", "--max-insertion", "120", "--max-skew", "80",
                 "--corner", "ss", CASES / "view_ss.lib", CASES / "clock_report_ss.txt")
    assert result.returncode == 1
    assert "SS core_clk: report insertion delay 136.5 ps is over 120 ps" in result.stdout
    assert "SS core_clk: view insertion delay 130.0 ps is over 120 ps" in result.stdout


def test_insertion_fails_over_the_skew_limit():
    result = run("check_insertion.py", "--slow", "ss", "--max-insertion", "350", "--max-skew", "10",
                 "--corner", "ss", CASES / "view_ss.lib", CASES / "clock_report_ss.txt")
    assert result.returncode == 1
    assert "SS core_clk: report skew 20.0 ps is over 10 ps" in result.stdout
    assert "SS core_clk: view skew 30.0 ps is over 10 ps" in result.stdout


def test_insertion_fails_when_the_view_has_no_tree_arc(tmp_path):
    library = edited(tmp_path, "view_ss.lib", "timing_type : max_clock_tree_path;\n        cell_rise(tree) {\n"
                     "          values(\"52,57,62\");", "timing_type : combinational;\n        cell_rise(tree) {\n"
                     "          values(\"52,57,62\");")
    result = insertion(library=library)
    assert result.returncode == 1
    assert "fab_clk has no max_clock_tree_path arc, so the view carries no insertion delay" in result.stdout


def test_insertion_fails_outside_the_table(tmp_path):
    report = edited(tmp_path, "clock_report_ss.txt", "transition 0.00 ps (without derates)\nfab_clk",
                    "transition 25.00 ps (without derates)\nfab_clk")
    result = insertion(report=report)
    assert result.returncode == 1
    assert "transition 25.0 ps is outside the table" in result.stdout


def test_insertion_fails_on_an_unread_report_line(tmp_path):
    report = edited(tmp_path, "clock_report_ss.txt", "fab_clk mean 54.0 ps", "fab_clk mean about 54 ps")
    result = insertion(report=report)
    assert result.returncode == 1
    assert "cannot read 'fab_clk mean about 54 ps'" in result.stdout


def test_insertion_fails_on_an_unfinished_report(tmp_path):
    report = edited(tmp_path, "clock_report_ss.txt", "clock report: 0 failures\n", "")
    result = insertion(report=report)
    assert result.returncode == 1
    assert "no verdict line" in result.stdout


def test_insertion_fails_on_a_failed_report(tmp_path):
    report = edited(tmp_path, "clock_report_ss.txt", "clock report: 0 failures", "clock report: 1 failures")
    result = insertion(report=report)
    assert result.returncode == 1
    assert "the clock report itself failed" in result.stdout


def test_insertion_fails_on_a_missing_figure(tmp_path):
    report = edited(tmp_path, "clock_report_ss.txt",
                    "fab_clk model latest 52.00 ps earliest 50.00 ps transition 0.00 ps (without derates)\n", "")
    result = insertion(report=report)
    assert result.returncode == 1
    assert "fab_clk has no model line" in result.stdout


def test_insertion_fails_on_the_wrong_corner():
    result = run("check_insertion.py", "--slow", "tt", "--max-insertion", "350", "--max-skew", "80",
                 "--corner", "tt", CASES / "view_ss.lib", CASES / "clock_report_ss.txt")
    assert result.returncode == 1
    assert "the report is of corner SS, not TT" in result.stdout


def test_insertion_fails_on_a_missing_report():
    result = insertion(report=CASES / "absent.txt")
    assert result.returncode == 1
    assert "FAIL check_insertion" in result.stdout


def test_insertion_fails_on_a_broken_view(tmp_path):
    library = edited(tmp_path, "view_ss.lib", "capacitance : 2.5;", "capacitance : 2.5")
    result = insertion(library=library)
    assert result.returncode == 1
    assert "capacitance runs into" in result.stdout


# LOAD OF THE EAST OUTPUTS
def pin_load(*sdc):
    return run("check_pin_load.py", "--lib", CASES / "view_ss.lib", *[CASES / name for name in sdc])


def test_pin_load_passes_over_the_west_capacitance():
    result = pin_load("pin_load_ok.sdc")
    assert result.returncode == 0
    assert "largest west_ pin capacitance 7.140 fF at west_data[1]" in result.stdout
    assert "least east load 8.000 fF" in result.stdout


def test_pin_load_fails_under_the_west_capacitance():
    result = pin_load("pin_load_ok.sdc", "pin_load_low.sdc")
    assert result.returncode == 1
    assert "pin_load_low.sdc: east_data[0] is loaded with 4.000 fF, under the 7.140 fF" in result.stdout


def test_pin_load_fails_on_an_unloaded_output():
    result = pin_load("pin_load_partial.sdc")
    assert result.returncode == 1
    assert "east_valid is loaded with 0.000 fF" in result.stdout


def test_pin_load_fails_on_a_low_early_load():
    result = pin_load("pin_load_min.sdc")
    assert result.returncode == 1
    assert "loaded with 2.000 fF" in result.stdout


def test_pin_load_fails_on_an_unread_command():
    result = pin_load("pin_load_variable.sdc")
    assert result.returncode == 1
    assert "cannot read 'set_load $east_load" in result.stdout


def test_pin_load_fails_on_a_missing_source():
    result = pin_load("pin_load_missing.sdc")
    assert result.returncode == 1
    assert "pin_load_absent.sdc" in result.stdout


def test_pin_load_fails_on_a_missing_view():
    result = run("check_pin_load.py", "--lib", CASES / "absent.lib", CASES / "pin_load_ok.sdc")
    assert result.returncode == 1
    assert "FAIL check_pin_load" in result.stdout


def test_failing_classes_sums_each_class():
    result = run("failing_classes.py", CASES / "failing_registers.tsv", CASES / "failing_ends.tsv")
    assert result.returncode == 0
    assert "lanes C4 to C5, deviation adders\t" in result.stdout
    assert "failing_classes: 4 ends in 3 register buses, 2 classes" in result.stdout


def test_failing_classes_fails_on_a_register_of_no_class(tmp_path):
    table = (CASES / "failing_registers.tsv").read_text().replace("u_lane1.c3_group_cost", "u_spare.q", 1)
    registers = tmp_path / "registers.tsv"
    registers.write_text(table)
    result = run("failing_classes.py", registers, CASES / "failing_ends.tsv")
    assert result.returncode == 1
    assert "u_spare.q belongs to no class" in result.stderr


def test_failing_classes_fails_on_a_missing_column(tmp_path):
    registers = tmp_path / "registers.tsv"
    registers.write_text("register\tslack\nu_lane0.c5_deviations_a\t-1\n")
    result = run("failing_classes.py", registers, CASES / "failing_ends.tsv")
    assert result.returncode == 1
    assert "lacks a column" in result.stderr


def test_failing_classes_fails_on_empty_tables(tmp_path):
    empty = tmp_path / "empty.tsv"
    empty.write_text("")
    result = run("failing_classes.py", empty, empty)
    assert result.returncode == 1


def signed_off_case(tmp_path, text="layout\n", listed=None):
    import hashlib
    import json
    layout = tmp_path / "layout.def"
    layout.write_text(text)
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"inputs": {listed or str(layout): hashlib.sha256(b"layout\n").hexdigest()}}))
    return report, layout


def test_signed_off_passes_on_the_judged_layout(tmp_path):
    report, layout = signed_off_case(tmp_path)
    result = run("check_signed_off.py", report, layout)
    assert result.returncode == 0
    assert "PASS signed_off" in result.stdout


def test_signed_off_fails_on_a_changed_layout(tmp_path):
    report, layout = signed_off_case(tmp_path, text="other\n")
    result = run("check_signed_off.py", report, layout)
    assert result.returncode == 1
    assert "changed since" in result.stdout


def test_signed_off_fails_on_an_unjudged_layout(tmp_path):
    report, layout = signed_off_case(tmp_path, listed="elsewhere.def")
    result = run("check_signed_off.py", report, layout)
    assert result.returncode == 1
    assert "did not judge" in result.stdout


def test_signed_off_fails_on_an_unreadable_report(tmp_path):
    report = tmp_path / "report.json"
    report.write_text("{")
    result = run("check_signed_off.py", report, tmp_path / "layout.def")
    assert result.returncode == 1
    assert "cannot read" in result.stderr


# RELEASED STAMPS: a sign-off's parasitics are compared without their date line

def released_stamps_module():
    import importlib.util
    spec = importlib.util.spec_from_file_location("check_released_stamps", ROOT / "scripts" / "check_released_stamps.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def dated_stamp(tmp_path, monkeypatch, date, body):
    import hashlib
    monkeypatch.chdir(tmp_path)
    spef = tmp_path / "build" / "signoff" / "nbldpc" / "parasitics" / "SS.spef"
    spef.parent.mkdir(parents=True, exist_ok=True)
    spef.write_bytes(b'*SPEF "ieee 1481-1999"\n*DATE "' + date + b'"\n' + body)
    script = tmp_path / "eco.tcl"
    script.write_bytes(b"read_db\n")
    lines = [f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.relative_to(tmp_path)}"
             for path in (spef, script)]
    return ("\n".join(lines) + "\nsettings A B\n").encode()


def test_released_stamps_ignore_only_the_date_of_parasitics(tmp_path, monkeypatch):
    module = released_stamps_module()
    first = dated_stamp(tmp_path, monkeypatch, b"10:00:00 Tuesday", b"*D_NET a 1.0\n")
    second = dated_stamp(tmp_path, monkeypatch, b"11:00:00 Wednesday", b"*D_NET a 1.0\n")
    assert first != second
    assert module.undated(first) == module.undated(second)


def test_released_stamps_see_changed_parasitics(tmp_path, monkeypatch):
    module = released_stamps_module()
    first = dated_stamp(tmp_path, monkeypatch, b"10:00:00 Tuesday", b"*D_NET a 1.0\n")
    undated_first = module.undated(first)
    second = dated_stamp(tmp_path, monkeypatch, b"10:00:00 Tuesday", b"*D_NET a 1.1\n")
    assert module.undated(second) != undated_first


def test_released_stamps_keep_other_inputs_as_stamped(tmp_path, monkeypatch):
    module = released_stamps_module()
    monkeypatch.chdir(tmp_path)
    stamp = b"0" * 64 + b"  flow/eco.tcl\nsettings A B\n"
    assert module.undated(stamp) == stamp


def test_released_stamps_fail_on_missing_or_undated_parasitics(tmp_path, monkeypatch):
    import pytest
    module = released_stamps_module()
    stamp = dated_stamp(tmp_path, monkeypatch, b"10:00:00 Tuesday", b"*D_NET a 1.0\n")
    spef = tmp_path / "build" / "signoff" / "nbldpc" / "parasitics" / "SS.spef"
    spef.write_bytes(b"*D_NET a 1.0\n")
    with pytest.raises(module.CheckError):
        module.undated(stamp)
    spef.unlink()
    with pytest.raises(module.CheckError):
        module.undated(stamp)


# FLOORPLAN CHECK OF THE STRIP
# The case is a floorplan of the strip cut down by tests/cases/scripts/cut_strip_floorplan.py, checked through the
# strip's make with the macro lists that made it, under an arrangement of its own.
STRIP_LISTS = {"MACROS_WEST": "STRIP_MACROS_WEST", "MACROS_EAST": "STRIP_MACROS_EAST",
               "MACROS_NORTH": "STRIP_MACROS_MIDDLE_NORTH", "MACROS_SOUTH": "STRIP_MACROS_MIDDLE_SOUTH"}
STRIP_CHECK = "openroad -exit -no_init -threads 1 scripts/check_floorplan_strip.tcl"


def strip_lists(**changes):
    lists = dict(line.split(" ", 1) for line in (CASES / "strip_floorplan_macros.txt").read_text().splitlines())
    lists.update(changes)
    return lists


def strip_layout(tmp_path, pattern=None, replacement=None):
    text = gzip.decompress((CASES / "strip_floorplan.def.gz").read_bytes()).decode()
    if pattern:
        changed = re.sub(pattern, replacement, text, count=1)
        assert changed != text
        text = changed
    layout = tmp_path / "strip.def"
    layout.write_text(text)
    return layout


def strip_check(layout, stage="floorplan", lists=None, command=None):
    settings = [f"{STRIP_LISTS[name]}_case={value}" for name, value in (lists or strip_lists()).items()]
    if command:
        settings.append(f"CHECK_FLOORPLAN={command}")
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    return subprocess.run(["make", "-s", "--no-print-directory", "strip-check-def", "STRIP_ARRANGEMENT=case",
                           f"DEF_FILE={layout}", f"CHECK_STAGE={stage}", *settings],
                          cwd=ROOT, env=environment, capture_output=True, text=True)


def test_strip_floorplan_passes_on_its_floorplan(tmp_path):
    result = strip_check(strip_layout(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "utilization 53.82 %" in result.stdout
    assert "die 319.68 x 81.54 um, aspect 3.921" in result.stdout
    assert "pins: 68 west, 68 east, 69 north, 107 south" in result.stdout
    assert "strip floorplan check (floorplan stage): 0 failures" in result.stdout
    assert "FAIL" not in result.stdout


def test_strip_floorplan_fails_on_a_turned_macro(tmp_path):
    layout = strip_layout(tmp_path, r"(- u_intrinsic0\.u_macro_lo \S+ \+ FIXED \( \d+ \d+ \)) FN", r"\1 N")
    result = strip_check(layout)
    assert result.returncode != 0
    assert "FAIL macro u_intrinsic0.u_macro_lo is R0, not MY" in result.stdout
    assert "FAIL macro u_intrinsic0.u_macro_lo has its pins toward the core's edge" in result.stdout


def test_strip_floorplan_fails_on_a_macro_on_the_other_edge(tmp_path):
    layout = strip_layout(tmp_path, r"(- u_intrinsic2\.u_macro_lo \S+ \+ FIXED \( \d+ )\d+", r"\g<1>1104")
    result = strip_check(layout)
    assert result.returncode != 0
    assert "FAIL macro u_intrinsic2.u_macro_lo stands 37.36 um off the core's north edge" in result.stdout


def test_strip_floorplan_fails_on_halves_sharing_an_x(tmp_path):
    layout = strip_layout(tmp_path, r"(- u_intrinsic0\.u_macro_hi \S+ \+ FIXED \( )\d+", r"\g<1>10000")
    result = strip_check(layout)
    assert result.returncode != 0
    assert ("FAIL macro u_intrinsic0.u_macro_lo on the north edge shares an x with u_intrinsic0.u_macro_hi on the "
            "south edge") in result.stdout
    assert "FAIL macros u_intrinsic0.u_macro_hi and u_intrinsic0.u_macro_lo overlap" in result.stdout


def test_strip_floorplan_fails_on_a_macro_off_the_straps(tmp_path):
    layout = strip_layout(tmp_path, r"(- u_check_bank1\.u_macro \S+ \+ FIXED \( )\d+", r"\g<1>166000")
    result = strip_check(layout)
    assert result.returncode != 0
    assert "FAIL macro u_check_bank1.u_macro has its pin edge 0.455 um off the middle between two M9 straps" in result.stdout


def test_strip_floorplan_fails_on_a_moved_west_pin(tmp_path):
    layout = strip_layout(tmp_path, r"(- west_data\[5\] .*?\+ FIXED \( \d+ )(\d+)",
                          lambda match: match.group(1) + str(int(match.group(2)) + 48))
    result = strip_check(layout)
    assert result.returncode != 0
    assert re.search(r"FAIL port east_data\[5\] is at [0-9.]+ um, its west twin at [0-9.]+ um", result.stdout)


def test_strip_floorplan_fails_on_a_stretched_die(tmp_path):
    layout = strip_layout(tmp_path, r"DIEAREA \( 0 0 \) \( 319680 81540 \)", "DIEAREA ( 0 0 ) ( 319680 91337 )")
    result = strip_check(layout)
    assert result.returncode != 0
    assert "FAIL die aspect 3.500 is outside 3.8 to 4.2" in result.stdout
    assert "FAIL die area 29198.6 um2 is over 26400 um2" in result.stdout


def test_strip_floorplan_fails_on_a_macro_listed_twice(tmp_path):
    lists = strip_lists()
    lists["MACROS_NORTH"] += " u_check_bank3.u_macro R0"
    result = strip_check(strip_layout(tmp_path), lists=lists)
    assert result.returncode != 0
    assert "FAIL macro u_check_bank3.u_macro is listed twice" in result.stdout


def test_strip_floorplan_fails_on_an_unlisted_macro(tmp_path):
    lists = strip_lists(MACROS_SOUTH="u_check_bank3.u_macro R0 u_check_bank4.u_macro R0")
    result = strip_check(strip_layout(tmp_path), lists=lists)
    assert result.returncode != 0
    assert "FAIL macro u_check_bank5.u_macro is in no list" in result.stdout


def test_strip_floorplan_fails_on_a_row_in_a_halo(tmp_path):
    layout = strip_layout(tmp_path, r"(ROW ROW_293_1 \S+ 1080 80190 FS DO) 63", r"\1 200")
    result = strip_check(layout)
    assert result.returncode != 0
    assert "FAIL row ROW_293_1 reaches into the keep-out of u_intrinsic0.u_macro_lo" in result.stdout


def test_strip_floorplan_fails_on_a_wire_over_the_signal_layers(tmp_path):
    layout = strip_layout(tmp_path, r"(- west_valid \( PIN west_valid \))", r"\1 + ROUTED M8 ( 1000 1000 ) ( 2000 * )")
    result = strip_check(layout)
    assert result.returncode != 0
    assert "FAIL a signal wire runs on M8" in result.stdout


def test_strip_floorplan_fails_on_a_floorplan_checked_as_placed(tmp_path):
    result = strip_check(strip_layout(tmp_path), stage="placed")
    assert result.returncode != 0
    assert "FAIL 9349 cells are not placed" in result.stdout


def test_strip_floorplan_fails_on_a_missing_setting(tmp_path):
    layout = strip_layout(tmp_path)
    for name in ("LIMITS_FILE", "MACROS_SOUTH", "PIN_LAYERS_WEST_EAST"):
        result = strip_check(layout, command=f"env -u {name} {STRIP_CHECK}")
        assert result.returncode != 0
        assert f"FAIL the check could not run: setting {name} is missing" in result.stdout


def test_strip_floorplan_fails_without_a_layout(tmp_path):
    result = strip_check(tmp_path / "absent.def")
    assert result.returncode != 0
    assert "FAIL the check could not run: no layout" in result.stdout


# ROUTER MARKERS BY LAYER
MARKER_M2 = ("violation type: Short\n\tsrcs: net:net12 net:net13\n"
             "\tbbox = (10.0440, 2.1600) - (10.0620, 2.1780) on Layer M2\n")
MARKER_M8 = ("violation type: Metal Spacing\n\tsrcs: net:VDD net:VSS\n"
             "\tbbox = (2.9300, 0.0000) - (3.2800, 81.5300) on Layer M8\n")


def routed_stage(tmp_path, report_text, finished=True):
    # the stage's stamp, then the report, then the database, one second apart unless the route did not end
    stamp = tmp_path / "inputs.sha256"
    report = tmp_path / "eco_drc.rpt"
    database = tmp_path / "eco.odb"
    stamp.write_text("stamp\n")
    report.write_text(report_text)
    database.write_text("database\n")
    start = 1_700_000_000
    os.utime(stamp, (start, start))
    os.utime(report, (start + 2, start + 2))
    os.utime(database, (start + (3 if finished else 1),) * 2)
    return report, "--stage-stamp", stamp, "--stage-database", database


def test_router_markers_fail_on_an_m8_marker(tmp_path):
    result = run("router_markers.py", *routed_stage(tmp_path, MARKER_M2 + MARKER_M8))
    assert result.returncode == 1
    assert "markers by layer: M2 1, M8 1" in result.stdout
    assert "FAIL router_markers: 1 markers on M8, V8, M9" in result.stdout


def test_router_markers_pass_with_markers_below_m8(tmp_path):
    result = run("router_markers.py", *routed_stage(tmp_path, MARKER_M2 * 3))
    assert result.returncode == 0
    assert "markers by layer: M2 3" in result.stdout
    assert "PASS router_markers" in result.stdout


def test_router_markers_pass_on_the_empty_report_of_a_clean_route(tmp_path):
    result = run("router_markers.py", *routed_stage(tmp_path, ""))
    assert result.returncode == 0
    assert "0 markers" in result.stdout


def test_router_markers_fail_on_an_empty_report_of_an_unfinished_route(tmp_path):
    result = run("router_markers.py", *routed_stage(tmp_path, "", finished=False))
    assert result.returncode == 1
    assert "the route did not end" in result.stdout


def test_router_markers_fail_on_a_report_older_than_the_stage(tmp_path):
    arguments = routed_stage(tmp_path, "")
    os.utime(arguments[0], (1_600_000_000,) * 2)
    result = run("router_markers.py", *arguments)
    assert result.returncode == 1
    assert "the stage did not write it" in result.stdout


def test_router_markers_fail_on_a_garbled_report(tmp_path):
    result = run("router_markers.py", *routed_stage(tmp_path, MARKER_M2 + "violation type: Short\n\tbbox = (1.0, 2.0\n"))
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_router_markers_fail_on_a_marker_without_a_box(tmp_path):
    result = run("router_markers.py", *routed_stage(tmp_path, "violation type: Short\n\tsrcs: net:net12\n"))
    assert result.returncode == 1
    assert "has no box" in result.stdout


def test_router_markers_fail_on_a_missing_report(tmp_path):
    arguments = routed_stage(tmp_path, "")
    arguments[0].unlink()
    result = run("router_markers.py", *arguments)
    assert result.returncode == 1
    assert "no report" in result.stdout
