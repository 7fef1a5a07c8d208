#!/usr/bin/env python3
"""Compares two chain tables of run_scan.py (index, length, inversion).

Passes when both hold the same chains with the same lengths and inversions,
as after an ECO that must leave the scan chains as they were.
"""
import sys
from pathlib import Path


def read(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        index, length, inverted = (int(word) for word in line.split())
        chains[index] = (length, inverted)
    return chains


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lengths.py REFERENCE CHAINS")
        return 2
    try:
        reference, chains = read(sys.argv[1]), read(sys.argv[2])
    except (OSError, ValueError) as error:
        print("chain table not read: %s" % error)
        print("FAIL")
        return 1
    faults = []
    for index in sorted(set(reference) | set(chains)):
        before, after = reference.get(index), chains.get(index)
        if before != after:
            faults.append("chain %d: %s before, %s now (length, inverted)" % (index, before, after))
    if not reference:
        faults.append("the reference table holds no chain")
    for fault in faults:
        print("FAULT " + fault)
    print("%d chains compared, %d differ" % (len(reference), len(faults)))
    print("PASS" if not faults else "FAIL")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
