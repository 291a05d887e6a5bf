#!/usr/bin/env python3
import argparse
import math
import re
import sys

CONFIDENCE = 0.99
SAMPLE_SIZE = 5
BINS = 32
LIMIT = 65535


def required_samples(index):
    if index == 0:
        return LIMIT
    ratio = index / BINS
    samples = math.log(1.0 - CONFIDENCE) / math.log(1.0 - ratio ** SAMPLE_SIZE)
    return min(math.ceil(samples), LIMIT)


def rtl_values(path):
    text = open(path).read()
    block = re.search(r"TABLE_RESET\s*\[\s*32\s*\]\s*=\s*'\{(.*?)\};", text, re.S)
    if not block:
        sys.exit(f"{path}: no TABLE_RESET array")
    return [int(value) for value in re.findall(r"16'd(\d+)", block.group(1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="RTL", help="compare with the TABLE_RESET array in this file")
    arguments = parser.parse_args()

    expected = [required_samples(index) for index in range(BINS)]
    if not arguments.check:
        for index, value in enumerate(expected):
            print(f"{index:2d} {value}")
        return

    found = rtl_values(arguments.check)
    mismatches = [index for index in range(BINS) if index >= len(found) or found[index] != expected[index]]
    if len(found) != BINS or mismatches:
        for index in mismatches:
            print(f"TABLE[{index}]: expected {expected[index]}, found {found[index] if index < len(found) else 'none'}")
        print(f"table_reset: FAIL ({len(found)} values)")
        sys.exit(1)
    print("table_reset: 32 values match")


if __name__ == "__main__":
    main()
