#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import sys

from compare_traces import read_hashes

CORE_PORTS = ["rst_n", "req0_valid", "req0_ready", "req0_data", "req1_valid", "req1_ready", "req1_data",
              "rsp0_valid", "rsp0_ready", "rsp0_data", "rsp1_valid", "rsp1_ready", "rsp1_data",
              "bi_valid", "bi_data", "bi_credit", "bi_link_up", "scan_out"]
APB_PORTS = ["apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata",
             "apb_pready", "apb_pslverr"]
OPS = ["LOOKUP", "READ_SHARED", "READ_EXCL", "RELEASE", "op 4", "op 5", "op 6", "op 7"]
CORE = {name: index for index, name in enumerate(CORE_PORTS)}
APB = {name: index for index, name in enumerate(APB_PORTS)}


def read_full(path):
    lines = []
    with gzip.open(path, "rt") as trace:
        for line in trace:
            words = line.split()
            lines.append((words[0], int(words[1]), tuple(int(word, 16) for word in words[2:])))
    return lines


def read_issues(prefix):
    # the probe's logs: cycle bank queue port txid op set, then the set's in-flight entries,
    # those of them that are no LOOKUP and those on the same line
    events = []
    paths = sorted(glob.glob(prefix + ".issues*"))
    for path in paths:
        with open(path) as log:
            for line in log:
                words = line.split()
                events.append({"cycle": int(words[0]), "bank": int(words[1]), "queue": words[2],
                               "port": int(words[3]), "txid": int(words[4], 16), "op": int(words[5]),
                               "set": int(words[6], 16), "same": int(words[7]), "others": int(words[8]),
                               "line": int(words[9])})
    events.sort(key=lambda event: event["cycle"])
    return paths, events


def overlapped(event):
    return event["same"] > 0 and event["op"] == 0 and event["others"] == 0


def describe_issue(event):
    text = (f"{OPS[event['op']]} txid {event['txid']:03x} issued at clk {event['cycle']} in bank {event['bank']} "
            f"set {event['set']:02x}")
    if event["same"]:
        line = "its own line" if event["line"] == event["same"] else "other lines" if not event["line"] else "mixed lines"
        text += f" beside {event['same']} same-set {'LOOKUP' if overlapped(event) else 'request'}"
        text += f"{'s' if event['same'] > 1 else ''} on {line}"
    return text


def bench_failure(log_path):
    if not os.path.exists(log_path):
        return "no log"
    with open(log_path, errors="replace") as log:
        for line in log:
            if "BENCH FAIL" in line:
                return line.strip()
    return None


class Traffic:
    """Transfers of the part that both traces share."""

    def __init__(self):
        self.open = [{}, {}]
        self.apb_last = None
        self.apb_setup = None
        self.commits = []
        self.core_edges = []
        self.apb_edges = []
        self.last = {"c": None, "a": None}

    def step(self, kind, cycle, values):
        last = self.last[kind]
        if kind == "c":
            if last is not None and last[CORE["rst_n"]] != values[CORE["rst_n"]]:
                self.core_edges.append((cycle, "rises" if values[CORE["rst_n"]] else "falls"))
            for port in range(2):
                if values[CORE[f"req{port}_valid"]] and values[CORE[f"req{port}_ready"]]:
                    word = values[CORE[f"req{port}_data"]]
                    self.open[port][(word >> 37) & 0xfff] = ((word >> 31) & 7, word & 0x7fffffff, cycle)
                if values[CORE[f"rsp{port}_valid"]] and values[CORE[f"rsp{port}_ready"]]:
                    self.open[port].pop(values[CORE[f"rsp{port}_data"]] & 0xfff, None)
        else:
            if last is not None and last[APB["apb_rst_n"]] != values[APB["apb_rst_n"]]:
                self.apb_edges.append((cycle, "rises" if values[APB["apb_rst_n"]] else "falls"))
            if values[APB["apb_psel"]] and not values[APB["apb_penable"]]:
                self.apb_setup = cycle
            if values[APB["apb_psel"]] and values[APB["apb_penable"]] and values[APB["apb_pready"]]:
                write = values[APB["apb_pwrite"]]
                data = values[APB["apb_pwdata"]] if write else values[APB["apb_prdata"]]
                self.apb_last = (cycle, write, values[APB["apb_paddr"]], data, values[APB["apb_pslverr"]],
                                 self.apb_setup)
                if write and values[APB["apb_paddr"]] == 0x004 and data & 1:
                    self.commits.append(cycle)
        self.last[kind] = values

    def context(self):
        notes = []
        if self.apb_last:
            cycle, write, addr, data, error, setup = self.apb_last
            notes.append(f"last APB {'write' if write else 'read'} {addr:03x} {data:08x}{' error' if error else ''} "
                         f"at apb_clk {cycle}, setup at {setup}")
        if self.commits:
            notes.append(f"last commit write at apb_clk {self.commits[-1]}")
        if self.core_edges:
            notes.append("rst_n {1} at clk {0}".format(*self.core_edges[-1]))
        if self.apb_edges:
            notes.append("apb_rst_n {1} at apb_clk {0}".format(*self.apb_edges[-1]))
        notes.append(f"{len(self.open[0])} and {len(self.open[1])} requests open")
        return "; ".join(notes)


def first_change(reference, current, traffic):
    kind, _, left = reference
    right = current[2]
    if kind == "a":
        return [{"port": name, "what": f"{name} {left[index]:x} against {right[index]:x}"}
                for index, name in enumerate(APB_PORTS) if left[index] != right[index]]
    changes = []
    for port in range(2):
        valid, data = CORE[f"rsp{port}_valid"], CORE[f"rsp{port}_data"]
        shown = [values[data] & 0xfff if values[valid] else None for values in (left, right)]
        if shown[0] != shown[1]:
            for side, txid in zip(("reference", "current"), shown):
                if txid is None:
                    continue
                request = traffic.open[port].get(txid)
                if request:
                    what = f"{OPS[request[0]]} {request[1]:08x} accepted at clk {request[2]}"
                else:
                    what = "no open request"
                changes.append({"port": f"rsp{port}", "txid": txid, "side": side, "op": request and request[0],
                                "what": f"rsp{port} txid {txid:03x} ({what}) only in the {side}"})
    for index, name in enumerate(CORE_PORTS):
        if left[index] != right[index] and not name.startswith("rsp"):
            changes.append({"port": name, "what": f"{name} {left[index]:x} against {right[index]:x}"})
    return changes


def first_departure(base, current, cycle):
    # the first issue before the first port change at which the two revisions part
    def key(event):
        return (event["cycle"], event["bank"], event["port"], event["txid"], event["op"])
    left = sorted((event for event in base if event["cycle"] < cycle), key=key)
    right = sorted((event for event in current if event["cycle"] < cycle), key=key)
    for index in range(max(len(left), len(right))):
        ours = right[index] if index < len(right) else None
        theirs = left[index] if index < len(left) else None
        if ours is None or theirs is None or key(ours) != key(theirs):
            return ours, theirs
    return None, None


def lookup_cause(changes, cycle, base, current):
    ours, theirs = first_departure(base, current, cycle)
    if ours is None and theirs is None:
        return False, "the ports changed with the issue order still the same"
    if ours is None or not overlapped(ours):
        mine = describe_issue(ours) if ours else "no issue"
        other = describe_issue(theirs) if theirs else "no issue"
        return False, f"the issue order first parts with {mine} against the base's {other}"
    same = [event for event in base if (event["port"], event["txid"]) == (ours["port"], ours["txid"])
            and event["cycle"] >= ours["cycle"]]
    cause = describe_issue(ours)
    if same:
        ahead = same[0]["cycle"] - ours["cycle"]
        cause += f", {ahead} cycle{'s' if ahead != 1 else ''} before the base"

    # what the ports show first
    earlier = [change for change in changes if change.get("side") == "current"]
    later = [change for change in changes if change.get("side") == "reference"]
    if any((int(change["port"][-1]), change["txid"]) == (ours["port"], ours["txid"]) for change in earlier):
        shown = "its response earlier"
    elif earlier:
        shown = f"{'/'.join(OPS[change['op']] if change['op'] is not None else '?' for change in earlier)} " \
                f"response earlier"
    elif later:
        shown = f"{'/'.join(OPS[change['op']] if change['op'] is not None else '?' for change in later)} " \
                f"response later"
    else:
        shown = " ".join(change["port"] for change in changes) + " changed"
    return True, f"{shown}; first overlap {cause}"


def compare_run(name, args, periods):
    reference = os.path.join(args.reference_dir, name)
    current = os.path.join(args.current_dir, name)
    ref_header, _, ref_windows = read_hashes(reference + ".txt")
    cur_header, _, cur_windows = read_hashes(current + ".txt")
    result = {"windows": [], "problems": [], "first": None, "cause": None, "same": None,
              "length": (ref_header.get("end"), cur_header.get("end")),
              "bench": (ref_header.get("bench"), cur_header.get("bench")),
              "failure": (bench_failure(reference + ".log"), bench_failure(current + ".log")),
              "overlaps": None}
    if ref_header.get("stimulus") != cur_header.get("stimulus"):
        result["problems"].append("the bench or the trace harness differs between the two")
        return result
    for side, header in (("reference", ref_header), ("current", cur_header)):
        if header.get("bench") != "PASS":
            result["problems"].append(f"the bench failed in the {side}")
        if "end" not in header:
            result["problems"].append(f"the trace of the {side} is cut off")

    # every issue beside a same-set entry must be a LOOKUP beside LOOKUPs
    issues = []
    if args.issues:
        paths, issues = read_issues(current + ".hashes")
        base_paths, base_issues = read_issues(reference + ".hashes")
        if not paths or not base_paths:
            result["problems"].append("no issue log from the probe")
        base_wrong = [event for event in base_issues if event["same"]]
        if base_wrong:
            result["problems"].append(f"the base has an issue beside its set: {describe_issue(base_wrong[0])}")
        result["overlaps"] = sum(overlapped(event) for event in issues)
        wrong = [event for event in issues if event["same"] and not overlapped(event)]
        if wrong:
            result["problems"].append(f"not explained: {describe_issue(wrong[0])}, "
                                      f"{wrong[0]['others']} of them no LOOKUP ({len(wrong)} such issues)")

    keys = sorted(set(ref_windows) | set(cur_windows), key=lambda key: ((key[1] + 1) * periods[key[0]], key[0]))
    differing = [key for key in keys if ref_windows.get(key) != cur_windows.get(key)]
    if not differing and "end" in ref_header and "end" in cur_header:
        return result

    # the first differing line, and the traffic of the part before it
    ref_lines = read_full(reference + ".trace.gz")
    cur_lines = read_full(current + ".trace.gz")
    traffic = Traffic()
    split = min(len(ref_lines), len(cur_lines))
    for index in range(split):
        if ref_lines[index] != cur_lines[index]:
            split = index
            break
        traffic.step(*ref_lines[index])
    if split == len(ref_lines) == len(cur_lines):
        result["same"] = split
        return result
    if split < min(len(ref_lines), len(cur_lines)):
        kind, cycle, _ = ref_lines[split]
        changes = first_change(ref_lines[split], cur_lines[split], traffic)
    else:
        shorter = "reference" if len(ref_lines) == split else "current"
        kind, cycle = (ref_lines if len(ref_lines) > split else cur_lines)[split][:2]
        changes = [{"port": "end", "what": f"the {shorter} trace ends after line {split}"}]
    clock = "clk" if kind == "c" else "apb_clk"
    result["first"] = (clock, cycle, changes, traffic)
    if args.issues:
        if clock != "clk" or changes[0]["port"] == "end":
            result["cause"] = (False, "the APB side or the run's end changed first")
        else:
            result["cause"] = lookup_cause(changes, cycle, base_issues, issues)
        if not result["cause"][0]:
            result["problems"].append(f"not explained: {result['cause'][1]}")

    # each differing window, with the first cycle in it that differs
    lines_of = {}
    for side, lines in (("reference", ref_lines), ("current", cur_lines)):
        for kind_, cycle_, values in lines:
            lines_of.setdefault((side, kind_), {})[cycle_] = values
    ends = {}
    for key in keys:
        ends.setdefault(key[0], []).append(key[1])
    for window_clock, end in differing:
        letter = "c" if window_clock == "clk" else "a"
        previous = [value for value in ends[window_clock] if value < end]
        start = previous[-1] + 1 if previous else 0
        left, right = lines_of.get(("reference", letter), {}), lines_of.get(("current", letter), {})
        first = next((number for number in range(start, end + 1) if left.get(number) != right.get(number)), None)
        changed = ["(the run ends elsewhere)"]
        if first is not None:
            a, b = left.get(first), right.get(first)
            names = CORE_PORTS if letter == "c" else APB_PORTS
            changed = ["(missing)"] if a is None or b is None else [names[i] for i in range(len(names)) if a[i] != b[i]]
        span = [event for event in issues if start <= event["cycle"] <= end and overlapped(event)] \
            if letter == "c" else []
        if window_clock == clock and start <= cycle <= end:
            label = "first change" + (f": {result['cause'][1]}" if result["cause"] else "")
        else:
            label = "after the first change"
        if args.issues and letter == "c":
            same_line = sum(event["line"] == event["same"] for event in span)
            label += f"; {len(span)} overlapped LOOKUP issues, {same_line} of them beside their own line only"
        result["windows"].append({"clock": window_clock, "start": start, "end": end, "first": first,
                                  "changed": changed, "label": label})
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference_dir")
    parser.add_argument("current_dir")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--issues", action="store_true",
                        help="explain each run's first change by a LOOKUP that issued beside same-set LOOKUPs")
    args = parser.parse_args()

    with open(args.design) as design_file:
        periods = {clock["port"]: clock["period_ns"] for clock in json.load(design_file)["clocks"]}
    names = sorted(os.path.basename(path)[:-4] for path in glob.glob(os.path.join(args.reference_dir, "*.txt")))
    if not names:
        print(f"FAIL no traces in {args.reference_dir}")
        return 1
    failures = []
    for name in names:
        if not os.path.exists(os.path.join(args.current_dir, name + ".txt")):
            failures.append(f"{name}: no trace of this run")
            continue
        result = compare_run(name, args, periods)
        print(f"run {name}: {len(result['windows'])} windows differ; bench {result['bench'][0]} and "
              f"{result['bench'][1]}; end {result['length'][0]} and {result['length'][1]}")
        if result["overlaps"] is not None:
            print(f"  {result['overlaps']} LOOKUP issues beside same-set LOOKUPs")
        for side, failure in zip(("reference", "current"), result["failure"]):
            if failure:
                print(f"  {side}: {failure}")
        if result["same"]:
            print(f"  full traces equal over all {result['same']} lines")
        if result["first"]:
            clock, cycle, changes, traffic = result["first"]
            print(f"  first change at {clock} {cycle}: " + "; ".join(change["what"] for change in changes))
            print(f"  before it: {traffic.context()}")
        if result["cause"]:
            print(f"  {'cause' if result['cause'][0] else 'not explained'}: {result['cause'][1]}")
        for window in result["windows"]:
            changed = " ".join(window["changed"][:6]) + (" ..." if len(window["changed"]) > 6 else "")
            print(f"  window {window['clock']} {window['start']}-{window['end']}, first at {window['first']} "
                  f"({changed}): {window['label']}")
        failures += [f"{name}: {problem}" for problem in result["problems"]]
    for failure in failures:
        print("FAIL", failure)
    verdict = "explained" if args.issues else "compared"
    print(f"{'FAIL' if failures else 'PASS'} traces {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
