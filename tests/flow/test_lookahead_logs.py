#==============================================================================
# test_lookahead_logs.py  Logs and reports of stages taken from the look-ahead
#==============================================================================

import unittest

from flowtools import CONTINUE_STAGES, DESIGN, STAGE_LOGS, Flow, read, stand_in_log, write
from test_lookahead import FLOW_ARGS, RESULTS, SEED_ODB, SEED_SDC

# Logs and reports that the look-ahead's stages leave, under the stage's
# name prefixes. The stand-in writes its results and one log a stage only,
# so these are planted in the look-ahead's folders, over its own logs.
FILES = {
    "cts": {"logs":    ["4_1_cts.log", "4_1_cts.json"],
            "reports": ["4_cts_final.rpt", "cts_final.rpt"]},
    "grt": {"logs":    ["5_1_grt.log", "5_1_grt.json"],
            "reports": ["5_global_route.rpt", "grt_congestion.rpt"]},
}

# Files of other stages beside them in the same folders
OTHER_FILES = {
    "results": ["1_synth.odb", "2_floorplan.odb", "3_6_groute.odb"],
    "logs":    ["2_1_floorplan.log", "3_6_groute.log", "5_2_route.log", "6_report.log"],
    "reports": ["3_detailed_place.rpt", "5_route_drc.rpt", "6_finish.rpt", "synth_stat.txt"],
}

VARIANT = "base_relief"


def contents(folder):
    """Names and text of the files in a folder, empty if it is missing"""
    if not folder.is_dir():
        return {}
    return {path.name: path.read_text() for path in sorted(folder.iterdir()) if path.is_file()}


class LookAheadLogs(unittest.TestCase):

    #--------------------------------------------------------------------------
    # Runs
    #--------------------------------------------------------------------------
    def lookahead(self, flow, make_args=FLOW_ARGS, env=None):
        """The final look-ahead, with the logs and reports of its own stages
        and files of other stages beside them"""
        folder = flow.lookahead("final", SEED_ODB, SEED_SDC, make_args, env=env)
        orfs = folder / "orfs"
        for stage, kinds in FILES.items():
            for kind, names in kinds.items():
                for name in names:
                    write(flow.orfs_folder(orfs, kind, "lookahead") / name,
                          f"{name} of the look-ahead {stage}\n")
        for kind, names in OTHER_FILES.items():
            for name in names:
                write(flow.orfs_folder(orfs, kind, "lookahead") / name,
                      f"{name} of the look-ahead\n")
        return folder

    def continuation(self, flow, lookahead, variant=VARIANT, stages=CONTINUE_STAGES,
                     make_args=FLOW_ARGS, database=SEED_ODB, options=()):
        work = flow.folder / "work"
        seed = flow.seed(flow.results(work, variant), "3_8_replayed", database, SEED_SDC)
        run = flow.stage(work, variant, stages, make_args, from_odb=seed,
                         from_lookahead=lookahead, options=options)
        return work, run

    #--------------------------------------------------------------------------
    # Checks
    #--------------------------------------------------------------------------
    def assert_brought(self, flow, work, lookahead, run, stage):
        self.assertTrue(run.said(stage, "taken from the look-ahead"), run.output)
        self.assertNotIn(stage, run.stages_called(), run.output)
        for kind, names in FILES[stage].items():
            for name in names:
                copy = flow.orfs_folder(work, kind, VARIANT) / name
                self.assertTrue(copy.is_file(), f"{stage}: no {kind}/{name}\n{run.output}")
                self.assertEqual(read(copy),
                                 read(flow.orfs_folder(lookahead / "orfs", kind, "lookahead") / name),
                                 f"{stage}: {kind}/{name}")

    def assert_not_brought(self, flow, work, run, stage):
        self.assertFalse(run.said(stage, "taken from the look-ahead"), run.output)
        self.assertIn(stage, run.stages_called(), run.output)
        for kind, names in FILES[stage].items():
            for name in names:
                self.assert_not_copied(flow, work, run, kind, name,
                                       f"{stage}: {kind}/{name} of the look-ahead copied")

    def assert_no_other_files(self, flow, work, run):
        for kind, names in OTHER_FILES.items():
            for name in names:
                self.assert_not_copied(flow, work, run, kind, name, f"{kind}/{name} copied")

    def assert_not_copied(self, flow, work, run, kind, name, message):
        """A planted file is missing from the continuation, unless it is the
        log that the stand-in wrote for a stage that the continuation ran"""
        path = flow.orfs_folder(work, kind, VARIANT) / name
        ran = [stage for stage in run.stages_called()
               if kind == "logs" and STAGE_LOGS.get(stage) == name]
        if not ran:
            self.assertFalse(path.exists(), f"{message}\n{run.output}")
            return
        self.assertTrue(path.is_file(), f"{kind}/{name} missing\n{run.output}")
        self.assertRegex(read(path), stand_in_log(ran[0], VARIANT), f"{message}\n{run.output}")

    #--------------------------------------------------------------------------
    # Stages taken
    #--------------------------------------------------------------------------
    def test_taken_stages_bring_logs_and_reports(self):
        flow = Flow("lookahead_logs_taken")
        lookahead = self.lookahead(flow)
        work, run = self.continuation(flow, lookahead)
        self.assert_brought(flow, work, lookahead, run, "cts")
        self.assert_brought(flow, work, lookahead, run, "grt")
        self.assertEqual(run.stages_called(), ["droute", "final"], run.output)

    # judge_bars reads this log in the continuation's own folder
    def test_global_route_log_for_the_bars(self):
        flow = Flow("lookahead_logs_bars")
        lookahead = self.lookahead(flow)
        work, run = self.continuation(flow, lookahead, stages=["seed", "cts", "grt"])
        log = work / "logs" / "asap7" / DESIGN / VARIANT / "5_1_grt.log"
        self.assertTrue(log.is_file(), run.output)
        self.assertEqual(read(log), "5_1_grt.log of the look-ahead grt\n")

    def test_other_stages_files_stay(self):
        flow = Flow("lookahead_logs_other_stages")
        lookahead = self.lookahead(flow)
        work, run = self.continuation(flow, lookahead)
        self.assertTrue(run.said("grt", "taken from the look-ahead"), run.output)
        self.assert_no_other_files(flow, work, run)

    # An earlier continuation whose route ran left its own log
    def test_old_log_is_replaced(self):
        flow = Flow("lookahead_logs_old_log")
        lookahead = self.lookahead(flow)
        work = flow.folder / "work"
        for kind, names in FILES["grt"].items():
            for name in names:
                write(flow.orfs_folder(work, kind, VARIANT) / name, f"{name} of an earlier route\n")
        work, run = self.continuation(flow, lookahead)
        self.assert_brought(flow, work, lookahead, run, "grt")

    def test_taken_as_reused(self):
        flow = Flow("lookahead_logs_as_reused")
        lookahead = self.lookahead(flow)
        stages = ["seed", "cts", "grt"]
        work, taken = self.continuation(flow, lookahead, variant="taken", stages=stages)
        work, reused = self.continuation(flow, None, variant="reused", stages=stages,
                                         options=["--reuse", f"{lookahead / 'orfs'}:lookahead"])
        for stage in ("cts", "grt"):
            self.assertTrue(taken.said(stage, "taken from the look-ahead"), taken.output)
            self.assertTrue(reused.said(stage, "reused from lookahead"), reused.output)
        for kind in ("results", "logs", "reports"):
            files = contents(flow.orfs_folder(work, kind, "taken"))
            self.assertTrue(files, f"no {kind}\n{taken.output}")
            self.assertEqual(files, contents(flow.orfs_folder(work, kind, "reused")), kind)

    #--------------------------------------------------------------------------
    # Stages not taken
    #--------------------------------------------------------------------------
    def test_route_setting_brings_tree_files_only(self):
        flow = Flow("lookahead_logs_route_setting")
        lookahead = self.lookahead(flow)
        work, run = self.continuation(flow, lookahead,
                                      make_args=FLOW_ARGS + " SKIP_INCREMENTAL_REPAIR=1")
        self.assert_brought(flow, work, lookahead, run, "cts")
        self.assert_not_brought(flow, work, run, "grt")
        self.assert_no_other_files(flow, work, run)

    def test_other_seed_brings_nothing(self):
        flow = Flow("lookahead_logs_other_seed")
        lookahead = self.lookahead(flow)
        work, run = self.continuation(flow, lookahead, database=SEED_ODB.replace("12", "11"))
        for stage in ("cts", "grt"):
            self.assertTrue(run.said(stage, "not taken"), run.output)
            self.assert_not_brought(flow, work, run, stage)
        self.assert_no_other_files(flow, work, run)

    # An overflowing look-ahead route leaves its log but no stamp
    def test_failed_route_log_stays(self):
        flow = Flow("lookahead_logs_failed_route")
        lookahead = self.lookahead(flow, env={"STAND_IN_FAIL": "do-5_1_grt"})
        self.assertIsNone(flow.stamp(lookahead / "orfs", "lookahead", "grt"))
        work, run = self.continuation(flow, lookahead)
        self.assert_brought(flow, work, lookahead, run, "cts")
        self.assert_not_brought(flow, work, run, "grt")

    def test_results_of_taken_stages_only(self):
        flow = Flow("lookahead_logs_results")
        lookahead = self.lookahead(flow)
        work, run = self.continuation(flow, lookahead, stages=["seed", "cts", "grt"])
        names = set(contents(flow.results(work, VARIANT)))
        seeded = {"3_8_replayed.odb", "3_8_replayed.sdc", "3_place.odb", "3_place.sdc"}
        self.assertEqual(names, seeded | set(RESULTS["cts"]) | set(RESULTS["grt"]), run.output)


if __name__ == "__main__":
    unittest.main()
