#!/usr/bin/env python3
"""Summarize a run of the kit's DRC runner (full deck or antenna deck).

Reads the runner's log and the one result database (.lyrdb) that the runner
leaves in its run folder, counts the markers of each rule, and compares them
with a list of rules that the block is known to fire (each with a maximum
count and its reason). Density markers also show the measured ratio.

Usage: drc_summary.py RUN_DIR LOG --expect FILE [--csv OUT]

Exit 0 only when the log shows a finished run, the database parses, every
rule that the log names as violated is in the database, and every rule that
fires is on the list at no more than its count. A missing file, an unparsed
marker, an unfinished run or any other rule exits 1.
"""

import argparse
import ast
import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path


def fail(message):
    print(f"drc summary: FAIL: {message}")
    sys.exit(1)


def read_expected(path):
    expected = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the list {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or not fields[1].isdigit():
            fail(f"{path}:{number}: expected 'RULE MAX_COUNT reason', got: {line}")
        expected[fields[0]] = (int(fields[1]), fields[2])
    return expected


def read_log(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read the runner's log {path}: {error}")
    if "Total DRC Run time:" not in text:
        fail(f"the runner's log {path} has no 'Total DRC Run time' line: the run did not finish")
    if "Traceback (most recent call last)" in text:
        fail(f"the runner's log {path} shows a crash")
    named = set()
    for match in re.finditer(r"Violated rules are : (\{.*\})", text):
        try:
            named |= set(ast.literal_eval(match.group(1)))
        except (ValueError, SyntaxError):
            fail(f"cannot parse the violated rules line: {match.group(0)}")
    passed = "No DRC violations detected" in text
    if not named and not passed:
        fail(f"the runner's log {path} states neither a pass nor violated rules")
    return named, passed


def read_database(run_dir):
    databases = sorted(Path(run_dir).glob("*.lyrdb"))
    if len(databases) != 1:
        fail(f"expected one result database in {run_dir}, found {len(databases)}")
    try:
        root = ET.parse(databases[0]).getroot()
    except ET.ParseError as error:
        fail(f"cannot parse {databases[0]}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        fail(f"{databases[0]} is not a result database with an items section")
    counts, ratios = {}, {}
    for item in root.find("items").findall("item"):
        category = item.findtext("category")
        # the rule name stands quoted or bare, in one word
        match = re.fullmatch(r"'([^'\s]+)'|([^'\s]+)", (category or "").strip())
        if not match:
            fail(f"a marker without a readable rule name in {databases[0]}")
        rule = match.group(1) or match.group(2)
        counts[rule] = counts.get(rule, 0) + 1
        for value in item.iter("value"):
            match = re.search(r"ratio_percent\s*:\s*([0-9.]+)", value.text or "")
            if match:
                ratios.setdefault(rule, []).append(float(match.group(1)))
    return databases[0], counts, ratios


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run_dir")
    parser.add_argument("log")
    parser.add_argument("--expect", required=True)
    parser.add_argument("--csv")
    args = parser.parse_args()

    expected = read_expected(args.expect)
    named, passed = read_log(args.log)
    database, counts, ratios = read_database(args.run_dir)

    if passed and counts:
        fail("the log says no violations, but the database holds markers")
    missing = named - set(counts)
    if missing:
        fail(f"rules named violated in the log but absent from the database: {sorted(missing)}")

    rows, bad = [], 0
    for rule in sorted(counts):
        count = counts[rule]
        figure = ""
        if rule in ratios:
            values = ratios[rule]
            figure = f"{min(values):.1f}" if len(values) == 1 else f"{min(values):.1f} to {max(values):.1f}"
        if rule in expected and count <= expected[rule][0]:
            verdict = "listed: " + expected[rule][1]
        elif rule in expected:
            verdict = f"OVER the listed {expected[rule][0]}"
            bad += 1
        else:
            verdict = "NOT LISTED"
            bad += 1
        rows.append((rule, count, figure, verdict))

    print(f"drc summary: {database}")
    print(f"{'rule':22} {'markers':>8} {'ratio %':>14}  verdict")
    for rule, count, figure, verdict in rows:
        print(f"{rule:22} {count:8d} {figure:>14}  {verdict}")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("rule,markers,ratio_percent,verdict\n")
            for rule, count, figure, verdict in rows:
                out.write(f"{rule},{count},{figure},\"{verdict}\"\n")
    total = sum(counts.values())
    if bad:
        fail(f"{bad} rule(s) fire beyond the list ({total} markers in {len(counts)} rules)")
    print(f"drc summary: PASS ({total} markers in {len(counts)} rules, all listed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
