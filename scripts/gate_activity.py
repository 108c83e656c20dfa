#!/usr/bin/env python3
import argparse
import sys

BLOCK = "trammel_srch_tb.dut."
COUNT_HEADER = ["gate", "enabled", "total", "unknown", "clock_out"]
EXPECTED_HEADER = ["gate", "enabled", "unknown"]


class Unmeasured(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unmeasured(f"cannot read the {what} {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Unmeasured(f"the {what} {path} is not text")


def number(text):
    if not (text.isascii() and text.isdigit()):
        raise ValueError(f"not a count: {text!r}")
    return int(text)


def read_counts(path, problems):
    try:
        lines = read_lines(path, "counts")
    except Unmeasured as error:
        return {}, str(error)
    if not lines:
        return {}, f"the counts {path} are empty"
    if lines[0].split("\t") != COUNT_HEADER:
        problems.append(f"counts line 1: header {lines[0]!r}")

    gates = {}
    bench = None
    status = None
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if status is not None:
            problems.append(f"counts line {index}: {line!r} after the exit line")
            continue
        try:
            if fields[0] == "bench" and len(fields) == 2:
                bench = fields[1]
            elif fields[0] == "exit" and len(fields) == 2:
                status = number(fields[1])
            elif len(fields) == 5:
                if not fields[0].startswith(BLOCK):
                    raise ValueError(f"gate {fields[0]!r} lies outside {BLOCK.rstrip('.')}")
                name = fields[0][len(BLOCK):]
                if name in gates:
                    raise ValueError(f"gate {name} twice")
                gates[name] = dict(zip(COUNT_HEADER[1:], (number(field) for field in fields[1:])))
            else:
                raise ValueError(f"{len(fields)} fields")
        except ValueError as error:
            problems.append(f"counts line {index}: {error}: {line!r}")

    # the runner writes the exit line last, so a file without it was cut short
    if status is None:
        return gates, f"the counts {path} end without the simulator's exit status"
    if status != 0:
        return gates, f"the simulator ended with exit {status} (124 is the time-out)"
    if bench != "PASS":
        return gates, f"the workload did not pass the testbench (bench {bench})"
    if not gates:
        return gates, f"the counts {path} hold no gate"
    return gates, None


def read_expected(path, problems):
    lines = read_lines(path, "expected table")
    expected = {}
    header_seen = False
    for index, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            header_seen = True
            if fields != EXPECTED_HEADER:
                problems.append(f"expected line {index}: header {line!r}")
            continue
        try:
            if len(fields) != 3:
                raise ValueError(f"{len(fields)} fields")
            if fields[0] in expected:
                raise ValueError(f"gate {fields[0]} twice")
            expected[fields[0]] = {"enabled": number(fields[1]), "unknown": number(fields[2])}
        except ValueError as error:
            problems.append(f"expected line {index}: {error}: {line!r}")
    if not expected:
        problems.append(f"the expected table {path} holds no gate")
    return expected


def judge(name, measured, figure, total):
    if measured is None:
        return "-", str(figure["enabled"]), "MISSING from the measurement"
    if figure is None:
        return str(measured["enabled"]), "-", "MISSING from the expected table"
    faults = []
    if measured["enabled"] != figure["enabled"]:
        faults.append(f"{measured['enabled'] - figure['enabled']:+d} edges")
    if measured["unknown"] != figure["unknown"]:
        faults.append(f"{measured['unknown']} unknown edges, expected {figure['unknown']}")
    if measured["clock_out"] != measured["enabled"] + measured["unknown"]:
        faults.append(f"the cell passed {measured['clock_out']} edges")
    if measured["total"] != total:
        faults.append(f"{measured['total']} clock edges, the others {total}")
    verdict = "OFF (" + ", ".join(faults) + ")" if faults else "ok"
    return str(measured["enabled"]), str(figure["enabled"]), verdict


def main():
    parser = argparse.ArgumentParser(
        description="Clock-gate activity of the workload against the expected figures.",
        epilog="Exit 0 when every gate is on its figure, 1 when a gate is off or missing or a line "
               "cannot be read, 2 when there is no complete measurement.")
    parser.add_argument("counts", help="counts.tsv written by tools/gate_activity.sh")
    parser.add_argument("expected", help="expected figures, one line a gate")
    args = parser.parse_args()

    problems = []
    try:
        expected = read_expected(args.expected, problems)
        gates, unmeasured = read_counts(args.counts, problems)
    except Unmeasured as error:
        print(f"gate activity: CANNOT MEASURE: {error}")
        return 2

    totals = [gate["total"] for gate in gates.values()]
    total = max(set(totals), key=totals.count) if totals else 0
    for name, figure in expected.items():
        if total and figure["enabled"] >= total:
            problems.append(f"expected figure of {name} ({figure['enabled']}) is not below the {total} clock edges")

    names = list(expected) + [name for name in gates if name not in expected]
    width = max(len(name) for name in names) if names else 4
    print(f"{'gate':<{width}}  {'measured':>8}  {'expected':>8}  verdict")
    on_figure = 0
    for name in names:
        measured, figure, verdict = judge(name, gates.get(name), expected.get(name), total)
        if verdict == "ok":
            on_figure += 1
        print(f"{name:<{width}}  {measured:>8}  {figure:>8}  {verdict}")

    for problem in problems:
        print(f"gate activity: {problem}")
    off = len(names) - on_figure
    print(f"gate activity: {on_figure} of {len(names)} gates on their figures, {off} off or missing, "
          f"{len(problems)} unreadable lines or figures, {total} clock edges")
    if unmeasured:
        print(f"gate activity: CANNOT MEASURE: {unmeasured}")
        return 2
    if off or problems:
        print("gate activity: FAIL")
        return 1
    print("gate activity: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
