#!/usr/bin/env python3
"""Run make targets one after another and count them; any failure fails the run."""
import subprocess
import sys
import time

targets = sys.argv[1:]
if not targets:
    print("no check named")
    sys.exit(2)

results = []
for target in targets:
    start = time.time()
    status = subprocess.call(["make", "--no-print-directory", target])
    minutes = (time.time() - start) / 60
    results.append((target, status, minutes))
    word = "PASS" if status == 0 else "FAIL"
    print(f"CHECK {word} {target} ({minutes:.1f} min)", flush=True)

print()
for target, status, minutes in results:
    print(f"  {'pass' if status == 0 else 'FAIL'}  {target:28s} {minutes:6.1f} min")
passed = sum(1 for _, status, _ in results if status == 0)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
