#!/usr/bin/env python3
"""Stop the ECO unless the rebuilt base is release 1.3's released layout, file for file."""
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("digests", help="SHA-256 and path of each released layout, one a line")
    parser.add_argument("--root", default=".", help="folder that the paths count from")
    args = parser.parse_args()

    failed = 0
    checked = 0
    with open(args.digests) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            expected, path = line.split()
            full = os.path.join(args.root, path)
            if not os.path.exists(full):
                print(f"base: {path} is missing")
                failed += 1
                continue
            digest = hashlib.sha256()
            with open(full, "rb") as layout:
                for block in iter(lambda: layout.read(1 << 20), b""):
                    digest.update(block)
            if digest.hexdigest() != expected:
                print(f"base: {path} is {digest.hexdigest()[:12]}, release 1.3 has {expected[:12]}")
                failed += 1
            else:
                print(f"base: {path} is release 1.3's ({expected[:12]})")
            checked += 1
    if checked + failed == 0:
        sys.exit("base: no digest read")
    if failed:
        sys.exit(f"base: {failed} of {checked} layouts differ from release 1.3's, so the ECO does not start")


if __name__ == "__main__":
    main()
