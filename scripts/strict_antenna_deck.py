#!/usr/bin/env python3
"""Run a stricter copy of the kit's antenna deck on a GDS and summarize its markers.

The copy counts the metal and via ratio of a gate at each step unless a diode
of over 0.16 um2 joins the gate's net at that step, so every gate is judged
against the limits without a diode (Ant.b, Ant.d).
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

TOPCELL = "trammel_srch"
OUTPUTS = ("antenna_strict.drc", "antenna.lyrdb", "antenna.log", "klayout.out", "summary.csv")
KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# a marker within 10% of its limit may come from a hardened block's edge
BLOCK_MARGIN = 1.10

# edits of the kit's text
EDITS = [
    (
        "script_dir",
        "  script_dir = File.expand_path(File.dirname(__FILE__))\n",
        "  script_dir = {kit_folder}\n",
    ),
    (
        "ratio of each layer",
        "    { var => eval(layer.to_s) },\n"
        "    \"put('#{ratio_name}', area(#{var}) / area)\"\n",
        "    { 'd' => diode, var => eval(layer.to_s) },\n"
        "    \"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"\n",
    ),
    # Every gate then takes the limits without a diode, so Ant.e and Ant.f
    # stay empty in the copy.
    (
        "diode presence",
        "diode_presence = evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', area(d) > 0.16 ? 1 : 0)\")\n",
        "diode_presence = evaluate_nets(gate, {}, \"put('has_diode', 0)\")\n",
    ),
]

# The edits make the copy strict only while these lines stand as they are, so
# they are anchors too.
KEPT = [
    ("diode layer", "diode = nactiv_con.join(pactiv_con)\n"),
    ("layer connection", "  connect(eval(previous.to_s), eval(layer.to_s))\n"),
    ("ratio merge", "ar_all_layers = (antenna_ratios.values.reduce(:+) + diode_presence).merged_props\n"),
    ("Ant.b selection", "ant_b = ar_all_layers.selected_if(\"(value('has_diode') == 0 && value('#{ratio}') >= #{ant_b_ratio})\")\n"),
    ("Ant.d selection", "ant_d = ar_all_layers.selected_if(\"(value('has_diode') == 0 && value('#{ratio}') >= #{ant_d_ratio})\")\n"),
    ("last rule", "logger.info('Executing rule Ant.i')\n"),
]

# property that holds the ratio of each cumulative step
STEP_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}


class Failure(Exception):
    pass


def kit_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Failure("PDK_ROOT is not set, so the kit's antenna deck cannot be found")
    return Path(root) / KIT_DECKS


def strict_text(deck, folder):
    try:
        text = deck.read_text()
    except OSError as error:
        raise Failure(f"cannot read the kit's antenna deck {deck}: {error}")

    missing = []
    for name, anchor in [(name, anchor) for name, anchor, _ in EDITS] + KEPT:
        count = text.count(anchor)
        if count != 1:
            missing.append(f"{name} (found {count} times): {anchor.strip()}")
    if missing:
        raise Failure(f"{deck} does not hold the expected text, so no strict copy was written:\n  " + "\n  ".join(missing))

    # the copy lives in the run folder, so its JSON files are read from the kit's folder
    if "'" in str(folder) or "\\" in str(folder):
        raise Failure(f"the kit's folder {folder} cannot be quoted for Ruby")
    for name, anchor, replacement in EDITS:
        text = text.replace(anchor, replacement.replace("{kit_folder}", f"'{folder}'"))
    return f"# strict copy of {deck}, written by scripts/strict_antenna_deck.py\n" + text


def run_deck(deck_copy, gds, topcell, run_dir, threads, timeout):
    report = run_dir / "antenna.lyrdb"
    log = run_dir / "antenna.log"
    output = run_dir / "klayout.out"
    command = [
        "klayout", "-b", "-r", str(deck_copy),
        "-rd", f"input={gds}",
        "-rd", f"topcell={topcell}",
        "-rd", f"report={report}",
        "-rd", f"log={log}",
        "-rd", f"threads={threads}",
    ]
    if shutil.which("klayout") is None:
        raise Failure("klayout is not on the PATH")
    print("strict antenna: " + " ".join(command), flush=True)

    start = time.monotonic()
    with open(output, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"klayout did not finish within {timeout} s (see {output})")
    elapsed = time.monotonic() - start
    print(f"strict antenna: klayout exited {status} after {elapsed / 60:.1f} min", flush=True)

    if status != 0:
        raise Failure(f"klayout exited {status} (see {output})")
    if not log.exists() or "Executing rule Ant.i" not in log.read_text(errors="replace"):
        raise Failure(f"the deck's log {log} does not reach its last rule")
    if not report.exists():
        raise Failure(f"klayout wrote no report {report}")
    return report


def limit_of(description):
    match = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description or "")
    return float(match.group(1)) if match else None


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise Failure(f"cannot read the report {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise Failure(f"{path} is not a result database with categories and items")

    limits = {}
    for category in root.find("categories").iter("category"):
        limits[category.findtext("name")] = limit_of(category.findtext("description"))

    markers = []
    for item in root.find("items").findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        if not rule:
            raise Failure(f"a marker without a rule name in {path}")
        properties, shape = {}, ""
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                properties[match.group(1)] = float(match.group(2))
            elif not shape:
                shape = text
        markers.append({"rule": rule, "cell": item.findtext("cell") or "", "shape": shape, "properties": properties})
    return limits, markers


def centre(shape):
    points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[0-9.]+,-?[0-9.]+", shape)]
    if not points:
        return ""
    xs, ys = zip(*points)
    return f"{(min(xs) + max(xs)) / 2:.2f},{(min(ys) + max(ys)) / 2:.2f}"


def judge(limits, markers):
    for marker in markers:
        rule = marker["rule"]
        match = re.fullmatch(r"Ant\.[bdef]_(\w+)", rule)
        name = STEP_RATIOS.get(match.group(1)) if match else None
        limit = limits.get(rule)
        if name is None:
            marker.update(ratio=None, limit=limit, verdict="over")
            continue
        if name not in marker["properties"] or limit is None:
            raise Failure(f"a marker of {rule} without its ratio {name} or its limit")
        ratio = marker["properties"][name]
        marker.update(ratio=ratio, limit=limit)
        marker["verdict"] = "block" if ratio <= limit * BLOCK_MARGIN else "over"


def summarize(markers, csv_path):
    rules = {}
    for marker in markers:
        rules.setdefault(marker["rule"], []).append(marker)

    if rules:
        print(f"{'rule':18} {'markers':>8} {'limit':>8} {'ratio':>18} {'within 110%':>12}")
    for rule in sorted(rules):
        group = rules[rule]
        ratios = [marker["ratio"] for marker in group if marker["ratio"] is not None]
        span = ""
        if ratios:
            span = f"{min(ratios):.1f}" if min(ratios) == max(ratios) else f"{min(ratios):.1f} to {max(ratios):.1f}"
        limit = group[0]["limit"]
        within = sum(marker["verdict"] == "block" for marker in group)
        print(f"{rule:18} {len(group):8d} {limit if limit is not None else '-':>8} {span:>18} {within:12d}")

    listed = [marker for marker in markers if marker["verdict"] == "block"]
    if listed:
        print("markers within 110% of the limit (may stand for a hardened block's edge):")
        print(f"  {'rule':18} {'ratio':>8}  {'cell':28} centre (um)")
        for marker in sorted(listed, key=lambda marker: (marker["cell"], centre(marker["shape"]), marker["rule"])):
            print(f"  {marker['rule']:18} {marker['ratio']:8.1f}  {marker['cell']:28} {centre(marker['shape'])}")

    if csv_path:
        with open(csv_path, "w") as out:
            out.write("rule,ratio,limit,cell,centre_x,centre_y,verdict\n")
            for marker in markers:
                ratio = "" if marker["ratio"] is None else f"{marker['ratio']:.2f}"
                limit = "" if marker["limit"] is None else f"{marker['limit']:g}"
                x, _, y = centre(marker["shape"]).partition(",")
                out.write(f"{marker['rule']},{ratio},{limit},{marker['cell']},{x},{y},{marker['verdict']}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("run_dir", nargs="?")
    parser.add_argument("--deck", help="antenna deck to transform (the kit's by default)")
    parser.add_argument("--topcell", default=TOPCELL)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds")
    parser.add_argument("--report", help="summarize this result database without a run")
    args = parser.parse_args()

    try:
        if args.report:
            report = Path(args.report)
            csv_path = None
        else:
            if not args.gds or not args.run_dir:
                parser.error("give GDS and RUN_DIR, or --report")
            folder = kit_folder()
            deck = Path(args.deck) if args.deck else folder / "antenna.drc"
            text = strict_text(deck, folder)
            gds = Path(args.gds).resolve()
            if not gds.is_file():
                raise Failure(f"no GDS at {args.gds}")

            # a report left from an earlier run must not be read as this one's
            run_dir = Path(args.run_dir).resolve()
            run_dir.mkdir(parents=True, exist_ok=True)
            for name in OUTPUTS:
                (run_dir / name).unlink(missing_ok=True)
            deck_copy = run_dir / "antenna_strict.drc"
            deck_copy.write_text(text)
            print(f"strict antenna: {deck_copy} from {deck}")
            report = run_deck(deck_copy, gds, args.topcell, run_dir, args.threads, args.timeout)
            csv_path = run_dir / "summary.csv"

        limits, markers = read_report(report)
        judge(limits, markers)
        print(f"strict antenna: {report}")
        summarize(markers, csv_path)
    except Failure as error:
        print(f"strict antenna: FAIL: {error}")
        return 1

    over = [marker for marker in markers if marker["verdict"] == "over"]
    gates = {(marker["cell"], marker["shape"]) for marker in markers}
    if over:
        rules = sorted({marker["rule"] for marker in over})
        print(f"strict antenna: FAIL ({len(over)} of {len(markers)} markers over 110% of their limit or of a rule without a ratio: {', '.join(rules)})")
        return 1
    if not markers:
        print("strict antenna: PASS (0 markers)")
        return 0
    print(f"strict antenna: PASS ({len(markers)} markers on {len(gates)} gate(s), each within 110% of its limit)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
