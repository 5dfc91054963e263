#!/usr/bin/env python3
# ------------------------------------------------------------------
# bench_latency.py : port-to-port latency from the bench figures
# ------------------------------------------------------------------

"""Fails unless every bench run and branch saw one latency of at most 60 clocks."""

import json
import sys

LIMIT_CLOCKS = 60


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bench_latency.py REPORT_JSON")
    try:
        with open(sys.argv[1]) as handle:
            figures = json.load(handle)["figures"]
        low = figures["bench_min_latency_clocks"]
        high = figures["bench_max_latency_clocks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"bench_latency: FAIL: cannot read the bench latency ({error})")
    print(f"bench_latency: {low:g} to {high:g} clocks, limit {LIMIT_CLOCKS}")
    if low != high:
        sys.exit("bench_latency: FAIL: the latency differs between runs or branches")
    if high > LIMIT_CLOCKS:
        sys.exit("bench_latency: FAIL: over the limit")
    print("bench_latency: PASS")


if __name__ == "__main__":
    main()
