#==============================================================================
# test_release.py  Release script: arguments, blocks and resume by stage
#==============================================================================

import json
import os
import re
import shutil
import subprocess
import unittest

from flowtools import (BUILD, RELEASE_SCRIPT, ROOT, STEP_STAMP_SCRIPT, digest, read, rewrite,
                       write)

STAND_IN = ROOT / "tests" / "cases" / "release_home"
USAGE = "usage: release.sh router|router_drop|scratchpad FREEZE"

# Variables of the calling shell that would reach the script or the stand-ins
CLEARED = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "RELIEF_CFG", "RELIEF_ARGS",
           "NUM_CORES", "FLOW_ARGS", "VARIANT")

# Folders of the router at 73%
RESULTS = "build/noc_router/results/asap7/noc_router"
LOGS = "build/release/u73"
RUNS = ("baseline", "noedit", "relief")


class Start:
    """One start of the release script: exit status, output, and the calls
    of the stand-in make, sign-off, tool and bars"""

    def __init__(self, result, calls):
        self.status = result.returncode
        self.output = result.stdout
        self.errors = result.stderr
        self.calls = calls

    def called(self, program):
        return [line for line in self.calls if line.split()[0] == program]

    def signed_off(self):
        """Final variants that sign-off was called for"""
        return sorted(re.search(r"-D final=(\S+)", line).group(1) for line in self.called("signoff"))

    def release_lines(self):
        return [line for line in self.output.splitlines() if line.startswith("release:")]


class Release(unittest.TestCase):
    """The release script and the step script run in a scratch checkout,
    with stand-ins for make and sign-off on the path and for the tool and
    the bars in the checkout"""

    def setUp(self):
        for script in (RELEASE_SCRIPT, STEP_STAMP_SCRIPT):
            self.assertTrue(script.is_file(), f"{script} is missing")
        self.folder = BUILD / "release" / self._testMethodName
        shutil.rmtree(self.folder, ignore_errors=True)
        self.tree = self.folder / "checkout"
        shutil.copytree(STAND_IN / "tree", self.tree)
        shutil.copy(RELEASE_SCRIPT, self.tree / "flow" / "release.sh")
        shutil.copy(STEP_STAMP_SCRIPT, self.tree / "flow" / "step_stamp.py")
        write(self.tree / "src" / "congrelief.tcl", "package provide congrelief 1.0\n")
        for name in ("noc_router", "noc_router_drop", "spm_top"):
            write(self.tree / "signoff" / f"{name}.toml", f"[design]\nname = \"{name}\"\n")
            write(self.tree / "designs" / f"{name}.json", json.dumps({"top": name}) + "\n")
        write(self.tree / "signoff" / "pending", "")
        self.reports = self.folder / "reports"
        self.reports.mkdir()
        self.calls = self.folder / "calls.log"

    def inputs(self, results, variant):
        """The global route and change list of a variant, as the relief
        configuration step leaves them"""
        folder = self.tree / results / variant
        write(folder / "3_6_groute.odb", f"global route of {variant}\n")
        write(folder / "relief.cfg", "db 3_6_groute.odb\n")
        write(folder / "relief" / "changes.tcl", "# no change\n")

    def start(self, *arguments, env=None):
        before = len(read(self.calls).splitlines()) if self.calls.exists() else 0
        environment = {name: value for name, value in os.environ.items()
                       if name not in CLEARED and not name.startswith("STAND_IN_")}
        environment.update({"PATH": f"{STAND_IN / 'path'}:{os.environ['PATH']}",
                            "STAND_IN_CALLS": str(self.calls),
                            "STAND_IN_SIGNOFF_REPORTS": str(self.reports),
                            "RELIEF_ARGS": "-lookahead 0"})
        environment.update(env or {})
        result = subprocess.run(["bash", str(self.tree / "flow" / "release.sh"), *arguments],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                text=True, timeout=120)
        calls = read(self.calls).splitlines()[before:] if self.calls.exists() else []
        return Start(result, calls)

    def report(self, final, statuses=None, text=None, results=RESULTS):
        """The report that sign-off leaves for a final variant: its checks by
        status and the digests of the final database and design file, by
        their names in the checkout"""
        if text is None:
            if statuses is None:
                statuses = {"slack": "fail", "placement": "pass", "antenna": "n/a"}
            database = write(self.tree / results / final / "6_final.odb", f"final of {final}\n")
            inputs = {f"{results}/{final}/6_final.odb": digest(database),
                      "designs/noc_router.json": digest(self.tree / "designs" / "noc_router.json")}
            text = json.dumps({"name": "noc_router", "verdict": "fail",
                               "checks": {name: {"status": status, "items": []}
                                          for name, status in statuses.items()},
                               "inputs": inputs}, indent=1)
        write(self.reports / f"{final}.json", text)

    def router_started(self):
        """A first start of the router at 73% with every report clean"""
        self.inputs(RESULTS, "u73")
        for run in RUNS:
            self.report(f"u73_{run}")
        first = self.start("router", "73")
        self.assertEqual(first.signed_off(), ["u73_baseline", "u73_noedit", "u73_relief"],
                         first.output + first.errors)
        self.assertEqual(len(first.called("congrelief")), 1, first.output + first.errors)
        return first

    #--------------------------------------------------------------------------
    # Arguments
    #--------------------------------------------------------------------------
    # A wrong call ends with the usage line and status 2 and leaves no call,
    # log folder or list of starts behind. A right one in the same checkout
    # shows that the stand-ins record what runs.
    def test_argument_errors_start_nothing(self):
        self.inputs(RESULTS, "u73")
        wrong = {
            "unknown block":        ["router_small", "73"],
            "block in capitals":    ["Router", "73"],
            "empty block":          ["", "73"],
            "fraction":             ["router", "73.5"],
            "variant letters":      ["router", "u73"],
            "negative":             ["router", "-1"],
            "empty freeze":         ["scratchpad", ""],
            "two words":            ["router_drop", "7 3"],
            "no argument":          [],
            "block alone":          ["router"],
            "one argument too many": ["router", "73", "74"],
        }
        for what, arguments in wrong.items():
            with self.subTest(what):
                start = self.start(*arguments)
                self.assertEqual(start.status, 2, start.output + start.errors)
                self.assertTrue(start.errors.startswith(USAGE), start.errors)
                self.assertEqual(start.calls, [], f"{what} ran steps")
                self.assertEqual(start.output, "", f"{what} logged steps")
                self.assertFalse((self.tree / "build" / "release").exists(),
                                 f"{what} made a log folder")

        right = self.start("router", "73")
        self.assertTrue(right.called("make"), right.output + right.errors)
        self.assertTrue((self.tree / LOGS / "starts").exists())

    #--------------------------------------------------------------------------
    # Blocks
    #--------------------------------------------------------------------------
    def test_blocks_take_their_row_of_the_table(self):
        blocks = {
            "router":      ("73", "router", "u73", "ROUTER_UTILIZATION=73", "noc_router",
                            "asap7", "signoff/noc_router.toml", "timing,layout,logic,decks",
                            "release", "SS", "FF"),
            "router_drop": ("74", "router_drop", "d74", "ROUTER_UTILIZATION=74", "noc_router_drop",
                            "asap7", "signoff/noc_router_drop.toml",
                            "timing,layout,size,equiv,structure,crossings,frozen,decks",
                            "router_drop_release", "SS", "FF"),
            "scratchpad":  ("9", "scratchpad", "rows9", "SPM_LOGIC_ROWS=9", "spm_top",
                            "ihp-sg13g2", "signoff/spm_top.toml", "timing,layout,logic,decks",
                            "scratchpad_release", "slow_1p08V_125C", "fast_1p32V_m40C"),
        }
        for block, (freeze, prefix, variant, flow_args, design, platform, config, checks,
                    name, slow, fast) in blocks.items():
            with self.subTest(block):
                results = f"build/{design}/results/{platform}/{design}"
                self.inputs(results, variant)
                for run in RUNS:
                    self.report(f"{variant}_{run}", results=results)
                start = self.start(block, freeze)
                made = start.called("make")
                self.assertIn(f"make --no-print-directory {prefix}_relief_config VARIANT={variant} "
                              f"FLOW_ARGS={flow_args}", made, start.output)
                for target in ("noedit", "relief", "thresholds"):
                    self.assertIn(f"make --no-print-directory -o {prefix}_relief_config "
                                  f"VARIANT={variant} {prefix}_{target}", " ".join(made))
                self.assertTrue([line for line in made if f" {prefix}_continue " in line
                                 and f"CONTINUE={variant}_baseline" in line], made)
                for run in RUNS:
                    self.assertIn(f"signoff run {config} --only {checks} -D variant={variant} "
                                  f"-D final={variant}_{run} --out build/signoff/{name}_{run}",
                                  start.called("signoff"))
                self.assertIn(f"congrelief verify {results}/{variant}/relief.cfg "
                              f"-changes {results}/{variant}/relief/changes.tcl",
                              start.called("congrelief"))
                bars = " ".join(start.called("judge_bars.py"))
                self.assertIn(f"--baseline build/signoff/{name}_baseline", bars)
                self.assertIn(f"--slow-corner {slow} --fast-corner {fast}", bars)
                self.assertIn(f"build/{design}/logs/{platform}/{design}/{variant}_relief/5_1_grt.log",
                              bars)
                logs = "build/release" if block == "router" else f"build/{name}"
                self.assertTrue((self.tree / logs / variant / "starts").exists(),
                                f"no log folder {logs}/{variant}")

    #--------------------------------------------------------------------------
    # Verdict
    #--------------------------------------------------------------------------
    # The relief check's verdict stands whatever the bars give, and the
    # bars are judged after it in every case
    def test_failure_to_relieve_fails_release(self):
        self.router_started()
        cases = {"tried": ("0", "0", 0, None),
                 "bars missed": ("0", "1", 1, None),
                 "failure to relieve": ("1", "0", 1, "release: failure to relieve"),
                 "unreadable report": ("2", "0", 1, "release: the relief report could not be judged")}
        for what, (tried, bars, status, line) in cases.items():
            with self.subTest(what):
                start = self.start("router", "73", env={"STAND_IN_TRIED_STATUS": tried,
                                                        "STAND_IN_BARS_STATUS": bars})
                self.assertEqual(start.status, status, start.output + start.errors)
                self.assertEqual(start.called("relief_tried.py"),
                                 [f"relief_tried.py {RESULTS}/u73/relief/report.json"])
                self.assertEqual(len(start.called("judge_bars.py")), 1, start.output)
                if line:
                    self.assertIn(line, start.release_lines())

    # A clean baseline sets no pin-access pair, so its thresholds step
    # fails, and the bars are judged all the same
    def test_failed_thresholds_still_judge_bars(self):
        self.router_started()
        start = self.start("router", "73", env={"STAND_IN_MAKE_FAIL": "router_thresholds"})
        self.assertIn(f"release: thresholds FAILED, see {LOGS}/thresholds.log", start.release_lines())
        self.assertEqual(len(start.called("judge_bars.py")), 1, start.output)
        self.assertEqual(start.status, 0, start.output + start.errors)

    #--------------------------------------------------------------------------
    # Resume
    #--------------------------------------------------------------------------
    def test_second_start_resumes_finished_parts(self):
        first = self.router_started()
        begun = read(self.tree / LOGS / "starts").strip()
        for line in first.release_lines():
            self.assertNotRegex(line, r"resumed|up to date", "a first start logged a resume")

        said = write(self.folder / "stage_lines", "stage.py: noc_router/u73_baseline cts is up to date\n"
                                                  "stage.py: noc_router/u73_baseline grt is up to date\n"
                                                  "step_stamp: replay up to date, made 2026-12-01\n")
        second = self.start("router", "73", env={"STAND_IN_MAKE_OUTPUT": str(said)})
        lines = second.release_lines()
        self.assertEqual(lines[1], f"release: resumed in {LOGS}, begun before at {begun}", lines)
        self.assertEqual(second.signed_off(), [], second.output)
        self.assertEqual(second.called("congrelief"), [], second.output)
        self.assertTrue(second.called("make"), "a second start ran no step")
        for part in ("signoff_baseline", "signoff_noedit", "signoff_relief", "verify"):
            self.assertTrue([line for line in lines if re.fullmatch(
                rf"release: {part} up to date, made \d{{4}}-\d\d-\d\d \d\d:\d\d:\d\d UTC", line)],
                f"no up-to-date line of {part}:\n{second.output}")
            self.assertFalse([line for line in lines if line.startswith(f"release: {part} started")],
                             second.output)
        self.assertIn("release: baseline resumed, up to date in build/: cts, grt, replay", lines)

        third = self.start("router", "73")
        starts = read(self.tree / LOGS / "starts").splitlines()
        self.assertEqual(third.release_lines()[1],
                         f"release: resumed in {LOGS}, begun before at {starts[0]}, {starts[1]}")

    def test_unfinished_signoff_is_redone(self):
        self.inputs(RESULTS, "u73")
        self.report("u73_baseline", text='{"name": "noc_router", "checks": {"slack": ')
        self.report("u73_noedit", {"slack": "fail", "placement": "pass", "decks": "error"})
        first = self.start("router", "73")
        self.assertEqual(first.signed_off(), ["u73_baseline", "u73_noedit", "u73_relief"],
                         first.output + first.errors)

        # No report at all, as a sign-off that stopped leaves its folder
        second = self.start("router", "73")
        self.assertEqual(second.signed_off(), ["u73_baseline", "u73_noedit", "u73_relief"],
                         second.output)
        for run in RUNS:
            self.assertFalse((self.tree / LOGS / f"signoff_{run}.stamp").exists())

        for run in RUNS:
            self.report(f"u73_{run}")
        third = self.start("router", "73")
        self.assertEqual(third.signed_off(), ["u73_baseline", "u73_noedit", "u73_relief"],
                         third.output)
        fourth = self.start("router", "73")
        self.assertEqual(fourth.signed_off(), [], fourth.output)

    # Sign-off runs unstamped without the pending list, and a part whose
    # command passed on inputs it could not all read ends with status 2, so
    # its run fails
    def test_signoff_on_unreadable_inputs_runs_unstamped(self):
        self.inputs(RESULTS, "u73")
        for run in RUNS:
            self.report(f"u73_{run}")
        (self.tree / "signoff" / "pending").unlink()
        first = self.start("router", "73")
        self.assertEqual(first.signed_off(), ["u73_baseline", "u73_noedit", "u73_relief"],
                         first.output + first.errors)
        for run in RUNS:
            self.assertFalse((self.tree / LOGS / f"signoff_{run}.stamp").exists())
        self.assertNotEqual(first.status, 0, first.output)
        self.assertIn("release: a run failed", first.release_lines())

    # The final database is no input of the sign-off stamp, so only the
    # report's record of it sees its content change
    def test_changed_recorded_input_redoes_signoff(self):
        self.router_started()
        rewrite(self.tree / RESULTS / "u73_relief" / "6_final.odb", "final of u73_rXlief\n")
        again = self.start("router", "73")
        self.assertEqual(again.signed_off(), ["u73_relief"], again.output)

    def test_report_of_another_release_redoes_signoff(self):
        self.router_started()
        report = self.tree / "build" / "signoff" / "release_noedit" / "report.json"
        other = json.loads(read(report))
        other["verdict"] = "pass"
        write(report, json.dumps(other, indent=1))
        again = self.start("router", "73")
        self.assertEqual(again.signed_off(), ["u73_noedit"], again.output)

    def test_changed_checks_or_configuration_redo_signoff(self):
        self.router_started()
        write(self.tree / "signoff" / "pending", "slack\n")
        again = self.start("router", "73")
        self.assertEqual(again.signed_off(), ["u73_baseline", "u73_noedit", "u73_relief"],
                         again.output)
        write(self.tree / "designs" / "spm_top.json", json.dumps({"top": "spm"}) + "\n")
        again = self.start("router", "73")
        self.assertEqual(again.signed_off(), ["u73_baseline", "u73_noedit", "u73_relief"],
                         again.output)

    def test_changed_change_list_redoes_verify(self):
        self.router_started()
        rewrite(self.tree / RESULTS / "u73" / "relief" / "changes.tcl", "# no chXnge\n")
        again = self.start("router", "73")
        self.assertEqual(len(again.called("congrelief")), 1, again.output)
        self.assertIn("release: verify started", " ".join(again.release_lines()))


if __name__ == "__main__":
    unittest.main()
