#==============================================================================
# test_relief_tried.py  Failure to relieve judged by flow/relief_tried.py
#==============================================================================

import json
import os
import shutil
import subprocess
import unittest
from pathlib import Path

from flowtools import BUILD, ROOT, write

# A copy with a planted fault can stand in for the script
TRIED_SCRIPT = Path(os.environ.get("RELIEF_TRIED_SCRIPT") or ROOT / "flow" / "relief_tried.py")
FAILURE = "failure to relieve"


def spot(ident, result):
    return {"id": ident, "class": "dense_logic", "result": result,
            "changes": {"tried": [], "kept": []}, "reason": ""}


def stopped_report():
    """A relief run whose time guard left every candidate untried, with one
    spot open: the failure of the 73% router on a slow machine"""
    return {
        "tool": {"name": "congrelief", "version": "1.0"},
        "hotspots": [spot("H1", "open"), spot("H2", "unfixable")],
        "changes": [],
        "runtime": {"seconds": 12000.0, "trials": 0, "peak_mb": 9000, "trial_seconds": 0.0,
                    "time_stopped": 41, "time_min": 200, "trial_loop_seconds": 0.0},
        "status": "open",
    }


class ReliefTried(unittest.TestCase):

    def setUp(self):
        self.folder = BUILD / "relief_tried" / self._testMethodName
        shutil.rmtree(self.folder, ignore_errors=True)
        self.folder.mkdir(parents=True)
        self.report = stopped_report()

    def judge(self, text=None, path=None):
        """Runs the script on the report, written as JSON unless text or
        another path is given; returns the exit status and output. Python
        ends with status 2 on a missing script as well, so the script must
        exist first."""
        self.assertTrue(TRIED_SCRIPT.is_file(), f"{TRIED_SCRIPT} is missing")
        if path is None:
            path = write(self.folder / "report.json",
                         json.dumps(self.report, indent=1) if text is None else text)
        result = subprocess.run(["python3", str(TRIED_SCRIPT), str(path)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=60)
        return result.returncode, result.stdout

    def assert_failure(self):
        status, output = self.judge()
        self.assertEqual(status, 1, output)
        self.assertIn(FAILURE, output)

    def assert_passed(self):
        status, output = self.judge()
        self.assertEqual(status, 0, output)
        self.assertNotIn(FAILURE, output)

    def assert_unreadable(self, **given):
        status, output = self.judge(**given)
        self.assertEqual(status, 2, output)
        self.assertNotIn(FAILURE, output)

    #--------------------------------------------------------------------------
    # Failure to relieve
    #--------------------------------------------------------------------------
    def test_no_trial_with_spots_open_and_time_stopped(self):
        self.assert_failure()

    def test_one_open_spot_among_relieved_ones(self):
        self.report["hotspots"] = [spot("H1", "relieved"), spot("H2", "reduced"), spot("H3", "open")]
        self.assert_failure()

    def test_one_candidate_stopped(self):
        self.report["runtime"]["time_stopped"] = 1
        self.assert_failure()

    # Only the figures named decide, whatever else the report says
    def test_report_status_listed_does_not_excuse(self):
        self.report["status"] = "listed"
        self.assert_failure()

    #--------------------------------------------------------------------------
    # Relief tried
    #--------------------------------------------------------------------------
    def test_run_with_trials(self):
        self.report["runtime"].update(trials=2, trial_seconds=2.5, trial_loop_seconds=2.7)
        self.assert_passed()

    def test_one_trial_then_stopped(self):
        self.report["runtime"].update(trials=1, trial_seconds=1.2, trial_loop_seconds=1.2)
        self.assert_passed()

    def test_no_trial_and_no_open_spot(self):
        self.report["hotspots"] = [spot("H1", "unfixable"), spot("H2", "relieved")]
        self.assert_passed()

    def test_no_trial_and_no_spot(self):
        self.report["hotspots"] = []
        self.report["status"] = "clean"
        self.assert_passed()

    # No candidate was left by the time guard, so nothing could be tried
    def test_no_trial_without_time_stopped(self):
        self.report["runtime"]["time_stopped"] = 0
        self.assert_passed()

    #--------------------------------------------------------------------------
    # Report that cannot be judged
    #--------------------------------------------------------------------------
    def test_missing_file(self):
        self.assert_unreadable(path=self.folder / "absent" / "report.json")

    def test_file_that_is_not_json(self):
        self.assert_unreadable(text='{"runtime": {"trials": 0,')

    def test_empty_file(self):
        self.assert_unreadable(text="")

    def test_missing_runtime(self):
        del self.report["runtime"]
        self.assert_unreadable()

    def test_missing_trials(self):
        del self.report["runtime"]["trials"]
        self.assert_unreadable()

    def test_missing_time_stopped(self):
        del self.report["runtime"]["time_stopped"]
        self.assert_unreadable()

    def test_missing_hotspots(self):
        del self.report["hotspots"]
        self.assert_unreadable()

    def test_spot_without_result(self):
        del self.report["hotspots"][0]["result"]
        self.assert_unreadable()

    # A run with trials is no failure, but a report that lacks a key the
    # judgement names is still unreadable
    def test_missing_key_in_a_run_with_trials(self):
        self.report["runtime"]["trials"] = 3
        del self.report["runtime"]["time_stopped"]
        self.assert_unreadable()

    def test_folder_given_for_the_file(self):
        self.assert_unreadable(path=self.folder)

    #--------------------------------------------------------------------------
    # Input left alone
    #--------------------------------------------------------------------------
    def test_report_left_unchanged(self):
        path = write(self.folder / "report.json", json.dumps(self.report, indent=1))
        before = path.read_bytes()
        self.judge(path=path)
        self.assertEqual(path.read_bytes(), before)
        self.assertEqual(sorted(p.name for p in self.folder.iterdir()), ["report.json"])


if __name__ == "__main__":
    unittest.main()
