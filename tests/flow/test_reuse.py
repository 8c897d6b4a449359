#==============================================================================
# test_reuse.py  Stages copied from a finished run with equal stamps
#==============================================================================

import re
import subprocess
import unittest

from flowtools import CONTINUE_STAGES, STAGE_SCRIPT, STEPS, Flow, calls, read, write

SEED_ODB = "global route at placement, 6,000 cells\n"
SEED_SDC = "create_clock -name clk_router -period 1.6 [get_ports clk_router]\n"
FLOW_ARGS = "HOLD_SLACK_MARGIN=15 PLACE_DENSITY=0.62"
RUN_STAGES = CONTINUE_STAGES[1:]

# Files of each stage under ORFS's names. The stand-in writes the results;
# the logs and reports are planted in the finished run.
FILES = {
    "results": {"cts":    ["4_cts.odb", "4_cts.sdc"],
                "grt":    ["5_1_grt.odb", "5_1_grt.sdc", "route.guide"],
                "droute": ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
                "final":  ["6_final.odb", "6_final.gds"]},
    "logs":    {"cts":    ["4_1_cts.log"],
                "grt":    ["5_1_grt.log"],
                "droute": ["5_2_route.log"],
                "final":  ["6_report.log"]},
    "reports": {"cts":    ["4_cts_final.rpt"],
                "grt":    ["5_global_route.rpt"],
                "droute": ["5_route_drc.rpt"],
                "final":  ["6_finish.rpt"]},
}

# Run times written into the finished run's stage record, far from what
# the stand-in takes
RECORDED = {"cts": 1260, "grt": 845, "droute": 7020, "final": 930}


def source(work, variant):
    return f"{work}:{variant}"


def reuse_options(sources):
    return [word for entry in sources for word in ("--reuse", entry)]


class Reuse(unittest.TestCase):

    #--------------------------------------------------------------------------
    # Runs
    #--------------------------------------------------------------------------
    def finished(self, flow, work, variant="base", database=SEED_ODB, constraints=SEED_SDC,
                 make_args=FLOW_ARGS, stages=CONTINUE_STAGES):
        """A stock run from a seed, with each stage's log, report and run
        time as ORFS and the stage script leave them"""
        seed = flow.seed(flow.folder / "seeds" / work.name / variant, "3_6_groute",
                         database, constraints)
        run = flow.stage(work, variant, stages, make_args, from_odb=seed)
        self.assertEqual(run.stages_called(), stages[1:], run.output)
        for stage in stages[1:]:
            for kind in ("logs", "reports"):
                for name in FILES[kind][stage]:
                    write(flow.orfs_folder(work, kind, variant) / name,
                          f"{name} of {variant} in {work.name}\n")
        self.record_times(work, variant, stages[1:])
        return seed

    def two_runs(self, name, **other_inputs):
        """A flow with one finished run in work and another, of other
        inputs, in other"""
        flow = Flow(name)
        work = flow.folder / "work"
        other = flow.folder / "other"
        self.finished(flow, work)
        self.finished(flow, other, **other_inputs)
        return flow, work, other

    def record_times(self, work, variant, stages):
        record = work / "stamps" / variant / "stages.txt"
        lines = []
        for line in read(record).splitlines():
            match = re.match(r"^(\S+ \S+\s+)(\S+)(\s+)\d+ s\b(.*)$", line)
            if match and match.group(2) in stages:
                head, stage, gap, tail = match.groups()
                line = f"{head}{stage}{gap}{RECORDED[stage]} s{tail}"
            lines.append(line)
        write(record, "\n".join(lines) + "\n")
        for stage in stages:
            self.assertRegex(read(record), rf"\b{stage}\s+{RECORDED[stage]} s\b")

    def reusing(self, flow, work, sources, variant="base_relief", stages=CONTINUE_STAGES,
                database=SEED_ODB, constraints=SEED_SDC, make_args=FLOW_ARGS):
        """The continuation of a replayed list, as the relief target runs it"""
        seed = flow.seed(flow.results(work, variant), "3_8_replayed", database, constraints)
        return flow.stage(work, variant, stages, make_args, from_odb=seed,
                          options=reuse_options(sources))

    #--------------------------------------------------------------------------
    # Checks
    #--------------------------------------------------------------------------
    def assert_reused(self, flow, run, work, variant, source_work, source_variant, stage):
        self.assertFalse(set(STEPS[stage]) & set(run.steps_called()), run.output)
        for kind, names in FILES.items():
            for name in names[stage]:
                self.assertEqual(read(flow.orfs_folder(work, kind, variant) / name),
                                 read(flow.orfs_folder(source_work, kind, source_variant) / name),
                                 f"{stage}: {kind}/{name}\n{run.output}")
        self.assertIsNotNone(flow.stamp(work, variant, stage), f"no {stage} stamp")
        self.assertEqual(flow.stamp(work, variant, stage),
                         flow.stamp(source_work, source_variant, stage), stage)

    def assert_ran(self, flow, run, work, variant, source_work, source_variant, stage):
        self.assertIn(stage, run.stages_called(), run.output)
        for name in FILES["results"][stage]:
            self.assertNotEqual(read(flow.results(work, variant) / name),
                                read(flow.results(source_work, source_variant) / name),
                                f"{stage}: {name}")
        self.assertIsNotNone(flow.stamp(work, variant, stage), f"no {stage} stamp")

    #--------------------------------------------------------------------------
    # Equal stamps
    #--------------------------------------------------------------------------
    def test_equal_stamps_copy_every_stage(self):
        flow = Flow("reuse_equal")
        work = flow.folder / "work"
        self.finished(flow, work)
        run = self.reusing(flow, work, [source(work, "base")])
        self.assertEqual(run.steps_called(), [], run.output)
        for stage in RUN_STAGES:
            self.assert_reused(flow, run, work, "base_relief", work, "base", stage)

        # The stamps written make a second call, with or without the
        # source, find every stage up to date
        for sources in ([source(work, "base")], []):
            again = self.reusing(flow, work, sources)
            self.assertEqual(again.steps_called(), [], again.output)
            self.assertEqual(again.stages_said("is up to date"), CONTINUE_STAGES, again.output)

    def test_lookahead_work_home_copies_from_block_work_home(self):
        flow = Flow("reuse_other_work")
        work = flow.folder / "work"
        self.finished(flow, work)
        scratch = flow.folder / "lookahead" / "orfs"
        run = self.reusing(flow, scratch, [source(work, "base")], variant="lookahead",
                           stages=["seed", "cts", "grt"])
        self.assertEqual(calls(scratch), [], run.output)
        for stage in ("cts", "grt"):
            self.assert_reused(flow, run, scratch, "lookahead", work, "base", stage)

    #--------------------------------------------------------------------------
    # Differing stamps
    #--------------------------------------------------------------------------
    def assert_all_ran(self, name, **inputs):
        flow = Flow(name)
        work = flow.folder / "work"
        self.finished(flow, work)
        run = self.reusing(flow, work, [source(work, "base")], **inputs)
        self.assertEqual(run.stages_called(), RUN_STAGES, run.output)
        for stage in RUN_STAGES:
            self.assert_ran(flow, run, work, "base_relief", work, "base", stage)
            self.assertNotEqual(flow.stamp(work, "base_relief", stage),
                                flow.stamp(work, "base", stage), stage)

    def test_other_seed_database_runs(self):
        self.assert_all_ran("reuse_seed_database", database=SEED_ODB.replace("6,000", "6,001"))

    def test_other_seed_constraints_run(self):
        self.assert_all_ran("reuse_seed_constraints", constraints=SEED_SDC.replace("1.6", "1.5"))

    # The route stage's own settings are equal, but it chains on the tree
    def test_other_tree_setting_runs_every_stage(self):
        self.assert_all_ran("reuse_tree_setting",
                            make_args=FLOW_ARGS.replace("HOLD_SLACK_MARGIN=15",
                                                        "HOLD_SLACK_MARGIN=20"))

    def test_setting_without_stage_runs(self):
        self.assert_all_ran("reuse_every_stage_setting",
                            make_args=FLOW_ARGS + " DONT_USE_CELLS='*x1p* *xp*'")

    def test_other_file_content_runs(self):
        flow = Flow("reuse_file_content")
        work = flow.folder / "work"
        self.finished(flow, work)
        hook = flow.home / "designs" / "demo" / "post_cts.tcl"
        write(hook, read(hook) + "repair_timing -hold -hold_margin 0.01\n")
        run = self.reusing(flow, work, [source(work, "base")])
        self.assertEqual(run.stages_called(), RUN_STAGES, run.output)
        for stage in RUN_STAGES:
            self.assert_ran(flow, run, work, "base_relief", work, "base", stage)

    #--------------------------------------------------------------------------
    # Chain
    #--------------------------------------------------------------------------
    # The final stage reads nothing that changed, yet chains on the route
    def test_route_setting_reuses_tree_and_global_route_only(self):
        flow = Flow("reuse_route_setting")
        work = flow.folder / "work"
        self.finished(flow, work)
        run = self.reusing(flow, work, [source(work, "base")],
                           make_args=FLOW_ARGS + " DETAILED_ROUTE_END_ITERATION=10")
        self.assertEqual(run.stages_called(), ["droute", "final"], run.output)
        for stage in ("cts", "grt"):
            self.assert_reused(flow, run, work, "base_relief", work, "base", stage)
        for stage in ("droute", "final"):
            self.assert_ran(flow, run, work, "base_relief", work, "base", stage)
            self.assertNotEqual(flow.stamp(work, "base_relief", stage),
                                flow.stamp(work, "base", stage), stage)

        # The detailed route starts from the global route copied in
        grt_odb = read(flow.results(work, "base_relief") / "5_1_grt.odb")
        self.assertEqual(grt_odb, read(flow.results(work, "base") / "5_1_grt.odb"))
        routed = read(flow.results(work, "base_relief") / "5_2_route.odb")
        self.assertIn(" by do-5_2_route in base_relief ", routed)

    def test_reused_stamp_carries_the_chain(self):
        flow = Flow("reuse_chain")
        work = flow.folder / "work"
        self.finished(flow, work)
        tree = self.reusing(flow, work, [source(work, "base")], stages=["seed", "cts"])
        self.assertEqual(tree.steps_called(), [], tree.output)
        self.assert_reused(flow, tree, work, "base_relief", work, "base", "cts")

        # Run without a source, the route chains on the copied tree's stamp
        route = self.reusing(flow, work, [], stages=["grt"])
        self.assertEqual(route.stages_called(), ["grt"], route.output)
        self.assertEqual(flow.stamp(work, "base_relief", "grt"), flow.stamp(work, "base", "grt"))

        # and the stages after a route that ran are copied again
        rest = self.reusing(flow, work, [source(work, "base")], stages=["droute", "final"])
        self.assertEqual(rest.steps_called(), [], rest.output)
        for stage in ("droute", "final"):
            self.assert_reused(flow, rest, work, "base_relief", work, "base", stage)

    #--------------------------------------------------------------------------
    # Several sources
    #--------------------------------------------------------------------------
    def test_sources_are_tried_in_turn(self):
        flow, work, other = self.two_runs("reuse_sources",
                                          database=SEED_ODB.replace("6,000", "5,999"))
        for variant, sources in (("other_first", [source(other, "base"), source(work, "base")]),
                                 ("other_last", [source(work, "base"), source(other, "base")])):
            run = self.reusing(flow, work, sources, variant=variant)
            self.assertEqual(run.steps_called(), [], run.output)
            for stage in RUN_STAGES:
                self.assert_reused(flow, run, work, variant, work, "base", stage)

    # A look-ahead holds the tree and global route only, so the detailed
    # route and final stages come from the second source
    def test_partial_source_then_full_source(self):
        flow = Flow("reuse_partial_source")
        work = flow.folder / "work"
        scratch = flow.folder / "lookahead" / "orfs"
        self.finished(flow, work)
        self.finished(flow, scratch, variant="lookahead", stages=["seed", "cts", "grt"])
        run = self.reusing(flow, work, [source(scratch, "lookahead"), source(work, "base")])
        self.assertEqual(run.steps_called(), [], run.output)
        for stage in ("droute", "final"):
            self.assert_reused(flow, run, work, "base_relief", work, "base", stage)
        for stage in ("cts", "grt"):
            name = FILES["results"][stage][0]
            self.assertIn(read(flow.results(work, "base_relief") / name),
                          [read(flow.results(scratch, "lookahead") / name),
                           read(flow.results(work, "base") / name)])

    def test_help_describes_the_option(self):
        flow = Flow("reuse_help")
        result = subprocess.run(["python3", str(STAGE_SCRIPT), "--help"], env=flow.environment(),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=60)
        self.assertEqual(result.returncode, 0, result.stdout)
        described = re.search(r"^\s+--reuse REUSE\s+(\S.*(?:\n\s{20,}\S.*)*)", result.stdout, re.M)
        self.assertIsNotNone(described, result.stdout)
        text = " ".join(described.group(1).split())
        self.assertIn("WORK_HOME:VARIANT", text)
        self.assertIn("stamps", text)

    #--------------------------------------------------------------------------
    # Look-ahead script
    #--------------------------------------------------------------------------
    def reused_seconds(self, folder):
        text = read(folder / "reused_seconds")
        self.assertEqual(len(text.split()), 1, text)
        return float(text)

    def lookahead_steps(self, folder):
        return [step for _time, event, step, _variant in calls(folder / "orfs") if event == "start"]

    def test_lookahead_writes_time_of_stages_taken(self):
        flow = Flow("reuse_lookahead_time")
        work = flow.folder / "work"
        self.finished(flow, work)
        folder = flow.lookahead("initial", SEED_ODB, SEED_SDC, FLOW_ARGS,
                                env={"LOOKAHEAD_REUSE": source(work, "base")})
        self.assertEqual(self.lookahead_steps(folder), [])
        self.assertEqual(read(folder / "lookahead.odb"),
                         read(flow.results(work, "base") / "5_1_grt.odb"))
        self.assertEqual(self.reused_seconds(folder), RECORDED["cts"] + RECORDED["grt"])

    def test_lookahead_counts_only_stages_taken(self):
        flow = Flow("reuse_lookahead_tree_only")
        work = flow.folder / "work"
        self.finished(flow, work)
        folder = flow.lookahead("initial", SEED_ODB, SEED_SDC, FLOW_ARGS + " SKIP_INCREMENTAL_REPAIR=1",
                                env={"LOOKAHEAD_REUSE": source(work, "base")})
        self.assertEqual(self.lookahead_steps(folder), ["do-5_1_grt"])
        self.assertEqual(self.reused_seconds(folder), RECORDED["cts"])

    def test_lookahead_tries_each_listed_run(self):
        flow, work, other = self.two_runs("reuse_lookahead_sources",
                                          make_args=FLOW_ARGS.replace("15", "20"))
        folder = flow.lookahead("initial", SEED_ODB, SEED_SDC, FLOW_ARGS,
                                env={"LOOKAHEAD_REUSE": f"{source(other, 'base')} {source(work, 'base')}"})
        self.assertEqual(self.lookahead_steps(folder), [])
        self.assertEqual(self.reused_seconds(folder), RECORDED["cts"] + RECORDED["grt"])

    def test_lookahead_without_reuse_writes_no_time(self):
        flow = Flow("reuse_lookahead_none")
        work = flow.folder / "work"
        self.finished(flow, work, make_args=FLOW_ARGS.replace("15", "20"))
        for name, env in (("unset", {}), ("differing", {"LOOKAHEAD_REUSE": source(work, "base")})):
            folder = flow.lookahead(name, SEED_ODB, SEED_SDC, FLOW_ARGS, env=env)
            self.assertEqual(self.lookahead_steps(folder), ["do-cts", "do-5_1_grt"], name)
            self.assertTrue((folder / "lookahead.odb").exists(), name)
            self.assertFalse((folder / "reused_seconds").exists(), name)


if __name__ == "__main__":
    unittest.main()
