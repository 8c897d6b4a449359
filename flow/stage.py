#!/usr/bin/env python3
#==============================================================================
# stage.py  Runs flow stages whose inputs changed in content
#==============================================================================
"""Each stage keeps a stamp: the SHA-256 of the previous stage's stamp, the
values of the ORFS variables that the stage reads, and the contents of every
file those values name. A stage runs again only when its stamp changes or its
output is missing. File dates are never used, because the checkout is laid
anew while the build folder is kept.
"""

import argparse
import contextlib
import fcntl
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import time

import yaml

FLOW_HOME = os.environ.get("FLOW_HOME") or sys.exit("stage.py: FLOW_HOME must name the ORFS flow folder")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Stages in flow order, with the ORFS stages whose variables each one reads
STAGES = {
    "synth":     ["synth"],
    "floorplan": ["floorplan"],
    "place":     ["place"],
    "groute":    ["grt"],
    "seed":      [],
    "cts":       ["cts"],
    "grt":       ["grt"],
    "droute":    ["route"],
    "final":     ["final"],
}
ORDER = list(STAGES)

# The project's own variables, by the stages that read them
OWN_VARIABLES = {
    "ROUTER_UTILIZATION":    ["floorplan"],
    "ROUTER_MACRO_CHANNEL":  ["floorplan"],
    "ROUTER_FLOORPLAN_PLAN": ["floorplan"],
    "ROUTER_RTL_DIR":        ["synth"],
    "ROUTER_SRAMS":          ["synth"],
    "POCKET_MIN_WIDTH":      ["floorplan"],
    "POCKET_EDGES":          ["floorplan"],
    "SPM_LOGIC_ROWS":        ["floorplan"],
    "SPM_STACK_ROWS":        ["floorplan"],
    "SPM_CORE_WIDTH":        ["floorplan"],
    "SPM_CORE_HEIGHT":       ["floorplan"],
    "SPM_ORIGIN_X":          ["floorplan"],
    "SPM_ORIGIN_Y":          ["floorplan"],
    "SPM_CHANNEL_EDGE":      ["floorplan"],
    "SPM_CHANNEL_INNER":     ["floorplan"],
    "SPM_CHANNEL_STACK":     ["floorplan"],
    "SPM_CHANNEL_CELL_ROWS": ["floorplan"],
    "SPM_FLOORPLAN_PLAN":    ["floorplan"],
    "SPM_RTL_DIR":           ["synth"],
    "SPM_BANK":              ["synth"],
    "SPM_BANK_LIB":          [],
    "BLOCK_AREA_GROWTH":     ["floorplan", "place"],
    "BLOCK_ROW_FILL":        ["floorplan", "place"],
    "BLOCK_SDC_FILE":        ["cts"],
    "MODE_CLOCK_PORTS":      ["cts"],
    "GRT_HOLD_SLACK_MARGIN": ["grt"],
    "BLOCK_SLOW_SDC_FILE":   [],
}

# Stages holding a detailed route, which may take 15 to 27 GB at full size.
# Routes run at once on the machine, whichever checkout or variant starts
# them, while the sum of their expected peaks stays under the budget. A
# route's expected peak is its design's last measured one, and a route
# with none measured runs alone. Each running route holds the lock file
# shared, and the ledger beside it lists the routes running and waiting.
EXCLUSIVE = {"droute"}
ROUTE_BUDGET_MB = 40 * 1024
ROUTE_LOCK = os.path.join(tempfile.gettempdir(), "congrelief-detailed-route.lock")
ROUTE_LEDGER = os.path.join(tempfile.gettempdir(), "congrelief-detailed-route.ledger")
ROUTE_POLL_SECONDS = 1.0

# Logs that the bars read, by stage. A stage whose log is missing from a
# variant that keeps logs is run or taken again, since a folder written
# before taken stages brought their logs would otherwise stay up to date
# without them.
STAGE_LOGS = {"cts": "4_1_cts.log", "grt": "5_1_grt.log", "droute": "5_2_route.log", "final": "6_report.log"}

# Run settings that do not change any result. RESULTS_* list the files that
# are already built, and are left out as well.
IGNORED = {"NUM_CORES", "FLOW_VARIANT", "WORK_HOME", "DESIGN_CONFIG",
           "DESIGN_DIR", "ROUTER_ROOT", "SPM_ROOT", "FLOW_HOME"}
# OPENROAD_ARGS carries NUM_CORES as -threads, which is dropped from it.


def flow_environment(flow_variables, platform):
    """The environment for ORFS. Variables given to the calling make
    (FLOW_ARGS, RELIEF_CFG and the like) reach ORFS through MAKEFLAGS and
    would enter every stamp. ORFS leaves variables that come from the
    environment out of vars.sh, and so out of the stamp, so the flow's own
    variables and the platform's are dropped from it, and the design's and
    platform's settings stand. The tool's route script sets some of them
    (MIN_CLK_ROUTING_LAYER) before it starts a look-ahead."""
    names = set(flow_variables)
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=")
    platform_config = os.path.join(FLOW_HOME, "platforms", platform, "config.mk")
    if os.path.isfile(platform_config):
        with open(platform_config) as handle:
            names.update(match.group(1) for match in map(pattern.match, handle) if match)
    names.discard("FLOW_HOME")
    return {name: value for name, value in os.environ.items()
            if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")
            and name not in names}


def read_variables(make_args, objects_dir, environment):
    """The flow's resolved variables, as ORFS writes them for a design."""
    subprocess.run(["make", "-C", FLOW_HOME, "--no-print-directory", *make_args, "vars"],
                   check=True, stdout=subprocess.DEVNULL, env=environment)
    values = {}
    pattern = re.compile(r'^export ([A-Za-z_][A-Za-z0-9_]*)="(.*)"$')
    with open(os.path.join(objects_dir, "vars.sh")) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                values[match.group(1)] = match.group(2).replace("${FLOW_HOME}", FLOW_HOME)
    return values


def reads(stage, name, yaml_stages):
    """Whether a stage of ours reads an ORFS variable. Variables with no
    stage, or read by every stage, count in every stage, since a chain that
    starts from a seed would otherwise never see them."""
    if name in OWN_VARIABLES:
        return stage in OWN_VARIABLES[name]
    stages = yaml_stages.get(name) or ["All stages"]
    if "All stages" in stages:
        return True
    return any(orfs in stages for orfs in STAGES[stage])


def file_digest(path, cache={}):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def stage_digest(stage, previous, values, yaml_stages, build_dir, extra_files):
    """The stamp, and the lines that went into it after the previous stamp"""
    lines = []
    for name in sorted(values):
        if name in IGNORED or name.startswith("RESULTS_") or not reads(stage, name, yaml_stages):
            continue
        value = values[name]
        if build_dir in value:
            continue
        if name == "OPENROAD_ARGS":
            value = re.sub(r"\s*-threads\s+\S+", "", value)
        lines.append(f"{name}={value.replace(ROOT, '@ROOT')}\n")
        for token in value.split():
            if os.path.isfile(token):
                lines.append(f"{token.replace(ROOT, '@ROOT')}:{file_digest(token)}\n")
    # A seed's files count by content alone, under their role
    for entry in extra_files:
        label, path = entry if isinstance(entry, tuple) else (entry.replace(ROOT, "@ROOT"), entry)
        lines.append(f"{label}:{file_digest(path)}\n")
    digest = hashlib.sha256()
    digest.update(previous.encode())
    for line in lines:
        digest.update(line.encode())
    return digest.hexdigest(), lines


def explain_change(stamp_file, previous, lines):
    """Prints what differs from the inputs that the kept stamp was made of"""
    inputs_file = stamp_file + ".inputs"
    if not os.path.exists(inputs_file):
        print("stage.py:   no input list kept with the old stamp", flush=True)
        return
    with open(inputs_file) as handle:
        old = handle.readlines()
    if old and old[0].startswith("previous=") and old[0] != f"previous={previous}\n":
        print("stage.py:   the previous stage's stamp changed", flush=True)
    old_set, new_set = set(old[1:]), set(lines)
    for line in sorted(old_set - new_set):
        print(f"stage.py:   was  {line.rstrip()}", flush=True)
    for line in sorted(new_set - old_set):
        print(f"stage.py:   now  {line.rstrip()}", flush=True)


def peak_memory_mb(time_file):
    with open(time_file) as handle:
        for line in handle:
            if "Maximum resident set size" in line:
                return int(line.split(":")[1]) / 1024.0
    return 0.0


def write_stamp(stamp_file, digest, previous, lines, summary, note):
    with open(stamp_file, "w") as handle:
        handle.write(digest + "\n")
    with open(stamp_file + ".inputs", "w") as handle:
        handle.write(f"previous={previous}\n")
        handle.writelines(lines)
    with open(summary, "a") as handle:
        handle.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')}  {note}\n")


def lookahead_outputs(folder, platform, nickname, stage, digest):
    """The results of a look-ahead's stage whose stamp equals this run's: the
    look-ahead ran it through this script on a seed of the same content,
    with the same settings and file contents. Otherwise none."""
    work = os.path.join(os.path.abspath(folder), "orfs")
    results = os.path.join(work, "results", platform, nickname, "lookahead")
    names = {"cts": ["4_cts.odb", "4_cts.sdc"],
             "grt": ["5_1_grt.odb", "5_1_grt.sdc", "route.guide"],
             "droute": ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
             "final": ["6_final.odb", "6_final.sdc", "6_final.spef", "6_final.v", "6_final.gds"]}[stage]
    stamp_file = os.path.join(work, "stamps", "lookahead", stage)
    if not os.path.isfile(stamp_file):
        print(f"stage.py:   look-ahead {stage} not taken: no stamp in {folder}", flush=True)
        return []
    if open(stamp_file).read().strip() != digest:
        print(f"stage.py:   look-ahead {stage} not taken: its stamp differs from this run's", flush=True)
        return []
    paths = [os.path.join(results, name) for name in names]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"stage.py:   look-ahead {stage} not taken: {', '.join(missing)} missing", flush=True)
        return []
    taken = [("results", path) for path in paths]
    if stage in ("droute", "final"):
        taken = [("results", os.path.join(results, name)) for name in sorted(os.listdir(results))
                 if any(name.startswith(prefix) for prefix in STAGE_FILES[stage])]

    # Logs and reports go with the results, since the bars read the route's log
    for kind in ("logs", "reports"):
        folder = os.path.join(work, kind, platform, nickname, "lookahead")
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            if any(name.startswith(prefix) for prefix in STAGE_FILES[stage]):
                taken.append((kind, os.path.join(folder, name)))
    return taken


# Files of each stage in a variant's results, logs and reports, by prefix
STAGE_FILES = {
    "cts":    ["4_", "cts_"],
    "grt":    ["5_1_", "route.guide", "5_global_route", "grt_"],
    "droute": ["5_2_", "5_3_", "5_route", "drt_"],
    "final":  ["6_", "final_"],
}


def reused_outputs(source, platform, nickname, stage, digest, output):
    """The files of a finished variant's stage whose stamp equals this run's,
    given as WORK_HOME:VARIANT. The stamp covers the seed's content and every
    setting, so that stage would give the same result here. Otherwise none."""
    work, _, variant = source.rpartition(":")
    stamp_file = os.path.join(work, "stamps", variant, stage)
    if stage not in STAGE_FILES or not os.path.isfile(stamp_file):
        return []
    if open(stamp_file).read().strip() != digest:
        print(f"stage.py:   {variant} {stage} not reused: its stamp differs from this run's", flush=True)
        return []
    files = []
    for kind in ("results", "logs", "reports"):
        folder = os.path.join(work, kind, platform, nickname, variant)
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            if any(name.startswith(prefix) for prefix in STAGE_FILES[stage]):
                files.append((kind, os.path.join(folder, name)))
    if not os.path.isfile(os.path.join(work, "results", platform, nickname, variant, output)):
        print(f"stage.py:   {variant} {stage} not reused: {output} missing", flush=True)
        return []
    return files


def route_peak(work_homes):
    """The last detailed-route peak that the stamps' summaries of these work
    folders recorded: (time, MB, variant), or None"""
    latest = None
    for work in work_homes:
        for summary in sorted(glob.glob(os.path.join(work, "stamps", "*", "stages.txt"))):
            variant = os.path.basename(os.path.dirname(summary))
            for line in open(summary):
                fields = line.split()
                if len(fields) != 7 or fields[2] != "droute" or fields[4] != "s" or fields[6] != "MB":
                    continue
                when, peak = f"{fields[0]} {fields[1]}", float(fields[5])
                if peak > 0 and (latest is None or when >= latest[0]):
                    latest = (when, peak, variant)
    return latest


def process_start(pid):
    """Start time of a live process, which tells it from a later one that
    took its number"""
    try:
        with open(f"/proc/{pid}/stat") as handle:
            return handle.read().rpartition(")")[2].split()[19]
    except (OSError, IndexError):
        return None


class RouteBudget:
    """Admits one detailed route under the machine's route budget. Routes
    are admitted in the order they came. The first one waiting starts when
    no route runs, or when it and every running route have an expected peak
    and their sum stays under the budget. A route of an older stage script
    holds the lock file alone, and no route starts beside it."""

    def __init__(self, route, stage, peak_mb):
        self.name = f"{route} {stage}"
        self.peak_mb = peak_mb
        self.entry = {"pid": os.getpid(), "start": process_start(os.getpid()), "route": route,
                      "peak_mb": peak_mb, "state": "waiting", "since": time.time()}

    def edit(self, change):
        """Runs change on the ledger's live entries under its lock, and
        writes back what it returns"""
        with open(ROUTE_LEDGER, "a+") as ledger:
            fcntl.flock(ledger, fcntl.LOCK_EX)
            ledger.seek(0)
            entries = []
            for line in ledger:
                try:
                    entry = json.loads(line)
                except ValueError:
                    continue
                started = process_start(entry.get("pid"))
                if started is not None and started == entry.get("start"):
                    entries.append(entry)
            entries, result = change(entries)
            ledger.seek(0)
            ledger.truncate()
            ledger.writelines(json.dumps(entry) + "\n" for entry in entries)
            return result

    def try_admit(self, entries):
        """Whether this route may start now, and why not"""
        if not any(entry["pid"] == self.entry["pid"] for entry in entries):
            entries.append(self.entry)
        running = [entry for entry in entries if entry["state"] == "running"]
        first = min((entry for entry in entries if entry["state"] == "waiting"),
                    key=lambda entry: entry["since"])
        admitted = sum(entry["peak_mb"] or 0 for entry in running)
        alone = [entry["route"] for entry in running if entry["peak_mb"] is None]
        if first["pid"] != self.entry["pid"]:
            return entries, (False, f"{first['route']} came first")
        if running and alone:
            return entries, (False, f"{alone[0]} has no measured peak and runs alone")
        if running and self.peak_mb is None:
            return entries, (False, "it has no measured peak and runs alone")
        if running and admitted + self.peak_mb >= ROUTE_BUDGET_MB:
            return entries, (False, f"{len(running)} running routes expect {admitted:.0f} MB, "
                                    f"and {self.peak_mb:.0f} MB more reaches the budget of "
                                    f"{ROUTE_BUDGET_MB} MB")
        try:
            fcntl.flock(self.lock, fcntl.LOCK_SH | fcntl.LOCK_NB)
        except BlockingIOError:
            return entries, (False, "a route of an older stage script holds the lock")
        for entry in entries:
            if entry["pid"] == self.entry["pid"]:
                entry["state"] = "running"
        return entries, (True, None)

    def __enter__(self):
        self.lock = open(ROUTE_LOCK, "a")
        said = None
        try:
            while True:
                admitted, why = self.edit(self.try_admit)
                if admitted:
                    return self
                if why != said:
                    print(f"stage.py: {self.name} waits for the detailed routes running elsewhere: "
                          f"{why} ({ROUTE_LOCK})", flush=True)
                    said = why
                time.sleep(ROUTE_POLL_SECONDS)
        except BaseException:
            # A route stopped while it waits takes its entry out, as one that ends does
            self.__exit__()
            raise

    def __exit__(self, *error):
        self.edit(lambda entries: ([entry for entry in entries
                                    if entry["pid"] != self.entry["pid"]], None))
        self.lock.close()


def stage_seconds(work, variant, stage):
    """Run time of a stage as its stamps' summary recorded it"""
    seconds = 0.0
    summary = os.path.join(work, "stamps", variant, "stages.txt")
    if os.path.isfile(summary):
        for line in open(summary):
            fields = line.split()
            if len(fields) >= 5 and fields[2] == stage and fields[4] == "s":
                seconds = float(fields[3])
            match = re.search(rf"\s{stage}\s+reused from \S+, which took ([0-9]+) s", line)
            if match:
                seconds = float(match.group(1))
    return seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--variant", default="base")
    parser.add_argument("--platform", default="asap7", help="ORFS platform of the design")
    parser.add_argument("--stages", required=True, help="comma-separated stage names")
    parser.add_argument("--from-odb", help="database that the seed stage copies in as 3_place.odb")
    parser.add_argument("--make-args", default="", help="extra ORFS variables, NAME=VALUE ...")
    parser.add_argument("--from-lookahead",
                        help="look-ahead folder whose tree, global route and, after its "
                             "detailed step, detailed route and final stage are taken where "
                             "their stamps equal this run's")
    parser.add_argument("--reuse", action="append", default=[],
                        help="WORK_HOME:VARIANT of a finished run whose stages are copied "
                             "where their stamps equal this run's")
    parser.add_argument("--work-home", help="ORFS work folder, build/DESIGN unless given")
    parser.add_argument("--dry-run", action="store_true",
                        help="say which stages would run, and why, without running them")
    parser.add_argument("--force", action="store_true",
                        help="run every requested stage, even where its stamp matches")
    options = parser.parse_args()

    build_dir = os.path.abspath(options.work_home or os.path.join(ROOT, "build", options.design))
    nickname = options.design
    platform = options.platform
    results = os.path.join(build_dir, "results", platform, nickname, options.variant)
    objects = os.path.join(build_dir, "objects", platform, nickname, options.variant)
    logs = os.path.join(build_dir, "logs", platform, nickname, options.variant)
    stamps = os.path.join(build_dir, "stamps", options.variant)
    os.makedirs(stamps, exist_ok=True)

    make_args = [f"DESIGN_CONFIG={ROOT}/flow/{options.design}/config.mk",
                 f"WORK_HOME={build_dir}",
                 f"FLOW_VARIANT={options.variant}",
                 f"NUM_CORES={os.environ.get('NUM_CORES', '8')}",
                 *shlex.split(options.make_args)]
    orfs = ["make", "-C", FLOW_HOME, "--no-print-directory", *make_args]

    # Commands and outputs of each stage
    groute_script = os.path.join(ROOT, "flow", "groute_at_place.tcl")
    commands = {
        "synth":     ([orfs + ["do-yosys-canonicalize", "do-yosys", "do-1_synth"]], "1_synth.odb", []),
        "floorplan": ([orfs + ["do-floorplan"]], "2_floorplan.odb", []),
        "place":     ([orfs + ["do-place"]], "3_place.odb", []),
        "groute":    ([orfs + ["run", f"RUN_SCRIPT={groute_script}",
                               "RUN_LOG_NAME_STEM=3_6_groute"]],
                      "3_6_groute.odb", [groute_script]),
        "cts":       ([orfs + ["do-cts"]], "4_cts.odb", []),
        "grt":       ([orfs + ["do-5_1_grt"]], "5_1_grt.odb", []),
        "droute":    ([orfs + ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"]],
                      "5_route.odb", []),
        "final":     ([orfs + ["do-finish"], orfs + ["do-gds"]], "6_final.gds", []),
    }
    if options.from_odb:
        source = os.path.abspath(options.from_odb)
        sdc = os.path.splitext(source)[0] + ".sdc"
        commands["seed"] = ([["mkdir", "-p", results],
                             ["cp", source, os.path.join(results, "3_place.odb")],
                             ["cp", sdc, os.path.join(results, "3_place.sdc")]],
                            "3_place.odb", [("seed.odb", source), ("seed.sdc", sdc)])

    with open(os.path.join(FLOW_HOME, "scripts", "variables.yaml")) as handle:
        yaml_stages = {name: (entry or {}).get("stages")
                       for name, entry in yaml.safe_load(handle).items()}

    os.makedirs(objects, exist_ok=True)
    environment = flow_environment(yaml_stages, platform)
    values = read_variables(make_args, objects, environment)

    requested = options.stages.split(",")
    for stage in requested:
        if stage not in commands:
            sys.exit(f"stage.py: unknown stage or missing --from-odb: {stage}")

    # The stamp chain starts at the stage before the first one requested. A
    # seed starts a chain of its own.
    first = ORDER.index(requested[0])
    previous = ""
    for stage in reversed(ORDER[:first] if requested[0] != "seed" else []):
        stamp_file = os.path.join(stamps, stage)
        if os.path.exists(stamp_file):
            previous = open(stamp_file).read().strip()
            break
    summary = os.path.join(stamps, "stages.txt")

    for stage in requested:
        steps, output, extra = commands[stage]
        digest, lines = stage_digest(stage, previous, values, yaml_stages, build_dir, extra)
        stamp_file = os.path.join(stamps, stage)
        current = open(stamp_file).read().strip() if os.path.exists(stamp_file) else ""
        log_missing = (stage in STAGE_LOGS and os.path.isdir(logs)
                       and not os.path.exists(os.path.join(logs, STAGE_LOGS[stage])))
        if not options.force and current == digest and os.path.exists(os.path.join(results, output)):
            if not log_missing:
                print(f"stage.py: {options.design}/{options.variant} {stage} is up to date")
                previous = digest
                continue
            print(f"stage.py: {options.design}/{options.variant} {stage} has no {STAGE_LOGS[stage]}, "
                  f"so it is done again", flush=True)
        if current and current != digest:
            print(f"stage.py: {options.design}/{options.variant} {stage} inputs changed", flush=True)
            explain_change(stamp_file, previous, lines)
        if options.dry_run:
            print(f"stage.py: {options.design}/{options.variant} {stage} would run (stamp {digest})",
                  flush=True)
            previous = digest
            continue

        if os.path.exists(stamp_file):
            os.remove(stamp_file)

        taken = []
        if options.from_lookahead and stage in ("cts", "grt", "droute", "final") and not options.dry_run:
            taken = lookahead_outputs(options.from_lookahead, platform, nickname, stage, digest)
        if taken:
            folders = {"results": results, "logs": logs,
                       "reports": os.path.join(build_dir, "reports", platform, nickname, options.variant)}
            for kind, path in taken:
                os.makedirs(folders[kind], exist_ok=True)
                subprocess.run(["cp", "-r", path, folders[kind]], check=True)
            write_stamp(stamp_file, digest, previous, lines, summary,
                        f"{stage:<10} taken from {options.from_lookahead}")
            print(f"stage.py: {options.design}/{options.variant} {stage} taken from the look-ahead",
                  flush=True)
            previous = digest
            continue

        reused = []
        for source in options.reuse:
            reused = reused_outputs(source, platform, nickname, stage, digest, output)
            if reused:
                break
        if reused:
            folders = {"results": results, "logs": logs,
                       "reports": os.path.join(build_dir, "reports", platform, nickname, options.variant)}
            for kind, path in reused:
                os.makedirs(folders[kind], exist_ok=True)
                subprocess.run(["cp", "-r", path, folders[kind]], check=True)
            work, _, variant = source.rpartition(":")
            seconds = stage_seconds(work, variant, stage)
            write_stamp(stamp_file, digest, previous, lines, summary,
                        f"{stage:<10} reused from {variant}, which took {seconds:.0f} s")
            print(f"stage.py: {options.design}/{options.variant} {stage} reused from {variant} "
                  f"({seconds:.0f} s there)", flush=True)
            previous = digest
            continue

        time_file = os.path.join(stamps, f"{stage}.time")
        budget = contextlib.nullcontext()
        if stage in EXCLUSIVE:
            measured = route_peak([build_dir] + [source.rpartition(":")[0] for source in options.reuse])
            if measured:
                print(f"stage.py: {options.design}/{options.variant} {stage} expects a peak of "
                      f"{measured[1]:.0f} MB, as the route of {measured[2]} measured at {measured[0]}",
                      flush=True)
            else:
                print(f"stage.py: {options.design}/{options.variant} {stage} has no measured peak, "
                      f"so it runs alone", flush=True)
            budget = RouteBudget(f"{options.design}/{options.variant}", stage, measured and measured[1])
        with budget:
            print(f"stage.py: {options.design}/{options.variant} {stage} running", flush=True)
            start = time.time()
            peak = 0.0
            for step in steps:
                result = subprocess.run(["/usr/bin/time", "-v", "-o", time_file, *step], env=environment)
                peak = max(peak, peak_memory_mb(time_file))
                if result.returncode != 0:
                    sys.exit(f"stage.py: {options.design}/{options.variant} {stage} failed; logs in {logs}")
            elapsed = time.time() - start

        write_stamp(stamp_file, digest, previous, lines, summary,
                    f"{stage:<10} {elapsed:8.0f} s  {peak:8.0f} MB")
        print(f"stage.py: {options.design}/{options.variant} {stage} done in "
              f"{elapsed:.0f} s, peak {peak:.0f} MB", flush=True)
        previous = digest


if __name__ == "__main__":
    main()
