#!/usr/bin/env python3
#==============================================================================
# unit_cells.py  Scratchpad cell counts by unit from Yosys statistics
#==============================================================================
"""Reads the JSON of `stat -json` on a hierarchy kept per instance and
prints the cells of each unit of the scratchpad's cell count table."""
import json
import re
import sys

# Units in the order of the cell count table, with the instance paths they
# own and the table's figures
UNITS = [
    ("Request FIFO, 16 entries of 45 bits",    r"g_port\[\d+\]\.u_req_fifo$",                                        7850),
    ("Response FIFO, 8 entries of 34 bits",    r"g_port\[\d+\]\.u_rsp_fifo$",                                        2700),
    ("Head queue, credits and issue register", r"g_port\[\d+\]\.(u_head_tag|u_fetch|u_issue)$",                      1300),
    ("SECDED encoder",                         r"g_port\[\d+\]\.u_issue\.u_encoder$",                                 300),
    ("Request crossbar and bank arbiter",      r"g_bank\[\d+\]\.(u_req_xbar|u_arbiter)$",                            2950),
    ("Bank input and output registers",        r"g_bank\[\d+\]\.u_bank$",                                            1700),
    ("Response crossbar and register",         r"g_port\[\d+\]\.u_rsp_xbar$",                                        2000),
    ("SECDED decoder",                         r"g_port\[\d+\]\.u_decoder$",                                          750),
    ("Pointers, synchronizers and control",    r"(u_(wr|rd|fetch)_ptr(_sync)?|u_control|u_reset.*|u_clock_mux|^)$",  1200),
]
MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"


def main(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    names = set(modules)
    totals = {unit: 0 for unit, _, _ in UNITS}
    macros = 0
    unassigned = []
    for name, stats in modules.items():
        instance = name.lstrip("\\").split("$", 1)[1] if "$" in name else ""
        instance = instance.removeprefix("spm_top").lstrip(".")
        local = 0
        for cell_type, count in stats["num_cells_by_type"].items():
            if cell_type == MACRO:
                macros += count
            elif cell_type not in names and "\\" + cell_type not in names and cell_type != "$buf":
                local += count
        if local == 0:
            continue
        for unit, pattern, _ in UNITS:
            if re.search(pattern, instance):
                totals[unit] += local
                break
        else:
            unassigned.append((instance, local))

    print(f"{'Unit':44s} {'Cells':>8s} {'Table':>9s}")
    for unit, _, estimate in UNITS:
        print(f"{unit:44s} {totals[unit]:8d} {estimate:9d}")
    print(f"{'Total':44s} {sum(totals.values()):8d} {sum(estimate for _, _, estimate in UNITS):9d}")
    print(f"{'SRAM macros':44s} {macros:8d} {16:9d}")
    for instance, local in unassigned:
        print(f"unassigned {instance}: {local}")
    return 1 if unassigned or macros != 16 else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
