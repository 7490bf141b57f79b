#!/usr/bin/env python3
"""Print the figures of a sign-off run's report.json, one 'name value' a line.

The record's figure lists (runs/r*/..._figures.txt) are written by this
script, with the header line given by --title. A report without a figures
table, or one that cannot be read, ends with exit 2 and nothing printed.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--title", help="header line, printed after '# '")
    args = parser.parse_args()
    try:
        with open(args.report, encoding="utf-8") as handle:
            report = json.load(handle)
        figures = report["figures"]
        if not isinstance(figures, dict) or not figures:
            raise ValueError("the figures table is empty")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"report_figures: {args.report}: {error!r}", file=sys.stderr)
        return 2
    lines = []
    if args.title:
        lines.append(f"# {args.title}")
    verdict = report.get("verdict")
    if verdict:
        lines.append(f"# verdict: {verdict}")
    for name in sorted(figures):
        lines.append(f"{name} {figures[name]}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
