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
