#!/usr/bin/env python3
# ==============================================================================
# check_leakage.py        full-load leakage of the power check's results
# ==============================================================================

import argparse
import json
import sys

WINDOWS = ("full", "partial", "idle")


def leakage(power, corner, window):
    value = power[corner][window]["leakage_mw"]
    if not isinstance(value, (int, float)) or value < 0:
        raise ValueError(f"leakage_mw of {corner} {window} is {value!r}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="Full-load leakage at one corner against a bound.")
    parser.add_argument("--results", required=True, help="results.json of the power check")
    parser.add_argument("--corner", required=True, help="corner judged (SS)")
    parser.add_argument("--max-mw", type=float, required=True, help="bound on the full-load leakage (mW)")
    args = parser.parse_args()

    try:
        with open(args.results) as handle:
            results = json.load(handle)
        power = results["power"]
        if args.corner not in power:
            raise ValueError(f"no corner {args.corner} in {args.results}")
        judged = {window: leakage(power, args.corner, window) for window in WINDOWS}
        others = {corner: leakage(power, corner, "full") for corner in power if corner != args.corner}
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"LEAKAGE FAIL: cannot run: {error}")
        return 2

    for window in WINDOWS:
        print(f"{args.corner:6s} {window:8s} {judged[window]:.4f} mW")
    for corner, value in others.items():
        print(f"{corner:6s} {'full':8s} {value:.4f} mW")

    source = ", ".join(str(results[key]) for key in ("label", "commit") if results.get(key))
    figures = (f"{judged['full']:.3f} mW at {args.corner} full load (at most {args.max_mw:g}); "
               f"{args.corner} idle {judged['idle']:.3f}, partial {judged['partial']:.3f} mW; full load "
               + ", ".join(f"{corner} {value:.3f}" for corner, value in others.items())
               + " mW" + (f" ({source})" if source else ""))
    if judged["full"] > args.max_mw:
        print(f"LEAKAGE FAIL: {figures}")
        return 1
    print(f"LEAKAGE PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
