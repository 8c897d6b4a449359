#==============================================================================
# test_lookahead.py  Continuation taking the look-ahead's tree and route
#==============================================================================

import hashlib
import unittest

from flowtools import CONTINUE_STAGES, DESIGN, Flow, calls, read, write

SEED_ODB = "replayed block, change list of 12 changes\n"
SEED_SDC = "create_clock -name clk_router -period 1.6 [get_ports clk_router]\n"
FLOW_ARGS = "HOLD_SLACK_MARGIN=15 PLACE_DENSITY=0.62"
RESULTS = {"cts": ["4_cts.odb", "4_cts.sdc"],
           "grt": ["5_1_grt.odb", "5_1_grt.sdc", "route.guide"]}


class LookAhead(unittest.TestCase):

    def lookahead_results(self, lookahead):
        return lookahead / "orfs" / "results" / "asap7" / DESIGN / "lookahead"

    def continuation(self, flow, lookahead, database=SEED_ODB, constraints=SEED_SDC,
                     make_args=FLOW_ARGS):
        """The relieved variant's stages from its replayed database, as the
        flow's relief target runs them"""
        work = flow.folder / "work"
        seed = flow.seed(flow.results(work, "base_relief"), "3_8_replayed", database, constraints)
        return work, flow.stage(work, "base_relief", CONTINUE_STAGES, make_args, from_odb=seed,
                                from_lookahead=lookahead)

    def assert_taken(self, flow, work, lookahead, run, stage):
        self.assertTrue(run.said(stage, "taken from the look-ahead"), run.output)
        self.assertNotIn(stage, run.stages_called(), run.output)
        for name in RESULTS[stage]:
            self.assertEqual(read(flow.results(work, "base_relief") / name),
                             read(self.lookahead_results(lookahead) / name), name)
        self.assertEqual(flow.stamp(work, "base_relief", stage),
                         flow.stamp(lookahead / "orfs", "lookahead", stage))

    def assert_run(self, flow, work, lookahead, run, stage):
        self.assertTrue(run.said(stage, "not taken"), run.output)
        self.assertFalse(run.said(stage, "taken from the look-ahead"), run.output)
        self.assertIn(stage, run.stages_called(), run.output)
        for name in RESULTS[stage]:
            self.assertNotEqual(read(flow.results(work, "base_relief") / name),
                                read(self.lookahead_results(lookahead) / name), name)

    #--------------------------------------------------------------------------
    # Design and platform
    #--------------------------------------------------------------------------
    # The script stops with an error naming the variable, before it copies
    # the seed or calls the stage script
    def test_missing_design_or_platform_stops(self):
        flow = Flow("lookahead_unset")
        for name in ("LOOKAHEAD_PLATFORM", "LOOKAHEAD_DESIGN"):
            for value in (None, ""):
                with self.subTest(name=name, value=value):
                    result, out = flow.start_lookahead(f"{name}_{'unset' if value is None else 'empty'}",
                                                       SEED_ODB, SEED_SDC, FLOW_ARGS, env={name: value})
                    self.assertNotEqual(result.returncode, 0, result.stdout)
                    self.assertRegex(result.stdout, rf"Error\b.*\b{name}\b")
                    self.assertEqual(list(out.iterdir()), [], result.stdout)

    # A platform other than the stand-in's default names the folders that
    # the script reads the stage script's results from
    def test_platform_names_the_results_folders(self):
        flow = Flow("lookahead_platform")
        lookahead = flow.lookahead("final", SEED_ODB, SEED_SDC, f"{FLOW_ARGS} PLATFORM=ihp-sg13g2",
                                   env={"LOOKAHEAD_PLATFORM": "ihp-sg13g2"})
        results = lookahead / "orfs" / "results" / "ihp-sg13g2" / DESIGN / "lookahead"
        self.assertEqual(read(lookahead / "lookahead.odb"), read(results / "5_1_grt.odb"))
        self.assertFalse((lookahead / "orfs" / "results" / "asap7").exists())

    #--------------------------------------------------------------------------
    # Equal seed, settings and files
    #--------------------------------------------------------------------------
    # The look-ahead runs on four cores and the continuation on eight.
    def test_equal_inputs_take_tree_and_route(self):
        flow = Flow("lookahead_equal")
        lookahead = flow.lookahead("final", SEED_ODB, SEED_SDC, FLOW_ARGS)
        orfs = lookahead / "orfs"
        for stage in ("seed", "cts", "grt"):
            self.assertIsNotNone(flow.stamp(orfs, "lookahead", stage), f"no look-ahead {stage} stamp")
        steps = [(step, variant) for _time, event, step, variant in calls(orfs) if event == "start"]
        self.assertEqual(steps, [("do-cts", "lookahead"), ("do-5_1_grt", "lookahead")])
        self.assertEqual(read(lookahead / "lookahead.odb"),
                         read(self.lookahead_results(lookahead) / "5_1_grt.odb"))

        work, run = self.continuation(flow, lookahead)
        self.assert_taken(flow, work, lookahead, run, "cts")
        self.assert_taken(flow, work, lookahead, run, "grt")
        self.assertEqual(run.stages_called(), ["droute", "final"], run.output)

        # The detailed route starts from the route taken
        routed = flow.results(work, "base_relief")
        digest = hashlib.sha256((routed / "5_1_grt.odb").read_bytes()).hexdigest()[:16]
        self.assertIn(f"from {digest} ", read(routed / "5_2_route.odb"))

    #--------------------------------------------------------------------------
    # Differing seed
    #--------------------------------------------------------------------------
    def test_other_seed_database_runs(self):
        flow = Flow("lookahead_seed_database")
        lookahead = flow.lookahead("final", SEED_ODB, SEED_SDC, FLOW_ARGS)
        work, run = self.continuation(flow, lookahead, database=SEED_ODB.replace("12", "11"))
        self.assert_run(flow, work, lookahead, run, "cts")
        self.assert_run(flow, work, lookahead, run, "grt")

    def test_other_seed_constraints_run(self):
        flow = Flow("lookahead_seed_constraints")
        lookahead = flow.lookahead("final", SEED_ODB, SEED_SDC, FLOW_ARGS)
        work, run = self.continuation(flow, lookahead, constraints=SEED_SDC.replace("1.6", "1.5"))
        self.assert_run(flow, work, lookahead, run, "cts")
        self.assert_run(flow, work, lookahead, run, "grt")

    #--------------------------------------------------------------------------
    # Differing settings
    #--------------------------------------------------------------------------
    def test_other_tree_setting_runs(self):
        flow = Flow("lookahead_tree_setting")
        lookahead = flow.lookahead("final", SEED_ODB, SEED_SDC, FLOW_ARGS)
        work, run = self.continuation(flow, lookahead,
                                      make_args=FLOW_ARGS.replace("HOLD_SLACK_MARGIN=15",
                                                                  "HOLD_SLACK_MARGIN=20"))
        self.assert_run(flow, work, lookahead, run, "cts")
        self.assert_run(flow, work, lookahead, run, "grt")

    def test_other_route_setting_runs_route_only(self):
        flow = Flow("lookahead_route_setting")
        lookahead = flow.lookahead("final", SEED_ODB, SEED_SDC, FLOW_ARGS)
        work, run = self.continuation(flow, lookahead,
                                      make_args=FLOW_ARGS + " SKIP_INCREMENTAL_REPAIR=1")
        self.assert_taken(flow, work, lookahead, run, "cts")
        self.assert_run(flow, work, lookahead, run, "grt")

    def test_setting_without_stage_runs(self):
        flow = Flow("lookahead_every_stage_setting")
        lookahead = flow.lookahead("final", SEED_ODB, SEED_SDC, FLOW_ARGS)
        work, run = self.continuation(flow, lookahead,
                                      make_args=FLOW_ARGS + " DONT_USE_CELLS='*x1p* *xp*'")
        self.assert_run(flow, work, lookahead, run, "cts")
        self.assert_run(flow, work, lookahead, run, "grt")

    def test_setting_missing_from_lookahead_runs(self):
        flow = Flow("lookahead_fewer_arguments")
        lookahead = flow.lookahead("final", SEED_ODB, SEED_SDC, "PLACE_DENSITY=0.62")
        work, run = self.continuation(flow, lookahead)
        self.assert_run(flow, work, lookahead, run, "cts")
        self.assert_run(flow, work, lookahead, run, "grt")

    #--------------------------------------------------------------------------
    # Differing file content
    #--------------------------------------------------------------------------
    def test_other_file_content_runs(self):
        flow = Flow("lookahead_file_content")
        lookahead = flow.lookahead("final", SEED_ODB, SEED_SDC, FLOW_ARGS)
        hook = flow.home / "designs" / "demo" / "post_cts.tcl"
        write(hook, read(hook) + "repair_timing -hold -hold_margin 0.01\n")
        work, run = self.continuation(flow, lookahead)
        self.assert_run(flow, work, lookahead, run, "cts")
        self.assert_run(flow, work, lookahead, run, "grt")

    #--------------------------------------------------------------------------
    # Look-ahead without a result
    #--------------------------------------------------------------------------
    def test_missing_lookahead_result_runs(self):
        flow = Flow("lookahead_missing_result")
        lookahead = flow.lookahead("final", SEED_ODB, SEED_SDC, FLOW_ARGS)
        (self.lookahead_results(lookahead) / "route.guide").unlink()
        work, run = self.continuation(flow, lookahead)
        self.assert_taken(flow, work, lookahead, run, "cts")
        self.assertTrue(run.said("grt", "not taken"), run.output)
        self.assertIn("route.guide", "\n".join(run.lines("grt", "not taken")))
        self.assertIn("grt", run.stages_called(), run.output)

    # An overflowing route stops the stock stage, which leaves
    # 5_1_grt-failed.odb as the look-ahead's result and no grt stamp.
    def test_failed_lookahead_route_runs(self):
        flow = Flow("lookahead_failed_route")
        lookahead = flow.lookahead("final", SEED_ODB, SEED_SDC, FLOW_ARGS,
                                   env={"STAND_IN_FAIL": "do-5_1_grt"})
        self.assertEqual(read(lookahead / "lookahead.odb"),
                         read(self.lookahead_results(lookahead) / "5_1_grt-failed.odb"))
        self.assertRegex(read(lookahead / "stages.txt"), r"grt_failed\s+1\b")
        self.assertIsNone(flow.stamp(lookahead / "orfs", "lookahead", "grt"))

        work, run = self.continuation(flow, lookahead)
        self.assert_taken(flow, work, lookahead, run, "cts")
        self.assertTrue(run.said("grt", "not taken"), run.output)
        self.assertIn("grt", run.stages_called(), run.output)


if __name__ == "__main__":
    unittest.main()
