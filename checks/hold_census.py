#!/usr/bin/env python3

import argparse
import hashlib
import math
import os
import re
import sys
from collections import Counter, defaultdict

NUMBER = r"-?\d+\.\d+"
EDGE = r"(?:[\^v] )?"


def cell_type(master):
    found = re.match(r"^(.+?)x(?:p\d+|\d+(?:p\d+)?f?)_ASAP7_75t_[A-Z]+$", master)
    return found.group(1) if found else master


def stem(name):
    return re.sub(r"\[\d+\]$", "", name)


def unit(register):
    parts = register.split("$")[0].split(".")
    if len(parts) == 1:
        return stem(parts[0])
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


# dump of the place-and-route session

class Dump:
    def __init__(self):
        self.cells = {}
        self.standard = None
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.paths = {}
        self.reports = {}
        self.no_path = set()
        self.added = []
        self.heads = None
        self.complete = False


def read_end(fields, line_number, failures):
    if fields[:1] == ["port"] and len(fields) == 2:
        return ("port", fields[1], None, None, "port")
    if fields[:1] == ["pin"] and len(fields) == 5:
        return tuple(fields)
    failures.append(f"dump line {line_number} not understood: {' '.join(fields)}")
    return None


def read_dump_line(dump, fields, number, failures):
    key = fields[0] if fields else ""
    if (key, len(fields)) in (("design", 3), ("pins", 4)):
        pass
    elif key == "cell" and len(fields) == 4:
        dump.cells[fields[1]] = (fields[2], float(fields[3]))
    elif key == "added" and len(fields) == 4:
        dump.added.append((fields[1], fields[2], float(fields[3])))
    elif key == "standard" and len(fields) == 3:
        dump.standard = (int(fields[1]), float(fields[2]))
    elif key == "odd_pins" and len(fields) == 4:
        failures.append(f"hold cell {fields[1]} has {fields[2]} inputs and {fields[3]} outputs")
    elif key in ("drive", "load") and len(fields) >= 3:
        end = read_end(fields[2:], number, failures)
        if end:
            (dump.drivers if key == "drive" else dump.loads)[fields[1]].append(end)
    elif key == "path" and len(fields) == 8:
        dump.paths[fields[1]] = {"mode": fields[2], "class": fields[3], "name": fields[4],
                                 "master": fields[5], "pin": fields[6], "end": fields[7]}
    elif key == "report" and len(fields) == 3 and fields[1] == "begin":
        dump.reports[fields[2]] = []
        return fields[2]
    elif key == "no_path" and len(fields) == 2:
        dump.no_path.add(fields[1])
    elif key == "heads" and len(fields) == 4 and fields[2] == "holds":
        dump.heads = (int(fields[1]), int(fields[3]))
    elif key == "complete" and len(fields) == 1:
        dump.complete = True
    else:
        raise ValueError(number)
    return None


def read_dump(path, failures):
    dump = Dump()
    if not os.path.isfile(path):
        failures.append(f"the census dump {path} is missing")
        return dump
    report = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if report is not None:
                if line == f"report end {report}":
                    report = None
                else:
                    dump.reports[report].append((number, line))
                continue
            fields = line.split()
            try:
                report = read_dump_line(dump, fields, number, failures)
            except (ValueError, IndexError, AttributeError):
                failures.append(f"dump line {number} not understood: {line}")
    if report is not None:
        failures.append(f"the report of {report} in the dump has no end")
    if not dump.complete:
        failures.append("the dump has no closing line: the session stopped before it finished")
    return dump


# worst hold path report of one chain, -format full

REPORT_LINES = [
    ("start", re.compile(r"^Startpoint: (\S+) \((.+)\)$")),
    ("end", re.compile(r"^Endpoint: (\S+) \((.+)\)$")),
    ("group", re.compile(r"^Path Group: \S+$")),
    ("type", re.compile(r"^Path Type: min$")),
    ("blank", re.compile(r"^$")),
    ("heading", re.compile(r"^\s+Delay\s+Time\s+Description$")),
    ("rule", re.compile(r"^-+$")),
    ("edge", re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock \S+ \((rise|fall) edge\)$")),
    ("network", re.compile(rf"^\s*{NUMBER}\s+({NUMBER})\s+clock network delay \((propagated|ideal)\)$")),
    ("step", re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{EDGE}(input external delay|output external delay|"
                        r"clock source latency|clock uncertainty|clock reconvergence pessimism|"
                        r"library hold time)$")),
    ("pin", re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+[\^v] \S+ \(\S+\)$")),
    ("clock_pin", re.compile(rf"^\s*{NUMBER}\s+[\^v] \S+ \(\S+\)$")),
    ("total", re.compile(rf"^\s*{NUMBER}\s+data (arrival|required) time$")),
    ("slack", re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")),
]


def read_report(head, lines, failures):
    result = {"start": None, "end": None, "launch": None, "capture": None, "slack": None}
    section = "arrival"
    for number, line in lines:
        for kind, pattern in REPORT_LINES:
            found = pattern.match(line)
            if found:
                break
        else:
            failures.append(f"dump line {number}, report of {head}, not understood: {line}")
            continue
        if kind == "start":
            result["start"] = found.group(1)
        elif kind == "end":
            result["end"] = found.group(1)
        elif kind == "network" and found.group(2) == "propagated":
            side = "launch" if section == "arrival" else "capture"
            if result[side] is not None:
                failures.append(f"dump line {number}, report of {head}: a second {side} clock latency")
            result[side] = float(found.group(1))
        elif kind == "total" and found.group(1) == "arrival":
            section = "required"
        elif kind == "slack":
            result["slack"] = float(found.group(1))
    if result["start"] is None or result["end"] is None or result["slack"] is None:
        failures.append(f"the report of {head} lacks its startpoint, endpoint or slack")
    return result


# flow logs

LOG_READ = re.compile(r"^read (\S+) generated-by: ")
LOG_WROTE = re.compile(r"^wrote (\S+) sha256=([0-9a-f]{64}) generated-by: ")
LOG_HOLD = re.compile(r"^\[INFO RSZ-0032\] Inserted (\d+) hold buffers?\.$")
# buffers that setup repair (RSZ-0059) or a removal by name (RSZ-0026, the top's hold recovery) took out
LOG_REMOVED = re.compile(r"^\[INFO RSZ-00(?:59|26)\] Removed (\d+) buffers?\.$")
LOG_SHIFT = re.compile(rf"^shift mode: worst hold slack ({NUMBER}) ps$")
LOG_WATCHED = re.compile(r"hold buffer|RSZ-0032|RSZ-0059|RSZ-0026|^shift mode")


def read_logs(logs, failures):
    calls = []
    notes = []
    removed_after = 0
    written = {}
    for log in logs:
        if not os.path.isfile(log):
            failures.append(f"flow log {log} is missing")
            continue
        mode = None
        with open(log, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                found = LOG_READ.match(line)
                if found and found.group(1).endswith(".sdc"):
                    mode = os.path.basename(found.group(1))[:-4]
                    continue
                found = LOG_WROTE.match(line)
                if found:
                    written[(log, os.path.basename(found.group(1)))] = found.group(2)
                    continue
                if not LOG_WATCHED.search(line):
                    continue
                hold = LOG_HOLD.match(line)
                removed = LOG_REMOVED.match(line)
                shift = LOG_SHIFT.match(line)
                if hold:
                    calls.append({"log": log, "line": number, "count": int(hold.group(1)),
                                  "mode": mode or "not in the log", "corner": "not in the log"})
                elif removed:
                    if calls:
                        removed_after += int(removed.group(1))
                elif shift:
                    notes.append(f"{log} line {number}: {line}")
                else:
                    failures.append(f"{log} line {number} not understood: {line}")
    return calls, notes, removed_after, written


def check_logs_belong(logs, written, def_path, failures):
    present = [log for log in logs if os.path.isfile(log)]
    for before, after in zip(present, present[1:]):
        if os.path.getmtime(before) > os.path.getmtime(after):
            failures.append(f"{before} is newer than {after}, which comes later in the flow: "
                         "the logs are not of one run")
    if not present:
        return
    last = present[-1]
    logged = written.get((last, "final.def"))
    if logged is None:
        failures.append(f"{last} records no final.def written, so the logs cannot be tied to the database")
        return
    if not os.path.isfile(def_path):
        failures.append(f"{def_path} is missing")
        return
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != logged:
        failures.append(f"{def_path} is not the final.def that {last} wrote: the logs belong to another run")


def unlisted_matches(listed, folders, suffix, pattern):
    listed = {os.path.realpath(path) for path in listed}
    for folder in folders:
        for root, _, names in os.walk(folder):
            for name in sorted(names):
                path = os.path.join(root, name)
                if not name.endswith(suffix) or os.path.realpath(path) in listed:
                    continue
                with open(path, errors="replace") as handle:
                    if any(pattern.search(line.rstrip("\n")) for line in handle):
                        yield path


def check_logs_complete(logs, folders, failures):
    for folder in folders:
        if not os.path.isdir(folder):
            failures.append(f"log folder {folder} is missing")
    for path in unlisted_matches(logs, folders, ".log", LOG_HOLD):
        failures.append(f"{path} reports hold buffers inserted but is not among the census logs")


# hold steps after repair

# The routed ECO's hold steps, by the prefix of their cells' names and the line of the stage report
# that counts the cells each step added.
ECO_STEPS = [
    ("port_hold", "routed ECO, port margin", re.compile(r"^port hold cells \d+ endpoints .*, (\d+) cells$")),
    ("slice_hold", "routed ECO, slice inputs", re.compile(r"^slice input hold cells \d+ inputs .*, (\d+) cells$")),
    ("end_hold", "routed ECO, other ends", re.compile(r"^end hold cells \d+ ends .*, (\d+) cells$")),
]
# Cells of other steps that use a delay cell or carry hold in their names. They are not counted.
OTHER_STEPS = [
    ("eco_slew_", "slew buffers of the routed ECO"),
    ("rebuffer", "setup repair"),
    ("load_slew", "slew repair"),
    ("scan_out_", "scan chain ends of the stitch, resized by repair"),
]
# a line that begins with the name of a hold step, and one that also counts the cells it added
REPORT_HOLD = re.compile(r"^[\w ]*\bhold cells\b")
REPORT_ADDED = re.compile(r"^[\w ]*\bhold cells\b.*\b\d+ cells$")


def read_reports(reports, logs, failures):
    reported = {}
    last_log = next((log for log in reversed(logs) if os.path.isfile(log)), None)
    for report in reports:
        if not os.path.isfile(report):
            failures.append(f"stage report {report} is missing")
            continue
        if last_log and os.path.getmtime(report) > os.path.getmtime(last_log):
            failures.append(f"stage report {report} is newer than {last_log}: it is not of the same run")
        with open(report, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if not REPORT_HOLD.search(line):
                    continue
                for prefix, _, pattern in ECO_STEPS:
                    found = pattern.match(line)
                    if found:
                        reported[prefix] = reported.get(prefix, 0) + int(found.group(1))
                        break
                else:
                    failures.append(f"{report} line {number}, a count of hold cells, not understood: {line}")
    return reported


def check_reports_complete(reports, folders, failures):
    for path in unlisted_matches(reports, folders, ".txt", REPORT_ADDED):
        failures.append(f"{path} counts hold cells added but is not among the census reports")


def sort_added(dump, reported, have_reports, failures):
    steps = {prefix: [] for prefix, _, _ in ECO_STEPS}
    others = defaultdict(list)
    unknown = []
    for name, master, area in dump.added:
        prefix = next((prefix for prefix, _, _ in ECO_STEPS if name.startswith(prefix + "_")), None)
        if prefix:
            steps[prefix].append((name, master, area))
            continue
        other = next((label for start, label in OTHER_STEPS if name.startswith(start)), None)
        if other:
            others[(other, master)].append(name)
        else:
            unknown.append(f"{name} ({master})")
    if unknown:
        failures.append(f"{len(unknown)} delay cells or cells with hold in their names belong to no known step "
                        f"of the flow: {', '.join(unknown[:5])}" + (" and more" if len(unknown) > 5 else ""))
    for prefix, label, _ in ECO_STEPS:
        found = len(steps[prefix])
        if not have_reports and found:
            failures.append(f"{found} {prefix} cells ({label}) found, but no stage report of the level counts them")
        elif have_reports and found != reported.get(prefix, 0):
            failures.append(f"{found} {prefix} cells ({label}) found, while the stage report counts "
                            f"{reported.get(prefix, 0)} added")
    return steps, others


# chains

def build_chains(dump):
    next_cell = {}
    linked = set()
    for name in dump.cells:
        loads = dump.loads.get(name, [])
        if len(loads) == 1 and loads[0][0] == "pin" and loads[0][4] == "hold":
            next_cell[name] = loads[0][1]
            linked.add(loads[0][1])
    chains = []
    for name in sorted(dump.cells, key=hold_number):
        if name in linked:
            continue
        chain = [name]
        while chain[-1] in next_cell:
            chain.append(next_cell[chain[-1]])
        chains.append(chain)
    return chains


def hold_number(name):
    found = re.match(r"^hold(\d+)$", name)
    return (0, int(found.group(1)), name) if found else (1, 0, name)


def end_kind(load):
    kind, instance, pin, master, cls = load
    if kind == "port":
        return ("output port", stem(instance))
    if cls == "register":
        if pin == "SI":
            return ("flop SI", unit(instance))
        if pin == "D":
            return ("flop D", unit(instance))
        return (f"flop {pin}", unit(instance))
    if cls == "clock_gate":
        return ("clock gate", pin)
    if cls == "macro":
        return ("macro pin", f"{master} {stem(pin)}")
    if cls == "hold":
        return ("hold cell among other loads", "")
    if cls == "named_hold":
        return ("cell with hold inside its name", re.match(r"^(.*?hold)", instance).group(1) + "*")
    if cls == "unknown":
        return ("cell without timing view", master)
    return ("logic", cell_type(master))


def start_kind(driver):
    kind, instance, pin, master, cls = driver
    if kind == "port":
        return ("port", stem(instance))
    if cls == "register":
        return ("flop", unit(instance))
    if cls == "macro":
        return ("macro", f"{master} {stem(pin)}")
    return None


def path_start_kind(path):
    cls = path["class"]
    if cls == "port":
        return ("port", stem(path["name"]))
    if cls == "register":
        return ("flop", unit(path["name"]))
    if cls == "macro":
        return ("macro", f"{path['master']} {stem(path['pin'])}")
    return (cls.replace("_", " "), path["master"])


# text tables

def table(rows, heading):
    widths = [max(len(str(row[i])) for row in rows + [heading]) for i in range(len(heading))]
    lines = ["  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [heading] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def grouped(counts, heading):
    kinds = defaultdict(lambda: [0, 0])
    for (kind, detail), (chains, cells) in counts.items():
        kinds[kind][0] += chains
        kinds[kind][1] += cells
    rows = []
    for kind in sorted(kinds, key=lambda k: -kinds[k][1]):
        rows.append([kind, kinds[kind][0], kinds[kind][1]])
        details = [(detail, value) for (k, detail), value in counts.items() if k == kind and detail]
        if len(details) > 1 or (details and details[0][0] != kind):
            for detail, (chains, cells) in sorted(details, key=lambda item: (-item[1][1], item[0])):
                rows.append([f"  {detail}", chains, cells])
    return table(rows, heading)


def skew_label(low):
    return f"{low:+d} to {low + 10:+d} ps"


def classify(dump, chains, failures):
    ends = defaultdict(lambda: [0, 0])
    starts = defaultdict(lambda: [0, 0])
    skews = defaultdict(lambda: [0, 0])
    via_path = Counter()
    modes = Counter()
    rows = {}
    for chain in chains:
        head, last, size = chain[0], chain[-1], len(chain)

        kinds = sorted({end_kind(load) for load in dump.loads.get(last, [])}) or [("no load", "")]
        groups = sorted({kind for kind, _ in kinds})
        if len(kinds) == 1:
            end = kinds[0]
        elif len(groups) == 1:
            end = (groups[0], " + ".join(detail for _, detail in kinds))
        else:
            end = ("several kinds of load", " + ".join(groups))

        drivers = dump.drivers.get(head, [])
        start = start_kind(drivers[0]) if len(drivers) == 1 else None
        path = dump.paths.get(head)
        if start is None and path:
            start = path_start_kind(path)
            via_path[start[0]] += 1
        elif start is None:
            start = ("no timed hold path", "")

        skew = "no timed hold path"
        if path and head in dump.reports:
            report = read_report(head, dump.reports[head], failures)
            modes[path["mode"]] += 1
            if report["start"] is not None and report["start"] != path["name"]:
                failures.append(f"chain {head}: the report starts at {report['start']}, the path at {path['name']}")
            if report["end"] is not None and path["end"] != report["end"] and \
                    not path["end"].startswith(report["end"] + "/"):
                failures.append(f"chain {head}: the report ends at {report['end']}, the path at {path['end']}")
            if report["launch"] is None or report["capture"] is None:
                skew = "clock latency not in the report"
            else:
                skew = math.floor((report["capture"] - report["launch"]) / 10.0) * 10
        elif path:
            failures.append(f"chain {head} has a path but no report")

        for table_counts, key in ((ends, end), (starts, start), (skews, skew)):
            table_counts[key][0] += 1
            table_counts[key][1] += size
        for position, name in enumerate(chain, 1):
            rows[name] = [head, f"{position}/{size}", f"{end[0]}: {end[1]}".rstrip(": "),
                          f"{start[0]}: {start[1]}".rstrip(": "),
                          skew_label(skew) if isinstance(skew, int) else skew]
    return ends, starts, skews, via_path, modes, rows


def check_counts(found, logged, removed_after, failures):
    if found == 0 and logged > 0:
        failures.append(f"no hold cell found while the logs report {logged} inserted")
    elif found > logged:
        failures.append(f"{found} hold cells found, more than the {logged} that the logs report inserted")
    elif logged - found > removed_after:
        failures.append(f"{found} hold cells found of {logged} inserted: the {logged - found} missing exceed "
                     f"the {removed_after} buffers that later repairs report removed")


def assign_calls(dump, calls, logged):
    numbered = sorted((name for name in dump.cells if hold_number(name)[0] == 0), key=hold_number)
    spare = logged - len(numbered)
    ranges = []
    first = 1
    for call in calls:
        ranges.append((first, first + call["count"] - 1))
        first += call["count"]
    candidates = {}
    if calls and spare >= 0:
        for rank, name in enumerate(numbered, 1):
            candidates[name] = [index for index, (low, high) in enumerate(ranges)
                                if low <= rank + spare and high >= rank]
    return candidates


def mode_of(names, candidates, calls):
    modes = set()
    for name in names:
        found = candidates.get(name, [])
        modes |= {calls[index]["mode"] for index in found} if found else {"not decided"}
    return modes.pop() if len(modes) == 1 else "not decided"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", required=True, help="the database that the dump was made from")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that the final log wrote")
    parser.add_argument("--logs", nargs="*", default=[], help="flow logs in the order of the flow")
    parser.add_argument("--log-folders", nargs="*", default=[],
                        help="folders whose other logs must report no hold repair")
    parser.add_argument("--reports", nargs="*", default=[],
                        help="stage reports that count the cells of hold steps after repair")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="one line a hold cell")
    args = parser.parse_args()

    failures = []
    dump = read_dump(args.dump, failures)
    chains = build_chains(dump)
    found = len(dump.cells)
    head_names = {chain[0] for chain in chains}
    timed = set(dump.paths) | dump.no_path
    if sum(len(chain) for chain in chains) != found:
        failures.append("some hold cells drive each other in a loop and belong to no chain")
    if dump.heads and (dump.heads[0] != len(chains) or dump.heads[1] != found):
        failures.append(f"the session counted {dump.heads[0]} chains of {dump.heads[1]} cells, "
                     f"the census {len(chains)} of {found}")
    if dump.complete and timed != head_names:
        failures.append(f"{len(head_names - timed)} chains have no path record, "
                     f"{len(timed - head_names)} path records start no chain")
    ends, starts, skews, via_path, path_modes, rows = classify(dump, chains, failures)

    calls, notes, removed_after, written = read_logs(args.logs, failures)
    if args.logs:
        check_logs_belong(args.logs, written, args.def_path, failures)
        check_logs_complete(args.logs, args.log_folders, failures)
    else:
        failures.append("no flow logs were given, so the count was not checked against the repair")
    logged = sum(call["count"] for call in calls)
    if args.logs and dump.complete:
        check_counts(found, logged, removed_after, failures)
    reported = read_reports(args.reports, args.logs, failures)
    check_reports_complete(args.reports, args.log_folders, failures)
    steps, others = sort_added(dump, reported, bool(args.reports), failures)
    candidates = assign_calls(dump, calls, logged)
    call_cells = defaultdict(list)
    for name in dump.cells:
        if len(candidates.get(name, [])) == 1:
            call_cells[candidates[name][0]].append(name)
    undecided = found - sum(len(names) for names in call_cells.values())
    cell_modes = Counter(mode_of([name], candidates, calls) for name in dump.cells)
    chain_modes = Counter(mode_of(chain, candidates, calls) for chain in chains)

    masters = defaultdict(lambda: [0, 0.0])
    for master, area in dump.cells.values():
        masters[master][0] += 1
        masters[master][1] += area
    hold_area = sum(area for _, area in dump.cells.values())
    step_rows = [[f"  {prefix}* ({label})", len(steps[prefix]), f"{sum(cell[2] for cell in steps[prefix]):.1f}"]
                 for prefix, label, _ in ECO_STEPS]
    every = found + sum(row[1] for row in step_rows)
    every_area = hold_area + sum(float(row[2]) for row in step_rows)
    linked = sum(1 for name in dump.cells for load in dump.loads.get(name, []) if load[4] == "hold")
    standard_cells, standard_area = dump.standard or (0, 0.0)

    out = [f"hold census of {args.level}, written by checks/hold_census.py", f"database {args.source}",
           "timing: fast corner (ff) with the level's own parasitics, worst hold path through each chain, "
           "functional constraints, shift constraints for chains that the functional ones leave untimed", ""]
    out += table([["hold cells of every step", every, f"{every_area:.1f}"],
                  ["  hold* (hold repair)", found, f"{hold_area:.1f}"],
                  *step_rows,
                  ["chains of hold repair's cells", len(chains), ""],
                  ["standard cells of the level", standard_cells, f"{standard_area:.1f}"],
                  ["hold share", f"{100.0 * every / max(standard_cells, 1):.1f}%",
                   f"{100.0 * every_area / max(standard_area, 1e-9):.1f}%"]], ["totals", "cells", "area um2"])
    out += ["", "Hold cells are the cells that the flow's hold steps add: repair, named hold<N>, and the routed ECO's "
            "steps, each checked against the count of its stage report. Every other delay cell and every other "
            "cell with hold in its name must belong to a known step that is not for hold.",
            "Standard cells leave out fill, decap and tap cells. The tables below cover the cells of hold repair. "
            "A chain is a run of hold cells each driving the next as its only load.",
            f"{linked - (found - len(chains))} links run from a hold cell that drives other loads too; counted "
            f"as links, they would make {found - linked} chains.", ""]
    out += table([[master, count, f"{area:.1f}"] for master, (count, area) in
                  sorted(masters.items(), key=lambda item: -item[1][0])], ["master", "cells", "area um2"])
    lengths = Counter(len(chain) for chain in chains)
    out += [""] + table([[size, count, size * count] for size, count in sorted(lengths.items())],
                        ["chain length", "chains", "cells"])
    if others:
        out += ["", "cells of other steps, not counted: " + ", ".join(
            f"{label} {len(names)} ({master})" for (label, master), names in sorted(others.items()))]

    out += ["", "end points: the loads of each chain's last cell, flops by unit"]
    out += grouped(ends, ["end point", "chains", "cells"])
    out += ["", "start points: the driver of each chain's first cell, or the startpoint of the worst hold path "
            "where that driver is logic or another hold cell"]
    out += grouped(starts, ["start point", "chains", "cells"])
    out += [f"chains whose start was taken from the worst hold path: {sum(via_path.values())} "
            f"({', '.join(f'{kind} {count}' for kind, count in via_path.most_common())})"]
    out += ["", "clock skew of the worst hold path: capture clock latency less launch clock latency, in bins of "
            "10 ps (an input port launches at its reference clock pin)"]
    numeric = sorted(key for key in skews if isinstance(key, int))
    skew_rows = [[skew_label(key), *skews[key]] for key in numeric]
    skew_rows += [[key, *skews[key]] for key in skews if not isinstance(key, int)]
    out += table(skew_rows, ["skew", "chains", "cells"])
    out += ["worst hold paths by constraint mode: "
            + (", ".join(f"{mode} {count}" for mode, count in sorted(path_modes.items())) or "none")]

    out += ["", "repair calls in the flow logs, cells assigned by hold cell number"]
    if not args.logs:
        out.append("no flow logs given: not run")
    else:
        out.append("logs: " + " ".join(args.logs))
        call_rows = []
        for index, call in enumerate(calls):
            names = sorted(call_cells[index], key=hold_number)
            span = f"{names[0]} to {names[-1]}" if names else ""
            call_rows.append([f"{os.path.basename(call['log'])}:{call['line']}", call["mode"], call["corner"],
                              call["count"], len(names), span])
        out += table(call_rows, ["call", "mode", "corner", "inserted", "cells assigned", "numbers"])
        out += [f"inserted {logged}, found {found}, buffers removed by repairs after the first hold insertion "
                f"{removed_after}",
                f"cells whose call the numbers leave open: {undecided}",
                "cells by mode: " + ", ".join(f"{mode} {count}" for mode, count in sorted(cell_modes.items())),
                "chains by mode: " + ", ".join(f"{mode} {count}" for mode, count in sorted(chain_modes.items())),
                "corner: no log line names the corner of a hold repair, so every call reads 'not in the log'.",
                "shift-mode checks (a shift repair runs only below 0 ps):"]
        out += [f"  {note}" for note in notes] or ["  none in the logs"]
    out += ["", "Hold cells are numbered in the order of insertion. With N of the logged cells missing, the "
            "k-th cell by number came from the call that holds places k to k+N of the logged order, and is "
            "left open where those span two calls."]

    out.append("")
    if failures:
        out += [f"FAIL: {text}" for text in failures[:50]]
        if len(failures) > 50:
            out.append(f"FAIL: and {len(failures) - 50} more")
        out.append(f"census: FAIL, {len(failures)} problems")
    else:
        out.append("census: PASS, the hold cells found agree with the repair logs and the stage reports")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("cell\tmaster\tchain\tplace\tend point\tstart point\tskew\trepair call\tmode\n")
            for name in sorted(dump.cells, key=hold_number):
                found_calls = candidates.get(name, [])
                call = ", ".join(f"{os.path.basename(calls[index]['log'])}:{calls[index]['line']}"
                                 for index in found_calls) or "not decided"
                handle.write("\t".join([name, dump.cells[name][0], *rows.get(name, ["", "", "", "", ""]),
                                        call, mode_of([name], candidates, calls)]) + "\n")
    print("\n".join(out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
