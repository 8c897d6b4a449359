#!/usr/bin/env python3
#==============================================================================
# judge_bars.py  Relieved block's sign-off against the baseline's
#==============================================================================
import argparse
import json
import re
import sys

AREA_BAR_PCT = 3.0
DECKS = ("drc", "lvs")

# Figures are printed to five significant digits, so equal values can
# differ in the last one between runs
TOLERANCE_NS = 1e-6

SLACK_TEXT = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least 0\)")
MISS_TEXT = re.compile(r"; ([0-9]+) of [0-9]+ endpoints miss, by ([0-9.]+(?:e-?[0-9]+)?) ns in all")
COUNT_TEXTS = [re.compile(r"; ([0-9]+) of [0-9]+ [a-z ]+ (?:over|miss|fail)"),
               re.compile(r"^([0-9]+) in "),
               re.compile(r"^([0-9]+) of [0-9]+ "),
               re.compile(r"^([0-9]+) of '"),
               re.compile(r"^([0-9]+) [a-z]")]
OVERFLOW_TEXT = re.compile(r"^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+ /\s*[0-9]+ /\s*([0-9]+)\s*$")


class Undecided(Exception):
    pass


def load(folder):
    try:
        with open(f"{folder}/report.json") as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Undecided(f"no sign-off report in {folder}: {error}")


def item(report, group, name):
    check = report["checks"].get(group)
    if check is None:
        raise Undecided(f"{report['name']}: no {group} check")
    for entry in check.get("items", []):
        if entry["name"] == name:
            return entry
    raise Undecided(f"{report['name']}: no item {group}/{name}")


# WNS and TNS of one timing item, TNS as a negative sum
def slack(report, kind, mode, corner):
    entry = item(report, "slack", f"{kind}/{mode}/{corner}")
    found = SLACK_TEXT.match(entry["text"])
    if not found:
        raise Undecided(f"{report['name']}: cannot read {entry['name']}: {entry['text']}")
    wns = float(found.group(1))
    miss = MISS_TEXT.search(entry["text"])
    if miss:
        tns = -float(miss.group(2))
    elif wns < 0:
        raise Undecided(f"{report['name']}: {entry['name']} misses but gives no sum")
    else:
        tns = 0.0
    return wns, tns


def count(entry):
    for pattern in COUNT_TEXTS:
        found = pattern.search(entry["text"])
        if found:
            return int(found.group(1))
    return None


def overflow(log_path):
    total = None
    try:
        with open(log_path) as handle:
            for line in handle:
                found = OVERFLOW_TEXT.match(line.strip())
                if found:
                    total = int(found.group(1))
    except OSError as error:
        raise Undecided(f"no global-route log: {error}")
    if total is None:
        raise Undecided(f"{log_path}: no congestion report's total line")
    return total


# Modes as the baseline's setup items at the slow corner name them
def modes(report, corner):
    check = report["checks"].get("slack")
    if check is None:
        raise Undecided(f"{report['name']}: no slack check")
    found = []
    for entry in check.get("items", []):
        parts = entry["name"].split("/")
        if len(parts) == 3 and parts[0] == "setup" and parts[2] == corner and parts[1] not in found:
            found.append(parts[1])
    if not found:
        raise Undecided(f"{report['name']}: no setup item at corner {corner}")
    return found


def judge(baseline, noedit, relief, grt_log, slow="SS", fast="FF"):
    rows = []
    timed = [("setup", slow), ("hold", fast)]
    mode_names = modes(baseline, slow)

    def bar(name, passed, text):
        rows.append((name, "pass" if passed else "FAIL", text))

    # Routing
    violations = relief["figures"].get("router_violations")
    if violations is None:
        raise Undecided("relief report gives no router_violations")
    bar("detailed-route violations", violations == 0,
        f"{violations} (baseline {baseline['figures'].get('router_violations')})")
    total = overflow(grt_log)
    bar("global-route overflow", total == 0, f"{total}")

    # Timing, with the no-edit run's noise
    for kind, corner in timed:
        for index, figure in enumerate(("WNS", "TNS")):
            noise = min(abs(slack(noedit, kind, mode, corner)[index] -
                            slack(baseline, kind, mode, corner)[index]) for mode in mode_names)
            for mode in mode_names:
                base = slack(baseline, kind, mode, corner)[index]
                now = slack(relief, kind, mode, corner)[index]
                passed = now >= base - noise - TOLERANCE_NS
                bar(f"{kind} {figure} {mode} {corner}", passed,
                    f"{now:+.4f} ns against {base:+.4f} ns, noise {noise:.4f} ns")

    # Placement and area
    placement = relief["checks"].get("placement")
    if placement is None:
        raise Undecided("relief report has no placement check")
    bar("legal placement", placement["status"] == "pass", placement["status"])
    base_area = baseline["figures"].get("cell_area_um2")
    area = relief["figures"].get("cell_area_um2")
    if base_area is None or area is None:
        raise Undecided("baseline or relief report gives no cell_area_um2 figure")
    growth = 100.0 * (area - base_area) / base_area
    bar("cell area", growth <= AREA_BAR_PCT, f"{area:.1f} um2, {growth:+.2f}% (at most +{AREA_BAR_PCT}%)")

    # Equivalence to the synthesized netlist
    equiv = relief["checks"].get("equiv")
    if equiv is None:
        raise Undecided("relief report has no equiv check")
    bar("logic equivalence", equiv["status"] == "pass", equiv["status"])

    # The decks count among the other classes, so both runs must have them
    for name, report in (("baseline", baseline), ("relief", relief)):
        for group in DECKS:
            if group not in report["checks"]:
                raise Undecided(f"{name} report has no {group} check: the decks did not run")

    # Every other class, item by item
    judged = {("slack", f"{kind}/{mode}/{corner}") for kind, corner in timed for mode in mode_names}
    for group, check in baseline["checks"].items():
        for entry in check.get("items", []):
            if entry["status"] == "error":
                raise Undecided(f"baseline {group}/{entry['name']} did not run: {entry['text']}")
    # A check that ran on the baseline and not on the relieved block leaves
    # its class unjudged
    for group, check in baseline["checks"].items():
        after = relief["checks"].get(group)
        if after is None or after["status"] in ("error", "not run"):
            state = "missing" if after is None else after["status"]
            raise Undecided(f"relief {group} check did not run ({state}), baseline {check['status']}")
    grown = []
    for group, check in relief["checks"].items():
        if group in ("placement", "equiv"):
            continue
        if check["status"] in ("error", "not run"):
            raise Undecided(f"relief {group} check did not run ({check['status']})")
        for entry in check.get("items", []):
            if entry["status"] == "pass" or (group, entry["name"]) in judged:
                continue
            if entry["status"] == "error":
                raise Undecided(f"relief {group}/{entry['name']} did not run: {entry['text']}")
            if group == "routing" and entry["name"].startswith("rules/"):
                continue
            try:
                before = item(baseline, group, entry["name"])
            except Undecided:
                grown.append(f"{group}/{entry['name']}: new")
                continue
            if before["status"] == "pass":
                grown.append(f"{group}/{entry['name']}: new")
                continue
            now_count, base_count = count(entry), count(before)
            if now_count is None or base_count is None:
                raise Undecided(f"cannot compare {group}/{entry['name']}: {entry['text']}")
            if now_count > base_count:
                grown.append(f"{group}/{entry['name']}: {base_count} to {now_count}")
    bar("no other class grown", not grown, ", ".join(grown) or "none")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--baseline", required=True, help="sign-off folder of the baseline")
    parser.add_argument("--noedit", required=True, help="sign-off folder of the no-edit run")
    parser.add_argument("--relief", required=True, help="sign-off folder of the relieved run")
    parser.add_argument("--grt-log", required=True, help="relieved run's 5_1_grt.log")
    parser.add_argument("--slow-corner", default="SS", help="sign-off corner of the setup bars")
    parser.add_argument("--fast-corner", default="FF", help="sign-off corner of the hold bars")
    args = parser.parse_args()

    try:
        rows = judge(load(args.baseline), load(args.noedit), load(args.relief), args.grt_log,
                     args.slow_corner, args.fast_corner)
    except Undecided as error:
        print(f"judge_bars: undecided: {error}")
        return 1

    width = max(len(name) for name, _, _ in rows)
    for name, verdict, text in rows:
        print(f"{name:<{width}}  {verdict:<4}  {text}")
    failed = [name for name, verdict, _ in rows if verdict != "pass"]
    print(f"judge_bars: {len(rows) - len(failed)} of {len(rows)} bars met" +
          (f", failed: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
