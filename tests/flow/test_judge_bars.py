#==============================================================================
# test_judge_bars.py  Release bars judged by flow/judge_bars.py
#==============================================================================

import copy
import json
import os
import re
import shutil
import subprocess
import unittest
from pathlib import Path

from flowtools import BUILD, ROOT, write

# A copy with a planted fault can stand in for the script
JUDGE_SCRIPT = Path(os.environ.get("JUDGE_BARS_SCRIPT") or ROOT / "flow" / "judge_bars.py")

# Slack of each timing item of the template: (worst slack in ns, endpoints
# missed, their sum in ns). Only setup at SS misses, as on the router.
TEMPLATE_SLACK = {
    ("setup", "func", "SS"): (-0.100000, 20, 1.5),
    ("setup", "func", "TT"): (0.215120, 0, 0.0),
    ("setup", "func", "FF"): (0.414050, 0, 0.0),
    ("hold", "func", "SS"): (0.031068, 0, 0.0),
    ("hold", "func", "TT"): (0.020089, 0, 0.0),
    ("hold", "func", "FF"): (0.004743, 0, 0.0),
    ("setup", "slow", "SS"): (-0.040000, 10, 0.3),
    ("setup", "slow", "TT"): (0.813943, 0, 0.0),
    ("setup", "slow", "FF"): (1.040420, 0, 0.0),
    ("hold", "slow", "SS"): (0.026974, 0, 0.0),
    ("hold", "slow", "TT"): (0.017412, 0, 0.0),
    ("hold", "slow", "FF"): (0.004743, 0, 0.0),
}

BASELINE_AREA = 1000.0
BASELINE_VIOLATIONS = 8

# Markers of the ASAP7 rules that stock blocks break too. Sign-off gives
# them as a figure and judges none of them.
STOCK_MARKERS = 22998
STOCK_RULES = 16

# Rows of a global-route congestion table, as ORFS prints them
GRT_HEADER = """\
[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
M1                   0             0            0.00%             0 /  0 /  0
M2              226208        120405           53.23%             0 /  0 /  0
M3              311322        163330           52.46%             0 /  0 /  0
M4              239582         61386           25.62%             0 /  0 /  0
M5              268656         48069           17.89%             0 /  0 /  0
M6              206108         15639            7.59%             0 /  0 /  0
M7              232848          1156            0.50%             0 /  0 /  0
---------------------------------------------------------------------------------------
"""
GRT_CLEAN_TOTAL = "Total          1484724        409985           27.61%             0 /  0 /  0\n"
GRT_OVERFLOW_TOTAL = "Total          1484724        421337           28.38%            12 /  9 / 57\n"
GRT_TAIL = """
[INFO GRT-0018] Total wirelength: 316126 um
[INFO GRT-0014] Routed nets: 48822
"""


# Bars in the order the script prints them
BARS = [
    "detailed-route violations",
    "global-route overflow",
    "setup WNS func SS",
    "setup WNS slow SS",
    "setup TNS func SS",
    "setup TNS slow SS",
    "hold WNS func FF",
    "hold WNS slow FF",
    "hold TNS func FF",
    "hold TNS slow FF",
    "legal placement",
    "cell area",
    "logic equivalence",
    "no other class grown",
]
BAR_LINE = re.compile(r"^(?P<name>\S.*?)\s{2,}(?P<verdict>pass|FAIL)\s{2,}(?P<text>.*)$")


#------------------------------------------------------------------------------
# Report builders
#------------------------------------------------------------------------------
def slack_text(kind, mode, slack, missed, total):
    text = f"{slack:.6f} ns (at least 0), u_source_{kind}_{mode}/Q to u_sink_{kind}_{mode}/D"
    if missed:
        text += f"; {missed} of 8080 endpoints miss, by {total:.6f} ns in all"
    return text


def item(name, status, text):
    return {"name": name, "status": status, "text": text}


def check(status, items, notes=(), figures=None):
    figures = {name: {"value": value, "recorded": False, "scale": None}
               for name, value in (figures or {}).items()}
    return {"status": status, "seconds": 1.0, "figures": figures, "notes": list(notes),
            "items": items}


def stream_items():
    """Items that compare the streamed layout with the database"""
    return [
        item("gds/wires", "pass", "0 wires, vias or pins of the database are missing from the GDS"),
        item("gds/cells", "pass", "0 cells differ between the GDS and the database"),
    ]


def drc_check(markers=STOCK_MARKERS):
    """The drc deck on ASAP7, clean in every rule that stock blocks keep"""
    return check("pass", stream_items() + [
        item("deck", "pass", "ran 258 rules; markers in drc/violations.txt"),
    ], [
        "black boxes with no layout, taken as their LEF pins: fakeram7_128x64",
        "the deck ran on 36 of the die's 144 windows; --seed draws others",
        f"{markers} markers lie in {STOCK_RULES} rules that stock blocks break too, "
        "and are not judged",
    ], {"drc_violations": 0, "drc_stock_markers": markers})


def lvs_check():
    """The lvs group on ASAP7, which traces the metal to the cells' pins"""
    return check("pass", stream_items() + [
        item("wells", "pass", "0 n-wells reach no tap (fill every row)"),
        item("devices", "pass", "0 shapes on device layers are drawn over the cells"),
        item("ports", "pass", "0 of 718 ports lack their label on their pin"),
        item("shorts", "pass", "0 shorts"),
        item("opens", "pass", "0 of 49770 nets open"),
    ], [
        "black boxes with no layout, taken as their LEF pins: fakeram7_128x64",
        "asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, "
        "and no device was extracted",
    ])


def template():
    """A baseline report at 1000 um2 with 8 route violations and clean decks"""
    report = {
        "version": "1.6d", "name": "noc_router-release", "top": "noc_router_top",
        "verdict": "FAIL", "release": False, "not_run": ["lock", "design", "bench"],
        "figures": {"placed_cells": 47464, "cell_area_um2": BASELINE_AREA,
                    "router_violations": BASELINE_VIOLATIONS, "drc_violations": 0,
                    "drc_stock_markers": STOCK_MARKERS},
        "checks": {
            "equiv": check("pass", [
                item("ports", "pass", "the same port bits as the synthesised netlist"),
                item("outputs", "pass", "353 of 353 outputs proved equal to the synthesised netlist"),
                item("registers", "pass",
                     "7356 of 7356 registers' next states proved equal to the synthesised netlist"),
            ]),
            "placement": check("pass", [
                item("placed", "pass", "0 instances are not placed"),
                item("legal", "pass", "check_placement: clean"),
            ]),
            "routing": check("fail", [
                item("opens", "pass", "0 of 49124 signal nets open"),
                item("rules/Metal_Spacing/M4", "fail",
                     f"{BASELINE_VIOLATIONS} in routing/violations.txt: u_macro and u_net at "
                     "18.760 23.784 um"),
                item("shorts", "pass", "0 shorts"),
            ]),
            "slack": check("fail", []),
            "clocks": check("fail", [
                item("tree/func", "pass", "7366 clock pins"),
                item("slew/func/TT", "fail",
                     "65.720 ps (at most 60), u_register/CLK; 3 of 7356 pins over"),
            ]),
            "macros": check("pass", [
                item("overlap", "pass", "0 overlaps"),
                item("supply/fakeram7_128x64", "pass", "0 faults"),
            ]),
            "electrical": check("pass", [
                item("slew/func/SS", "pass", "0 pins over; worst _45341_/A2 0.2714 ns (at most 0.32)"),
                item("capacitance/func/SS", "pass",
                     "0 pins over; worst _42160_/Y 12.46 fF (at most 23.04)"),
            ]),
            "drc": drc_check(),
            "lvs": lvs_check(),
        },
    }
    for (kind, mode, corner), figures in TEMPLATE_SLACK.items():
        set_slack(report, kind, mode, corner, *figures)
    return report


def relieved(report):
    """The same block with its route violations cleared"""
    report = copy.deepcopy(report)
    report["figures"]["router_violations"] = 0
    routing = report["checks"]["routing"]
    routing["items"] = [entry for entry in routing["items"] if not entry["name"].startswith("rules/")]
    routing["status"] = "pass"
    return report


def find_item(report, group, name):
    for entry in report["checks"][group]["items"]:
        if entry["name"] == name:
            return entry
    raise KeyError(f"{group}:{name}")


def set_slack(report, kind, mode, corner, slack, missed=0, total=0.0):
    """A timing item and its figure, failing when an endpoint misses"""
    name = f"{kind}/{mode}/{corner}"
    status = "fail" if missed else "pass"
    text = slack_text(kind, mode, slack, missed, total)
    items = report["checks"]["slack"]["items"]
    for entry in items:
        if entry["name"] == name:
            entry.update(status=status, text=text)
            break
    else:
        items.append(item(name, status, text))
    report["figures"][f"{kind}_slack_{mode}_{corner}_ns"] = round(slack, 6)
    report["checks"]["slack"]["status"] = \
        "fail" if any(entry["status"] == "fail" for entry in items) else "pass"


def set_rule(report, rule, markers):
    """A drc rule that stock blocks keep, broken by as many markers"""
    text = (f"{markers} of 'Min. spacing between two M2' edges, when both edges are > 36 nm : "
            "18nm' at (41.52, 87.31) in noc_router_top, (41.60, 87.31) in noc_router_top, "
            f"(102.47, 12.05) in noc_router_top and {markers - 3} more; stock blocks have none")
    drc = report["checks"]["drc"]
    name = f"rule/{rule}"
    if not any(entry["name"] == name for entry in drc["items"]):
        drc["items"].append(item(name, "fail", text))
    set_item(report, "drc", name, "fail", text)
    rules = [entry for entry in drc["items"] if entry["name"].startswith("rule/")]
    total = sum(int(entry["text"].split()[0]) for entry in rules)
    drc["figures"]["drc_violations"]["value"] = total
    report["figures"]["drc_violations"] = total


def rename_corners(report, names):
    """Timing items and figures under other corner names"""
    for entry in report["checks"]["slack"]["items"]:
        kind, mode, corner = entry["name"].split("/")
        entry["name"] = f"{kind}/{mode}/{names[corner]}"
    for figure in [name for name in report["figures"] if "_slack_" in name]:
        stem, corner, unit = figure.rsplit("_", 2)
        report["figures"][f"{stem}_{names[corner]}_{unit}"] = report["figures"].pop(figure)


def set_item(report, group, name, status, text):
    entry = find_item(report, group, name)
    entry.update(status=status, text=text)
    report["checks"][group]["status"] = \
        "fail" if any(entry["status"] == "fail" for entry in report["checks"][group]["items"]) \
        else "pass"


#------------------------------------------------------------------------------
# Judgement
#------------------------------------------------------------------------------
class Judgement:
    """One call of the script: exit status, bar lines and the last line"""

    def __init__(self, status, output):
        self.status = status
        self.output = output
        self.lines = output.strip().splitlines()
        self.last = self.lines[-1] if self.lines else ""
        self.bars = {}
        for line in self.lines:
            match = BAR_LINE.match(line)
            if match:
                self.bars[match["name"]] = (match["verdict"], match["text"])

    def failed(self):
        return [name for name, (verdict, _) in self.bars.items() if verdict == "FAIL"]

    def undecided(self):
        return [line for line in self.lines if line.startswith("judge_bars: undecided:")]


class JudgeBars(unittest.TestCase):

    def setUp(self):
        self.folder = BUILD / "judge_bars" / self._testMethodName
        shutil.rmtree(self.folder, ignore_errors=True)
        self.baseline = template()
        self.noedit = copy.deepcopy(self.baseline)
        self.relief = relieved(self.baseline)
        self.grt_log = GRT_HEADER + GRT_CLEAN_TOTAL + GRT_TAIL

    def judge(self, skip=(), raw=None, options=()):
        """Writes the three reports and the log, unless named in skip, and
        runs the script on them. raw gives a run's report file as text."""
        raw = raw or {}
        arguments = []
        for run, report in (("baseline", self.baseline), ("noedit", self.noedit),
                            ("relief", self.relief)):
            folder = self.folder / run
            folder.mkdir(parents=True, exist_ok=True)
            report = dict(report, name=f"noc_router-release_{run}")
            if run in raw:
                write(folder / "report.json", raw[run])
            elif run not in skip:
                write(folder / "report.json", json.dumps(report, indent=1))
            arguments += [f"--{run}", str(folder)]
        log = self.folder / "relief_grt" / "5_1_grt.log"
        if "grt_log" not in skip:
            write(log, self.grt_log)
        result = subprocess.run(["python3", str(JUDGE_SCRIPT), *arguments, "--grt-log", str(log),
                                 *options],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=60)
        return Judgement(result.returncode, result.stdout)

    def assert_met(self, judgement, bars=BARS):
        self.assertEqual(judgement.status, 0, judgement.output)
        self.assertEqual(list(judgement.bars), bars, judgement.output)
        self.assertEqual(judgement.failed(), [], judgement.output)
        self.assertEqual(judgement.last, f"judge_bars: {len(bars)} of {len(bars)} bars met",
                         judgement.output)

    def assert_failed(self, judgement, *names, bars=BARS):
        """Exactly the bars named, in the order printed, are missed"""
        self.assertEqual(judgement.status, 1, judgement.output)
        self.assertEqual(list(judgement.bars), bars, judgement.output)
        self.assertEqual(judgement.failed(), list(names), judgement.output)
        self.assertEqual(judgement.last,
                         f"judge_bars: {len(bars) - len(names)} of {len(bars)} bars met, "
                         f"failed: {', '.join(names)}", judgement.output)

    def assert_undecided(self, judgement, *words):
        """Undecided, with the cause named on the undecided line"""
        self.assertEqual(judgement.status, 1, judgement.output)
        lines = judgement.undecided()
        self.assertTrue(lines, judgement.output)
        for word in words:
            self.assertIn(word, "\n".join(lines), judgement.output)
        self.assertNotIn(f"{len(BARS)} of {len(BARS)} bars met", judgement.output)

    #--------------------------------------------------------------------------
    # Every bar met
    #--------------------------------------------------------------------------
    def test_all_bars_met(self):
        self.assert_met(self.judge())

    def test_failing_item_count_equal_to_baseline_is_met(self):
        self.assertEqual(find_item(self.relief, "clocks", "slew/func/TT")["status"], "fail")
        self.assert_met(self.judge())

    def test_failing_item_count_below_baseline_is_met(self):
        set_item(self.relief, "clocks", "slew/func/TT", "fail",
                 "60.182 ps (at most 60), u_register/CLK; 1 of 7356 pins over")
        self.assert_met(self.judge())

    # Setup is judged at SS and hold at FF only
    def test_losses_at_other_corners_are_not_judged(self):
        set_slack(self.relief, "setup", "func", "TT", 0.150000)
        set_slack(self.relief, "setup", "slow", "FF", 0.900000)
        set_slack(self.relief, "hold", "func", "SS", 0.010000)
        set_slack(self.relief, "hold", "slow", "TT", 0.005000)
        self.assert_met(self.judge())

    def test_timing_gain_is_met(self):
        set_slack(self.relief, "setup", "func", "SS", -0.080000, 15, 1.1)
        set_slack(self.relief, "hold", "slow", "FF", 0.006000)
        self.assert_met(self.judge())

    # Sign-off marks a check with nothing to judge n/a, with its reason
    def test_check_with_nothing_to_judge_is_met(self):
        for report in (self.baseline, self.noedit, self.relief):
            report["checks"]["antenna"] = check("n/a", [], ["the kit has no antenna rules"])
        self.assert_met(self.judge())

    #--------------------------------------------------------------------------
    # One bar missed
    #--------------------------------------------------------------------------
    # Fewer violations than the baseline still miss: the bar is zero
    def test_route_violations(self):
        self.relief["figures"]["router_violations"] = 2
        self.relief["checks"]["routing"] = copy.deepcopy(self.baseline["checks"]["routing"])
        set_item(self.relief, "routing", "rules/Metal_Spacing/M4", "fail",
                 "2 in routing/violations.txt: u_macro and u_net at 18.760 23.784 um")
        self.assert_failed(self.judge(), "detailed-route violations")

    def test_route_overflow(self):
        self.grt_log = GRT_HEADER + GRT_OVERFLOW_TOTAL + GRT_TAIL
        self.assert_failed(self.judge(), "global-route overflow")

    def test_setup_wns_func(self):
        set_slack(self.relief, "setup", "func", "SS", -0.105000, 20, 1.5)
        self.assert_failed(self.judge(), "setup WNS func SS")

    def test_setup_wns_slow(self):
        set_slack(self.relief, "setup", "slow", "SS", -0.045000, 10, 0.3)
        self.assert_failed(self.judge(), "setup WNS slow SS")

    def test_setup_tns_func(self):
        set_slack(self.relief, "setup", "func", "SS", -0.100000, 22, 1.6)
        self.assert_failed(self.judge(), "setup TNS func SS")

    def test_setup_tns_slow(self):
        set_slack(self.relief, "setup", "slow", "SS", -0.040000, 10, 0.35)
        self.assert_failed(self.judge(), "setup TNS slow SS")

    # Sign-off prints six decimals, so 2e-6 ns is a loss
    def test_setup_wns_loss_of_two_millionths(self):
        set_slack(self.relief, "setup", "func", "SS", -0.100002, 20, 1.5)
        self.assert_failed(self.judge(), "setup WNS func SS")

    def test_hold_wns_func_missed(self):
        set_slack(self.relief, "hold", "func", "FF", -0.002100, 3, 0.005)
        self.assert_failed(self.judge(), "hold WNS func FF", "hold TNS func FF")

    # Hold slack is compared as sign-off gives it, unclamped
    def test_hold_wns_slow_loss_while_met(self):
        set_slack(self.relief, "hold", "slow", "FF", 0.003000)
        self.assert_failed(self.judge(), "hold WNS slow FF")

    def test_hold_tns_func(self):
        for report in (self.baseline, self.noedit, self.relief):
            set_slack(report, "hold", "func", "FF", -0.002000, 2, 0.003)
        set_slack(self.relief, "hold", "func", "FF", -0.002000, 4, 0.006)
        self.assert_failed(self.judge(), "hold TNS func FF")

    # Placement and equivalence have bars of their own, so their failing
    # items are no other class
    def test_placement(self):
        set_item(self.relief, "placement", "legal", "fail", "check_placement: 4 cells overlap")
        self.assert_failed(self.judge(), "legal placement")

    def test_area_at_three_percent(self):
        self.relief["figures"]["cell_area_um2"] = 1030.0
        self.assert_met(self.judge())

    def test_area_just_over_three_percent(self):
        self.relief["figures"]["cell_area_um2"] = 1030.001
        self.assert_failed(self.judge(), "cell area")

    def test_equivalence(self):
        set_item(self.relief, "equiv", "outputs", "fail",
                 "352 of 353 outputs proved equal to the synthesised netlist")
        self.assert_failed(self.judge(), "logic equivalence")

    def test_new_failing_item_in_passing_check(self):
        set_item(self.relief, "electrical", "slew/func/SS", "fail",
                 "2 pins over; worst _45341_/A2 0.3401 ns (at most 0.32)")
        self.assert_failed(self.judge(), "no other class grown")

    def test_failing_item_count_grows(self):
        set_item(self.relief, "clocks", "slew/func/TT", "fail",
                 "66.301 ps (at most 60), u_register/CLK; 5 of 7356 pins over")
        self.assert_failed(self.judge(), "no other class grown")

    def test_item_newly_failing_in_failing_check(self):
        for report in (self.baseline, self.noedit, self.relief):
            report["checks"]["clocks"]["items"].append(item(
                "slew/slow/TT", "pass", "58.900 ps (at most 60), u_register/CLK; 0 of 7356 pins over"))
        set_item(self.relief, "clocks", "slew/slow/TT", "fail",
                 "61.020 ps (at most 60), u_register/CLK; 2 of 7356 pins over")
        self.assert_failed(self.judge(), "no other class grown")

    # Timing at the corners that no bar judges counts as another class
    def test_hold_missed_at_other_corner(self):
        set_slack(self.relief, "hold", "slow", "TT", -0.001500, 2, 0.0025)
        self.assert_failed(self.judge(), "no other class grown")

    def test_two_bars_missed(self):
        self.relief["figures"]["router_violations"] = 1
        self.relief["checks"]["routing"] = copy.deepcopy(self.baseline["checks"]["routing"])
        set_item(self.relief, "routing", "rules/Metal_Spacing/M4", "fail",
                 "1 in routing/violations.txt: u_macro and u_net at 18.760 23.784 um")
        self.relief["figures"]["cell_area_um2"] = 1031.0
        self.assert_failed(self.judge(), "detailed-route violations", "cell area")

    #--------------------------------------------------------------------------
    # Noise of the no-edit run
    #--------------------------------------------------------------------------
    # The no-edit run loses 10 ps of setup WNS in func and 3 ps in slow, so
    # the noise is 3 ps in both modes
    def setup_noise(self):
        set_slack(self.noedit, "setup", "func", "SS", -0.110000, 20, 1.5)
        set_slack(self.noedit, "setup", "slow", "SS", -0.043000, 10, 0.3)

    def test_setup_loss_within_noise(self):
        self.setup_noise()
        set_slack(self.relief, "setup", "func", "SS", -0.102000, 20, 1.5)
        set_slack(self.relief, "setup", "slow", "SS", -0.042000, 10, 0.3)
        self.assert_met(self.judge())

    def test_setup_loss_equal_to_noise(self):
        self.setup_noise()
        set_slack(self.relief, "setup", "func", "SS", -0.103000, 20, 1.5)
        self.assert_met(self.judge())

    def test_setup_loss_beyond_smaller_noise(self):
        self.setup_noise()
        set_slack(self.relief, "setup", "func", "SS", -0.105000, 20, 1.5)
        self.assert_failed(self.judge(), "setup WNS func SS")

    def test_setup_loss_two_millionths_beyond_noise(self):
        self.setup_noise()
        set_slack(self.relief, "setup", "slow", "SS", -0.043002, 10, 0.3)
        self.assert_failed(self.judge(), "setup WNS slow SS")

    # TNS noise of 0.5 ns in func and 0.2 ns in slow
    def test_setup_tns_noise(self):
        set_slack(self.noedit, "setup", "func", "SS", -0.100000, 24, 2.0)
        set_slack(self.noedit, "setup", "slow", "SS", -0.040000, 12, 0.5)
        set_slack(self.relief, "setup", "func", "SS", -0.100000, 21, 1.65)
        self.assert_met(self.judge())
        set_slack(self.relief, "setup", "func", "SS", -0.100000, 23, 1.8)
        self.assert_failed(self.judge(), "setup TNS func SS")

    # Hold noise of 2 ps in func and 1 ps in slow
    def test_hold_noise(self):
        for report in (self.baseline, self.relief):
            set_slack(report, "hold", "func", "FF", -0.004000, 1, 0.004)
            set_slack(report, "hold", "slow", "FF", -0.003000, 1, 0.003)
        set_slack(self.noedit, "hold", "func", "FF", -0.006000, 1, 0.006)
        set_slack(self.noedit, "hold", "slow", "FF", -0.004000, 1, 0.004)
        set_slack(self.relief, "hold", "func", "FF", -0.004800, 1, 0.0048)
        self.assert_met(self.judge())
        set_slack(self.relief, "hold", "func", "FF", -0.005500, 1, 0.0055)
        self.assert_failed(self.judge(), "hold WNS func FF", "hold TNS func FF")

    #--------------------------------------------------------------------------
    # TNS with no endpoint missed
    #--------------------------------------------------------------------------
    # Slow mode meets setup on the baseline, so its TNS is zero and the TNS
    # noise, the smaller of 0 (func) and 8 ps (slow), is zero. The WNS noise
    # is 20 ps in both modes.
    def tns_noise(self):
        set_slack(self.baseline, "setup", "slow", "SS", 0.012000)
        set_slack(self.noedit, "setup", "func", "SS", -0.120000, 20, 1.5)
        set_slack(self.noedit, "setup", "slow", "SS", -0.008000, 1, 0.008)

    def test_tns_zero_on_both_runs(self):
        self.tns_noise()
        set_slack(self.relief, "setup", "slow", "SS", 0.001000)
        self.assert_met(self.judge())

    def test_tns_from_zero(self):
        self.tns_noise()
        set_slack(self.relief, "setup", "slow", "SS", -0.004000, 2, 0.006)
        self.assert_failed(self.judge(), "setup TNS slow SS")

    #--------------------------------------------------------------------------
    # Global-route log
    #--------------------------------------------------------------------------
    def test_last_congestion_table_counts_when_clean(self):
        self.grt_log = GRT_HEADER + GRT_OVERFLOW_TOTAL + "\n" + GRT_HEADER + GRT_CLEAN_TOTAL + GRT_TAIL
        self.assert_met(self.judge())

    def test_last_congestion_table_counts_when_overflowing(self):
        self.grt_log = GRT_HEADER + GRT_CLEAN_TOTAL + "\n" + GRT_HEADER + GRT_OVERFLOW_TOTAL + GRT_TAIL
        self.assert_failed(self.judge(), "global-route overflow")

    # The stage's later steps print other totals after the table
    def test_other_totals_after_table(self):
        self.grt_log += ("Total cells:                   48344\n"
                         "Total Placement Failures:          3\n")
        self.assert_met(self.judge())

    #--------------------------------------------------------------------------
    # Undecided
    #--------------------------------------------------------------------------
    def test_missing_relief_report(self):
        judgement = self.judge(skip=("relief",))
        self.assert_undecided(judgement, str(self.folder / "relief"), "report.json")

    def test_missing_baseline_report(self):
        judgement = self.judge(skip=("baseline",))
        self.assert_undecided(judgement, str(self.folder / "baseline"), "report.json")

    def test_missing_noedit_report(self):
        judgement = self.judge(skip=("noedit",))
        self.assert_undecided(judgement, str(self.folder / "noedit"), "report.json")

    def test_unreadable_report(self):
        judgement = self.judge(raw={"relief": '{"figures": {"router_violations": 0,'})
        self.assert_undecided(judgement, str(self.folder / "relief"))

    def test_missing_slack_item_relief(self):
        items = self.relief["checks"]["slack"]["items"]
        items[:] = [entry for entry in items if entry["name"] != "setup/slow/SS"]
        self.assert_undecided(self.judge(), "setup/slow/SS")

    def test_missing_slack_item_baseline(self):
        items = self.baseline["checks"]["slack"]["items"]
        items[:] = [entry for entry in items if entry["name"] != "hold/func/FF"]
        self.assert_undecided(self.judge(), "hold/func/FF")

    def test_missing_slack_item_noedit(self):
        items = self.noedit["checks"]["slack"]["items"]
        items[:] = [entry for entry in items if entry["name"] != "setup/func/SS"]
        self.assert_undecided(self.judge(), "setup/func/SS")

    def test_unreadable_slack_text(self):
        find_item(self.relief, "slack", "setup/func/SS")["text"] = "timing was not reported"
        self.assert_undecided(self.judge(), "setup/func/SS")

    def test_unreadable_missed_endpoints(self):
        find_item(self.baseline, "slack", "setup/slow/SS")["text"] = \
            "-0.040000 ns (at least 0), u_source/Q to u_sink/D; some endpoints miss"
        self.assert_undecided(self.judge(), "setup/slow/SS")

    def test_missing_grt_log(self):
        self.assert_undecided(self.judge(skip=("grt_log",)), "5_1_grt.log")

    def test_grt_log_without_total(self):
        self.grt_log = GRT_HEADER
        self.assert_undecided(self.judge(), "5_1_grt.log")

    def test_missing_figure(self):
        del self.relief["figures"]["router_violations"]
        self.assert_undecided(self.judge(), "router_violations")

    def test_missing_area(self):
        del self.baseline["figures"]["cell_area_um2"]
        self.assert_undecided(self.judge(), "cell_area_um2")

    def test_check_not_run(self):
        del self.relief["checks"]["equiv"]
        self.relief["not_run"].append("equiv")
        self.assert_undecided(self.judge(), "equiv")

    def test_item_error_on_relief(self):
        self.relief["checks"]["electrical"]["status"] = "fail"
        find_item(self.relief, "electrical", "capacitance/func/SS").update(
            status="error", text="the timer stopped: see electrical/sta.log")
        self.assert_undecided(self.judge(), "electrical")

    def test_item_error_on_baseline(self):
        self.baseline["checks"]["macros"]["status"] = "fail"
        find_item(self.baseline, "macros", "overlap").update(
            status="error", text="the database could not be read")
        self.assert_undecided(self.judge(), "macros")

    def test_failing_item_on_both_without_count(self):
        for report in (self.baseline, self.noedit, self.relief):
            set_item(report, "macros", "supply/fakeram7_128x64", "fail",
                     "the VDD pins have no via to the grid")
        self.assert_undecided(self.judge(), "supply/fakeram7_128x64")

    #--------------------------------------------------------------------------
    # Decks
    #--------------------------------------------------------------------------
    def drop_deck(self, report, group):
        del report["checks"][group]
        report["not_run"].append(group)

    def test_baseline_without_drc(self):
        self.drop_deck(self.baseline, "drc")
        self.assert_undecided(self.judge(), "baseline", "drc")

    def test_baseline_without_lvs(self):
        self.drop_deck(self.baseline, "lvs")
        self.assert_undecided(self.judge(), "baseline", "lvs")

    def test_relief_without_drc(self):
        self.drop_deck(self.relief, "drc")
        self.assert_undecided(self.judge(), "relief", "drc")

    def test_relief_without_lvs(self):
        self.drop_deck(self.relief, "lvs")
        self.assert_undecided(self.judge(), "relief", "lvs")

    # Only the baseline and the relieved block need the decks
    def test_noedit_without_decks_is_met(self):
        self.drop_deck(self.noedit, "drc")
        self.drop_deck(self.noedit, "lvs")
        self.assert_met(self.judge())

    def test_drc_rule_broken_on_relief_only(self):
        set_rule(self.relief, "M2.S.1", 12)
        self.assert_failed(self.judge(), "no other class grown")

    def test_drc_rule_markers_grow(self):
        for report in (self.baseline, self.noedit):
            set_rule(report, "M2.S.1", 12)
        set_rule(self.relief, "M2.S.1", 13)
        self.assert_failed(self.judge(), "no other class grown")

    def test_drc_rule_markers_equal(self):
        for report in (self.baseline, self.noedit, self.relief):
            set_rule(report, "M2.S.1", 12)
        self.assert_met(self.judge())

    def test_drc_rule_markers_fewer(self):
        for report in (self.baseline, self.noedit):
            set_rule(report, "M2.S.1", 12)
        set_rule(self.relief, "M2.S.1", 4)
        self.assert_met(self.judge())

    # A rule kept on the relieved block is no excuse for another one broken
    def test_drc_other_rule_broken(self):
        for report in (self.baseline, self.noedit, self.relief):
            set_rule(report, "M2.S.1", 12)
        set_rule(self.relief, "M3.S.1", 5)
        self.assert_failed(self.judge(), "no other class grown")

    def test_lvs_shorts_on_relief_only(self):
        set_item(self.relief, "lvs", "shorts", "fail",
                 "3 shorts: _0412_ to _0413_, _1877_ to net_77, u_fifo/_12_ to u_fifo/_13_")
        self.assert_failed(self.judge(), "no other class grown")

    def test_lvs_opens_on_relief_only(self):
        set_item(self.relief, "lvs", "opens", "fail",
                 "5 of 49770 nets open: _0412_, _1877_, net_77, u_fifo/_12_, u_fifo/_13_")
        self.assert_failed(self.judge(), "no other class grown")

    def test_lvs_shorts_grow(self):
        for report in (self.baseline, self.noedit):
            set_item(report, "lvs", "shorts", "fail", "2 shorts: _0412_ to _0413_, _1877_ to net_77")
        set_item(self.relief, "lvs", "shorts", "fail",
                 "3 shorts: _0412_ to _0413_, _1877_ to net_77, u_fifo/_12_ to u_fifo/_13_")
        self.assert_failed(self.judge(), "no other class grown")

    def test_lvs_shorts_equal(self):
        for report in (self.baseline, self.noedit, self.relief):
            set_item(report, "lvs", "shorts", "fail", "2 shorts: _0412_ to _0413_, _1877_ to net_77")
        self.assert_met(self.judge())

    # Sign-off marks a check that could not run as an error, with a run item
    def test_drc_error_on_relief(self):
        self.relief["checks"]["drc"] = check("error", stream_items() + [
            item("run", "error", "deck.drc stopped early: klayout was killed; see drc/window3.log"),
        ], ["black boxes with no layout, taken as their LEF pins: fakeram7_128x64"])
        del self.relief["figures"]["drc_violations"]
        del self.relief["figures"]["drc_stock_markers"]
        self.assert_undecided(self.judge(), "drc")

    def test_drc_error_on_baseline(self):
        self.baseline["checks"]["drc"] = check("error", stream_items() + [
            item("run", "error", "deck.drc stopped early: klayout was killed; see drc/window3.log"),
        ])
        self.assert_undecided(self.judge(), "drc")

    # Markers in the rules that stock blocks break are not compared
    def test_stock_markers_grow(self):
        markers = 10 * STOCK_MARKERS
        self.relief["checks"]["drc"] = drc_check(markers)
        self.relief["figures"]["drc_stock_markers"] = markers
        self.assert_met(self.judge())

    # A check that ran on the baseline and not on the relieved block
    def test_other_check_not_run_on_relief(self):
        del self.relief["checks"]["electrical"]
        self.relief["not_run"].append("electrical")
        self.assert_undecided(self.judge(), "electrical")

    #--------------------------------------------------------------------------
    # Corners and modes
    #--------------------------------------------------------------------------
    CORNER_BARS = [
        "detailed-route violations",
        "global-route overflow",
        "setup WNS func slow",
        "setup WNS slow slow",
        "setup TNS func slow",
        "setup TNS slow slow",
        "hold WNS func fast",
        "hold WNS slow fast",
        "hold TNS func fast",
        "hold TNS slow fast",
        "legal placement",
        "cell area",
        "logic equivalence",
        "no other class grown",
    ]
    CORNER_OPTIONS = ("--slow-corner", "slow", "--fast-corner", "fast")

    def rename_corners(self):
        for report in (self.baseline, self.noedit, self.relief):
            rename_corners(report, {"SS": "slow", "TT": "typ", "FF": "fast"})

    def test_named_corners(self):
        self.rename_corners()
        self.assert_met(self.judge(options=self.CORNER_OPTIONS), self.CORNER_BARS)

    def test_named_corners_setup_loss(self):
        self.rename_corners()
        set_slack(self.relief, "setup", "func", "slow", -0.105000, 20, 1.5)
        self.assert_failed(self.judge(options=self.CORNER_OPTIONS), "setup WNS func slow",
                           bars=self.CORNER_BARS)

    def test_named_corners_hold_loss(self):
        self.rename_corners()
        set_slack(self.relief, "hold", "slow", "fast", 0.003000)
        self.assert_failed(self.judge(options=self.CORNER_OPTIONS), "hold WNS slow fast",
                           bars=self.CORNER_BARS)

    def test_named_corners_without_options(self):
        self.rename_corners()
        self.assert_undecided(self.judge(), "SS")

    THIRD_MODE_BARS = [
        "detailed-route violations",
        "global-route overflow",
        "setup WNS func SS",
        "setup WNS slow SS",
        "setup WNS scan SS",
        "setup TNS func SS",
        "setup TNS slow SS",
        "setup TNS scan SS",
        "hold WNS func FF",
        "hold WNS slow FF",
        "hold WNS scan FF",
        "hold TNS func FF",
        "hold TNS slow FF",
        "hold TNS scan FF",
        "legal placement",
        "cell area",
        "logic equivalence",
        "no other class grown",
    ]

    def add_scan_mode(self):
        for report in (self.baseline, self.noedit, self.relief):
            for corner in ("SS", "TT", "FF"):
                set_slack(report, "setup", "scan", corner, 0.350000)
                set_slack(report, "hold", "scan", corner, 0.012000)

    def test_third_mode(self):
        self.add_scan_mode()
        self.assert_met(self.judge(), self.THIRD_MODE_BARS)

    def test_third_mode_hold_loss(self):
        self.add_scan_mode()
        set_slack(self.relief, "hold", "scan", "FF", 0.008000)
        self.assert_failed(self.judge(), "hold WNS scan FF", bars=self.THIRD_MODE_BARS)


if __name__ == "__main__":
    unittest.main()
