#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="design.json of the revised copy")
    parser.add_argument("design", help="the base design.json")
    parser.add_argument("copy", help="root of the copy, relative to the project's root")
    parser.add_argument("--run", action="append", default=[], help="a bench run added to the copy's list")
    args = parser.parse_args()

    # sign-off takes every path from the project's root, so each source path gains the copy's root
    design = json.loads(Path(args.design).read_text())
    root = Path(args.copy)

    def moved(path):
        return str(root / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])

    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    for run in args.run:
        if run in bench["plusargs"]:
            raise SystemExit(f"{run} is already a run of the base bench")
        bench["plusargs"].append(run)

    for path in design["files"] + bench["files"] + [design["model"]]:
        if not Path(path).is_file():
            raise SystemExit(f"{path} is missing from the copy")
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
