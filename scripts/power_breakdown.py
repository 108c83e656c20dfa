#!/usr/bin/env python3
"""Break the sign-off power check's figures down by unit, by clock branch and
by register activity.

Inputs are the files that one sign-off run leaves in its folder:
  power/instances.tsv   each instance's internal, switching and leakage power
  layout/final.v        the final netlist (connectivity of the clock network)
  activity/activity.tcl each pin's toggle density from the workload run

Units are the first level of the instance name (u_freq_comb, u_dsp_link, ...);
cells without one (clock tree, port buffers, fill, spares) are grouped by kind.
A clock branch is the free clock `clk` or the output of a clock-gate cell; a
cell belongs to the branch whose network reaches its clock pin (registers,
gates, SRAMs) or its input (clock buffers and inverters).  For each register
the clock pin's toggle density gives the edges it sees and the Q pin's density
the edges at which it changes: holding = seen - changing.

Every instance of the table must be placed in a unit and every register in a
branch, and every register needs activity on CLK and Q: anything left over, a
missing file or an unparsed netlist line stops the script with an error.

Usage: power_breakdown.py SIGNOFF_RUN_DIR [--json OUT] [--tsv-prefix PREFIX]
"""
import argparse
import collections
import json
import re
import sys

CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
FLOP_PREFIX = ("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_sdfrbpq", "sg13g2_dfrbpq")
SRAM_PREFIX = "RM_IHPSG13"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
BUFFER_LIKE = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")

INST_RE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(msg):
    print("power breakdown: ERROR: " + msg, file=sys.stderr)
    sys.exit(2)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    """Return {inst: (cell, {pin: net})} of the flat netlist's module."""
    try:
        text = open(path).read()
    except OSError as e:
        fail(f"cannot read netlist {path}: {e}")
    body = text.split(");", 1)
    if len(body) < 2 or "module" not in body[0]:
        fail(f"no module header in {path}")
    insts = {}
    statements = body[1].split(";")
    for st in statements:
        s = " ".join(st.split())
        if not s or s.startswith(("input", "output", "wire", "inout", "assign", "endmodule")):
            continue
        m = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", s)
        if not m:
            fail(f"unparsed netlist statement: {s[:120]}")
        cell, inst, pins = m.groups()
        conn = {}
        for pm in PIN_RE.finditer(pins):
            conn[pm.group(1)] = clean(pm.group(2)) if pm.group(2) else ""
        insts[clean(inst)] = (cell, conn)
    if not insts:
        fail(f"no instances in {path}")
    return insts


def read_instances(path):
    rows = {}
    try:
        with open(path) as f:
            head = f.readline().rstrip("\n").split("\t")
            if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"unexpected header in {path}: {head}")
            for n, line in enumerate(f, 2):
                p = line.rstrip("\n").split("\t")
                if len(p) != 6:
                    fail(f"{path}:{n}: unparsed line")
                rows[p[0]] = (p[1], *map(float, p[2:]))
    except OSError as e:
        fail(f"cannot read {path}: {e}")
    if not rows:
        fail(f"no instances in {path}")
    return rows


ACT_RE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    act = {}
    clk = None
    try:
        with open(path) as f:
            for line in f:
                m = ACT_RE.match(line.strip())
                if not m:
                    continue
                name = m.group(1).replace("\\", "")
                act[name] = float(m.group(2))
    except OSError as e:
        fail(f"cannot read {path}: {e}")
    if "clk" not in act:
        fail(f"no activity for the clk port in {path}")
    return act


def clock_branches(insts):
    """Return {inst: branch} for every cell that a clock network reaches."""
    loads = collections.defaultdict(list)
    for inst, (cell, conn) in insts.items():
        for pin, net in conn.items():
            if net and pin not in OUTPUT_PINS:
                loads[net].append((inst, pin))

    # breadth-first from clk and from every gate output
    branch = {}
    roots = [("clk", "clk")]
    gates = sorted(i for i, (c, _) in insts.items() if c in CLOCK_GATES)
    for g in gates:
        roots.append((g, insts[g][1].get("GCLK")))
    for name, net in roots:
        if not net:
            fail(f"clock gate {name} has no GCLK net")
        todo = [net]
        seen = set()
        while todo:
            n = todo.pop()
            if n in seen:
                continue
            seen.add(n)
            for inst, pin in loads.get(n, []):
                cell = insts[inst][0]
                if cell in CLOCK_GATES:
                    if pin == "CLK":
                        branch[inst] = name
                    continue
                if cell.startswith(FLOP_PREFIX) or cell.startswith(SRAM_PREFIX):
                    if pin in ("CLK", "A_CLK"):
                        branch[inst] = name
                    continue
                if BUFFER_LIKE.match(cell) and pin == "A":
                    branch[inst] = name
                    out = insts[inst][1].get("X") or insts[inst][1].get("Y")
                    if out:
                        todo.append(out)
    return branch


def unit_of(inst, cell):
    if "." in inst:
        return inst.split(".", 1)[0]
    if inst.startswith("spare_"):
        return "spares"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
        return "fill"
    if inst.startswith(("clkbuf", "clkload", "clknet")):
        return "clock tree"
    if cell.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie cells"
    if cell.startswith(SRAM_PREFIX):
        return "sram:" + inst
    if inst.startswith(("input", "output")):
        return "port buffers"
    if inst.startswith(("hold", "rebuffer", "split", "wire", "max_length", "max_cap", "place")):
        return "repair buffers"
    if inst.startswith("_"):
        return "top glue"
    return "other:" + re.sub(r"\d+", "N", inst)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("run", help="sign-off run folder (build/signoff/NAME)")
    ap.add_argument("--json", help="write the tables as JSON here")
    ap.add_argument("--top", type=int, default=40, help="rows of the register table")
    a = ap.parse_args()

    rows = read_instances(f"{a.run}/power/instances.tsv")
    insts = read_netlist(f"{a.run}/layout/final.v")
    act = read_activity(f"{a.run}/activity/activity.tcl")
    f_clk = act["clk"] / 2.0
    total_w = sum(r[4] for r in rows.values())

    branch = clock_branches(insts)

    flops = [i for i, (c, _) in insts.items() if c.startswith(FLOP_PREFIX)]
    missing = [f for f in flops if f not in branch]
    if missing:
        fail(f"{len(missing)} registers reached by no clock branch, e.g. {missing[:3]}")
    for f in flops:
        if f not in rows:
            fail(f"register {f} has no power row")

    def gate_parent(g):
        return branch.get(g, "?")

    # by unit
    unit = collections.defaultdict(lambda: collections.Counter())
    for inst, (cell, ii, sw, lk, tot) in rows.items():
        u = unit_of(inst, cell)
        kind = ("register" if cell.startswith(FLOP_PREFIX) else
                "sram" if cell.startswith(SRAM_PREFIX) else
                "clock" if (inst in branch and not cell.startswith(FLOP_PREFIX)) else
                "logic")
        unit[u][kind] += tot
        unit[u]["total"] += tot
        unit[u]["cells"] += 1
        if cell.startswith(FLOP_PREFIX):
            unit[u]["registers"] += 1

    # by branch
    br = collections.defaultdict(lambda: collections.Counter())
    regs = []
    for inst in branch:
        cell = insts[inst][0]
        tot = rows.get(inst, (cell, 0, 0, 0, 0))[4]
        b = branch[inst]
        if cell.startswith(FLOP_PREFIX):
            clk_d = act.get(f"{inst}.CLK")
            q_d = act.get(f"{inst}.Q")
            if clk_d is None or q_d is None:
                fail(f"register {inst} has no activity on CLK or Q")
            edges = clk_d / 2.0 / f_clk          # rising edges per cycle of clk
            changes = q_d / f_clk                # Q changes per cycle
            holds = max(edges - changes, 0.0)
            br[b]["registers"] += 1
            br[b]["register_w"] += tot
            br[b]["edges"] += edges
            br[b]["changes"] += changes
            br[b]["holds"] += holds
            regs.append((inst, b, edges, changes, tot))
        elif cell.startswith(SRAM_PREFIX):
            br[b]["srams"] += 1
            br[b]["sram_w"] += tot
        elif cell in CLOCK_GATES:
            br[b]["gates"] += 1
            br[b]["tree_w"] += tot
        else:
            br[b]["tree_cells"] += 1
            br[b]["tree_w"] += tot
    spare_flops = [r for r in regs if r[0].startswith("spare_")]

    out = {"total_mw": total_w * 1e3, "f_clk_mhz": f_clk / 1e6, "units": {}, "branches": {}}
    print(f"total {total_w*1e3:.3f} mW from {len(rows)} instances; clock {f_clk/1e6:.2f} MHz")
    print("\nby unit (mW): unit, registers, register, clock, logic, sram, total")
    for u, c in sorted(unit.items(), key=lambda kv: -kv[1]["total"]):
        print(f"  {u:24s} {int(c['registers']):6d} {c['register']*1e3:8.3f} {c['clock']*1e3:8.3f} "
              f"{c['logic']*1e3:8.3f} {c['sram']*1e3:8.3f} {c['total']*1e3:8.3f}")
        out["units"][u] = {k: (v * 1e3 if k not in ("cells", "registers") else v) for k, v in c.items()}
    print("\nby clock branch: branch (fed from), registers, edges/cycle per register, "
          "changing share, register mW, tree+gate mW, SRAMs")
    for b, c in sorted(br.items(), key=lambda kv: -(kv[1]["register_w"] + kv[1]["tree_w"])):
        n = max(c["registers"], 1)
        ch = c["changes"] / c["edges"] if c["edges"] else 0.0
        parent = "" if b == "clk" else f" (from {gate_parent(b)})"
        print(f"  {b+parent:58s} {int(c['registers']):6d} {c['edges']/n:6.3f} {ch:7.1%} "
              f"{c['register_w']*1e3:8.3f} {c['tree_w']*1e3:8.3f} {int(c['srams'])}")
        out["branches"][b] = {"parent": gate_parent(b) if b != "clk" else None,
                              "registers": c["registers"], "edges_per_cycle": c["edges"] / n,
                              "changing_share": ch, "register_mw": c["register_w"] * 1e3,
                              "tree_mw": c["tree_w"] * 1e3, "srams": c["srams"]}
    # holding vs changing energy share by branch: power of a register split by
    # the share of its edges at which it changes
    hold_w = sum(t * (1 - (c / e if e else 0)) for _, _, e, c, t in regs)
    chg_w = sum(t * (c / e if e else 0) for _, _, e, c, t in regs)
    print(f"\nregisters: {len(regs)}; power split by their edges: holding {hold_w*1e3:.3f} mW, "
          f"changing {chg_w*1e3:.3f} mW")
    print(f"spare flops: {len(spare_flops)}, {sum(r[4] for r in spare_flops)*1e3:.3f} mW")
    out["registers"] = {"count": len(regs), "holding_mw": hold_w * 1e3, "changing_mw": chg_w * 1e3,
                        "spare_flops": len(spare_flops),
                        "spare_flops_mw": sum(r[4] for r in spare_flops) * 1e3}
    # groups of registers on the free clock by their name stem
    stem = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for inst, b, e, c, t in regs:
        s = re.sub(r"\[\d+\]", "[]", inst)
        s = re.sub(r"\$.*$", "", s)
        s = re.sub(r"_reg$", "", s)
        k = (b, s)
        stem[k][0] += 1
        stem[k][1] += t
        stem[k][2] += e
        stem[k][3] += c
    print(f"\nregister groups by power (top {a.top}): branch, name, count, mW, edges/cycle, changes/edge")
    out["register_groups"] = []
    for (b, s), (n, t, e, c) in sorted(stem.items(), key=lambda kv: -kv[1][1])[:a.top]:
        print(f"  {b[:28]:28s} {s[:60]:60s} {n:5d} {t*1e3:7.3f} {e/n:6.3f} {c/e if e else 0:7.2%}")
        out["register_groups"].append({"branch": b, "name": s, "count": n, "mw": t * 1e3,
                                       "edges_per_cycle": e / n, "changes_per_edge": c / e if e else 0})
    if a.json:
        with open(a.json, "w") as f:
            json.dump(out, f, indent=1)


if __name__ == "__main__":
    main()
