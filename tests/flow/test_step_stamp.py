#==============================================================================
# test_step_stamp.py  Release parts stamped by flow/step_stamp.py
#==============================================================================

import json
import os
import shutil
import signal
import subprocess
import time
import unittest

from flowtools import BUILD, STEP_STAMP_SCRIPT, digest, read, rewrite, wait_for, write

# The part's command counts its starts and writes its output from its input
COMMAND = 'echo start >> "$0"; cat "$1" > "$2"'


class Part:
    """One stamped part in a scratch folder: an input, an output, its
    stamp and its count of starts"""

    def __init__(self, name):
        self.folder = BUILD / "step_stamp" / name
        shutil.rmtree(self.folder, ignore_errors=True)
        self.input = write(self.folder / "inputs" / "groute.odb", "global route, 6,000 cells\n")
        self.output = self.folder / "outputs" / "changes.tcl"
        self.output.parent.mkdir(parents=True)
        self.starts = self.folder / "starts.log"
        self.stamp = self.folder / "stamps" / "relieve"
        self.options = ["--file", str(self.input), "--text", "RELIEF_ARGS=", "--output", str(self.output)]

    def call(self, action, options=None, command=None):
        arguments = ["python3", str(STEP_STAMP_SCRIPT), action, str(self.stamp),
                     *(self.options if options is None else options)]
        if command is not None:
            arguments += ["--", *command]
        result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=60)
        return result.returncode, result.stdout

    def run(self, script=COMMAND, options=None):
        return self.call("run", options, ["sh", "-c", script, str(self.starts), str(self.input),
                                          str(self.output)])

    def started(self):
        return len(read(self.starts).splitlines()) if self.starts.exists() else 0


class StepStamp(unittest.TestCase):

    def setUp(self):
        self.assertTrue(STEP_STAMP_SCRIPT.is_file(), f"{STEP_STAMP_SCRIPT} is missing")

    def finished(self, name):
        """A part that ended cleanly once"""
        part = Part(name)
        status, output = part.run()
        self.assertEqual(status, 0, output)
        self.assertEqual(part.started(), 1, output)
        self.assertTrue(part.stamp.exists(), output)
        return part

    def assert_up_to_date(self, part, options=None):
        status, output = part.call("check", options)
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"step_stamp: relieve up to date, made \d{4}-\d\d-\d\d \d\d:\d\d:\d\d UTC")

    def assert_stale(self, part, options=None):
        status, output = part.call("check", options)
        self.assertEqual(status, 1, output)
        self.assertIn("step_stamp: relieve runs: ", output)
        self.assertFalse(part.stamp.exists(), "a part found stale keeps its stamp")

    #--------------------------------------------------------------------------
    # Clean finish
    #--------------------------------------------------------------------------
    def test_clean_finish_is_up_to_date(self):
        part = self.finished("clean")
        lines = read(part.stamp).splitlines()
        self.assertRegex(lines[0], r"^inputs [0-9a-f]{64}$")
        self.assertEqual(len(lines), 2, lines)
        self.assertRegex(lines[1], rf"^output \S+/outputs/changes\.tcl {digest(part.output)}$")
        self.assert_up_to_date(part)

        status, output = part.run()
        self.assertEqual(status, 0, output)
        self.assertEqual(part.started(), 1, f"an up-to-date part ran again:\n{output}")

    # Dates of inputs and outputs a day either way change nothing
    def test_file_dates_never_count(self):
        part = self.finished("dates")
        now = time.time()
        for shift in (86400, -86400):
            os.utime(part.input, (now + shift, now + shift))
            os.utime(part.output, (now - shift, now - shift))
            self.assert_up_to_date(part)

    #--------------------------------------------------------------------------
    # Changed content
    #--------------------------------------------------------------------------
    def test_input_content_makes_it_stale(self):
        part = self.finished("input_content")
        rewrite(part.input, "global route, 6,001 cells\n")
        self.assert_stale(part)
        status, output = part.run()
        self.assertEqual((status, part.started()), (0, 2), output)
        self.assertEqual(read(part.output), "global route, 6,001 cells\n")
        self.assert_up_to_date(part)

    def test_output_content_makes_it_stale(self):
        part = self.finished("output_content")
        rewrite(part.output, "global route, 9,000 cells\n")
        self.assert_stale(part)

    def test_settings_and_named_files_make_it_stale(self):
        part = self.finished("settings")
        tree = write(part.folder / "src" / "relief.tcl", "proc relieve {} {}\n").parent
        liberty = write(part.folder / "kit" / "cells.lib", "library (demo) {}\n")
        config = write(part.folder / "inputs" / "relief.cfg",
                       f'liberty {{"{liberty}"}}\nsdc relative/name.sdc\n')
        part.options += ["--tree", str(tree), "--references", str(config),
                         "--file", str(part.folder / "inputs" / "*.cfg")]
        status, output = part.run()
        self.assertEqual(status, 0, output)
        self.assert_up_to_date(part)

        changes = [
            ("a setting", lambda: part.options.__setitem__(3, "RELIEF_ARGS=-lookahead 0")),
            ("a file under a folder", lambda: write(tree / "sub" / "trial.tcl", "proc trial {} {}\n")),
            ("a file that the configuration names", lambda: rewrite(liberty, "library (deme) {}\n")),
            ("a new match of a pattern", lambda: write(part.folder / "inputs" / "extra.cfg", "x\n")),
            ("another output", lambda: part.options.extend(["--output", str(part.input)])),
        ]
        for what, change in changes:
            with self.subTest(what):
                change()
                self.assert_stale(part)
                status, output = part.run()
                self.assertEqual(status, 0, output)
                self.assert_up_to_date(part)

    #--------------------------------------------------------------------------
    # Unfinished parts
    #--------------------------------------------------------------------------
    def test_missing_output_is_not_up_to_date(self):
        part = self.finished("missing_output")
        part.output.unlink()
        self.assert_stale(part)

        # A command that passes without its output leaves no stamp
        status, output = part.run('echo start >> "$0"')
        self.assertNotEqual(status, 0, output)
        self.assertIn("not stamped", output)
        self.assertFalse(part.stamp.exists(), output)
        self.assert_stale(part)

    # The input changes and the part fails, then the input is put back:
    # only a stamp removed before the failing start tells the old results
    # from a finished part
    def test_failed_part_is_not_up_to_date(self):
        part = self.finished("failed")
        rewrite(part.input, "global route, 6,001 cells\n")
        status, output = part.run('echo start >> "$0"; echo half > "$2"; exit 3')
        self.assertEqual(status, 3, output)
        self.assertFalse(part.stamp.exists(), f"a failed part left a stamp:\n{output}")

        rewrite(part.input, "global route, 6,000 cells\n")
        write(part.output, read(part.input))
        self.assert_stale(part)

    def test_stopped_part_is_not_up_to_date(self):
        part = self.finished("stopped")
        rewrite(part.input, "global route, 6,001 cells\n")
        running = part.folder / "running"
        arguments = ["python3", str(STEP_STAMP_SCRIPT), "run", str(part.stamp), *part.options, "--",
                     "sh", "-c", 'echo start >> "$0"; touch "$1"; sleep 60', str(part.starts),
                     str(running)]
        process = subprocess.Popen(arguments, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            wait_for(lambda: running.exists() or process.poll() is not None, 30, "the part to start")
            self.assertIsNone(process.poll(), "the part ended before it was stopped")
            self.assertFalse(part.stamp.exists(), "the stamp stays while the part runs")
        finally:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()

        rewrite(part.input, "global route, 6,000 cells\n")
        self.assert_stale(part)

    # The command runs all the same, and its pass ends with status 2
    def test_unreadable_inputs_run_unstamped(self):
        part = Part("unreadable")
        part.options += ["--file", str(part.folder / "inputs" / "absent.cfg")]
        status, output = part.run()
        self.assertEqual(status, 2, output)
        self.assertEqual(part.started(), 1, output)
        self.assertIn("runs unstamped", output)
        self.assertFalse(part.stamp.exists(), output)


#------------------------------------------------------------------------------
# Sign-off reports
#------------------------------------------------------------------------------
class SignoffReport(unittest.TestCase):
    """The stamp of a sign-off as the release takes it: check, then the
    sign-off, which empties its folder and writes report.json last, then
    done"""

    def setUp(self):
        self.assertTrue(STEP_STAMP_SCRIPT.is_file(), f"{STEP_STAMP_SCRIPT} is missing")
        self.folder = BUILD / "step_stamp_signoff" / self._testMethodName
        shutil.rmtree(self.folder, ignore_errors=True)
        self.config = write(self.folder / "signoff" / "block.toml", "[design]\nname = \"block\"\n")
        self.final = write(self.folder / "results" / "6_final.odb", "final block, 6,000 cells\n")
        self.netlist = write(self.folder / "results" / "6_final.v", "module block; endmodule\n")
        self.out = self.folder / "signoff_out"
        self.stamp = self.folder / "logs" / "signoff_relief.stamp"
        self.options = ["--file", str(self.config), "--text", "timing,layout u73 u73_relief",
                        "--output", str(self.out / "report.json"), "--signoff", str(self.out)]

    def call(self, action):
        result = subprocess.run(["python3", str(STEP_STAMP_SCRIPT), action, str(self.stamp),
                                 *self.options], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=60)
        return result.returncode, result.stdout

    def report(self, statuses=None):
        """A report of checks by status, with the digests of the files that
        sign-off read"""
        if statuses is None:
            statuses = {"slack": "fail", "placement": "pass", "antenna": "n/a"}
        return {"name": "block", "verdict": "fail",
                "checks": {name: {"status": status, "items": []} for name, status in statuses.items()},
                "inputs": {str(path): digest(path) for path in (self.final, self.netlist)}}

    def signed_off(self, text):
        """One sign-off that leaves text as its report; returns the status of
        done and its output"""
        status, output = self.call("check")
        self.assertEqual(status, 1, output)
        shutil.rmtree(self.out, ignore_errors=True)
        write(self.out / "report.json", text)
        return self.call("done")

    def assert_redone(self, why):
        status, output = self.call("check")
        self.assertEqual(status, 1, f"{why}, yet the sign-off is up to date:\n{output}")

    def test_clean_report_is_up_to_date(self):
        status, output = self.signed_off(json.dumps(self.report()))
        self.assertEqual(status, 0, output)
        self.assertTrue(self.stamp.exists(), output)
        status, output = self.call("check")
        self.assertEqual(status, 0, output)
        self.assertIn("up to date", output)

    def test_report_that_does_not_parse_is_redone(self):
        whole = json.dumps(self.report(), indent=1)
        for what, text in (("cut short", whole[:len(whole) // 2]), ("empty", ""),
                           ("not JSON", "signoff: stopped\n")):
            with self.subTest(what):
                status, output = self.signed_off(text)
                self.assertNotEqual(status, 0, output)
                self.assertIn("not stamped", output)
                self.assertFalse(self.stamp.exists(), output)
                self.assert_redone(f"a report {what}")

    def test_check_in_error_is_redone(self):
        status, output = self.signed_off(json.dumps(self.report(
            {"slack": "fail", "placement": "pass", "decks": "error"})))
        self.assertNotEqual(status, 0, output)
        self.assertRegex(output, r"decks did not run")
        self.assertFalse(self.stamp.exists(), output)
        self.assert_redone("a check in status error")

    def test_report_without_checks_is_redone(self):
        status, output = self.signed_off(json.dumps(self.report({})))
        self.assertNotEqual(status, 0, output)
        self.assert_redone("a report without checks")

    # The final database is no input of the stamp, so only the report's own
    # record of it sees its content change
    def test_changed_input_of_report_is_redone(self):
        status, output = self.signed_off(json.dumps(self.report()))
        self.assertEqual(status, 0, output)
        rewrite(self.final, "final block, 6,001 cells\n")
        self.assert_redone("a recorded input changed")
        self.assertFalse(self.stamp.exists())

        # Put back, it is stale all the same, because the stamp went first
        rewrite(self.final, "final block, 6,000 cells\n")
        self.assert_redone("a stamp removed by an earlier check")

    def test_missing_input_of_report_is_redone(self):
        status, output = self.signed_off(json.dumps(self.report()))
        self.assertEqual(status, 0, output)
        self.netlist.unlink()
        self.assert_redone("a recorded input is missing")


if __name__ == "__main__":
    unittest.main()
