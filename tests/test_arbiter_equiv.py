import subprocess
from pathlib import Path

import pytest

ARBITER = Path(__file__).resolve().parent / "arbiter"
PROOF = ARBITER / "equivalence.sby"


def widths():
    tasks = PROOF.read_text().split("[tasks]")[1].split("[")[0]
    return tasks.split()


# One proof for each width in use, at 24 or 32 MSHRs, and one odd width
@pytest.mark.parametrize("task", widths())
def test_arbiter_matches_reference(task, tmp_path):
    result = subprocess.run(["sby", "-f", "-d", str(tmp_path / task), PROOF.name, task],
                            cwd=ARBITER, text=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    assert result.returncode == 0, result.stdout[-4000:]
    assert "DONE (PASS, rc=0)" in result.stdout
