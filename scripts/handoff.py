#!/usr/bin/env python3
"""Gather the hand-off folder: the routed database, the GDS, the views, the
sign-off run's timing and drop reports, the bus plan with its as-built
check, and the testbench's latencies, with a MANIFEST.txt that names the
source of each file. A source that is missing or empty stops the gathering;
a check that failed is recorded as failed."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

LATENCIES = ("ingress_latency_cycles", "ring_latency_cycles")


class Failure(Exception):
    pass


class Handoff:
    def __init__(self, folder):
        self.folder = folder
        self.rows = []
        self.notes = []

    def copy(self, source, name, what):
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            raise Failure(f"{source} is missing or empty ({what})")
        target = os.path.join(self.folder, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        self.rows.append((name, f"{source} ({what})"))

    def write(self, name, text, source):
        target = os.path.join(self.folder, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as output:
            output.write(text)
        self.rows.append((name, source))


def matching(pattern, what):
    found = sorted(path for path in glob.glob(pattern) if os.path.isfile(path) and os.path.getsize(path) > 0)
    if not found:
        raise Failure(f"no file matches {pattern} ({what})")
    return found


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                               check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"the commit cannot be read: {error}")
    return head + (" with uncommitted changes" if dirty else "")


def latency_log(signoff):
    """The sustained workload's log: the bench run on the RTL where the run has one, else the power workload on the final netlist."""
    candidates = sorted(glob.glob(os.path.join(signoff, "bench", "**", "*workload*.log"), recursive=True))
    candidates.append(os.path.join(signoff, "activity", "run.log"))
    for path in candidates:
        if not os.path.isfile(path):
            continue
        with open(path, errors="replace") as log:
            text = log.read()
        figures = dict(re.findall(r"^FIGURE (\S+) (\S+)\s*$", text, re.M))
        if "BENCH PASS" in text and all(name in figures for name in LATENCIES):
            return path, figures
    raise Failure(f"no passing workload log with {' and '.join(LATENCIES)} under {signoff} (tried {', '.join(candidates)})")


def latencies(signoff, limits_path):
    path, figures = latency_log(signoff)
    with open(limits_path, "rb") as limits_file:
        goals = {goal.get("figure"): goal for goal in tomllib.load(limits_file).get("goal", [])}
    lines = [f"testbench latencies of the sustained workload, from {path}", ""]
    missed = []
    for name in LATENCIES:
        value = float(figures[name])
        goal = goals.get(f"bench_{name}")
        if goal is None:
            raise Failure(f"{limits_path} has no goal bench_{name}")
        low = goal.get("min", float("-inf"))
        high = goal.get("max", float("inf"))
        met = low <= value <= high
        if not met:
            missed.append(name)
        if low == high:
            bounds = f"exactly {low:g}"
        elif low == float("-inf"):
            bounds = f"at most {high:g}"
        elif high == float("inf"):
            bounds = f"at least {low:g}"
        else:
            bounds = f"{low:g} to {high:g}"
        lines.append(f"FIGURE {name} {figures[name]}   {bounds}   {'met' if met else 'MISSED'}")
    return path, "\n".join(lines) + "\n", missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True, help="the module, which is the cell in the views")
    parser.add_argument("--name", required=True, help="the level, which names the files")
    parser.add_argument("--flow-dir", required=True, help="folder of final.odb, final.def and final.gds")
    parser.add_argument("--views", nargs="+", required=True, help="view files")
    parser.add_argument("--view-checks", required=True, help="what make views checked")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--reports", nargs="+", default=["setup", "hold"], help="timing reports of each mode and corner")
    parser.add_argument("--ir", nargs="+", required=True, help="patterns, under the sign-off folder, of the drop reports")
    parser.add_argument("--bus-plan", required=True, help="the bus plan document")
    parser.add_argument("--bus-plan-check", required=True, help="captured output of the as-built check")
    parser.add_argument("--bus-plan-status", required=True, help="file holding that check's exit status")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--scan-chains", required=True, help="order of every scan chain")
    parser.add_argument("--spares", help="list of the spare cells, where the layout has them")
    arguments = parser.parse_args()

    handoff = Handoff(arguments.out)
    try:
        if os.path.isdir(arguments.out):
            shutil.rmtree(arguments.out)
        os.makedirs(arguments.out)
        revision = commit()

        # layout
        top = arguments.name
        handoff.copy(os.path.join(arguments.flow_dir, "final.odb"), f"layout/{top}.odb", "routed database, router format")
        handoff.copy(os.path.join(arguments.flow_dir, "final.def"), f"layout/{top}.def", "routed database as DEF")
        handoff.copy(os.path.join(arguments.flow_dir, "final.gds"), f"layout/{top}.gds", "GDS of the routed database")

        # views
        for view in arguments.views:
            handoff.copy(view, f"views/{os.path.basename(view)}", "make views")
        handoff.copy(arguments.view_checks, "views/checks.txt", "what make views compared with the DEF")

        handoff.copy(arguments.scan_chains, "views/scan_chains.txt", "scan chain order as stitched")
        if arguments.spares:
            handoff.copy(arguments.spares, "views/spare_cells.txt", "spare cells for a metal-only ECO, with their places")

        # sign-off reports
        report_path = os.path.join(arguments.signoff, "report.json")
        handoff.copy(report_path, "signoff/report.json", "verdict and figures of the sign-off run")
        with open(report_path) as report_file:
            report = json.load(report_file)
        for mode in arguments.modes:
            for corner in arguments.corners:
                for kind in arguments.reports:
                    source = os.path.join(arguments.signoff, "timing", mode, corner, f"{kind}.rpt")
                    handoff.copy(source, f"signoff/timing/{mode}_{corner}_{kind}.rpt", f"{kind} paths, mode {mode}, corner {corner}")
        for pattern in arguments.ir:
            for source in matching(os.path.join(arguments.signoff, pattern), "static drop"):
                handoff.copy(source, f"signoff/ir/{os.path.basename(source)}", "static drop")
        handoff.notes.append(f"sign-off run verdict: {report.get('verdict', 'none given')}, "
                             f"not run: {', '.join(report.get('not_run', [])) or 'nothing'}")
        checks = report.get("checks", {})
        for name in ("slack", "ir"):
            status = checks.get(name, {}).get("status", "not run")
            handoff.notes.append(f"sign-off check {name}: {status}")
            if status != "pass":
                print(f"handoff: the sign-off check {name} is '{status}' in {report_path}", file=sys.stderr)

        # bus plan and its as-built check, failed or not
        handoff.copy(arguments.bus_plan, "bus_plan/bus_plan.rst", "the bus plan")
        with open(arguments.bus_plan_status) as status_file:
            status = status_file.read().strip()
        if not status.isdigit():
            raise Failure(f"{arguments.bus_plan_status} holds no exit status")
        verdict = "passed" if status == "0" else f"FAILED, exit status {status}"
        handoff.copy(arguments.bus_plan_check, "bus_plan/as_built_check.txt", f"make bus-plan on the routed DEF, {verdict}")
        handoff.notes.append(f"bus-plan as-built check: {verdict}")

        # latencies
        source, text, missed = latencies(arguments.signoff, arguments.limits)
        handoff.write("bench/latencies.txt", text, f"FIGURE lines of {source}")
        handoff.copy(source, "bench/workload.log", "log of the sustained workload")
        handoff.notes.append("latencies: " + (f"MISSED {' '.join(missed)}" if missed else "both met"))
    except (OSError, ValueError, KeyError, Failure) as error:
        sys.exit(f"handoff: {error}")

    width = max(len(name) for name, _ in handoff.rows) + 2
    lines = [f"Hand-off of {arguments.name} (cell {arguments.top}), gathered by make handoff at commit {revision}.", ""]
    lines += [f"{name:{width}}{source}" for name, source in handoff.rows]
    lines += [""] + handoff.notes
    handoff.write("MANIFEST.txt", "\n".join(lines) + "\n", "this list")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
