"""Committed testbench vectors against a fresh generation"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
GENERATOR = CASES / "gen_vectors.py"
RUNS = sorted(folder.name for folder in CASES.iterdir() if folder.is_dir() and not folder.name.startswith("__"))


def test_every_run_has_vectors():
    result = subprocess.run([sys.executable, str(GENERATOR), "--list"], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stderr
    assert RUNS == sorted(result.stdout.split())


@pytest.mark.parametrize("run", RUNS)
def test_vectors_match(run, tmp_path):
    result = subprocess.run(
        [sys.executable, str(GENERATOR), "--out", str(tmp_path), run],
        capture_output=True,
        text=True,
        cwd=ROOT,
    )
    assert result.returncode == 0, result.stdout + result.stderr

    committed = CASES / run
    fresh = tmp_path / run
    committed_files = sorted(path.name for path in committed.iterdir())
    fresh_files = sorted(path.name for path in fresh.iterdir())
    assert committed_files == fresh_files
    for name in committed_files:
        assert (committed / name).read_bytes() == (fresh / name).read_bytes(), f"{run}/{name} differs from the generator's output"
