#==============================================================================
# test_stage_logs.py  Stages done again for a missing log
#==============================================================================

import shutil
import unittest

from flowtools import CONTINUE_STAGES, STAGE_LOGS, STEPS, Flow, read, stand_in_log
from test_lookahead import FLOW_ARGS, SEED_ODB, SEED_SDC


class StageLogs(unittest.TestCase):

    #--------------------------------------------------------------------------
    # Runs
    #--------------------------------------------------------------------------
    def finished(self, flow, work, variant, options=()):
        """A variant run from its own seed through final, with every stage's
        log in place"""
        seed = flow.seed(flow.folder / "seeds" / variant, "3_8_replayed", SEED_ODB, SEED_SDC)
        run = flow.stage(work, variant, CONTINUE_STAGES, FLOW_ARGS, from_odb=seed, options=options)
        for stage, name in STAGE_LOGS.items():
            self.assertTrue((self.logs(flow, work, variant) / name).is_file(),
                            f"{stage}: no {name}\n{run.output}")
        return seed, run

    def again(self, flow, work, variant, seed, options=(), lookahead=None):
        return flow.stage(work, variant, CONTINUE_STAGES, FLOW_ARGS, from_odb=seed,
                          from_lookahead=lookahead, options=options)

    def logs(self, flow, work, variant):
        return flow.orfs_folder(work, "logs", variant)

    def stamps(self, flow, work, variant):
        return {stage: flow.stamp(work, variant, stage) for stage in CONTINUE_STAGES}

    def route_again(self, flow, work, variant, seed, options=(), lookahead=None):
        """A second call after the route's log is deleted. The route alone is
        done again and every stamp stays as it was."""
        stamps = self.stamps(flow, work, variant)
        log = self.logs(flow, work, variant) / "5_1_grt.log"
        log.unlink()
        run = self.again(flow, work, variant, seed, options, lookahead)
        self.assertEqual(run.stages_said("is up to date"), ["seed", "cts", "droute", "final"],
                         run.output)
        self.assertEqual(self.stamps(flow, work, variant), stamps, run.output)
        self.assertTrue(log.is_file(), run.output)
        return run, read(log)

    #--------------------------------------------------------------------------
    # Missing log
    #--------------------------------------------------------------------------
    def test_missing_route_log_runs_route_again(self):
        flow = Flow("stage_logs_route_runs")
        work = flow.folder / "work"
        seed, _first = self.finished(flow, work, "cont")
        routed = read(flow.results(work, "cont") / "5_1_grt.odb")
        run, log = self.route_again(flow, work, "cont", seed)
        self.assertEqual(run.steps_called(), STEPS["grt"], run.output)
        self.assertRegex(log, stand_in_log("grt", "cont"))
        self.assertNotEqual(read(flow.results(work, "cont") / "5_1_grt.odb"), routed)

        # The log is back, so nothing is done a third time
        third = self.again(flow, work, "cont", seed)
        self.assertEqual(third.steps_called(), [], third.output)

    def test_missing_route_log_reused_again(self):
        flow = Flow("stage_logs_route_reused")
        work = flow.folder / "work"
        self.finished(flow, work, "base")
        source = ["--reuse", f"{work}:base"]
        seed, first = self.finished(flow, work, "base_relief", options=source)
        self.assertEqual(first.steps_called(), [], first.output)
        run, log = self.route_again(flow, work, "base_relief", seed, options=source)
        self.assertEqual(run.steps_called(), [], run.output)
        self.assertTrue(run.said("grt", "reused from base"), run.output)
        self.assertEqual(log, read(self.logs(flow, work, "base") / "5_1_grt.log"))

    def test_missing_route_log_taken_again_from_lookahead(self):
        flow = Flow("stage_logs_route_taken")
        lookahead = flow.lookahead("final", SEED_ODB, SEED_SDC, FLOW_ARGS)
        theirs = flow.orfs_folder(lookahead / "orfs", "logs", "lookahead") / "5_1_grt.log"
        self.assertRegex(read(theirs), stand_in_log("grt", "lookahead"))
        work = flow.folder / "work"
        seed = flow.seed(flow.results(work, "base_relief"), "3_8_replayed", SEED_ODB, SEED_SDC)
        first = self.again(flow, work, "base_relief", seed, lookahead=lookahead)
        self.assertTrue(first.said("grt", "taken from the look-ahead"), first.output)
        run, log = self.route_again(flow, work, "base_relief", seed, lookahead=lookahead)
        self.assertEqual(run.steps_called(), [], run.output)
        self.assertTrue(run.said("grt", "taken from the look-ahead"), run.output)
        self.assertEqual(log, read(theirs))

    # Each stage looks for its own log only
    def test_missing_final_log_leaves_earlier_stages(self):
        flow = Flow("stage_logs_final")
        work = flow.folder / "work"
        seed, _first = self.finished(flow, work, "cont")
        (self.logs(flow, work, "cont") / "6_report.log").unlink()
        run = self.again(flow, work, "cont", seed)
        self.assertEqual(run.steps_called(), STEPS["final"], run.output)
        self.assertEqual(run.stages_said("is up to date"), CONTINUE_STAGES[:-1], run.output)
        self.assertRegex(read(self.logs(flow, work, "cont") / "6_report.log"),
                         stand_in_log("final", "cont"))

    #--------------------------------------------------------------------------
    # Logs in place or no logs folder
    #--------------------------------------------------------------------------
    def test_stages_with_their_logs_are_up_to_date(self):
        flow = Flow("stage_logs_present")
        work = flow.folder / "work"
        seed, _first = self.finished(flow, work, "cont")
        run = self.again(flow, work, "cont", seed)
        self.assertEqual(run.steps_called(), [], run.output)
        self.assertEqual(run.stages_said("is up to date"), CONTINUE_STAGES, run.output)

    def test_variant_without_logs_folder_is_up_to_date(self):
        flow = Flow("stage_logs_no_folder")
        work = flow.folder / "work"
        seed, _first = self.finished(flow, work, "cont")
        shutil.rmtree(self.logs(flow, work, "cont"))
        run = self.again(flow, work, "cont", seed)
        self.assertEqual(run.steps_called(), [], run.output)
        self.assertEqual(run.stages_said("is up to date"), CONTINUE_STAGES, run.output)
        self.assertFalse(self.logs(flow, work, "cont").exists(), run.output)


if __name__ == "__main__":
    unittest.main()
