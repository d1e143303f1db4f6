import pathlib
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
