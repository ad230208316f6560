#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

STAGES = ["placed", "tree", "groute", "routed"]
KEYS = ["stage", "period_ns", "setup_wns_ns", "failing_endpoints", "cells_on_failing_paths", "standard_cells",
        "cells_on_failing_paths_pct", "eco_cap_cells"]
LINE = re.compile(r"^(\S+) (\S+)$")
REPORT_CAP_PCT = 6.0          # the share that flow/report.tcl writes as eco_cap_cells
PERIOD_TOLERANCE_NS = 0.0005
PCT_TOLERANCE = 0.006         # two decimals in the report


def read_report(path, failures):
    values = {}
    for line_number, line in enumerate(open(path).read().splitlines(), 1):
        match = LINE.match(line)
        if not match or match.group(1) not in KEYS:
            failures.append(f"line {line_number} unparsed: {line!r}")
            continue
        if match.group(1) in values:
            failures.append(f"line {line_number} repeats {match.group(1)}")
        values[match.group(1)] = match.group(2)
    for key in KEYS:
        if key not in values:
            failures.append(f"missing key {key}")
    return values


def number(values, key, failures, kind):
    if key not in values:
        return None
    try:
        return kind(values[key])
    except ValueError:
        failures.append(f"{key} is no number: {values[key]!r}")
        return None


def check(path, period, cap_pct):
    failures = []
    if not os.path.isfile(path):
        return None, [f"report {path} is missing"]
    values = read_report(path, failures)
    stage = values.get("stage")
    if stage is not None and stage not in STAGES:
        failures.append(f"stage {stage!r} is none of {', '.join(STAGES)}")
    report_period = number(values, "period_ns", failures, float)
    wns = number(values, "setup_wns_ns", failures, float)
    failing = number(values, "failing_endpoints", failures, int)
    cells = number(values, "cells_on_failing_paths", failures, int)
    standard = number(values, "standard_cells", failures, int)
    pct = number(values, "cells_on_failing_paths_pct", failures, float)
    report_cap = number(values, "eco_cap_cells", failures, int)

    # CONSISTENCY
    if report_period is not None and abs(report_period - period) > PERIOD_TOLERANCE_NS:
        failures.append(f"report is timed at {report_period:.3f} ns, not {period:.3f} ns")
    if standard is not None and standard <= 0:
        failures.append(f"standard cell count {standard} is not positive")
        standard = None
    if None not in (failing, cells):
        if failing < 0 or cells < 0:
            failures.append(f"negative count: {failing} endpoints, {cells} cells")
        if (failing == 0) != (cells == 0):
            failures.append(f"{failing} failing endpoints but {cells} cells on their paths")
    if None not in (failing, wns) and (failing > 0) != (wns < 0):
        failures.append(f"setup WNS {wns:.3f} ns does not agree with {failing} failing endpoints")
    if None not in (cells, standard):
        if cells > standard:
            failures.append(f"{cells} cells on failing paths exceed the {standard} standard cells")
        if pct is not None and abs(pct - 100.0 * cells / standard) > PCT_TOLERANCE:
            failures.append(f"share {pct:.2f}% is not {cells} of {standard} ({100.0 * cells / standard:.2f}%)")
        if report_cap is not None and report_cap != math.floor(REPORT_CAP_PCT * standard / 100.0):
            failures.append(f"report's cap {report_cap} is not {REPORT_CAP_PCT:.0f}% of {standard}")

    # MARGIN
    if failures or None in (cells, standard):
        return None, failures
    limit = math.floor(cap_pct * standard / 100.0)
    verdict = "PASS" if cells <= limit else "FAIL"
    text = (f"{stage} base at {report_period:.3f} ns: {failing} failing endpoints, {cells} standard cells on their paths "
            f"({100.0 * cells / standard:.2f}% of {standard}), limit {limit} ({cap_pct:g}%), setup WNS {wns:.3f} ns")
    return (verdict, text), failures


def run(path, period, cap_pct):
    result, failures = check(path, period, cap_pct)
    if result:
        print(f"{result[0]} {result[1]}")
    for text in failures:
        print(f"FAIL {text}")
    passed = not failures and result is not None and result[0] == "PASS"
    print("ECO MARGIN CHECK " + ("PASSED" if passed else "FAILED"))
    return 0 if passed else 1


# SELF-TEST
# Each spoiled copy of a real report must be rejected with its own message, whether or not the real one passes.
def replace(lines, key, value):
    return [f"{key} {value}" if line.startswith(f"{key} ") else line for line in lines]


def spoil(text, kind):
    lines = text.splitlines()
    values = dict(line.split(" ", 1) for line in lines if LINE.match(line))
    standard = int(values["standard_cells"])
    if kind == "over_cap":
        cells = math.floor(0.06 * standard) + 1
        failing = max(int(values["failing_endpoints"]), 1)
        lines = replace(lines, "cells_on_failing_paths", cells)
        lines = replace(lines, "cells_on_failing_paths_pct", f"{100.0 * cells / standard:.2f}")
        lines = replace(lines, "failing_endpoints", failing)
        lines = replace(lines, "setup_wns_ns", values["setup_wns_ns"] if float(values["setup_wns_ns"]) < 0 else "-0.300")
        return lines, re.escape("FAIL ") + r".*" + re.escape(f" {cells} standard cells on their paths")
    if kind == "other_period":
        return replace(lines, "period_ns", "7.518"), re.escape("FAIL report is timed at 7.518 ns, not 7.246 ns")
    if kind == "missing_key":
        return [line for line in lines if not line.startswith("cells_on_failing_paths ")], "FAIL missing key cells_on_failing_paths$"
    if kind == "unparsed_line":
        return lines[:2] + ["failing endpoints 12"] + lines[2:], "FAIL line 3 unparsed"
    if kind == "not_a_number":
        return replace(lines, "standard_cells", "many"), "FAIL standard_cells is no number"
    if kind == "share_mismatch":
        pct = float(values["cells_on_failing_paths_pct"]) + 1.0
        return replace(lines, "cells_on_failing_paths_pct", f"{pct:.2f}"), re.escape(f"FAIL share {pct:.2f}% is not")
    if kind == "empty":
        return [], "FAIL missing key stage"
    raise ValueError(kind)


def selftest(path, scratch, period):
    if not os.path.isfile(path):
        print(f"FAIL report {path} is missing")
        return 1
    os.makedirs(scratch, exist_ok=True)
    text = open(path).read()
    cases = [(kind, *spoil(text, kind)) for kind in
             ["over_cap", "other_period", "missing_key", "unparsed_line", "not_a_number", "share_mismatch", "empty"]]
    missing = os.path.join(scratch, "missing_file.txt")
    cases.append(("missing_file", None, re.escape(f"FAIL report {missing} is missing")))
    escaped = 0
    for kind, lines, expected in cases:
        spoiled = os.path.join(scratch, f"{kind}.txt")
        if lines is None:
            if os.path.exists(spoiled):
                os.remove(spoiled)
        else:
            with open(spoiled, "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
        outcome = subprocess.run([sys.executable, os.path.abspath(__file__), spoiled, "--period", str(period)],
                                 capture_output=True, text=True)
        found = [line for line in outcome.stdout.splitlines() if re.match(expected, line)]
        if outcome.returncode == 0 or not found:
            print(f"FAIL {kind}: exit {outcome.returncode}, expected a line matching {expected!r}")
            escaped += 1
        else:
            print(f"rejects {kind}: {found[0]}")

    # With a cap at its own share the real report must pass, so a checker that always fails is caught too.
    values = dict(line.split(" ", 1) for line in text.splitlines() if LINE.match(line))
    own = 100.0 * int(values["cells_on_failing_paths"]) / int(values["standard_cells"]) + 0.001
    outcome = subprocess.run([sys.executable, os.path.abspath(__file__), path, "--period", str(period), "--cap", f"{own:.3f}"],
                             capture_output=True, text=True)
    if outcome.returncode != 0:
        print(f"FAIL the real report fails at a cap of its own share, {own:.3f}%")
        print(outcome.stdout, end="")
        escaped += 1
    else:
        print(f"accepts the real report at a cap of its own share, {own:.3f}%")
    print("ECO MARGIN CHECK SELF-TEST " + ("FAILED" if escaped else "PASSED"))
    return 1 if escaped else 0


def main():
    parser = argparse.ArgumentParser(description="Hold the failing paths of the base at the ECO period to the ECO's cell cap.")
    parser.add_argument("report", help="eco_reach file of flow/report.tcl")
    parser.add_argument("--period", type=float, default=7.246, help="ns, the period the report must be timed at")
    parser.add_argument("--cap", type=float, default=6.0, help="share of the standard cells, in percent")
    parser.add_argument("--selftest", metavar="SCRATCH", help="reject spoiled copies of the report, written to SCRATCH")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            return selftest(arguments.report, arguments.selftest, arguments.period)
        return run(arguments.report, arguments.period, arguments.cap)
    except Exception as error:
        print(f"FAIL checker crashed on {arguments.report}: {error!r}")
        print("ECO MARGIN CHECK FAILED")
        return 1


if __name__ == "__main__":
    sys.exit(main())
