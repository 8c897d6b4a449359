#==============================================================================
# test_route_lock.py  Detailed routes under the route budget
#==============================================================================

import json
import os
import shutil
import signal
import subprocess
import unittest

from flowtools import (CONTINUE_STAGES, DESIGN, LEDGER_NAME, LOCK_NAME, ORDER, PLACE_STAGES,
                       STAGE_SCRIPT, STEPS, Flow, calls, read, wait_for, write)

SEED_ODB = "placed block\n"
SEED_SDC = "create_clock -name clk -period 1.6 [get_ports clk]\n"
ROUTE_STEPS = STEPS["droute"]
BUDGET_MB = 40960
MEASURED_AT = "2026-12-01 10:00:00"


def measured(work, variant, peak_mb, when=MEASURED_AT, record=None):
    """A finished detailed route of record (variant unless given) in the
    stamps' summary of work, with its peak"""
    summary = work / "stamps" / (record or variant) / "stages.txt"
    summary.parent.mkdir(parents=True, exist_ok=True)
    with open(summary, "a") as handle:
        handle.write(f"{when}  droute         7020 s  {peak_mb:8.0f} MB\n")


def process_start(pid):
    with open(f"/proc/{pid}/stat") as handle:
        return handle.read().rpartition(")")[2].split()[19]


def times(work, variant, event, steps):
    return [stamp for stamp, name, step, which in calls(work)
            if name == event and step in steps and which == variant]


class RouteBudget(unittest.TestCase):

    def setUp(self):
        self.processes = []
        self.releases = []

        # A shell that starts the tests in the background ignores SIGINT,
        # and the stage scripts would inherit that, so Python's own handler
        # is put back for them
        previous = signal.signal(signal.SIGINT, signal.default_int_handler)
        self.addCleanup(signal.signal, signal.SIGINT, previous)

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

    def held(self, flow, work, variant, env=None):
        """A detailed route that stays in its first step until released"""
        release = flow.folder / f"release_{variant}"
        log = flow.folder / f"{variant}.log"
        process = flow.start_stage(work, variant, ["droute"], log,
                                   env={"STAND_IN_ROUTE_HOLD": str(release), **(env or {})})
        self.processes.append(process)
        self.releases.append(release)
        return process, release, log

    def hold_route(self, flow, work, variant, env=None):
        """A held detailed route that must start at once"""
        route = self.held(flow, work, variant, env)
        self.started(work, variant, *route)
        return route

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

    def routes(self, flow, peaks):
        """Work folders, one a variant, routed up to the detailed route, each
        with its measured peak, or none"""
        works = {}
        for variant, peak in peaks.items():
            works[variant] = flow.folder / variant
            self.routed_up_to(flow, works[variant], variant, ["seed", "cts", "grt"])
            if peak is not None:
                measured(works[variant], variant, peak)
        return works

    def held_waiting(self, flow, work, variant, env=None):
        """A held detailed route that must wait; returns it once it says so"""
        process, release, log = self.held(flow, work, variant, env)
        wait_for(lambda: " waits " in read(log) or process.poll() is not None
                 or times(work, variant, "start", ROUTE_STEPS), 30, f"{variant} to wait")
        self.assertIsNone(process.poll(), f"{variant} ended instead of waiting:\n{read(log)}")
        self.assertEqual(times(work, variant, "start", ROUTE_STEPS), [],
                         f"{variant} started its route:\n{read(log)}")
        return process, release, log

    def started(self, work, variant, process, release, log):
        """Time at which a held route started its first step"""
        wait_for(lambda: times(work, variant, "start", ["do-5_2_route"]) or process.poll() is not None,
                 30, f"{variant}'s detailed route to start")
        self.assertIsNone(process.poll(), f"{variant}'s route ended before it was released:\n"
                                          f"{read(log)}")
        return min(times(work, variant, "start", ["do-5_2_route"]))

    def waiting_line(self, flow, variant, reason):
        return (f"stage.py: {DESIGN}/{variant} droute waits for the detailed routes running "
                f"elsewhere: {reason} ({flow.temp / LOCK_NAME})")

    def finish(self, *routes):
        for process, release, log in routes:
            release.touch()
        for process, release, log in routes:
            self.assertEqual(process.wait(60), 0, read(log))

    def ledger(self, flow):
        path = flow.temp / LEDGER_NAME
        return [json.loads(line) for line in read(path).splitlines()] if path.exists() else []

    #--------------------------------------------------------------------------
    # Measured routes
    #--------------------------------------------------------------------------
    # 15,000 and 15,000 MB fit together, and a third of 10,960 MB brings
    # the sum to the budget itself, which it must stay below. When the
    # first ends, the third fits beside the second.
    def test_measured_routes_run_at_once_while_their_sum_fits(self):
        flow = Flow("budget_sum")
        works = self.routes(flow, {"one": 15000, "two": 15000, "three": 10960})
        one = self.hold_route(flow, works["one"], "one")
        two = self.hold_route(flow, works["two"], "two")
        self.assertIn(f"stage.py: {DESIGN}/two droute expects a peak of 15000 MB, as the route of two "
                      f"measured at {MEASURED_AT}", read(two[2]))
        self.assertNotIn(" waits ", read(two[2]))
        running = {entry["route"]: entry["state"] for entry in self.ledger(flow)}
        self.assertEqual(running, {f"{DESIGN}/one": "running", f"{DESIGN}/two": "running"})

        three = self.held_waiting(flow, works["three"], "three")
        self.assertIn(self.waiting_line(flow, "three", "2 running routes expect 30000 MB, and 10960 MB "
                                                       f"more reaches the budget of {BUDGET_MB} MB"),
                      read(three[2]))
        self.assertEqual(self.ledger(flow)[-1]["state"], "waiting")

        self.finish(one)
        first_end = max(times(works["one"], "one", "end", ROUTE_STEPS))
        self.assertGreaterEqual(self.started(works["three"], "three", *three), first_end)
        self.assertEqual(times(works["two"], "two", "end", ["do-5_2_route"]), [],
                         "the second route ended before the third started")
        self.finish(two, three)
        self.assertEqual(self.ledger(flow), [], "finished routes left their entries")

    # The second route would exceed the budget beside the first, and the
    # third, which would fit, waits behind it
    def test_routes_start_in_the_order_they_asked(self):
        flow = Flow("budget_order")
        works = self.routes(flow, {"first": 30000, "second": 20000, "third": 5000})
        first = self.hold_route(flow, works["first"], "first")
        second = self.held_waiting(flow, works["second"], "second")
        third = self.held_waiting(flow, works["third"], "third")
        self.assertIn(self.waiting_line(flow, "third", f"{DESIGN}/second came first"), read(third[2]))

        self.finish(first)
        second_start = self.started(works["second"], "second", *second)
        third_start = self.started(works["third"], "third", *third)
        self.assertLessEqual(second_start, third_start)
        self.assertGreaterEqual(second_start, max(times(works["first"], "first", "end", ROUTE_STEPS)))
        self.finish(second, third)

    # A measured route waits for an unmeasured one, and an unmeasured one
    # for a measured one, however small
    def test_route_without_measured_peak_runs_alone(self):
        flow = Flow("budget_alone")
        works = self.routes(flow, {"measured": 1000, "unmeasured": None, "small": 500})
        measured_route = self.hold_route(flow, works["measured"], "measured")
        unmeasured = self.held_waiting(flow, works["unmeasured"], "unmeasured")
        self.assertIn(f"stage.py: {DESIGN}/unmeasured droute has no measured peak, so it runs alone",
                      read(unmeasured[2]))
        self.assertIn(self.waiting_line(flow, "unmeasured", "it has no measured peak and runs alone"),
                      read(unmeasured[2]))

        self.finish(measured_route)
        self.started(works["unmeasured"], "unmeasured", *unmeasured)
        small = self.held_waiting(flow, works["small"], "small")
        self.assertIn(self.waiting_line(flow, "small", f"{DESIGN}/unmeasured has no measured peak "
                                                       "and runs alone"), read(small[2]))
        self.finish(unmeasured)
        self.started(works["small"], "small", *small)
        self.finish(small)

    # The latest peak above 0 MB of a finished route, in the run's work
    # folder or one it reuses; a reused or taken route records none
    def test_expected_peak_is_latest_measured(self):
        flow = Flow("budget_peak")
        work = flow.folder / "work"
        reused = flow.folder / "reused"
        self.routed_up_to(flow, work, "base_relief", ["seed", "cts", "grt"])
        measured(work, "base_relief", 30000, "2026-11-01 08:00:00", record="base")
        measured(work, "base_relief", 12000, "2026-12-01 08:00:00", record="base_noedit")
        measured(work, "base_relief", 0, "2026-12-20 08:00:00", record="failed")
        write(work / "stamps" / "taken" / "stages.txt",
              "2026-12-21 08:00:00  droute     reused from base, which took 7020 s\n"
              "2026-12-21 09:00:00  droute     taken from /tmp/lookahead\n"
              "2026-12-21 10:00:00  cts             90 s     39000 MB\n")
        measured(reused, "base", 18000, "2026-12-05 08:00:00", record="stock")

        own = flow.stage(work, "base_relief", ["droute"])
        self.assertIn(f"stage.py: {DESIGN}/base_relief droute expects a peak of 12000 MB, as the route "
                      "of base_noedit measured at 2026-12-01 08:00:00", own.output)

        with_reused = flow.stage(work, "base_relief", ["droute"], options=["--force", "--reuse",
                                                                          f"{reused}:stock"])
        self.assertNotIn("expects a peak of 12000 MB", with_reused.output)
        # The first route just finished records the stand-in's own peak
        self.assertRegex(with_reused.output, rf"stage.py: {DESIGN}/base_relief droute expects a peak "
                                             r"of \d+ MB, as the route of base_relief measured at ")

        fresh = flow.folder / "fresh"
        self.routed_up_to(flow, fresh, "base_relief", ["seed", "cts", "grt"])
        from_reused = flow.stage(fresh, "base_relief", ["droute"], options=["--reuse",
                                                                           f"{reused}:stock"])
        self.assertIn(f"stage.py: {DESIGN}/base_relief droute expects a peak of 18000 MB, as the route "
                      "of stock measured at 2026-12-05 08:00:00", from_reused.output)

    #--------------------------------------------------------------------------
    # Ledger
    #--------------------------------------------------------------------------
    # Entries of a process that ended and of a number now taken by another
    # process would each keep a route waiting, as they have no peak. One of
    # a live process keeps it waiting until that process ends.
    def test_entries_of_ended_processes_are_dropped(self):
        flow = Flow("budget_dead")
        works = self.routes(flow, {"route": 1000})
        ended = subprocess.Popen(["sleep", "60"])
        ended_start = process_start(ended.pid)
        ended.kill()
        ended.wait()
        alive = subprocess.Popen(["sleep", "60"])
        self.processes.append(alive)

        def entry(pid, start, route):
            return json.dumps({"pid": pid, "start": start, "route": route, "peak_mb": None,
                               "state": "running", "since": 1.0}) + "\n"

        write(flow.temp / LEDGER_NAME,
              entry(ended.pid, ended_start, f"{DESIGN}/ended")
              + entry(os.getpid(), "1", f"{DESIGN}/reused_number")
              + entry(alive.pid, process_start(alive.pid), f"{DESIGN}/alive"))
        route = self.held_waiting(flow, works["route"], "route")
        self.assertIn(self.waiting_line(flow, "route", f"{DESIGN}/alive has no measured peak and "
                                                       "runs alone"), read(route[2]))
        self.assertNotIn("ended has", read(route[2]))
        self.assertNotIn("reused_number", read(route[2]))
        self.assertEqual({entry["route"] for entry in self.ledger(flow)},
                         {f"{DESIGN}/alive", f"{DESIGN}/route"})

        alive.kill()
        alive.wait()
        self.started(works["route"], "route", *route)
        self.finish(route)
        self.assertEqual(self.ledger(flow), [])

    # A route that fails or is stopped by SIGINT removes its own entry. One
    # killed outright leaves it until the next reading finds it gone.
    def test_ended_routes_leave_the_ledger(self):
        flow = Flow("budget_ended")
        works = self.routes(flow, {"failed": None, "stopped": None, "killed": None, "next": None})
        failed = flow.stage(works["failed"], "failed", ["droute"], env={"STAND_IN_FAIL": "do-5_2_route"},
                            check=False)
        self.assertNotEqual(failed.status, 0, failed.output)
        self.assertEqual(self.ledger(flow), [], "a failed route left its entry")

        stopped = self.hold_route(flow, works["stopped"], "stopped")
        stopped[0].send_signal(signal.SIGINT)
        self.assertNotEqual(stopped[0].wait(30), 0)
        self.assertEqual(self.ledger(flow), [], "a route stopped by SIGINT left its entry")

        killed = self.hold_route(flow, works["killed"], "killed")
        killed[0].kill()
        killed[0].wait()
        self.assertEqual([entry["route"] for entry in self.ledger(flow)], [f"{DESIGN}/killed"])
        following = self.hold_route(flow, works["next"], "next")
        self.assertNotIn(" waits ", read(following[2]))
        self.assertEqual([entry["route"] for entry in self.ledger(flow)], [f"{DESIGN}/next"])
        self.finish(following)

    # A waiting route is a route of the ledger as well, and SIGINT stops it
    # before it runs
    def test_waiting_route_stopped_by_sigint_leaves_the_ledger(self):
        flow = Flow("budget_stopped_waiting")
        works = self.routes(flow, {"running": None, "waiting": None})
        running = self.hold_route(flow, works["running"], "running")
        waiting = self.held_waiting(flow, works["waiting"], "waiting")
        waiting[0].send_signal(signal.SIGINT)
        self.assertNotEqual(waiting[0].wait(30), 0)
        self.assertEqual([entry["route"] for entry in self.ledger(flow)], [f"{DESIGN}/running"],
                         "a waiting route stopped by SIGINT left its entry")
        self.finish(running)

    # The ledger and lock lie in TMPDIR, so routes started with different
    # temporary folders do not see each other and are not held to one budget
    def test_other_temporary_folder_does_not_share(self):
        flow = Flow("budget_tmpdir")
        works = self.routes(flow, {"one": None, "two": None})
        other = flow.folder / "other_tmp"
        other.mkdir()
        one = self.hold_route(flow, works["one"], "one")
        two = self.hold_route(flow, works["two"], "two", env={"TMPDIR": str(other)})
        self.assertNotIn(" waits ", read(two[2]))
        self.assertEqual([entry["route"] for entry in self.ledger(flow)], [f"{DESIGN}/one"])
        self.assertEqual([json.loads(line)["route"] for line in read(other / LEDGER_NAME).splitlines()],
                         [f"{DESIGN}/two"])
        self.finish(one, two)

    # An older stage script holds the lock exclusive for its whole route
    # and takes it only when no route holds it
    def test_older_stage_script_holds_lock_alone(self):
        flow = Flow("budget_older")
        works = self.routes(flow, {"one": 1000})
        lock = flow.temp / LOCK_NAME
        held = flow.folder / "older_holds"
        release = flow.folder / "older_release"
        older = subprocess.Popen(["flock", "-x", str(lock), "sh", "-c",
                                  f"touch {held}; while [ ! -e {release} ]; do sleep 0.05; done"])
        self.processes.append(older)
        self.releases.append(release)
        wait_for(held.exists, 30, "the older route to take the lock")

        one = self.held_waiting(flow, works["one"], "one")
        self.assertIn(self.waiting_line(flow, "one", "a route of an older stage script holds the lock"),
                      read(one[2]))
        release.touch()
        self.assertEqual(older.wait(30), 0)
        self.started(works["one"], "one", *one)

        # The next older route waits for the running one
        later_held = flow.folder / "later_holds"
        later = subprocess.Popen(["flock", "-x", str(lock), "touch", str(later_held)])
        self.processes.append(later)
        with self.assertRaises(subprocess.TimeoutExpired):
            later.wait(2)
        self.assertFalse(later_held.exists(), "an older route took the lock beside a running one")
        self.finish(one)
        self.assertEqual(later.wait(30), 0)
        self.assertTrue(later_held.exists())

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
