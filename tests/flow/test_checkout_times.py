"""checkout_times.py: saved dates come back only for files whose content is unchanged."""

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "checkout_times.py")


def run(repo, *args):
    return subprocess.run([sys.executable, os.path.abspath(SCRIPT), *args], cwd=repo,
                          capture_output=True, text=True)


def make_repo(tmp_path):
    repo = tmp_path / "repo"
    repo.mkdir()
    for name, text in (("a.tcl", "one\n"), ("b.tcl", "two\n"), ("c.tcl", "three\n")):
        (repo / name).write_text(text)
    subprocess.run(["git", "init", "-q"], cwd=repo, check=True)
    subprocess.run(["git", "add", "."], cwd=repo, check=True)
    subprocess.run(["git", "-c", "user.name=ci", "-c", "user.email=ci@localhost",
                    "commit", "-q", "-m", "start"], cwd=repo, check=True)
    return repo


def test_restore_keeps_changed_files_new(tmp_path):
    repo = make_repo(tmp_path)
    for name in ("a.tcl", "b.tcl", "c.tcl"):
        os.utime(repo / name, ns=(1_000_000_000_000_000_000, 1_000_000_000_000_000_000))
    assert run(repo, "save").returncode == 0
    # a checkout laid anew: every date new, one file changed
    later = 2_000_000_000_000_000_000
    for name in ("a.tcl", "b.tcl", "c.tcl"):
        os.utime(repo / name, ns=(later, later))
    (repo / "b.tcl").write_text("two, changed\n")
    os.utime(repo / "b.tcl", ns=(later, later))
    result = run(repo, "restore")
    assert result.returncode == 0, result.stderr
    assert os.stat(repo / "a.tcl").st_mtime_ns == 1_000_000_000_000_000_000
    assert os.stat(repo / "c.tcl").st_mtime_ns == 1_000_000_000_000_000_000
    assert os.stat(repo / "b.tcl").st_mtime_ns == later
    assert "changed  b.tcl" in result.stdout


def test_check_fails_on_a_changed_file(tmp_path):
    repo = make_repo(tmp_path)
    assert run(repo, "save").returncode == 0
    assert run(repo, "check").returncode == 0
    (repo / "c.tcl").write_text("three, changed\n")
    result = run(repo, "check")
    assert result.returncode == 1
    assert "changed  c.tcl" in result.stdout


def test_restore_without_a_manifest_fails(tmp_path):
    repo = make_repo(tmp_path)
    result = run(repo, "restore")
    assert result.returncode != 0
    assert "no manifest" in result.stderr
