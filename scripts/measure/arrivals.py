import re
from pathlib import Path

from openroad import ROOT, Unmeasured, run

# unit gates and the register-enable gates of the power plan
GATES = ("u_gate_capture", "u_gate_array", "u_gate_peak", "u_corr_array.u_gate_window",
         "u_corr_array.u_gate_acc", "u_corr_array.u_gate_seg", "u_freq_comb.u_gate_part",
         "u_freq_comb.u_gate_word",
         "u_snap0.u_gate_dout", "u_snap1.u_gate_dout", "u_snap2.u_gate_dout", "u_snap3.u_gate_dout",
         "u_energy0.u_gate_dout", "u_energy1.u_gate_dout", "u_energy2.u_gate_dout",
         "u_peaks.u_gate_dout", "u_pnstate.u_gate_dout", "u_offsets.u_gate_dout",
         "u_dsp_link.u_gate_low_word", "u_dsp_link.u_gate_entry",
         "u_dsp_link.u_gate_reply", "u_dsp_link.u_gate_wait", "u_dsp_link.u_gate_report",
         "u_dsp_link.g_slot[0].u_gate_slot", "u_dsp_link.g_slot[1].u_gate_slot",
         "u_dsp_link.g_slot[2].u_gate_slot", "u_dsp_link.g_slot[3].u_gate_slot",
         "u_dsp_link.u_gate_out_data",
         "u_pn_gen.u_gate_next", "u_pn_gen.u_gate_seed", "u_pn_gen.u_gate_run",
         "u_search_ctrl.u_gate_next", "u_search_ctrl.u_gate_current", "u_search_ctrl.u_gate_copy",
         "u_snap_capture.u_gate_sample", "u_snap_capture.u_gate_pack", "u_snap_capture.u_gate_word")


def add_arguments(parser):
    parser.add_argument("layout", nargs="?", help="DEF after the clock tree")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--parasitics", default="placement",
                        help="placement (estimates), extract (routed layouts only) or a SPEF of the corner")
    parser.add_argument("--corner", default="slow", help="a corner of the flow's settings (slow or fast)")
    parser.add_argument("--arrivals", help="an arrival table already written by clock_arrivals.tcl")
    parser.add_argument("--work", default=str(ROOT / "build/measure/clock"))
    parser.add_argument("--timeout", type=float, default=1200, help="seconds")
    parser.add_argument("--threads", type=int, default=4)


def measure(args):
    """Returns {kind: {pin: (branch, early, late)}} from a table, or from a fresh timing run."""
    if args.arrivals:
        table = Path(args.arrivals)
    else:
        if not args.layout:
            raise Unmeasured("name a layout or an arrival table")
        parasitics = args.parasitics
        if parasitics not in ("placement", "extract"):
            if not Path(parasitics).is_file():
                raise Unmeasured(f"no SPEF {parasitics}")
            parasitics = Path(parasitics).resolve()
        for path in (args.layout, args.sdc):
            if not Path(path).is_file():
                raise Unmeasured(f"no file {path}")
        table = Path(args.work) / "arrivals.tsv"
        table.unlink(missing_ok=True)
        variables = {"LAYOUT": Path(args.layout).resolve(), "SDC": args.sdc, "OUTPUT": table,
                     "PARASITICS": parasitics, "CLOCK_GATES": " ".join(GATES),
                     "CORNER": args.corner}
        run("clock_arrivals.tcl", args.work, variables, args.timeout, args.threads)
    return read(table)


def read(table):
    if not table.is_file():
        raise Unmeasured(f"no arrival table {table}")
    found = {"register": {}, "sram": {}, "gate": {}}
    end = None
    for number, line in enumerate(table.read_text().splitlines(), 1):
        if line.startswith("# end "):
            end = re.fullmatch(r"# end (\d+) registers (\d+) srams", line)
            if not end:
                raise Unmeasured(f"{table}:{number}: unparsed end line {line!r}")
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in found:
            raise Unmeasured(f"{table}:{number}: unparsed line {line!r}")
        try:
            found[fields[0]][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        except ValueError:
            raise Unmeasured(f"{table}:{number}: unparsed arrival {line!r}")
    if end is None:
        raise Unmeasured(f"{table} has no end line, so the run broke off")
    if int(end[1]) != len(found["register"]) or int(end[2]) != len(found["sram"]):
        raise Unmeasured(f"{table} announces {end[1]} registers and {end[2]} SRAMs, holds "
                         f"{len(found['register'])} and {len(found['sram'])}")
    if not found["register"]:
        raise Unmeasured(f"{table} holds no register")
    return found


def middle(entry):
    return (entry[1] + entry[2]) / 2
