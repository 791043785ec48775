import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
VIA_BLOCK = ROOT / "tests" / "cases" / "rules" / "via_block.tcl"


def make_value(name):
    """A variable of the Makefile, as make sets it."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "--eval", f"print-value: ; @echo $({name})", "print-value"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        pytest.fail(f"make gives no {name}: {result.stderr.strip()}")
    return value


@pytest.fixture
def openroad(tmp_path):
    """Run a Tcl script in an OpenROAD session as the flow runs it, keep its log in tmp_path
    and return its output."""
    def run(script, env, name):
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], cwd=ROOT, env=env,
                                capture_output=True, text=True, timeout=300)
        (tmp_path / f"{name}.log").write_text(result.stdout + result.stderr)
        assert result.returncode == 0, f"{script} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}"
        return result.stdout
    return run


@pytest.fixture(scope="session")
def kit_env():
    """The flow's environment for OpenROAD sessions: the kit's LEFs and no Liberty, which
    neither the rule report's facts nor the abstract's need."""
    env = dict(os.environ)
    env.update({name: make_value(name) for name in ("PLATFORM_DIR", "TECH_LEF", "CELL_LEFS")})
    env.update({"FLOW_DIR": "flow", "LIBS_SS": "", "LIBS_SS_SLVT": "", "MACRO_LIBS": ""})
    return env


@pytest.fixture
def via_block(kit_env, openroad, tmp_path):
    """Write the routed block of tests/cases/rules/via_block.tcl with its two placed vias at
    x (um) to tmp_path/NAME.odb, and return the environment that reads it."""
    def build(name, signal_via_x, supply_via_x):
        env = dict(kit_env, BUILD=str(tmp_path), VIA_BLOCK=str(tmp_path / f"{name}.odb"),
                   SIGNAL_VIA_X=str(signal_via_x), SUPPLY_VIA_X=str(supply_via_x))
        openroad(VIA_BLOCK, env, f"{name}_block")
        return env
    return build
