#!/usr/bin/env python3
"""Run make targets one after another and count them; any failure fails the run.

Targets given with --side run beside the others from the start, each with its output in build/ci/TARGET.log,
which is printed when it ends.
"""
import argparse
import pathlib
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("targets", nargs="*")
parser.add_argument("--side", action="append", default=[], help="a target to run beside the others")
args = parser.parse_args()
if not args.targets and not args.side:
    print("no check named")
    sys.exit(2)

logs = pathlib.Path("build/ci")
logs.mkdir(parents=True, exist_ok=True)
side = []
for target in args.side:
    stream = open(logs / f"{target}.log", "w")
    side.append((target, subprocess.Popen(["make", "--no-print-directory", target], stdout=stream,
                                          stderr=subprocess.STDOUT), stream, time.time()))

results = {}
order = args.side + args.targets
for target in args.targets:
    start = time.time()
    status = subprocess.call(["make", "--no-print-directory", target])
    results[target] = (status, (time.time() - start) / 60)
    print(f"CHECK {'PASS' if status == 0 else 'FAIL'} {target} ({results[target][1]:.1f} min)", flush=True)

for target, process, stream, start in side:
    status = process.wait()
    stream.close()
    results[target] = (status, (time.time() - start) / 60)
    print(f"--- {target} (beside the others)")
    print((logs / f"{target}.log").read_text(), end="")
    print(f"CHECK {'PASS' if status == 0 else 'FAIL'} {target} ({results[target][1]:.1f} min)", flush=True)

print()
for target in order:
    status, minutes = results[target]
    print(f"  {'pass' if status == 0 else 'FAIL'}  {target:28s} {minutes:6.1f} min")
passed = sum(1 for status, _ in results.values() if status == 0)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
