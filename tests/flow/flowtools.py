#==============================================================================
# flowtools.py  Stand-in flow folders and stage script calls
#==============================================================================

import hashlib
import os
import shutil
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# A copy with a planted fault can stand in for each script
STAGE_SCRIPT = Path(os.environ.get("STAGE_SCRIPT") or ROOT / "flow" / "stage.py")
LOOKAHEAD_SCRIPT = Path(os.environ.get("LOOKAHEAD_SCRIPT") or ROOT / "flow" / "lookahead.tcl")
STEP_STAMP_SCRIPT = Path(os.environ.get("STEP_STAMP_SCRIPT") or ROOT / "flow" / "step_stamp.py")
RELEASE_SCRIPT = Path(os.environ.get("RELEASE_SCRIPT") or ROOT / "flow" / "release.sh")

# The tool starts the script in openroad, which refuses some commands that
# tclsh allows at the top level of a script (a return outside a proc)
LOOKAHEAD_COMMAND = ["openroad", "-exit", "-no_init", "-no_splash", str(LOOKAHEAD_SCRIPT)]
STAND_IN = ROOT / "tests" / "cases" / "flow_home"
BUILD = Path(os.environ.get("FLOW_TESTS_BUILD") or ROOT / "build" / "flow_tests")

DESIGN = "noc_router_small"
PLACE_STAGES = ["synth", "floorplan", "place", "groute"]
CONTINUE_STAGES = ["seed", "cts", "grt", "droute", "final"]
ORDER = PLACE_STAGES + CONTINUE_STAGES
LOCK_NAME = "congrelief-detailed-route.lock"
LEDGER_NAME = "congrelief-detailed-route.ledger"

# ORFS steps of each stage, as the stand-in logs them. The seed stage only
# copies files and calls none.
STEPS = {
    "synth":     ["do-yosys-canonicalize", "do-yosys", "do-1_synth"],
    "floorplan": ["do-floorplan"],
    "place":     ["do-place"],
    "groute":    ["run"],
    "cts":       ["do-cts"],
    "grt":       ["do-5_1_grt"],
    "droute":    ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
    "final":     ["do-finish", "do-gds"],
}

# Log that the stand-in writes for each stage, under its ORFS name
STAGE_LOGS = {"cts": "4_1_cts.log", "grt": "5_1_grt.log", "droute": "5_2_route.log",
              "final": "6_report.log"}

# Variables of the calling shell that would reach the stand-in or the
# scripts under test
CLEARED = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "NUM_CORES",
           "TMPDIR", "TEMP", "TMP", "FLOW_HOME", "PLATFORM")
CLEARED_PREFIXES = ("STAND_IN_", "LOOKAHEAD_", "CONGRELIEF_")


def write(path, text):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def read(path):
    return Path(path).read_text()


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def rewrite(path, text):
    """Other content of the same size and date"""
    path = Path(path)
    status = path.stat()
    assert len(text) == status.st_size, "the new content must keep the size"
    path.write_text(text)
    os.utime(path, ns=(status.st_atime_ns, status.st_mtime_ns))


def stand_in_log(stage, variant):
    """Pattern of the log that the stand-in writes when it runs a stage of a
    variant"""
    return rf"^{STEPS[stage][0]} in {variant} from [0-9a-f]{{16}}\n$"


def calls(work):
    """Lines of the stand-in's log: (time, event, step, variant)"""
    log = Path(work) / "calls.log"
    if not log.exists():
        return []
    entries = []
    for line in log.read_text().splitlines():
        stamp, event, step, variant = line.split()
        entries.append((float(stamp), event, step, variant))
    return entries


class Run:
    """One call of the stage script: its exit status, output and the
    stand-in steps that it started"""

    def __init__(self, status, output, started):
        self.status = status
        self.output = output
        self.started = started

    def lines(self, stage, words):
        return [line for line in self.output.splitlines()
                if line.startswith("stage.py:") and f" {stage} {words}" in line]

    def said(self, stage, words):
        return bool(self.lines(stage, words))

    def stages_said(self, words):
        return [stage for stage in ORDER if self.said(stage, words)]

    def stages_called(self):
        """Stages whose every ORFS step was started, in flow order"""
        steps = [step for step, _variant in self.started]
        return [stage for stage, names in STEPS.items()
                if all(name in steps for name in names)]

    def steps_called(self):
        return [step for step, _variant in self.started]


class Flow:
    """A stand-in flow home with the design's files, and work folders, in a
    scratch folder of one test"""

    def __init__(self, name):
        self.folder = BUILD / name
        shutil.rmtree(self.folder, ignore_errors=True)
        self.home = self.folder / "flow_home"
        shutil.copytree(STAND_IN, self.home)
        for file in ("constraint.sdc", "pre_cts.tcl", "post_cts.tcl", "pre_fillcell.tcl"):
            write(self.home / "designs" / "demo" / file, f"# {file}\n")
        write(self.home / "platforms" / "demo" / "cells.lib", "library (demo) {\n}\n")

        # The route lock lies in the temporary folder. A private one keeps the
        # tests from waiting on, or holding up, a real detailed route.
        self.temp = self.folder / "tmp"
        self.temp.mkdir()

    def environment(self, extra=None):
        environment = {name: value for name, value in os.environ.items()
                       if name not in CLEARED and not name.startswith(CLEARED_PREFIXES)}
        environment["FLOW_HOME"] = str(self.home)
        environment["TMPDIR"] = str(self.temp)
        environment.update(extra or {})
        return environment

    def results(self, work, variant):
        return self.orfs_folder(work, "results", variant)

    def orfs_folder(self, work, kind, variant):
        """A variant's results, logs, reports or objects folder"""
        return Path(work) / kind / "asap7" / DESIGN / variant

    def stamp(self, work, variant, stage):
        path = Path(work) / "stamps" / variant / stage
        return path.read_text().strip() if path.exists() else None

    def command(self, work, variant, stages, make_args="", from_odb=None,
                from_lookahead=None, script=STAGE_SCRIPT, options=()):
        command = ["python3", str(script), "--design", DESIGN, "--variant", variant,
                   "--work-home", str(work), "--stages", ",".join(stages),
                   "--make-args", make_args, *options]
        if from_odb:
            command += ["--from-odb", str(from_odb)]
        if from_lookahead:
            command += ["--from-lookahead", str(from_lookahead)]
        return command

    def stage(self, work, variant, stages, make_args="", from_odb=None, from_lookahead=None,
              script=STAGE_SCRIPT, options=(), env=None, check=True):
        before = len(calls(work))
        result = subprocess.run(
            self.command(work, variant, stages, make_args, from_odb, from_lookahead, script, options),
            env=self.environment(env), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
            text=True, timeout=120)
        started = [(step, name) for _stamp, event, step, name in calls(work)[before:]
                   if event == "start"]
        run = Run(result.returncode, result.stdout, started)
        if check and result.returncode != 0:
            raise AssertionError(f"stage.py {','.join(stages)} exited {result.returncode}:\n"
                                 f"{result.stdout}")
        return run

    def start_stage(self, work, variant, stages, log, env=None, script=STAGE_SCRIPT):
        """The stage script in the background, its output in log"""
        handle = open(log, "w")
        process = subprocess.Popen(self.command(work, variant, stages, script=script),
                                   env=self.environment(env), stdout=handle,
                                   stderr=subprocess.STDOUT, text=True)
        handle.close()
        return process

    def seed(self, folder, name, database, constraints):
        """A placed database and the SDC beside it, as the seed stage finds them"""
        odb = write(Path(folder) / f"{name}.odb", database)
        write(Path(folder) / f"{name}.sdc", constraints)
        return odb

    def start_lookahead(self, name, database, constraints, make_args="", env=None):
        """flow/lookahead.tcl on a database with no SDC beside it, as the
        tool leaves a replayed copy; returns its result and folder. A
        variable given as None is left unset."""
        inputs = self.folder / "tool" / name
        odb = write(inputs / "replayed.odb", database)
        sdc = write(inputs / "3_6_groute.sdc", constraints)
        out = self.folder / "relief" / "lookahead" / name
        out.mkdir(parents=True)
        variables = {"CONGRELIEF_LOOKAHEAD_IN": str(odb), "CONGRELIEF_LOOKAHEAD_OUT": str(out),
                     "LOOKAHEAD_DESIGN": DESIGN, "LOOKAHEAD_PLATFORM": "asap7",
                     "LOOKAHEAD_SDC": str(sdc), "LOOKAHEAD_MAKE_ARGS": make_args}
        variables.update(env or {})
        environment = {name: value for name, value in self.environment(variables).items()
                       if value is not None}
        result = subprocess.run(LOOKAHEAD_COMMAND, env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=120)
        return result, out

    def lookahead(self, name, database, constraints, make_args="", env=None):
        """A look-ahead that must pass; returns its folder"""
        result, out = self.start_lookahead(name, database, constraints, make_args, env)
        if result.returncode != 0:
            log = out / "stages.log"
            raise AssertionError(f"lookahead.tcl exited {result.returncode}:\n{result.stdout}\n"
                                 f"{read(log) if log.exists() else ''}")
        return out


def wait_for(condition, seconds, what):
    end = time.time() + seconds
    while time.time() < end:
        if condition():
            return
        time.sleep(0.05)
    raise AssertionError(f"timed out after {seconds} s waiting for {what}")
