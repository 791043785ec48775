"""flow/spef_without.py: a SPEF copy without the sections of named nets."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "spef_without.py"
SPEF = ROOT / "tests" / "cases" / "spef" / "small.spef"


def run(tmp_path, names):
    nets = tmp_path / "nets.txt"
    nets.write_text("\n".join(names) + "\n")
    out = tmp_path / "out.spef"
    result = subprocess.run([sys.executable, str(SCRIPT), str(SPEF), "--nets", str(nets), "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def test_named_net_left_out(tmp_path):
    result, out = run(tmp_path, ["bus[3]"])
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "*D_NET *1 " in text
    assert "*D_NET *2 " not in text
    assert "20.0" not in text
    assert text.count("*END") == 1


def test_unknown_net_fails(tmp_path):
    result, out = run(tmp_path, ["n9"])
    assert result.returncode != 0
    assert "not in the name map" in result.stderr
    assert not out.exists()


def test_net_without_section_fails(tmp_path):
    # u1 is in the name map but has no *D_NET section
    result, out = run(tmp_path, ["u1"])
    assert result.returncode != 0
    assert "sections dropped" in result.stderr
