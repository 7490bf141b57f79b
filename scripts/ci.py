#!/usr/bin/env python3
import subprocess
import sys
import time

# every step runs even after a failure, so one landing shows all that is broken
STEPS = [
    ("reference model", ["make", "model-test"]),
    ("lock, design, bench, coverage and mutants", ["make", "function"]),
    ("lock, design, bench, coverage and mutants, 8 GB window derivative", ["make", "OUTLINE=8gb", "function"]),
]
OUTLINES = [
    ("standard", "standard outline"),
    ("compact", "compact outline"),
    ("8gb", "8 GB window derivative"),
]
for outline, label in OUTLINES:
    STEPS += [
        (f"synthesis and placement, {label}", ["make", f"OUTLINE={outline}", "place"]),
        (f"placed netlist against the RTL, {label}", ["make", f"OUTLINE={outline}", "equiv-place"]),
        (f"early sign-off on the placed layout, {label}", ["make", f"OUTLINE={outline}", "early"]),
        (f"floorplan and scan targets, {label}", ["make", f"OUTLINE={outline}", "check-floorplan"]),
    ]


def main():
    results = []
    for name, command in STEPS:
        start = time.time()
        print(f"=== {name}: {' '.join(command)}", flush=True)
        status = subprocess.call(command)
        minutes = (time.time() - start) / 60
        results.append((name, status == 0, minutes))
        print(f"=== {name}: {'passed' if status == 0 else f'FAILED (exit {status})'} in {minutes:.1f} min", flush=True)

    print()
    for name, passed, minutes in results:
        print(f"{'PASS' if passed else 'FAIL'}  {minutes:5.1f} min  {name}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
