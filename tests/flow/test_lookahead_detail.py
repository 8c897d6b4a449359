#==============================================================================
# test_lookahead_detail.py  Look-ahead's detailed step and its stages taken
#==============================================================================

import hashlib
import re
import subprocess
import unittest

from flowtools import (CONTINUE_STAGES, DESIGN, LOOKAHEAD_COMMAND, STAGE_LOGS, STEPS, Flow,
                       calls, read, stand_in_log, write)
from test_reuse import RECORDED

SEED_ODB = "replayed block, change list of 9 changes\n"
SEED_SDC = "create_clock -name clk_router -period 1.6 [get_ports clk_router]\n"
FLOW_ARGS = "HOLD_SLACK_MARGIN=15 PLACE_DENSITY=0.62"
VARIANT = "base_relief"
DETAILED_FILES = ("detailed.odb", "detailed.spef", "detailed_violations")

# Results of the detailed route and final stages as ORFS names them
RESULTS = {"droute": ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
           "final":  ["6_final.odb", "6_final.sdc", "6_final.v", "6_final.spef", "6_final.gds"]}

# Logs and reports of those stages. The stand-in writes only the router's
# report and one log a stage, so the rest are planted, over its own logs in
# the look-ahead.
PLANTED = {"droute": {"logs":    ["5_2_route.log", "5_3_fillcell.log"],
                      "reports": ["drt_antennas.log"]},
           "final":  {"logs":    ["6_1_fill.log", "6_report.log"],
                      "reports": ["6_finish.rpt", "final_clocks.webp.png"]}}


def digest_of(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


class Start:
    """One start of the look-ahead script: exit status, output and the
    stand-in steps that it started"""

    def __init__(self, folder, result, started):
        self.folder = folder
        self.status = result.returncode
        self.output = result.stdout
        self.started = started


class LookAheadDetail(unittest.TestCase):

    #--------------------------------------------------------------------------
    # Starts
    #--------------------------------------------------------------------------
    def start(self, flow, name, stage, make_args=FLOW_ARGS, env=None):
        """The look-ahead script on the folders of look-ahead name, as the
        tool starts it; stage None leaves CONGRELIEF_LOOKAHEAD_STAGE unset"""
        inputs = flow.folder / "tool" / name
        odb = inputs / "replayed.odb"
        sdc = inputs / "3_6_groute.sdc"
        if not odb.exists():
            write(odb, SEED_ODB)
            write(sdc, SEED_SDC)
        out = flow.folder / "relief" / "lookahead" / name
        out.mkdir(parents=True, exist_ok=True)
        variables = {"CONGRELIEF_LOOKAHEAD_IN": str(odb), "CONGRELIEF_LOOKAHEAD_OUT": str(out),
                     "LOOKAHEAD_DESIGN": DESIGN, "LOOKAHEAD_PLATFORM": "asap7",
                     "LOOKAHEAD_SDC": str(sdc), "LOOKAHEAD_MAKE_ARGS": make_args}
        if stage is not None:
            variables["CONGRELIEF_LOOKAHEAD_STAGE"] = stage
        variables.update(env or {})
        before = len(calls(out / "orfs"))
        result = subprocess.run(LOOKAHEAD_COMMAND, env=flow.environment(variables),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=120)
        started = [(step, variant) for _time, event, step, variant in calls(out / "orfs")[before:]
                   if event == "start"]
        return Start(out, result, started)

    def route(self, flow, name, make_args=FLOW_ARGS, env=None):
        run = self.start(flow, name, "route", make_args, env)
        self.assertEqual(run.status, 0, run.output)
        self.assertTrue((run.folder / "lookahead.odb").is_file(), run.output)
        return run

    def detail(self, flow, name, make_args=FLOW_ARGS, env=None, violations=0):
        variables = {"STAND_IN_ROUTE_VIOLATIONS": str(violations)}
        variables.update(env or {})
        run = self.start(flow, name, "detail", make_args, variables)
        self.assertEqual(run.status, 0, f"{run.output}\n{self.detail_log(run)}")
        return run

    def detail_log(self, run):
        log = run.folder / "detail.log"
        return read(log) if log.exists() else ""

    def both_steps(self, flow, name="final", make_args=FLOW_ARGS, env=None, violations=0):
        self.route(flow, name, make_args, env)
        return self.detail(flow, name, make_args, env, violations)

    def finished(self, flow, work, make_args=FLOW_ARGS, stages=CONTINUE_STAGES, violations=2):
        """A stock run of the same seed, whose stage record holds full-size
        run times"""
        seed = flow.seed(flow.folder / "seeds" / work.name, "3_6_groute", SEED_ODB, SEED_SDC)
        run = flow.stage(work, "base", stages, make_args, from_odb=seed,
                         env={"STAND_IN_ROUTE_VIOLATIONS": str(violations)})
        self.assertEqual(run.stages_called(), stages[1:], run.output)
        record = work / "stamps" / "base" / "stages.txt"
        text = read(record)
        for stage in stages[1:]:
            text, count = re.subn(rf"(\s{stage}\s+)\d+ s\b", rf"\g<1>{RECORDED[stage]} s", text)
            self.assertEqual(count, 1, text)
        write(record, text)

    def continuation(self, flow, lookahead, make_args=FLOW_ARGS):
        work = flow.folder / "work"
        seed = flow.seed(flow.results(work, VARIANT), "3_8_replayed", SEED_ODB, SEED_SDC)
        return work, flow.stage(work, VARIANT, CONTINUE_STAGES, make_args, from_odb=seed,
                                from_lookahead=lookahead)

    def plant_logs(self, flow, folder):
        for stage, kinds in PLANTED.items():
            for kind, names in kinds.items():
                for name in names:
                    write(flow.orfs_folder(folder / "orfs", kind, "lookahead") / name,
                          f"{name} of the look-ahead {stage}\n")

    #--------------------------------------------------------------------------
    # Checks
    #--------------------------------------------------------------------------
    def lookahead_results(self, flow, folder):
        return flow.results(folder / "orfs", "lookahead")

    def violations(self, folder):
        text = read(folder / "detailed_violations")
        self.assertRegex(text, r"^\d+\n?$")
        return int(text)

    def reused_seconds(self, folder):
        text = read(folder / "reused_seconds")
        self.assertEqual(len(text.split()), 1, text)
        return float(text)

    def assert_no_detailed_files(self, folder, output):
        for name in DETAILED_FILES:
            self.assertFalse((folder / name).exists(), f"{name} left\n{output}")

    def assert_taken(self, flow, work, lookahead, run, stage):
        self.assertTrue(run.said(stage, "taken from the look-ahead"), run.output)
        self.assertFalse(set(STEPS[stage]) & set(run.steps_called()), run.output)
        for name in RESULTS[stage]:
            self.assertEqual(read(flow.results(work, VARIANT) / name),
                             read(self.lookahead_results(flow, lookahead) / name), name)
        for kind, names in PLANTED[stage].items():
            for name in names:
                copy = flow.orfs_folder(work, kind, VARIANT) / name
                self.assertTrue(copy.is_file(), f"{stage}: no {kind}/{name}\n{run.output}")
                self.assertEqual(read(copy), f"{name} of the look-ahead {stage}\n")
        self.assertEqual(flow.stamp(work, VARIANT, stage),
                         flow.stamp(lookahead / "orfs", "lookahead", stage))

    def assert_run(self, flow, work, lookahead, run, stage):
        self.assertEqual((run.said(stage, "not taken"), run.said(stage, "taken from the look-ahead")),
                         (True, False), run.output)
        self.assertIn(stage, run.stages_called(), run.output)
        ours, theirs = flow.results(work, VARIANT), self.lookahead_results(flow, lookahead)
        same = [name for name in RESULTS[stage] if read(ours / name) == read(theirs / name)]
        self.assertEqual(same, [], run.output)
        own = flow.orfs_folder(work, "logs", VARIANT) / STAGE_LOGS[stage]
        self.assertTrue(own.is_file(), run.output)
        self.assertRegex(read(own), stand_in_log(stage, VARIANT), run.output)
        copied = [f"{kind}/{name}" for kind, names in PLANTED[stage].items() for name in names
                  if (flow.orfs_folder(work, kind, VARIANT) / name).exists()
                  and (kind, name) != ("logs", STAGE_LOGS[stage])]
        self.assertEqual(copied, [], run.output)

    #--------------------------------------------------------------------------
    # Detailed start after a route start
    #--------------------------------------------------------------------------
    def test_detail_carries_on_from_the_route(self):
        flow = Flow("lookahead_detail_carries_on")
        self.route(flow, "final")
        results = self.lookahead_results(flow, flow.folder / "relief" / "lookahead" / "final")
        routed = {name: read(results / name) for name in ("4_cts.odb", "5_1_grt.odb")}

        run = self.detail(flow, "final")
        self.assertEqual(run.started, [(step, "lookahead") for stage in ("droute", "final")
                                       for step in STEPS[stage]], run.output)
        for name, text in routed.items():
            self.assertEqual(read(results / name), text, name)
        self.assertIn(f"from {digest_of(results / '5_1_grt.odb')} ", read(results / "5_2_route.odb"))
        self.assertIn(f"from {digest_of(results / '5_route.odb')} ", read(results / "6_final.odb"))

        self.assertEqual(read(run.folder / "detailed.odb"), read(results / "6_final.odb"))
        self.assertEqual(read(run.folder / "detailed.spef"), read(results / "6_final.spef"))
        self.assertEqual(self.violations(run.folder), 0)
        self.assertFalse((run.folder / "reused_seconds").exists())

    def test_detail_counts_the_routers_violations(self):
        flow = Flow("lookahead_detail_violations")
        for name, count in (("one", 1), ("several", 7)):
            run = self.both_steps(flow, name, violations=count)
            report = flow.orfs_folder(run.folder / "orfs", "reports", "lookahead") / "5_route_drc.rpt"
            self.assertEqual(read(report).count("violation type:"), count, name)
            self.assertEqual(self.violations(run.folder), count, name)

    def test_failed_detailed_route_fails(self):
        flow = Flow("lookahead_detail_route_fails")
        self.route(flow, "final")
        run = self.start(flow, "final", "detail", env={"STAND_IN_FAIL": "do-5_2_route"})
        self.assertNotEqual(run.status, 0, run.output)
        self.assert_no_detailed_files(run.folder, run.output)

    #--------------------------------------------------------------------------
    # Starts that must fail
    #--------------------------------------------------------------------------
    def test_detail_without_route_fails(self):
        flow = Flow("lookahead_detail_no_route")
        run = self.start(flow, "final", "detail", env={"STAND_IN_ROUTE_VIOLATIONS": "0"})
        self.assertNotEqual(run.status, 0, run.output)
        self.assert_no_detailed_files(run.folder, run.output)

        # An overflowing route leaves no route to carry on from either
        self.route(flow, "overflow", env={"STAND_IN_FAIL": "do-5_1_grt"})
        run = self.start(flow, "overflow", "detail", env={"STAND_IN_ROUTE_VIOLATIONS": "0"})
        self.assertNotEqual(run.status, 0, run.output)
        self.assert_no_detailed_files(run.folder, run.output)

    def test_unknown_stage_fails(self):
        flow = Flow("lookahead_unknown_stage")
        for value in ("detailed", "final", "Route", ""):
            name = value or "empty"
            run = self.start(flow, name, value, env={"STAND_IN_ROUTE_VIOLATIONS": "0"})
            self.assertNotEqual(run.status, 0, f"{value!r}\n{run.output}")
            self.assertEqual(run.started, [], f"{value!r}\n{run.output}")
            self.assertFalse((run.folder / "lookahead.odb").exists(), value)
            self.assert_no_detailed_files(run.folder, run.output)

    #--------------------------------------------------------------------------
    # Time of stages reused in a start
    #--------------------------------------------------------------------------
    def test_detail_counts_its_reused_stages_only(self):
        flow = Flow("lookahead_detail_reused")
        work = flow.folder / "work"
        self.finished(flow, work)
        reuse = {"LOOKAHEAD_REUSE": f"{work}:base"}
        route = self.route(flow, "initial", env=reuse)
        self.assertEqual(self.reused_seconds(route.folder), RECORDED["cts"] + RECORDED["grt"])

        run = self.detail(flow, "initial", env=reuse, violations=5)
        self.assertEqual(run.started, [], run.output)
        self.assertEqual(self.reused_seconds(run.folder), RECORDED["droute"] + RECORDED["final"])
        self.assertEqual(read(run.folder / "detailed.odb"),
                         read(flow.results(work, "base") / "6_final.odb"))
        self.assertEqual(read(run.folder / "detailed.spef"),
                         read(flow.results(work, "base") / "6_final.spef"))
        self.assertEqual(self.violations(run.folder), 2)

    # GDS_ALLOW_EMPTY is read by the final stage alone
    def test_detail_counts_reused_route_without_final(self):
        flow = Flow("lookahead_detail_reused_route")
        work = flow.folder / "work"
        self.finished(flow, work)
        make_args = FLOW_ARGS + " GDS_ALLOW_EMPTY=1"
        reuse = {"LOOKAHEAD_REUSE": f"{work}:base"}
        self.route(flow, "final", make_args, env=reuse)
        run = self.detail(flow, "final", make_args, env=reuse)
        self.assertEqual(run.started, [(step, "lookahead") for step in STEPS["final"]], run.output)
        self.assertEqual(self.reused_seconds(run.folder), RECORDED["droute"])

    def test_detail_reusing_nothing_writes_no_time(self):
        flow = Flow("lookahead_detail_nothing_reused")
        work = flow.folder / "work"
        self.finished(flow, work, stages=["seed", "cts", "grt"])
        reuse = {"LOOKAHEAD_REUSE": f"{work}:base"}
        route = self.route(flow, "initial", env=reuse)
        self.assertEqual(route.started, [], route.output)
        self.assertEqual(self.reused_seconds(route.folder), RECORDED["cts"] + RECORDED["grt"])

        run = self.detail(flow, "initial", env=reuse)
        self.assertEqual([step for step, _variant in run.started],
                         STEPS["droute"] + STEPS["final"], run.output)
        self.assertTrue((run.folder / "detailed.odb").is_file(), run.output)
        self.assertFalse((run.folder / "reused_seconds").exists(), run.output)

        # Nothing to reuse in either start
        self.both_steps(flow, "alone")
        self.assertFalse((flow.folder / "relief" / "lookahead" / "alone" / "reused_seconds").exists())

    def test_route_start_counts_tree_and_route(self):
        flow = Flow("lookahead_route_reused")
        work = flow.folder / "work"
        self.finished(flow, work)
        for name, stage in (("unset", None), ("route", "route")):
            run = self.start(flow, name, stage, env={"LOOKAHEAD_REUSE": f"{work}:base"})
            self.assertEqual(run.status, 0, run.output)
            self.assertEqual(run.started, [], run.output)
            self.assertEqual(self.reused_seconds(run.folder), RECORDED["cts"] + RECORDED["grt"], name)
            self.assert_no_detailed_files(run.folder, run.output)

    #--------------------------------------------------------------------------
    # Continuation taking the detailed route and final stage
    #--------------------------------------------------------------------------
    def test_continuation_takes_detailed_route_and_final(self):
        flow = Flow("lookahead_detail_taken")
        lookahead = self.both_steps(flow, violations=3).folder
        self.plant_logs(flow, lookahead)
        work, run = self.continuation(flow, lookahead)
        self.assertEqual(run.steps_called(), [], run.output)
        for stage in ("cts", "grt"):
            self.assertTrue(run.said(stage, "taken from the look-ahead"), run.output)
        for stage in ("droute", "final"):
            self.assert_taken(flow, work, lookahead, run, stage)

        # The bars read the router's report in the continuation's own folder
        report = flow.orfs_folder(work, "reports", VARIANT) / "5_route_drc.rpt"
        self.assertTrue(report.is_file(), run.output)
        self.assertEqual(read(report).count("violation type:"), 3)

        again = flow.stage(work, VARIANT, CONTINUE_STAGES, FLOW_ARGS,
                           from_odb=flow.results(work, VARIANT) / "3_8_replayed.odb")
        self.assertEqual(again.steps_called(), [], again.output)
        self.assertEqual(again.stages_said("is up to date"), CONTINUE_STAGES, again.output)

    def test_route_setting_runs_detailed_route_and_final(self):
        flow = Flow("lookahead_detail_route_setting")
        lookahead = self.both_steps(flow).folder
        self.plant_logs(flow, lookahead)
        work, run = self.continuation(flow, lookahead,
                                      make_args=FLOW_ARGS + " DETAILED_ROUTE_END_ITERATION=10")
        self.assertTrue(run.said("grt", "taken from the look-ahead"), run.output)
        self.assertEqual(run.stages_called(), ["droute", "final"], run.output)
        for stage in ("droute", "final"):
            self.assert_run(flow, work, lookahead, run, stage)

    def test_final_setting_runs_final_only(self):
        flow = Flow("lookahead_detail_final_setting")
        lookahead = self.both_steps(flow).folder
        self.plant_logs(flow, lookahead)
        work, run = self.continuation(flow, lookahead, make_args=FLOW_ARGS + " GDS_ALLOW_EMPTY=1")
        self.assert_taken(flow, work, lookahead, run, "droute")
        self.assert_run(flow, work, lookahead, run, "final")
        results = flow.results(work, VARIANT)
        self.assertIn(f"from {digest_of(results / '5_route.odb')} ", read(results / "6_final.odb"))

    def test_other_seed_runs_detailed_route_and_final(self):
        flow = Flow("lookahead_detail_other_seed")
        lookahead = self.both_steps(flow).folder
        self.plant_logs(flow, lookahead)
        work = flow.folder / "work"
        seed = flow.seed(flow.results(work, VARIANT), "3_8_replayed",
                         SEED_ODB.replace("9", "8"), SEED_SDC)
        run = flow.stage(work, VARIANT, CONTINUE_STAGES, FLOW_ARGS, from_odb=seed,
                         from_lookahead=lookahead)
        self.assertEqual(run.stages_called(), CONTINUE_STAGES[1:], run.output)
        for stage in ("droute", "final"):
            self.assert_run(flow, work, lookahead, run, stage)

    def test_route_only_lookahead_leaves_detailed_route_to_run(self):
        flow = Flow("lookahead_detail_not_run")
        lookahead = self.route(flow, "final").folder
        work, run = self.continuation(flow, lookahead)
        self.assertTrue(run.said("grt", "taken from the look-ahead"), run.output)
        self.assertEqual(run.stages_called(), ["droute", "final"], run.output)
        for stage in ("droute", "final"):
            self.assertTrue(run.said(stage, "not taken"), run.output)

    #--------------------------------------------------------------------------
    # Route start
    #--------------------------------------------------------------------------
    def test_route_start_with_stage_unset_or_route(self):
        flow = Flow("lookahead_route_start")
        files = {}
        for name, stage in (("unset", None), ("route", "route")):
            run = self.start(flow, name, stage)
            self.assertEqual(run.status, 0, run.output)
            self.assertEqual(run.started, [("do-cts", "lookahead"), ("do-5_1_grt", "lookahead")],
                             run.output)
            results = self.lookahead_results(flow, run.folder)
            self.assertEqual(read(run.folder / "lookahead.odb"), read(results / "5_1_grt.odb"))
            self.assertRegex(read(run.folder / "stages.txt"),
                             r"^cts_seconds\s+\d+\ngrt_seconds\s+\d+\ngrt_failed\s+0\n$")
            self.assert_no_detailed_files(run.folder, run.output)
            self.assertFalse((run.folder / "reused_seconds").exists(), name)
            for stage in ("droute", "final"):
                self.assertIsNone(flow.stamp(run.folder / "orfs", "lookahead", stage), name)
            files[name] = sorted(path.relative_to(run.folder).as_posix()
                                 for path in run.folder.rglob("*")
                                 if path.is_file() and path.name != "calls.log")
        self.assertEqual(files["unset"], files["route"])


if __name__ == "__main__":
    unittest.main()
