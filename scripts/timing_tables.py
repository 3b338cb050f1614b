#!/usr/bin/env python3
# ============================================================================
# timing_tables.py
# Slack tables from a sign-off run's timing folder
# ============================================================================

import argparse
import os
import sys

INTERFACES = [
    ("write", "wr_"),
    ("read request", "rd_req_"),
    ("read response", "rd_rsp_"),
    ("DMA request", "dma_req_"),
    ("DMA response", "dma_rsp_"),
    ("APB", "apb_p"),
]


def read_slacks(path):
    """Worst slack of each endpoint: (delay, check, slack_ps, endpoint, startpoint)"""
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"timing_tables: cannot read '{line.strip()}' in {path}")
            check = "hold" if fields[1] == "min" else "setup"
            rows.append((check, float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f"timing_tables: no slack line in {path}")
    return rows


def kind(point):
    if "/" not in point:
        return "port"
    if "u_macro/" in point:
        return "macro"
    return "register"


def path_class(start, end):
    return f"{kind(start)} to {kind(end)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()

    corners = {}
    for mode in sorted(os.listdir(arguments.timing)):
        for corner in ("SS", "TT", "FF"):
            path = os.path.join(arguments.timing, mode, corner, "sta.tsv")
            if not os.path.exists(path):
                sys.exit(f"timing_tables: {path} is missing")
            corners[(mode, corner)] = read_slacks(path)

    print("Worst slack of each mode and corner (ps)")
    print(f"{'mode':8s} {'corner':6s} {'setup':>9s} {'hold':>9s}")
    worst_setup = None
    for (mode, corner), rows in corners.items():
        setup = min(slack for check, slack, _, _ in rows if check == "setup")
        hold = min(slack for check, slack, _, _ in rows if check == "hold")
        print(f"{mode:8s} {corner:6s} {setup:9.1f} {hold:9.1f}")
        if worst_setup is None or setup < worst_setup[0]:
            worst_setup = (setup, mode, corner)
    print()

    _, mode, corner = worst_setup
    print(f"{arguments.worst} worst setup paths, mode {mode} at {corner}, the worst corner (ps)")
    rows = sorted((row for row in corners[(mode, corner)] if row[0] == "setup"), key=lambda row: row[1])
    for check, slack, end, start in rows[:arguments.worst]:
        print(f"{slack:7.1f}  {path_class(start, end):20s} {start} -> {end}")
    print()

    print("Worst slack of each interface's inputs and outputs, mode func (ps)")
    print(f"{'interface':14s} {'side':6s} {'SS setup':>9s} {'SS hold':>9s} {'FF setup':>9s} {'FF hold':>9s}  worst SS setup path")
    for name, prefix in INTERFACES:
        for side in ("input", "output"):
            cells = []
            worst_path = ""
            for corner in ("SS", "FF"):
                for check in ("setup", "hold"):
                    selected = [row for row in corners[("func", corner)] if row[0] == check and
                                ((side == "input" and row[3].startswith(prefix) and "/" not in row[3]) or
                                 (side == "output" and row[2].startswith(prefix) and "/" not in row[2]))]
                    if not selected:
                        cells.append("-")
                        continue
                    row = min(selected, key=lambda row: row[1])
                    cells.append(f"{row[1]:.1f}")
                    if corner == "SS" and check == "setup":
                        worst_path = f"{row[3]} -> {row[2]}"
            if cells.count("-") == 4:
                continue
            print(f"{name:14s} {side:6s} " + " ".join(f"{cell:>9s}" for cell in cells) + f"  {worst_path}")


if __name__ == "__main__":
    main()
