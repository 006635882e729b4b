#!/usr/bin/env python3
"""Hold the latencies that the testbench measured, as the sign-off report
gives them, to their goals in the limits file."""

import argparse
import json
import os
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report-dir", required=True, help="output folder of a sign-off run with the bench")
    parser.add_argument("--limits", required=True, help="limits file with the [[goal]] tables")
    parser.add_argument("figures", nargs="+")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.report_dir, "report.json")
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
        with open(arguments.limits, "rb") as limits_file:
            limits = tomllib.load(limits_file)
    except (OSError, ValueError) as error:
        sys.exit(f"latencies: {error}")

    figures = report.get("figures", {})
    goals = {goal.get("figure"): goal for goal in limits.get("goal", [])}
    failures = []
    bench = report.get("checks", {}).get("bench", {}).get("status", "not run")
    print(f"figures of {report_path}, bench {bench}")
    if bench != "pass":
        failures.append(f"the bench check is '{bench}' in that run, so its figures are not taken")
    for figure in arguments.figures:
        goal = goals.get(figure)
        if goal is None or ("min" not in goal and "max" not in goal):
            failures.append(f"{figure}: no bound in {arguments.limits}")
            continue
        low = goal.get("min", float("-inf"))
        high = goal.get("max", float("inf"))

        # the mean and, where the bench gives them, the extremes over its runs
        stem = figure.removeprefix("bench_")
        names = [figure] + [f"bench_{extreme}_{stem}" for extreme in ("min", "max")
                            if f"bench_{extreme}_{stem}" in figures]
        if figure not in figures:
            failures.append(f"{figure}: not in the report")
            continue
        for name in names:
            value = figures[name]
            if not isinstance(value, (int, float)):
                failures.append(f"{name}: value {value!r} is not a number")
                continue
            inside = low <= value <= high
            print(f"{name:45s} {value:8.2f}   bounds {low:g} to {high:g}   {'met' if inside else 'MISSED'}")
            if not inside:
                failures.append(f"{name} = {value:g} outside {low:g} to {high:g}")

    if failures:
        sys.exit("latencies: FAIL\n  " + "\n  ".join(failures))
    print("latencies: PASS")


if __name__ == "__main__":
    main()
