"""Generated files match their generators, and the schedule model stays within its limits."""

import filecmp
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))


def test_cases_are_current(tmp_path):
    import gen_cases
    import gen_inverse_cases
    import gen_readout_cases
    import gen_small_pivot_cases

    gen_cases.CASE_DIR = str(tmp_path)
    gen_cases.main()
    gen_inverse_cases.main()
    gen_readout_cases.main()
    gen_small_pivot_cases.main()
    committed = ROOT / "tests" / "cases"
    names = sorted(p.name for p in tmp_path.glob("*.hex"))
    assert names == sorted(p.name for p in committed.glob("*.hex"))
    for name in names:
        assert filecmp.cmp(tmp_path / name, committed / name, shallow=False), name


def test_schedule_model_meets_the_limit():
    # MAC_COLS is 1, and the diagonal unit takes 216 cycles from start to done with W; taking all
    # of it as compute time, on top of the port traffic that the model adds, overstates it
    result = subprocess.run([sys.executable, str(ROOT / "model" / "cycle_model.py"), "--rules", "proposed", "--mac-cols", "1",
                             "--latency", "216", "--no-table"], capture_output=True, text=True, check=True)
    line = next(l for l in result.stdout.splitlines() if l.startswith("factor_cycles"))
    cycles = int(line.split()[1])
    assert cycles <= 5000
    assert "update issue interval 32 minimum" in result.stdout


def test_seed_table_is_current(tmp_path):
    import runpy

    committed = (ROOT / "rtl" / "diag_seed.sv").read_text()
    runpy.run_path(str(ROOT / "model" / "gen_seed.py"))
    assert (ROOT / "rtl" / "diag_seed.sv").read_text() == committed
