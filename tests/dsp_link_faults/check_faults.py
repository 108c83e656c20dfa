#!/usr/bin/env python3
"""Read a fault case's run: the probe's lines and the bench's verdict.

check_faults.py measure CASE.json LOG
    prints "KNOB DELTA" for each knob of the case, the cycles to add to it so
    that the run puts its event on the intended edge
check_faults.py taken CASE.json LOG
    prints yes or no: whether the held case's data word was taken on the
    edge on which it was offered
check_faults.py check CASE.json LOG STATUS
    prints one PASS or FAIL line a check; STATUS is the simulator's exit code
check_faults.py boundary ON.json ON_LOG BEFORE.json BEFORE_LOG
    prints one line: whether a waiting report is replaced when the last word
    ahead of it is taken on the result edge, and sent when it is taken one
    edge before
check_faults.py wait CASE.json LOG [CASE.json LOG ...]
    prints the longest wait between two words of a report over the runs, as a
    MEASURE line, and one line that checks it against 4P + 3 cycles

A log that lacks an event that a check needs fails that check.
"""

import json
import re
import sys

LINE = re.compile(r"^PROBE (\w+) edge (\d+)(.*)$")


class Unparsed(Exception):
    pass


class Run:
    def __init__(self, path):
        self.events = []
        self.lines = []
        with open(path, errors="replace") as handle:
            for line in handle:
                line = line.rstrip("\n")
                self.lines.append(line)
                match = LINE.match(line)
                if match:
                    fields = match.group(3).split()
                    extra = dict(zip(fields[0::2], fields[1::2]))
                    self.events.append((match.group(1), int(match.group(2)), extra))

    def edges(self, kind, after=-1, before=None):
        return [e for k, e, _ in self.events
                if k == kind and e > after and (before is None or e < before)]

    def items(self, kind, after=-1, before=None):
        return [(e, x) for k, e, x in self.events
                if k == kind and e > after and (before is None or e < before)]

    def first(self, kind, what, after=-1):
        found = self.edges(kind, after)
        if not found:
            raise Unparsed("no %s in the log" % what)
        return found[0]

    def nth(self, kind, n, what):
        found = self.edges(kind)
        if len(found) < n:
            raise Unparsed("only %d %s in the log, not %d" % (len(found), what, n))
        return found[n - 1]

    def taken(self, data, after=-1):
        return [(e, x) for e, x in self.items("in", after) if x.get("data") == data]

    def packets(self):
        """dsp_out packets in order: (header edge, last edge, kind, words, edges)."""
        result = []
        current = None
        left = 0
        for kind, edge, extra in self.events:
            if kind == "rst_low":
                left = 0
            if kind != "out":
                continue
            word = extra["data"]
            if left == 0:
                if word[:2] != "a5":
                    kind, left = "bad:" + word, 0
                elif word[2] == "9":
                    kind, left = "reply:" + word[6:8], 1
                elif word[2] == "8":
                    kind, left = "report:" + word[3:5], 128
                else:
                    kind, left = "bad:" + word, 0
                current = [edge, edge, kind, [word], [edge]]
                result.append(current)
            else:
                current[1] = edge
                current[3].append(word)
                current[4].append(edge)
                left -= 1
        return result

    def replies(self):
        return ["%s=%s" % (p[2][6:], p[3][1]) for p in self.packets()
                if p[2].startswith("reply:") and len(p[3]) == 2]

    def report_headers(self):
        return [p[3][0] for p in self.packets() if p[2].startswith("report:")]

    def results(self):
        return ["%s/%s/%s" % (x["found"], x["bin"], x["timing"]) for _, x in self.items("corr")]


def last_ready(run):
    rises = run.edges("out_ready")
    if not rises:
        raise Unparsed("no rise of dsp_out_ready in the log")
    return rises[-1]


def held_capend(run):
    ack = run.first("ack", "wake acknowledge")
    return ack, run.first("capend", "capture end", ack)


def held_offer(run, meta):
    ack, capend = held_capend(run)
    offers = [e for e, x in run.items("offer", ack) if x.get("data") == meta["data_word"]]
    if not offers:
        raise Unparsed("the data word %s is never offered after the wake" % meta["data_word"])
    return capend, offers[0]


def held_reset(run, capend):
    return run.first("rst_low", "reset after capture end", capend)


def cut_take(run, meta):
    """Edges of the cut case's header and of its last word taken."""
    heads = [e for e, x in run.items("in") if x.get("data") == meta["header_word"]]
    if not heads:
        raise Unparsed("header %s never taken" % meta["header_word"])
    words = run.items("in", heads[-1])[:len(meta["data_words"])]
    seen = [x.get("data") for _, x in words]
    if seen != meta["data_words"]:
        raise Unparsed("words taken after header %s: %s, expected %s" % (
            meta["header_word"], " ".join(seen) or "none", " ".join(meta["data_words"])))
    return heads[-1], words[-1][0]


def cut_reset(run, header):
    low = run.first("rst_low", "rst_n low after the header", header)
    high = run.first("rst_high", "release of rst_n", low)
    falls = [(e, x) for e, x in run.items("rst_fall", header - 1) if e < low]
    if not falls:
        raise Unparsed("no fall of rst_n before edge %d" % low)
    return low, high, falls[-1][0], int(falls[-1][1]["after_ps"])


def sequence(run):
    """Edges of the first register-write header a5100001 and of the last STATUS read."""
    heads = [e for e, x in run.items("in") if x.get("data") == "a5100001"]
    if not heads:
        raise Unparsed("no register-write header a5100001 taken")
    ends = [e for e, x in run.items("in") if x.get("data") == "a5200010"]
    if not ends:
        raise Unparsed("no STATUS read header a5200010 taken")
    return heads[0], ends[-1]


def measure(meta, run):
    deltas = {}
    knobs = meta["knobs"]
    if "LEAD" in knobs:
        start, _ = sequence(run)
        capend = run.first("capend", "capture end")
        deltas["LEAD"] = meta["header_after_capend"] - (start - capend)
    if "READY_LEAD" in knobs:
        n, lead = meta["ready_after_corr"]
        deltas["READY_LEAD"] = run.nth("corr", n, "results") + lead - last_ready(run)
    if "DRAIN_LEAD" in knobs:
        n, lead = meta["last_word_after_corr"]
        deltas["DRAIN_LEAD"] = run.nth("corr", n, "results") + lead - held_report(run, meta)[1]
    if "RELEASE" in knobs:
        n, before = meta["ready_before_corr"]
        deltas["RELEASE"] = run.nth("corr", n, "results") - before - last_ready(run)
    if meta.get("family") == "cut":
        header, last = cut_take(run, meta)
        low = run.first("rst_low", "rst_n low after the header", header)
        deltas["RESET_LEAD"] = last + 1 + meta["reset_after_take"] - low
    if "WAKE_LEAD" in knobs:
        capend, offer = held_offer(run, meta)
        deltas["WAKE_LEAD"] = offer - capend - meta["offer_after_capend"]
        deltas["RESET_LEAD"] = capend + meta["reset_after_capend"] - held_reset(run, capend)
    return deltas


def status_lost(run):
    status = [value for value in run.replies() if value.startswith("10=")]
    if not status:
        raise Unparsed("no STATUS reply")
    return int(status[-1][3:], 16) >> 8 & 0xFF


def sent_after_ready(run):
    ready = last_ready(run)
    return [p[2] for p in run.packets() if p[0] >= ready]


def longest_wait(run):
    """Longest run of cycles with dsp_out_valid low and dsp_out_ready high
    between two words of one report: (cycles, packet kind, word number)."""
    ready = last_ready(run)
    falls = run.edges("out_ready_low", ready)
    best = (0, "", 0)
    for _, _, kind, _, edges in run.packets():
        if not kind.startswith("report:"):
            continue
        for number in range(1, len(edges)):
            early, late = edges[number - 1], edges[number]
            if early < ready or any(early < fall < late for fall in falls):
                continue
            if late - early - 1 > best[0]:
                best = (late - early - 1, kind, number)
    return best


def spans(values):
    """8 16 24 40 as 8..24 every 8, 40"""
    parts = []
    start = 0
    while start < len(values):
        end = start
        step = values[start + 1] - values[start] if start + 1 < len(values) else 0
        while end + 1 < len(values) and values[end + 1] - values[end] == step:
            end += 1
        if end - start >= 2:
            parts.append("%d..%d every %d" % (values[start], values[end], step))
        else:
            end = start
            parts.append(str(values[start]))
        start = end + 1
    return ", ".join(parts)


def relative(lead, n):
    if lead == 0:
        return "on the edge of result %d" % n
    return "%d edge%s %s result %d" % (abs(lead), "" if abs(lead) == 1 else "s",
                                       "after" if lead > 0 else "before", n)


def held_report(run, meta):
    held = [p for p in run.packets() if p[3][0] == meta["held_header"]]
    if not held or len(held[0][3]) != 129:
        raise Unparsed("the held report %s is not sent whole" % meta["held_header"])
    return held[0]


def word_taken_at_offer(run, meta):
    _, offer = held_offer(run, meta)
    return any(e == offer for e, _ in run.taken(meta["data_word"]))


class Report:
    def __init__(self, name, complete):
        self.name = name
        self.complete = complete

    def line(self, ok, text):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", self.name, text))

    def check(self, text, function):
        try:
            if not self.complete:
                raise Unparsed("the run did not reach the bench's verdict")
            ok, detail = function()
        except Unparsed as error:
            ok, detail = False, "log not understood: %s" % error
        self.line(ok, text + (" (%s)" % detail if detail else ""))


def same(observed, expected):
    if observed == expected:
        return True, ""
    return False, "seen %s, expected %s" % (" ".join(observed) or "none", " ".join(expected) or "none")


def finished(run):
    return any(line in ("BENCH PASS", "BENCH FAIL") for line in run.lines) and bool(run.events)


def check(name, meta, run, status):
    out = Report(name, finished(run))
    family = meta["family"]

    def bench():
        errors = [line for line in run.lines if line.startswith("ERROR")]
        last = run.lines[-1] if run.lines else ""
        if status == 0 and last == "BENCH PASS" and not errors:
            return True, ""
        detail = "exit %d, last line '%s'" % (status, last)
        if errors:
            detail += "; " + " | ".join(errors[:3])
        return False, detail

    # one line for each release point of the wait sweep
    if family == "wait":
        n, before = meta["ready_before_corr"]

        def point():
            problems = []
            lead = run.nth("corr", n, "results") - last_ready(run)
            if lead != before:
                problems.append("dsp_out_ready rises %d edges before result %d" % (lead, n))
            for what, (ok, detail) in (("bench", bench()),
                                       ("report headers", same(run.report_headers(), meta["reports"])),
                                       ("packets", same(sent_after_ready(run), meta["packets"]))):
                if not ok:
                    problems.append("%s: %s" % (what, detail))
            held_report(run, meta)
            wait, kind, number = longest_wait(run)
            return not problems, "; ".join(problems) or \
                "longest wait %d cycles, before word %d of %s" % (wait, number, kind)
        out.check("dsp_out_ready high %d edges before result %d, the bench's expectations met, packets in order"
                  % (before, n), point)
        return

    out.check("the bench's expectations from the model all met", bench)
    out.check("register replies in order", lambda: same(run.replies(), meta["replies"]))
    out.check("results on slp_corr_* (found/bin/timing)", lambda: same(run.results(), meta["results"]))
    out.check("report headers in order", lambda: same(run.report_headers(), meta["reports"]))

    if family == "truncation":
        state = meta["state"]

        def window():
            start, end = sequence(run)
            if state == "idle":
                ok = not run.edges("ack", before=end)
                where = "no wake before it"
            elif state == "capture":
                ack = run.first("ack", "wake acknowledge")
                capend = run.first("capend", "capture end")
                ok = ack < start and end < capend
                where = "wake %d, capture end %d" % (ack, capend)
            elif state == "search":
                capend = run.first("capend", "capture end")
                corr = run.first("corr", "result", capend)
                ok = capend < start and end < corr
                where = "capture end %d, slp_corr_req %d" % (capend, corr)
            else:
                corr = run.first("corr", "result")
                fall = run.first("corr_fall", "fall of slp_corr_req", corr)
                ok = corr < start and end < fall
                where = "slp_corr_req from %d to %d" % (corr, fall)
            return ok, "words taken from edge %d to %d, %s" % (start, end, where)

        out.check("the packets lie in the state (%s)" % state, window)

        def pauses():
            start, end = sequence(run)
            seen = []
            for data, pick, want in (("a5200000", 0, 200), ("00000100", 0, 40), ("a5200001", -1, 41)):
                words = [x["pause"] for e, x in run.taken(data, start - 1) if e <= end]
                if not words:
                    raise Unparsed("no %s taken in the sequence" % data)
                seen.append((data, int(words[pick]), want))
            ok = all(got == want for _, got, want in seen)
            return ok, ", ".join("%s after %d idle cycles (meant %d)" % s for s in seen)

        out.check("pauses with dsp_in_ready high and dsp_in_valid low", pauses)
        if "header_after_capend" in meta:
            def placed():
                start, _ = sequence(run)
                capend = run.first("capend", "capture end")
                return start - capend == meta["header_after_capend"], \
                    "header a5100001 taken %d edges after capture end" % (start - capend)
            out.check("header placed %d edges after capture end" % meta["header_after_capend"], placed)

    elif family == "replace":
        def presented():
            corr = run.nth("corr", meta["held_before_corr"], "results")
            shown = [e for e, x in run.items("out_valid") if x.get("data") == meta["held_header"]]
            taken = [p[0] for p in run.packets() if p[3][0] == meta["held_header"]]
            if not shown or not taken:
                raise Unparsed("header %s not presented or never taken" % meta["held_header"])
            ready = last_ready(run)
            return shown[0] < corr and taken[0] >= ready, \
                "presented on edge %d, before result %d on %d; taken on %d, dsp_out_ready high from %d" % (
                    shown[0], meta["held_before_corr"], corr, taken[0], ready)
        out.check("header %s presented and held" % meta["held_header"], presented)

        if "ready_after_corr" in meta:
            n, lead = meta["ready_after_corr"]

            def ready_placed():
                corr = run.nth("corr", n, "results")
                return last_ready(run) - corr == lead, \
                    "dsp_out_ready rises %d edges after result %d" % (last_ready(run) - corr, n)
            out.check("dsp_out_ready high %d edges after result %d" % (lead, n), ready_placed)
        if "last_word_after_corr" in meta:
            n, lead = meta["last_word_after_corr"]

            def drain_placed():
                corr = run.nth("corr", n, "results")
                last = held_report(run, meta)[1]
                return last - corr == lead, "its last word taken %s" % relative(last - corr, n)
            out.check("held report's last word taken %s" % relative(lead, n), drain_placed)

        def order():
            return same(sent_after_ready(run), meta["packets"])
        out.check("packets sent once dsp_out_ready is high", order)

        def lost():
            seen = status_lost(run)
            return seen == meta["status_lost"], "lost_reports %d, expected %d" % (seen, meta["status_lost"])
        out.check("lost_reports in STATUS", lost)

    elif family == "held":
        lead = meta["offer_after_capend"]

        def header_idle():
            ack = run.first("ack", "wake acknowledge")
            heads = run.taken(meta["header_word"])
            if not heads:
                raise Unparsed("header %s never taken" % meta["header_word"])
            return heads[0][0] < ack, "taken on edge %d, wake on %d" % (heads[0][0], ack)
        out.check("header %s taken while idle, before the wake" % meta["header_word"], header_idle)

        def offered():
            capend, offer = held_offer(run, meta)
            return offer - capend == lead, "first offered %d edges after capture end" % (offer - capend)
        out.check("data word %s offered on capture end + %d" % (meta["data_word"], lead), offered)

        def taken():
            capend, offer = held_offer(run, meta)
            takes = [e - capend for e, _ in run.taken(meta["data_word"], capend)]
            ready = [(e - capend, x["value"]) for e, x in run.items("in_ready", capend - 1, capend + 6)]
            detail = "taken on capture end + %s; dsp_in_ready changes %s" % (
                ",".join(str(t) for t in takes) or "never",
                " ".join("+%d:%s" % r for r in ready) or "none")
            on_edge = lead in takes
            if meta["must_take"]:
                return on_edge, detail
            return on_edge == (meta["outcome"] == "new"), detail + "; case expects the entry " + (
                "written" if meta["outcome"] == "new" else "kept")
        out.check("data word taken on capture end + %d" % lead if meta["must_take"]
                  else "data word on capture end + %d and the entry's outcome agree" % lead, taken)

        def reset_placed():
            capend, _ = held_offer(run, meta)
            low = held_reset(run, capend)
            high = run.first("rst_high", "release of rst_n", low)
            results = run.edges("corr", capend, low)
            return low - capend == meta["reset_after_capend"] and high - low == 3 and not results, \
                "rst_n low on %d edges from capture end + %d, %d results between" % (
                    high - low, low - capend, len(results))
        out.check("rst_n low for 3 cycles during the search, from capture end + %d"
                  % meta["reset_after_capend"], reset_placed)


    elif family == "cut":
        delay = meta["reset_after_take"]

        def placed():
            header, last = cut_take(run, meta)
            low, high, fall, after = cut_reset(run, header)
            later = run.items("in", last, low)
            return (low - last == 1 + delay and high - low == meta["low_edges"] and fall == last + delay
                    and not later), \
                "last word taken on edge %d; rst_n falls %d ps after edge %d and is low on %d edges; " \
                "%d words taken between" % (last, after, fall, high - low, len(later))
        out.check("rst_n falls in the cycle after the %s edge and is low on %d edge%s"
                  % ("last word's" if delay == 0 else "next", meta["low_edges"],
                     "" if meta["low_edges"] == 1 else "s"), placed)

        def idle():
            header, _ = cut_take(run, meta)
            low = run.first("rst_low", "rst_n low after the header", header)
            wakes = run.edges("ack", before=low)
            return not wakes, "%d wakes before the reset" % len(wakes)
        out.check("the link idle, no wake before the reset", idle)


def boundary(on_meta, on_run, before_meta, before_run):
    out = Report("replace_boundary", finished(on_run) and finished(before_run))

    def outcome(meta, run):
        n, _ = meta["last_word_after_corr"]
        placed = held_report(run, meta)[1] - run.nth("corr", n, "results")
        return placed, meta["waiting"] in sent_after_ready(run), status_lost(run)

    def contrast():
        on = outcome(on_meta, on_run)
        before = outcome(before_meta, before_run)
        ok = on[0] == 0 and before[0] == -1 and not on[1] and before[1] and on[2] == before[2] + 1
        text = []
        for placed, sent, lost in (on, before):
            text.append("last word %s: %s %s, lost_reports %d" % (
                relative(placed, on_meta["last_word_after_corr"][0]), on_meta["waiting"],
                "sent" if sent else "replaced", lost))
        return ok, "; ".join(text)
    out.check("the waiting report is replaced up to the edge that takes the last word ahead of it", contrast)


def wait(pairs):
    problems = []
    points = []
    pilots = None
    for meta_path, log_path in pairs:
        with open(meta_path) as handle:
            meta = json.load(handle)
        run = Run(log_path)
        n, before = meta["ready_before_corr"]
        pilots = meta["pilots"]
        try:
            if not finished(run):
                raise Unparsed("the run did not reach the bench's verdict")
            lead = run.nth("corr", n, "results") - last_ready(run)
            if lead != before:
                raise Unparsed("dsp_out_ready rises %d edges before result %d" % (lead, n))
            held_report(run, meta)
            points.append((before,) + longest_wait(run))
        except Unparsed as error:
            problems.append("offset %d: %s" % (before, error))
    out = Report("report_wait", True)
    if pilots is None:
        out.line(False, "no release point ran")
        return
    bound = 4 * pilots + 3
    if problems or not points:
        out.line(False, "measurement not made: %s" % ("; ".join(problems) or "no points"))
        return
    longest = max(point[1] for point in points)
    offsets = sorted(point[0] for point in points)
    at = sorted(point[0] for point in points if point[1] == longest)
    print("MEASURE report_wait_max %d cycles (%d pilots, release offsets %s edges before slp_corr_req, "
          "longest at %s)" % (longest, pilots, spans(offsets), spans(at)))
    _, _, kind, number = [point for point in points if point[1] == longest][0]
    out.line(0 < longest <= bound,
             "longest wait between two words of a report %d cycles, bound 4P + 3 = %d (before word %d of %s)"
             % (longest, bound, number, kind))


def main():
    if len(sys.argv) >= 6 and sys.argv[1] == "boundary":
        runs = [(json.load(open(sys.argv[n])), Run(sys.argv[n + 1])) for n in (2, 4)]
        try:
            boundary(runs[0][0], runs[0][1], runs[1][0], runs[1][1])
        except (KeyError, ValueError) as error:
            print("FAIL replace_boundary: case facts not read (%s)" % error)
        return
    if len(sys.argv) >= 4 and sys.argv[1] == "wait" and len(sys.argv) % 2 == 0:
        wait(list(zip(sys.argv[2::2], sys.argv[3::2])))
        return
    if len(sys.argv) < 4 or sys.argv[1] not in ("measure", "taken", "check"):
        sys.exit(__doc__)
    mode, meta_path, log_path = sys.argv[1:4]
    with open(meta_path) as handle:
        meta = json.load(handle)
    run = Run(log_path)
    name = meta_path.rsplit("/", 1)[-1].rsplit(".", 1)[0]
    try:
        if mode == "measure":
            for knob, delta in measure(meta, run).items():
                print(knob, delta)
        elif mode == "taken":
            print("yes" if word_taken_at_offer(run, meta) else "no")
        else:
            check(name, meta, run, int(sys.argv[4]))
    except Unparsed as error:
        print("ERROR log not understood: %s" % error)
        sys.exit(2)


if __name__ == "__main__":
    main()
