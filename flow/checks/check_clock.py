#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CLOCKS = ["core_clk", "link_clk"]
GROUPS = ["tp_ports", "link_ports"]
GROUP_CLOCK = {"tp_ports": "core_clk", "link_ports": "link_clk"}
ROUNDING_NS = 0.0015

HEADER_KEYS = ["database", "corner", "liberty", "arrival", "parasitics", "load_s", "total_s"]
CLOCK_KEYS = ["sinks", "insertion_max_ns", "insertion_max_pin", "insertion_min_ns", "insertion_min_pin"]
GROUP_KEYS = ["clock", "registers", "arrival_min_ns", "arrival_min_pin", "arrival_max_ns", "arrival_max_pin", "spread_ns", "others"]
SINGLE_KEYS = HEADER_KEYS + [f"{clock}_{key}" for clock in CLOCKS for key in CLOCK_KEYS] + [f"{group}_{key}" for group in GROUPS for key in GROUP_KEYS]
LINE = re.compile(r"^(\S+) (\S+)$")
MEMBER = re.compile(r"^(\S+)_register (\S+) (-?\d+\.\d+)$")
OTHER = re.compile(r"^(\S+)_other (\S+)$")


def read_report(path, failures):
    values = {}
    members = {group: [] for group in GROUPS}
    others = {group: [] for group in GROUPS}
    for line_number, line in enumerate(open(path).read().splitlines(), 1):
        member = MEMBER.match(line)
        other = OTHER.match(line)
        single = LINE.match(line)
        if member and member.group(1) in GROUPS:
            members[member.group(1)].append((member.group(2), float(member.group(3))))
        elif other and other.group(1) in GROUPS:
            others[other.group(1)].append(other.group(2))
        elif single and single.group(1) in SINGLE_KEYS:
            if single.group(1) in values:
                failures.append(f"line {line_number} repeats {single.group(1)}")
            values[single.group(1)] = single.group(2)
        else:
            failures.append(f"line {line_number} unparsed: {line!r}")
    for key in SINGLE_KEYS:
        if key not in values:
            failures.append(f"missing key {key}")
    return values, members, others


def number(values, key, failures, kind=float):
    try:
        return kind(values[key])
    except (KeyError, ValueError):
        if key in values:
            failures.append(f"{key} is no number: {values[key]!r}")
        return None


def check(path, limits):
    failures = []
    results = []
    if not os.path.isfile(path):
        return [], [f"report {path} is missing"]
    values, members, others = read_report(path, failures)
    if values.get("corner", "slow") != "slow":
        failures.append(f"report is at corner {values['corner']}, not slow")

    # INSERTION DELAY
    for clock in CLOCKS:
        sinks = number(values, f"{clock}_sinks", failures, int)
        latest = number(values, f"{clock}_insertion_max_ns", failures)
        earliest = number(values, f"{clock}_insertion_min_ns", failures)
        if sinks is not None and sinks < 1:
            failures.append(f"{clock} reaches no sink")
        if latest is None or earliest is None:
            continue
        if earliest > latest:
            failures.append(f"{clock} minimum insertion delay {earliest:.3f} ns is above its maximum {latest:.3f} ns")
        limit = limits[clock]
        verdict = "PASS" if latest <= limit else "FAIL"
        results.append((verdict, f"{clock} insertion delay {latest:.3f} ns, limit {limit:.3f} ns, at {values.get(f'{clock}_insertion_max_pin')}"))

    # PORT REGISTER SPREAD
    for group in GROUPS:
        registers = number(values, f"{group}_registers", failures, int)
        lowest = number(values, f"{group}_arrival_min_ns", failures)
        highest = number(values, f"{group}_arrival_max_ns", failures)
        spread = number(values, f"{group}_spread_ns", failures)
        other_count = number(values, f"{group}_others", failures, int)
        arrivals = [arrival for _, arrival in members[group]]
        if not arrivals or registers == 0:
            failures.append(f"{group} group is empty")
            continue
        if registers is not None and registers != len(arrivals):
            failures.append(f"{group} counts {registers} registers but lists {len(arrivals)}")
        if len({pin for pin, _ in members[group]}) != len(arrivals):
            failures.append(f"{group} lists a register twice")
        if other_count is not None and other_count != len(others[group]):
            failures.append(f"{group} counts {other_count} other points but lists {len(others[group])}")
        if values.get(f"{group}_clock", GROUP_CLOCK[group]) != GROUP_CLOCK[group]:
            failures.append(f"{group} registers are on {values[f'{group}_clock']}, not {GROUP_CLOCK[group]}")
        if None in (lowest, highest, spread):
            continue
        if abs(min(arrivals) - lowest) > ROUNDING_NS or abs(max(arrivals) - highest) > ROUNDING_NS:
            failures.append(f"{group} minimum {lowest:.3f} ns or maximum {highest:.3f} ns does not match its registers "
                            f"({min(arrivals):.3f} to {max(arrivals):.3f} ns)")
        if abs(highest - lowest - spread) > ROUNDING_NS:
            failures.append(f"{group} spread {spread:.3f} ns is not its maximum less its minimum")
        spread = round(max(spread, max(arrivals) - min(arrivals)), 3)   # the report's resolution, 1 ps
        limit = limits[group]
        verdict = "PASS" if spread <= limit else "FAIL"
        results.append((verdict, f"{group} register skew {spread:.3f} ns, limit {limit:.3f} ns, over {len(arrivals)} registers, "
                                 f"{values.get(f'{group}_arrival_min_pin')} to {values.get(f'{group}_arrival_max_pin')}"))
    return results, failures


def run(path, limits):
    results, failures = check(path, limits)
    for verdict, text in results:
        print(f"{verdict} {text}")
    for text in failures:
        print(f"FAIL {text}")
    passed = not failures and all(verdict == "PASS" for verdict, _ in results)
    print("CLOCK CHECK " + ("PASSED" if passed else "FAILED"))
    return 0 if passed else 1


# SELF-TEST
# Each spoiled copy of a real report must be rejected with its own message, whether or not the real one passes.
def spoil(text, kind):
    lines = text.splitlines()
    if kind.startswith("larger_spread_"):
        group = kind.removeprefix("larger_spread_") + "_ports"
        members = {line.split()[1]: float(line.split()[2]) for line in lines if line.startswith(f"{group}_register ")}
        latest = max(members, key=members.get)
        members[latest] += 0.4
        spread = members[latest] - min(members.values())
        replaced = {f"{group}_register {latest} ": f"{group}_register {latest} {members[latest]:.3f}",
                    f"{group}_arrival_max_ns ": f"{group}_arrival_max_ns {members[latest]:.3f}",
                    f"{group}_spread_ns ": f"{group}_spread_ns {spread:.3f}"}
        lines = [next((new for start, new in replaced.items() if line.startswith(start)), line) for line in lines]
        return lines, re.escape(f"FAIL {group} register skew {spread:.3f} ns")
    if kind == "late_insertion":
        lines = [re.sub(r"^link_clk_insertion_max_ns .*", "link_clk_insertion_max_ns 3.500", line) for line in lines]
        return lines, re.escape("FAIL link_clk insertion delay 3.500 ns")
    if kind == "missing_key":
        return [line for line in lines if not line.startswith("link_ports_spread_ns ")], "FAIL missing key link_ports_spread_ns"
    if kind == "unparsed_line":
        return lines[:3] + ["core_clk insertion 2.9"] + lines[3:], r"FAIL line 4 unparsed"
    if kind == "empty_group":
        lines = [line for line in lines if not line.startswith("link_ports_register ")]
        lines = [re.sub(r"^link_ports_registers .*", "link_ports_registers 0", line) for line in lines]
        return lines, "FAIL link_ports group is empty"
    if kind == "summary_mismatch":
        lines = [re.sub(r"^tp_ports_arrival_min_ns .*", "tp_ports_arrival_min_ns 0.000", line) for line in lines]
        return lines, "FAIL tp_ports minimum .* does not match"
    if kind == "other_corner":
        return [re.sub(r"^corner .*", "corner fast", line) for line in lines], "FAIL report is at corner fast"
    raise ValueError(kind)


def selftest(path, scratch):
    if not os.path.isfile(path):
        print(f"FAIL report {path} is missing")
        return 1
    os.makedirs(scratch, exist_ok=True)
    text = open(path).read()
    cases = [(kind, *spoil(text, kind)) for kind in
             ["larger_spread_tp", "larger_spread_link", "late_insertion", "missing_key", "unparsed_line", "empty_group", "summary_mismatch", "other_corner"]]
    cases.append(("missing_file", None, re.escape(f"FAIL report {os.path.join(scratch, 'missing_file.txt')} is missing")))
    escaped = 0
    for kind, lines, expected in cases:
        spoiled = os.path.join(scratch, f"{kind}.txt")
        if lines is None:
            if os.path.exists(spoiled):
                os.remove(spoiled)
        else:
            with open(spoiled, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        outcome = subprocess.run([sys.executable, os.path.abspath(__file__), spoiled], capture_output=True, text=True)
        found = [line for line in outcome.stdout.splitlines() if re.match(expected, line)]
        if outcome.returncode == 0 or not found:
            print(f"FAIL {kind}: exit {outcome.returncode}, expected a line matching {expected!r}")
            escaped += 1
        else:
            print(f"rejects {kind}: {found[0]}")

    # At limits equal to its own figures the real report must pass, so a checker that always fails is caught too.
    values = dict(line.split(" ", 1) for line in text.splitlines() if LINE.match(line))
    own = ["--core-insertion", values.get("core_clk_insertion_max_ns", "0"), "--link-insertion", values.get("link_clk_insertion_max_ns", "0"),
           "--tp-skew", values.get("tp_ports_spread_ns", "0"), "--link-skew", values.get("link_ports_spread_ns", "0")]
    outcome = subprocess.run([sys.executable, os.path.abspath(__file__), path, *own], capture_output=True, text=True)
    if outcome.returncode != 0:
        print(f"FAIL the real report fails at its own figures: {' '.join(own)}")
        print(outcome.stdout, end="")
        escaped += 1
    else:
        print(f"accepts the real report at its own figures: {' '.join(own)}")
    print("CLOCK CHECK SELF-TEST " + ("FAILED" if escaped else "PASSED"))
    return 1 if escaped else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--core-insertion", type=float, default=3.0, help="ns, latest core_clk arrival")
    parser.add_argument("--link-insertion", type=float, default=3.0, help="ns, latest link_clk arrival")
    parser.add_argument("--tp-skew", type=float, default=0.15, help="ns, spread over the tp_* port registers")
    parser.add_argument("--link-skew", type=float, default=0.15, help="ns, spread over the link_* port registers")
    parser.add_argument("--selftest", metavar="SCRATCH", help="reject spoiled copies of the report, written to SCRATCH")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.report, arguments.selftest)
    limits = {"core_clk": arguments.core_insertion, "link_clk": arguments.link_insertion,
              "tp_ports": arguments.tp_skew, "link_ports": arguments.link_skew}
    try:
        return run(arguments.report, limits)
    except Exception as error:
        print(f"FAIL checker crashed on {arguments.report}: {error!r}")
        print("CLOCK CHECK FAILED")
        return 1


if __name__ == "__main__":
    sys.exit(main())
