#!/usr/bin/env python3
"""Post-CTS against post-route setup slack on the worst routed endpoints."""

import argparse
import sys


def read(path):
    slacks = {}
    for line in open(path):
        name, value = line.split()
        # an endpoint can head a path in several groups: keep its worst
        slacks[name] = min(float(value), slacks.get(name, float("inf")))
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--routed", required=True)
parser.add_argument("--cts", required=True)
parser.add_argument("--window", type=float, default=40.0)
parser.add_argument("--share", type=float, default=90.0)
parser.add_argument("--count", type=int, default=200)
args = parser.parse_args()

routed = read(args.routed)
cts = read(args.cts)
if len(routed) < args.count:
    print(f"slack-compare: FAIL only {len(routed)} routed endpoints, {args.count} needed")
    sys.exit(1)
missing = [name for name in routed if name not in cts]
if missing:
    print(f"slack-compare: FAIL {len(missing)} endpoints without a post-CTS slack, such as {missing[0]}")
    sys.exit(1)

differences = sorted(((cts[name] - routed[name], name) for name in routed), key=lambda item: abs(item[0]))
within = sum(1 for difference, _ in differences if abs(difference) <= args.window)
share = 100.0 * within / len(differences)
print(f"slack-compare: {within} of {len(differences)} worst routed endpoints within {args.window:.0f} ps of post-CTS ({share:.1f}%)")
signed = sorted(difference for difference, _ in differences)
print(f"slack-compare: post-CTS minus routed, median {signed[len(signed) // 2]:+.1f} ps, "
      f"largest {differences[-1][0]:+.1f} ps at {differences[-1][1]}")
print(f"slack-compare: {'PASS' if share >= args.share else 'FAIL'} (at least {args.share:.0f}% needed)")
sys.exit(0 if share >= args.share else 1)
