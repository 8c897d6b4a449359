#!/usr/bin/env python3
#==============================================================================
# relief_tried.py  Failure to relieve in a relief run's report
#==============================================================================
import json
import sys


class Unreadable(Exception):
    pass


def field(record, key, where):
    if not isinstance(record, dict) or key not in record:
        raise Unreadable(f"{where} has no '{key}'")
    return record[key]


def count(record, key, where):
    value = field(record, key, where)
    if isinstance(value, bool) or not isinstance(value, int) or value < 0:
        raise Unreadable(f"{where}.{key} is not a count: {value!r}")
    return value


def judge(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    runtime = field(report, "runtime", path)
    trials = count(runtime, "trials", "runtime")
    stopped = count(runtime, "time_stopped", "runtime")
    spots = field(report, "hotspots", path)
    if not isinstance(spots, list):
        raise Unreadable(f"hotspots in {path} is not a list")
    results = [field(spot, "result", f"hotspot {number + 1}") for number, spot in enumerate(spots)]
    open_spots = results.count("open")

    # The block handed back is the baseline itself, whatever the bars give
    if trials == 0 and stopped > 0 and open_spots > 0:
        return 1, (f"relief: failure to relieve: {open_spots} spots open, no trial, {stopped}"
                   " candidates or actions left untried by the time guard")
    return 0, f"relief: {trials} trials, {open_spots} spots open"


def main():
    if len(sys.argv) != 2:
        print("usage: relief_tried.py REPORT_JSON", file=sys.stderr)
        return 2
    try:
        status, line = judge(sys.argv[1])
    except Unreadable as error:
        print(f"relief: cannot judge the relief run: {error}")
        return 2
    print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
