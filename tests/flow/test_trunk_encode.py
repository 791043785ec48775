"""The trunk release's wire encoding: a branch that leaves a via laid by an earlier path is
joined to it, and the count of unjoined paths that the release checks sees a path that is not."""
import pathlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tests" / "cases" / "trunk_route" / "encode_branch.tcl"


@pytest.mark.parametrize("second, expected", [("branch", 1), ("path", 2)])
def test_branch_from_a_via_is_joined(kit_env, openroad, second, expected):
    output = openroad(SCRIPT, dict(kit_env, ENCODE_SECOND=second), f"encode_{second}")
    assert f"unjoined paths: {expected}" in output
