"""route_repair_drt.sh: the scan enables beside changed cells, or with TOP_UNWIRE_ALL=1 all
nets, lose their wires before the first route, a route that stops with DRT-1231 runs again
after the nets that its log names lose theirs, and any other stop ends the step."""

import os
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "route_repair_drt.sh")

# A stand-in for the top's flow: it writes each run's log as the flow's run
# target does, from a list of outcomes, and records its arguments.
FAKE = """#!/bin/bash
calls=$(dirname "$0")/calls
echo "$*" >> "$calls"
n=$(wc -l < "$calls")
stem=$(printf '%s\\n' "$@" | sed -n 's/^RUN_LOG_NAME_STEM=//p')
outcome=$(sed -n "${n}p" "$(dirname "$0")/outcomes")
echo "$outcome" > "$LOG_DIR/$stem.log"
case "$outcome" in
  ok*) exit 0 ;;
  *) exit 1 ;;
esac
"""

DRT_1231 = "[ERROR DRT-1231] Pin u_buf.gen_place\\[16\\].handle_n\\[3\\]/SE does not have access point."


def run(tmp_path, outcomes, tries=None, near="0", all_nets=None):
    logs = tmp_path / "logs"
    logs.mkdir()
    fake = tmp_path / "orfs"
    fake.write_text(FAKE)
    fake.chmod(0o755)
    (tmp_path / "outcomes").write_text("\n".join(outcomes) + "\n")
    env = dict(os.environ, LOG_DIR=str(logs), TOP_UNWIRE_NEAR=near)
    if tries is not None:
        env["TOP_UNWIRE_TRIES"] = str(tries)
    if all_nets is not None:
        env["TOP_UNWIRE_ALL"] = all_nets
    result = subprocess.run(["bash", SCRIPT, str(fake), str(logs)], cwd=ROOT, env=env,
                            capture_output=True, text=True)
    calls = (tmp_path / "calls").read_text().splitlines()
    return result, calls


def test_clean_route_runs_once(tmp_path):
    result, calls = run(tmp_path, ["ok"])
    assert result.returncode == 0, result.stderr
    assert len(calls) == 1 and "route_repair_drt.tcl" in calls[0]


def test_drt_1231_unwires_the_pin_and_routes_again(tmp_path):
    result, calls = run(tmp_path, [DRT_1231, "ok unwired", "ok"])
    assert result.returncode == 0, result.stderr
    assert len(calls) == 3
    assert "route_repair_unwire.tcl" in calls[1]
    log = str(tmp_path / "logs" / "5_2_route_repair_drt.0.log")
    assert "TOP_UNWIRE_LOG=" + log in calls[1] and "TOP_UNWIRE_NEAR=0" in calls[1]
    assert "route_repair_drt.tcl" in calls[2]
    # the stopped route's log is kept
    assert (tmp_path / "logs" / "5_2_route_repair_drt.0.log").read_text().strip() == DRT_1231


def test_other_stop_fails(tmp_path):
    result, calls = run(tmp_path, ["[ERROR DRT-0305] Net foo of signal type SIGNAL is not routable."])
    assert result.returncode != 0
    assert len(calls) == 1
    assert "without DRT-1231" in result.stderr


def test_repeated_drt_1231_ends_after_its_tries(tmp_path):
    result, calls = run(tmp_path, [DRT_1231, "ok", DRT_1231, "ok", DRT_1231], tries=2)
    assert result.returncode != 0
    assert len(calls) == 5
    assert "again after 2 routes" in result.stderr


def test_failed_unwire_fails(tmp_path):
    result, calls = run(tmp_path, [DRT_1231, "[ERROR FLW-0065] no pin"])
    assert result.returncode != 0
    assert len(calls) == 2


def test_near_scan_enables_lose_their_wires_first(tmp_path):
    result, calls = run(tmp_path, ["ok near", "ok"], near="3")
    assert result.returncode == 0, result.stderr
    assert len(calls) == 2
    assert "route_repair_unwire.tcl" in calls[0] and "TOP_UNWIRE_NEAR=3" in calls[0]
    assert "TOP_REPAIR_INPUT=5_2_route_unrepaired.odb" in calls[0]
    assert "route_repair_drt.tcl" in calls[1]


def test_all_nets_lose_their_wires_first(tmp_path):
    result, calls = run(tmp_path, ["ok all", "ok"], near="3", all_nets="1")
    assert result.returncode == 0, result.stderr
    assert len(calls) == 2
    assert "route_repair_unwire.tcl" in calls[0] and "TOP_UNWIRE_ALL=1" in calls[0]
    assert "TOP_UNWIRE_NEAR=0" in calls[0]
    assert "route_repair_drt.tcl" in calls[1]


def test_retry_after_all_nets_unwires_only_the_named_pins(tmp_path):
    result, calls = run(tmp_path, ["ok all", DRT_1231, "ok unwired", "ok"], all_nets="1")
    assert result.returncode == 0, result.stderr
    assert len(calls) == 4
    assert "TOP_UNWIRE_ALL=0" in calls[2] and "TOP_UNWIRE_LOG=" in calls[2]
