#!/usr/bin/env python3
"""Windows and results of sign-off DRC runs with different --seed draws."""
import argparse
import csv
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 2.0


class CannotRun(Exception):
    pass


def grid(gds):
    """The die's outline as sign-off takes it, and its window grid: columns, rows, pitch in x and y."""
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{gds} has {len(tops)} top cells")
    box = tops[0].dbbox()
    columns, rows = math.ceil(box.width() / WINDOW_UM), math.ceil(box.height() / WINDOW_UM)
    return box, columns, rows, box.width() / columns, box.height() / rows


def window_of(path, outline, pitch_x, pitch_y):
    """Column and row of the window that a cut was made for. The cut holds every
    shape that touches the window whole, so cell-sized shapes lie mostly inside
    it: the window that holds the most of their centres is the one. (Their
    bounding box served on the 4 GB outlines, but over the derivative's macro
    columns a cut holds the pin shapes along a whole macro edge.)"""
    layout = db.Layout()
    layout.read(str(path))
    votes = Counter()
    for top in layout.top_cells():
        for index in layout.layer_indexes():
            for shape in top.each_shape(index):
                box = shape.dbbox()
                if box.width() < SMALL_UM and box.height() < SMALL_UM:
                    centre = box.center()
                    votes[(int((centre.x - outline.left) // pitch_x), int((centre.y - outline.bottom) // pitch_y))] += 1
    if not votes:
        raise CannotRun(f"{path} holds no cell-sized shapes")
    return votes.most_common(1)[0][0]


def read_run(folder, outline, pitch_x, pitch_y):
    report = folder / "report.json"
    if not report.is_file():
        raise CannotRun(f"{report} is missing")
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("drc")
    if not check or not isinstance(check, dict):
        raise CannotRun(f"{report} has no drc check")
    drawn, total = None, None
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            drawn, total = int(found.group(1)), int(found.group(2))
    if drawn is None:
        raise CannotRun(f"{report} gives no count of windows")
    cuts = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if len(cuts) != drawn:
        raise CannotRun(f"{folder / 'drc'} holds {len(cuts)} window cuts, the report says {drawn}")
    windows = {window_of(path, outline, pitch_x, pitch_y) for path in cuts}
    if len(windows) != drawn:
        raise CannotRun(f"the {drawn} cuts in {folder / 'drc'} fall in {len(windows)} distinct windows")

    # Sign-off keeps only markers that touch their window, so every marker
    # must touch one of the windows found.
    boxes = [db.DBox(outline.left + column * pitch_x, outline.bottom + row * pitch_y,
                     outline.left + (column + 1) * pitch_x, outline.bottom + (row + 1) * pitch_y)
             for column, row in windows]
    markers = folder / "drc" / "violations.txt"
    if not markers.is_file():
        raise CannotRun(f"{markers} is missing")
    stray = 0
    rules = Counter()
    for line in markers.read_text().splitlines():
        words = line.split()
        rules[words[0]] += 1
        marker = db.DBox(*map(float, words[-4:]))
        if not any(marker.touches(box) for box in boxes):
            stray += 1
    if stray:
        raise CannotRun(f"{stray} markers in {markers} touch none of the windows found for the cuts")
    figures = check.get("figures", {})
    failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
    return {
        "status": check.get("status", "missing"),
        "drawn": drawn,
        "total": total,
        "violations": figures.get("drc_violations", {}).get("value"),
        "stock": figures.get("drc_stock_markers", {}).get("value"),
        "failed": failed,
        "seconds": check.get("seconds"),
        "windows": windows,
        "rules": rules,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of each sign-off run, its --out folder")
    parser.add_argument("--gds", type=Path, required=True, help="the GDS that the runs judged")
    parser.add_argument("--table", type=Path, help="CSV of every run's windows")
    args = parser.parse_args()

    try:
        outline, columns, rows, pitch_x, pitch_y = grid(args.gds)
        runs = {}
        unread = {}
        for entry in args.runs:
            label, _, folder = entry.partition("=")
            if not folder:
                raise CannotRun(f"{entry!r} is not LABEL=FOLDER")
            # A run whose cuts cannot be put on windows is left out and named,
            # and the script then fails.
            try:
                runs[label] = read_run(Path(folder), outline, pitch_x, pitch_y)
            except CannotRun as problem:
                unread[label] = str(problem)
    except (OSError, ValueError, KeyError, RuntimeError, CannotRun) as problem:
        print(f"drc_draws: cannot run: {problem}", file=sys.stderr)
        return 2

    print(f"die {outline.width():.2f} x {outline.height():.2f} um, {columns} x {rows} windows "
          f"of {pitch_x:.3f} x {pitch_y:.3f} um")
    print(f"\n{'run':10} {'status':6} {'windows':>9} {'new':>4} {'union':>6} {'judged':>7} {'stock':>7} {'seconds':>8}")
    union = set()
    for label, run in runs.items():
        new = run["windows"] - union
        union |= run["windows"]
        print(f"{label:10} {run['status']:6} {run['drawn']:4d}/{run['total']:<4d} {len(new):4d} {len(union):6d} "
              f"{run['violations']!s:>7} {run['stock']!s:>7} {run['seconds']!s:>8}")
        for item in run["failed"]:
            print(f"{'':10} failed: {item}")
    for label, problem in unread.items():
        print(f"{label:10} not read: {problem}")
    print(f"\n{len(union)} of {columns * rows} windows checked by at least one run read here")

    # markers by rule, judged or not
    print(f"\n{'rule':14}" + "".join(f" {label:>8}" for label in runs))
    for rule in sorted(set().union(*(run["rules"] for run in runs.values()))):
        print(f"{rule:14}" + "".join(f" {run['rules'][rule]:8d}" for run in runs.values()))

    # map of the die, top row first
    print("\nwindows by column (left to right) and row (top to bottom); . none")
    labels = list(runs)
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            drawn_by = [label for label in labels if (column, row) in runs[label]["windows"]]
            line += "." if not drawn_by else str(len(drawn_by))
        print(f"  {row:2d} {line}")
    print("     a digit is the number of runs that drew the window")

    if args.table:
        with open(args.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["run", "column", "row", "x_um", "y_um"])
            for label, run in runs.items():
                for column, row in sorted(run["windows"]):
                    writer.writerow([label, column, row, f"{outline.left + column * pitch_x:.3f}",
                                     f"{outline.bottom + row * pitch_y:.3f}"])

    if unread:
        print(f"drc_draws: runs not read: {', '.join(unread)}", file=sys.stderr)
        return 2
    bad = [label for label, run in runs.items() if run["status"] != "pass" or run["violations"] != 0]
    if bad:
        print(f"drc failed in: {', '.join(bad)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
