#==============================================================================
# test_route_lock.py  Detailed routes under the route budget
#==============================================================================

import shutil
import unittest

from flowtools import (CONTINUE_STAGES, DESIGN, LOCK_NAME, ORDER, PLACE_STAGES, STAGE_SCRIPT, STEPS,
                       Flow, calls, read, wait_for)

SEED_ODB = "placed block\n"
SEED_SDC = "create_clock -name clk -period 1.6 [get_ports clk]\n"
ROUTE_STEPS = STEPS["droute"]


def times(work, variant, event, steps):
    return [stamp for stamp, name, step, which in calls(work)
            if name == event and step in steps and which == variant]


class RouteBudget(unittest.TestCase):

    def setUp(self):
        self.processes = []
        self.releases = []

    # A failed test releases its held route before it stops the scripts,
    # so that no stand-in step is left waiting
    def tearDown(self):
        for release in self.releases:
            release.touch()
        for process in self.processes:
            if process.poll() is None:
                process.kill()
                process.wait()

    def routed_up_to(self, flow, work, variant, stages):
        seed = flow.seed(flow.folder / "seeds" / variant, "3_8_replayed", SEED_ODB, SEED_SDC)
        flow.stage(work, variant, stages, from_odb=seed)
        return seed

    def hold_route(self, flow, work, variant):
        """A detailed route that stays in its first step until released"""
        release = flow.folder / f"release_{variant}"
        log = flow.folder / f"{variant}.log"
        process = flow.start_stage(work, variant, ["droute"], log,
                                   env={"STAND_IN_ROUTE_HOLD": str(release)})
        self.processes.append(process)
        self.releases.append(release)
        wait_for(lambda: times(work, variant, "start", ["do-5_2_route"]) or process.poll() is not None,
                 30, f"{variant}'s detailed route to start")
        if process.poll() is not None:
            self.fail(f"{variant}'s route ended before it was released:\n{read(log)}")
        return process, release, log

    #--------------------------------------------------------------------------
    # Unmeasured routes
    #--------------------------------------------------------------------------
    # Neither work folder holds a finished detailed route, so each route
    # runs alone. The second runs from another checkout's copy of the
    # script, in another work folder and variant.
    def test_unmeasured_routes_run_one_at_a_time(self):
        flow = Flow("lock_two_routes")
        first_work = flow.folder / "first"
        second_work = flow.folder / "second"
        self.routed_up_to(flow, first_work, "one", ["seed", "cts", "grt"])
        self.routed_up_to(flow, second_work, "two", ["seed", "cts", "grt"])
        checkout = flow.folder / "checkout" / "flow"
        checkout.mkdir(parents=True)
        other_script = shutil.copy(STAGE_SCRIPT, checkout / "stage.py")

        first, release, first_log = self.hold_route(flow, first_work, "one")
        second_log = flow.folder / "two.log"
        second = flow.start_stage(second_work, "two", ["droute"], second_log, script=other_script)
        self.processes.append(second)
        wait_for(lambda: "waits" in read(second_log) or second.poll() is not None, 30,
                 "the second route to wait or end")
        self.assertIsNone(second.poll(), f"second route ended while the first ran:\n"
                                         f"{read(second_log)}")
        for variant, log in (("one", first_log), ("two", second_log)):
            self.assertIn(f"stage.py: {DESIGN}/{variant} droute has no measured peak, so it runs alone",
                          read(log))
        self.assertIn(f"stage.py: {DESIGN}/two droute waits for the detailed routes running "
                      f"elsewhere: {DESIGN}/one has no measured peak and runs alone "
                      f"({flow.temp / LOCK_NAME})", read(second_log))
        self.assertEqual(times(second_work, "two", "start", ROUTE_STEPS), [],
                         "second route started a step while the first held the lock")

        release.touch()
        self.assertEqual(first.wait(60), 0, read(first_log))
        self.assertEqual(second.wait(60), 0, read(second_log))
        self.assertNotIn("waits", read(first_log))

        first_end = max(times(first_work, "one", "end", ROUTE_STEPS))
        second_starts = times(second_work, "two", "start", ROUTE_STEPS)
        self.assertEqual(len(second_starts), len(ROUTE_STEPS), read(second_log))
        self.assertGreaterEqual(min(second_starts), first_end)

    #--------------------------------------------------------------------------
    # Other stages
    #--------------------------------------------------------------------------
    def test_other_stages_never_wait(self):
        flow = Flow("lock_other_stages")
        route_work = flow.folder / "route"
        other_work = flow.folder / "other"
        self.routed_up_to(flow, route_work, "routing", ["seed", "cts", "grt"])
        seed = self.routed_up_to(flow, other_work, "other", PLACE_STAGES)
        flow.stage(other_work, "other", CONTINUE_STAGES, from_odb=seed)

        routing, release, routing_log = self.hold_route(flow, route_work, "routing")
        stages = [stage for stage in ORDER if stage != "droute"]
        others = flow.stage(other_work, "other", stages, from_odb=seed, options=["--force"])
        self.assertEqual(others.stages_said("running"), stages, others.output)
        self.assertEqual(others.stages_called(), [stage for stage in stages if stage != "seed"],
                         others.output)
        self.assertNotIn("waits", others.output)
        self.assertEqual(times(route_work, "routing", "end", ["do-5_2_route"]), [],
                         "the held route ended before the other stages")

        release.touch()
        self.assertEqual(routing.wait(60), 0, read(routing_log))


if __name__ == "__main__":
    unittest.main()
