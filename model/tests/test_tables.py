import subprocess
import sys
from pathlib import Path

from catnip import tables

MODEL = Path(__file__).resolve().parent.parent


def test_table_sizes_and_end_points():
    assert len(tables.LIN) == 65
    assert len(tables.HLG) == 113
    assert len(tables.INV709) == 97
    assert tables.LIN[4] == 0 and tables.LIN[59] == 16383 and tables.LIN[64] == 16383
    assert tables.HLG[0] == 0 and tables.HLG[112] == 3504
    assert tables.INV709[0] == 64 and tables.INV709[96] == 940
    assert tables.PROJECTION_RECIP[1:] == [262144, 131072, 87381, 65536, 52429, 43691, 37449, 32768]
    assert tables.REGION_SCALE[16] == 4096 and tables.REGION_SCALE[12] == 5462


def test_tables_are_monotonic():
    for values in (tables.LIN, tables.HLG, tables.INV709):
        assert all(later >= earlier for earlier, later in zip(values, values[1:]))


def test_no_knot_is_near_a_rounding_tie():
    # a tie within 1e-3 could round differently on another floating-point library
    raw = [16383 * tables.bt709_inverse(tables.clamp((16 * k - 64) / 876, 0.0, 1.0))
           for k in range(65)]
    raw += [3504 * tables.hlg_oetf(min(x / 65535, 1.0)) for x in tables.log_segment_positions(16)]
    raw += [64 + 876 * tables.bt709_oetf(min(x / 16383, 1.0))
            for x in tables.log_segment_positions(14)]
    assert min(abs(value % 1 - 0.5) for value in raw) > 1e-3


def test_knot_positions():
    positions = tables.log_segment_positions(16)
    assert positions[:9] == list(range(9))
    assert positions[-1] == 65536 and positions[-2] == 15 << 12
    assert len(tables.log_segment_positions(14)) == 97


def test_generated_package_is_current(tmp_path):
    generator = [sys.executable, str(MODEL / "gen_tables.py")]
    assert subprocess.run(generator + ["--check"]).returncode == 0
    stale = tmp_path / "catnip_tables_pkg.sv"
    subprocess.run(generator + ["--output", str(stale)], check=True)
    assert subprocess.run(generator + ["--check", "--output", str(stale)]).returncode == 0
    stale.write_text(stale.read_text().replace("lin_knot = 14'd66;", "lin_knot = 14'd67;"))
    assert subprocess.run(generator + ["--check", "--output", str(stale)],
                          capture_output=True).returncode == 1
