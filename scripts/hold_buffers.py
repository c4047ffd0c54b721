#!/usr/bin/env python3
# ==========================================================================
# hold_buffers.py    Hold buffers of each flow stage, from its log
# ==========================================================================

import argparse
import re
import sys

FOUND = re.compile(r"\[INFO RSZ-0046\] Found (\d+) endpoints with hold violations")
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
NONE = re.compile(r"\[INFO RSZ-0033\] No hold violations found")


def fail(message):
    print(f"HOLD_BUFFERS FAIL: {message}")
    sys.exit(1)


def read_stage(path):
    """Hold repairs of one log, each as (endpoints found, buffers inserted)."""
    try:
        with open(path, errors="replace") as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")

    repairs = []
    endpoints = None
    for line in lines:
        found = FOUND.search(line)
        if found:
            if endpoints is not None:
                fail(f"{path}: a hold repair found endpoints and inserted nothing")
            endpoints = int(found.group(1))
            continue
        inserted = INSERTED.search(line)
        if inserted:
            if endpoints is None:
                fail(f"{path}: buffers inserted with no endpoint count before them")
            repairs.append((endpoints, int(inserted.group(1))))
            endpoints = None
        elif NONE.search(line):
            repairs.append((0, 0))
    if endpoints is not None:
        fail(f"{path}: a hold repair found {endpoints} endpoints and reported no buffers")
    return repairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, required=True, help="most hold buffers over every stage")
    parser.add_argument("--require", default="", help="stages, by comma, that must hold a hold repair")
    parser.add_argument("logs", nargs="+", help="STAGE=LOG for each stage in flow order")
    args = parser.parse_args()
    required = {stage for stage in args.require.split(",") if stage}

    total_buffers = 0
    total_endpoints = 0
    print(f"{'stage':<8} {'repairs':>7} {'endpoints':>10} {'buffers':>8}  log")
    for entry in args.logs:
        if "=" not in entry:
            fail(f"'{entry}' is not STAGE=LOG")
        stage, path = entry.split("=", 1)
        repairs = read_stage(path)
        if not repairs and stage in required:
            fail(f"{path}: the {stage} stage shows no hold repair")
        endpoints = sum(found for found, _ in repairs)
        buffers = sum(inserted for _, inserted in repairs)
        print(f"{stage:<8} {len(repairs):>7} {endpoints:>10} {buffers:>8}  {path}")
        required.discard(stage)
        total_buffers += buffers
        total_endpoints += endpoints
    if required:
        fail(f"no log given for {', '.join(sorted(required))}")
    print(f"{'total':<8} {'':>7} {total_endpoints:>10} {total_buffers:>8}")
    if total_buffers > args.limit:
        fail(f"{total_buffers} hold buffers, over the limit of {args.limit}")
    print(f"HOLD_BUFFERS PASS: {total_buffers} hold buffers, limit {args.limit}")


if __name__ == "__main__":
    main()
