#!/usr/bin/env python3
"""Worst paths of a sign-off run"""

import pathlib
import re
import sys

POINT = re.compile(r"^\s*((?:-?[\d.]+\s+)+)[\^v]\s+(\S+)\s+\((\S+)\)")


# Read a row of a path: its delay, time, pin and cell.
def point(line):
    match = POINT.match(line)
    if not match:
        return None
    numbers = match.group(1).split()
    if len(numbers) < 2:
        return None
    return float(numbers[-2]), float(numbers[-1]), match.group(2), match.group(3)


CLOCK_PINS = ("/CLK", "/clk", "/clk_core", "/rclk", "/wclk")
TREE_CELLS = ("ICG", "BUF", "INV", "CKINV", "HB")


# Split a report into its paths.
def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text.strip())
    return [block for block in blocks if block.startswith("Startpoint: ")]


# Read one path: its ends, slack, clock arrivals at both ends, data delay and the cells it passes.
def read_path(block):
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    slack_match = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
    if not slack_match:
        raise ValueError(f"no slack in the path from {start} to {end}")
    slack = float(slack_match.group(1))
    launch, capture = block.split("data arrival time", 1)
    rows = []
    for line in launch.splitlines():
        row = point(line)
        if row:
            rows.append(row)
    input_delay = re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*input external delay", launch)
    launch_clock = 0.0
    data_start = 0.0
    cells = 0
    seen_launch = False
    for delay, time, pin, cell in rows:
        if not seen_launch:
            if pin.endswith(CLOCK_PINS) and not cell.startswith(TREE_CELLS):
                launch_clock = time
                data_start = time
                seen_launch = True
            elif cell == "in" and input_delay:
                seen_launch = True
            continue
        cells += 1
    if input_delay:
        launch_clock = float(input_delay.group(2)) - float(input_delay.group(1))
        data_start = float(input_delay.group(2))
    arrival = float(re.findall(r"(-?[\d.]+)\s+data arrival time", block)[0])
    capture_clock = None
    for line in capture.splitlines():
        row = point(line)
        if row and row[2].endswith(CLOCK_PINS) and not row[3].startswith(TREE_CELLS):
            capture_clock = row[1]
    return {
        "start": start,
        "end": end,
        "slack": slack,
        "cells": cells,
        "data": arrival - data_start,
        "launch": launch_clock,
        "capture": capture_clock,
        "input": float(input_delay.group(1)) if input_delay else None,
    }


# Describe a path's data delay and skew, and name what sets its slack.
def cause(path, check, period):
    skew = None
    if path["capture"] is not None:
        skew = path["capture"] - path["launch"]
        if check == "setup":
            skew -= period
    figures = f"data {path['data'] * 1000:.0f} ps"
    if skew is not None:
        figures += f", skew {skew * 1000:+.0f} ps"
    if path["input"] is not None:
        figures += f", input delay {path['input'] * 1000:.0f} ps"
    if check == "setup":
        if path["input"] is not None and path["input"] > 0.1 * period:
            main = "input budget"
        elif skew is not None and -skew > 0.5 * (period - path["data"]) and skew < -0.02 * period:
            main = "logic and skew"
        else:
            main = "logic"
    else:
        main = "skew" if skew is not None and skew > 0.5 * path["data"] else "short data path"
    return f"{main} ({figures})"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: worst_paths.py SIGNOFF_FOLDER LEVEL PERIOD_NS")
    folder = pathlib.Path(sys.argv[1]) / "timing"
    level = sys.argv[2]
    period = float(sys.argv[3])
    if not folder.is_dir():
        sys.exit(f"worst paths: no timing folder at {folder}")
    print(f"Worst paths of {level}, from {folder}, the five of least slack per check, mode and corner over all path groups (ns)")
    print()
    found = 0
    for mode_folder in sorted(path for path in folder.iterdir() if path.is_dir()):
        for corner_folder in sorted(path for path in mode_folder.iterdir() if path.is_dir()):
            for check in ("setup", "hold"):
                report = corner_folder / f"{check}.rpt"
                if not report.is_file():
                    continue
                blocks = paths(report.read_text())
                if not blocks:
                    sys.exit(f"worst paths: no path in {report}")
                print(f"{check}, {mode_folder.name}, {corner_folder.name}")
                ranked = sorted((read_path(block) for block in blocks), key=lambda path: path["slack"])
                for path in ranked[:5]:
                    print(f"  {path['slack']:+.4f}  {path['start']} -> {path['end']}  "
                          f"depth {path['cells']}, {cause(path, check, period)}", flush=True)
                    found += 1
                print()
    if not found:
        sys.exit(f"worst paths: no setup or hold report under {folder}")


if __name__ == "__main__":
    main()
