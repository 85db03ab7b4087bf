#!/usr/bin/env python3
# Timing summary of a sign-off run

import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys

PROJECT = pathlib.Path(__file__).resolve().parent.parent
DESCRIPTION = """Write a timing summary in reStructuredText from a whole sign-off run: slack by mode and
corner, the worst paths, transition and capacitance, the clock tree, hold cells, IR drop and the
commit. It fails, and writes nothing, when the run or the hold-cell output lacks a section."""


class Missing(Exception):
    pass


def say(message):
    print(f"timing_summary: {message}", file=sys.stderr, flush=True)


def load_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON: {error}")


def check(report, name):
    if name in report.get("not_run", []):
        raise Missing(f"the run left out the check '{name}'")
    found = report.get("checks", {}).get(name)
    if found is None:
        raise Missing(f"report.json holds no check '{name}'")
    return found


def item(found, name, section):
    for entry in found.get("items", []):
        if entry.get("name") == name:
            return entry
    raise Missing(f"the check '{section}' has no item {name}")


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise Missing(f"report.json has no figure {name}")
    return value


def scenes(run):
    # Modes and corners, from the folders of the timing reports
    timing = run / "timing"
    if not timing.is_dir():
        raise Missing(f"{timing} does not exist")
    order = {"slow": 0, "typ": 1, "fast": 2}
    found = [(mode.name, corner.name) for mode in sorted(timing.iterdir()) if mode.is_dir()
             for corner in sorted(mode.iterdir(), key=lambda path: (order.get(path.name.split("_")[0], 3), path.name))
             if corner.is_dir()]
    if not found:
        raise Missing(f"{timing} holds no mode and corner")
    return found


def slack(run, report, mode, corner):
    # Worst and total negative slack of each side, with its worst path
    path = run / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise Missing(f"timing/{mode}/{corner}/sta.tsv does not exist")
    sides = {side: {"wns": None, "tns": 0.0, "endpoints": 0, "failing": 0, "path": None} for side in ("max", "min")}
    with path.open() as rows:
        for row in rows:
            if not row.startswith("slack\t"):
                continue
            fields = row.rstrip("\n").split("\t")
            side, kind, value, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            entry = sides[side]
            entry["endpoints"] += 1
            if value < 0:
                entry["tns"] += value
                entry["failing"] += 1
            if entry["wns"] is None or value < entry["wns"]:
                entry["wns"] = value
                entry["path"] = (kind, start, end)
    for side, name in (("max", "setup"), ("min", "hold")):
        if sides[side]["wns"] is None:
            raise Missing(f"timing/{mode}/{corner}/sta.tsv has no {name} slack")
        recorded = figure(report, f"{name}_slack_{mode}_{corner}_ns")
        if abs(recorded - sides[side]["wns"]) > 1e-5:
            raise Missing(f"timing/{mode}/{corner}/sta.tsv gives {name} WNS {sides[side]['wns']} ns "
                          f"and report.json {recorded} ns")
    return sides


def limit_report(run, mode, corner, name):
    # Worst pin of a max_slew or max_capacitance report
    path = run / "timing" / mode / corner / f"{name}.rpt"
    if not path.is_file():
        raise Missing(f"timing/{mode}/{corner}/{name}.rpt does not exist")
    for line in path.read_text().splitlines():
        match = re.match(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)", line)
        if match:
            pin, limit, value, margin, verdict = match.groups()
            return pin, float(value), float(limit), verdict
    raise Missing(f"timing/{mode}/{corner}/{name}.rpt has no pin")


def clocks(report, scenes_found):
    found = check(report, "clocks")
    rows = []
    for mode, corner in scenes_found:
        arrivals = [(name, value) for name, value in report["figures"].items()
                    if re.fullmatch(rf"clock_arrival_(\w+)_{mode}_{corner}_ns", name)]
        if not arrivals:
            raise Missing(f"the check 'clocks' gave no clock arrival for {mode} at {corner}")
        for name, value in arrivals:
            clock = re.fullmatch(rf"clock_arrival_(\w+)_{mode}_{corner}_ns", name).group(1)
            skew = item(found, f"port_skew/{mode}/{corner}/{clock}", "clocks")["text"]
            match = re.match(r"([-\d.]+) ns \(at most ([-\d.]+)\)", skew)
            if not match:
                raise Missing(f"the port skew of {clock} in {mode} at {corner} reads '{skew}'")
            rows.append((mode, corner, clock, value, float(match.group(1)), float(match.group(2))))
    totals = {name: figure(report, name) for name in ("clock_latency_ns", "clock_skew_ns", "clock_slew_ps")}
    return rows, totals


def shown_path(path):
    """A path as the page shows it: relative to the repository where it lies inside it."""
    try:
        return path.relative_to(PROJECT)
    except ValueError:
        return path


def hold_cells(path, report):
    if path is None:
        raise Missing("no output of the hold-cell check was given (--hold-cells)")
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    text = path.read_text()
    layout = re.search(r"^Hold cells: layout (\S+)$", text, re.M)
    counts = re.search(r"^Hold cells: (\d+) of (\d+) logic cells, ([\d.]+) of ([\d.]+) um2$", text, re.M)
    verdict = re.search(r"^(pass|FAIL)\s+hold cells take ([\d.]+)% of cell area, (?:not )?under ([\d.]+)%$", text, re.M)
    if not (layout and counts and verdict):
        raise Missing(f"{path} holds no complete hold-cell result")

    # Hold the layout of the hold-cell check to the layout of the run
    checked = pathlib.Path(layout.group(1))
    checked = checked if checked.is_absolute() else PROJECT / checked
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if not checked.is_file():
        raise Missing(f"the layout of the hold-cell check, {checked}, no longer exists")
    digest = hashlib.sha256(checked.read_bytes()).hexdigest()
    if digest not in layouts.values():
        raise Missing(f"the hold-cell check read {checked}, which is not the layout of the run")
    cells, total, area, total_area = counts.groups()
    return {"cells": int(cells), "total": int(total), "area": float(area), "total_area": float(total_area),
            "share": float(verdict.group(2)), "limit": float(verdict.group(3)), "verdict": verdict.group(1),
            "layout": str(shown_path(checked))}


def ir_drop(report):
    found = check(report, "ir")
    rows = []
    for entry in found.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", entry.get("name", ""))
        if not match:
            continue
        text = re.match(r"([-\d.]+) % \(at most ([-\d.]+)\), ([-\d.]+) mV at (.+)$", entry.get("text", ""))
        if not text:
            raise Missing(f"the IR drop of {match.group(1)} reads '{entry.get('text')}'")
        rows.append((match.group(1), float(text.group(1)), float(text.group(2)), float(text.group(3)), text.group(4)))
    if not rows:
        raise Missing("the check 'ir' has no drop item")
    figure(report, "ir_drop_pct")
    return rows


def git(*words):
    return subprocess.run(["git", "-C", str(PROJECT), *words], capture_output=True, text=True, check=True).stdout


def commit(report, wanted):
    # Name the newest commit, or the one given, at which every input of the run that git tracks matches
    inputs = report.get("inputs", {})
    try:
        candidates = git("rev-list", "HEAD").split() if wanted == "auto" else [git("rev-parse", "--verify", f"{wanted}^{{commit}}").strip()]
    except subprocess.CalledProcessError:
        raise Missing(f"git knows no commit {wanted}")
    digests = {}
    for full in candidates:
        listed = git("ls-tree", "-r", full, "--", *inputs)
        blobs = dict((line.split("\t")[1], line.split()[2]) for line in listed.splitlines())
        if not blobs:
            continue
        for blob in blobs.values():
            if blob not in digests:
                digests[blob] = hashlib.sha256(subprocess.run(["git", "-C", str(PROJECT), "cat-file", "blob", blob],
                                                              capture_output=True, check=True).stdout).hexdigest()
        differ = [name for name, blob in blobs.items() if digests[blob] != inputs[name]]
        if not differ:
            return full, len(blobs)
        if wanted != "auto":
            raise Missing(f"{', '.join(differ)} at commit {full[:10]} differ from the files that the run read")
    raise Missing("no commit holds the inputs of the run")


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def ns(value):
    return f"{value:.3f}"


def write(args, report, parts):
    scene_rows, slacks, limits, clock_rows, clock_totals, holds, drops, (full, matched) = parts
    name = report.get("name", "design")
    lines = [heading(f"{name} timing, {args.revision} revision", "="), ""]
    lines.append(f"The {args.revision} revision of {name} was judged by the sign-off run in ``{args.run}``, "
                 f"with the verdict {report.get('verdict', 'unknown')}. Its {matched} inputs that git tracks "
                 f"match commit ``{full[:10]}``. This page was generated from that run by "
                 f"``scripts/timing_summary.py``. Times are in ns.")
    lines.append("")

    lines += [heading("Slack", "-"), ""]
    lines.append("Setup counts the recovery and output checks too, and hold the removal checks, as the "
                 "sign-off figures do.")
    lines.append("")
    rows = []
    for mode, corner in scene_rows:
        setup, hold = slacks[mode, corner]["max"], slacks[mode, corner]["min"]
        rows.append((mode, corner, ns(setup["wns"]), ns(setup["tns"]), f"{setup['failing']} of {setup['endpoints']}",
                     ns(hold["wns"]), ns(hold["tns"]), f"{hold['failing']} of {hold['endpoints']}"))
    lines += [table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Setup fails", "Hold WNS", "Hold TNS", "Hold fails"],
                    rows), ""]

    lines += [heading("Worst paths", "-"), ""]
    rows = []
    for mode, corner in scene_rows:
        for side in ("max", "min"):
            entry = slacks[mode, corner][side]
            kind, start, end = entry["path"]
            rows.append((mode, corner, kind, ns(entry["wns"]), f"``{start}``", f"``{end}``"))
    lines += [table(["Mode", "Corner", "Check", "Slack", "Startpoint", "Endpoint"], rows), ""]

    lines += [heading("Transition and capacitance", "-"), ""]
    lines.append("Each row gives the pin nearest its limit.")
    lines.append("")
    rows = []
    for mode, corner in scene_rows:
        slew, cap = limits[mode, corner]
        rows.append((mode, corner, f"``{slew[0]}``", ns(slew[1]), ns(slew[2]),
                     f"``{cap[0]}``", f"{cap[1]:.2f}", f"{cap[2]:.2f}"))
    lines += [table(["Mode", "Corner", "Slew pin", "Slew", "Limit", "Capacitance pin", "fF", "Limit fF"], rows), ""]

    lines += [heading("Clock tree", "-"), ""]
    lines.append(f"The largest mean insertion delay is {ns(clock_totals['clock_latency_ns'])} ns and the skew "
                 f"across the registers is {ns(clock_totals['clock_skew_ns'])} ns. The slowest clock pin "
                 f"transition at the typical corner is {clock_totals['clock_slew_ps']:.1f} ps. Port skew is "
                 f"the largest distance of a port register's clock from the mean.")
    lines.append("")
    rows = [(mode, corner, clock, ns(arrival), ns(skew), ns(bound)) for mode, corner, clock, arrival, skew, bound in clock_rows]
    lines += [table(["Mode", "Corner", "Clock", "Mean insertion", "Port skew", "Limit"], rows), ""]

    lines += [heading("Hold cells", "-"), ""]
    lines.append(f"Hold buffers and delay cells number {holds['cells']} of {holds['total']} logic cells and take "
                 f"{holds['area']:.1f} of {holds['total_area']:.1f} um2, a share of {holds['share']:.3f}% "
                 f"against the limit of {holds['limit']}% ({holds['verdict']}). The hold-cell check read "
                 f"``{holds['layout']}``, which is the layout of the run.")
    lines.append("")

    lines += [heading("IR drop", "-"), ""]
    rows = [(net, f"{percent:.3f}", f"{millivolts:.3f}", f"{bound:g}", location)
            for net, percent, bound, millivolts, location in drops]
    lines += [table(["Net", "Drop %", "Drop mV", "Limit %", "Worst at"], rows), ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("run", type=pathlib.Path, help="sign-off output folder, such as build/signoff/NAME")
    parser.add_argument("--hold-cells", type=pathlib.Path, help="saved output of make check-hold-cells")
    parser.add_argument("--revision", default="base", help="revision named in the title")
    parser.add_argument("--commit", default="auto",
                        help="commit whose inputs the run must match; default the newest such commit")
    parser.add_argument("--output", type=pathlib.Path, help="file to write; default standard output")
    args = parser.parse_args()

    missing = []

    def section(name, step):
        try:
            return step()
        except Missing as error:
            missing.append(f"{name}: {error}")
            return None

    say(f"reading {args.run}")
    report = section("report", lambda: load_report(args.run))
    if report is None:
        say("cannot write the summary, a section is missing:")
        for line in missing:
            say(f"  {line}")
        return 1
    section("slack check", lambda: check(report, "slack"))
    section("electrical check", lambda: check(report, "electrical"))
    scene_rows = section("modes and corners", lambda: scenes(args.run)) or []
    slacks, limits = {}, {}
    for mode, corner in scene_rows:
        say(f"timing of {mode} at {corner}")
        slacks[mode, corner] = section(f"slack {mode} {corner}", lambda: slack(args.run, report, mode, corner))
        limits[mode, corner] = section(f"limits {mode} {corner}", lambda: (
            limit_report(args.run, mode, corner, "max_slew"), limit_report(args.run, mode, corner, "max_capacitance")))
    clock_part = section("clock tree", lambda: clocks(report, scene_rows))
    say("hold cells")
    holds = section("hold cells", lambda: hold_cells(args.hold_cells, report))
    drops = section("IR drop", lambda: ir_drop(report))
    say(f"commit {args.commit}")
    revision = section("commit", lambda: commit(report, args.commit))

    if missing:
        say(f"cannot write the summary, {len(missing)} section(s) missing:")
        for line in missing:
            say(f"  {line}")
        return 1
    text = write(args, report, (scene_rows, slacks, limits, clock_part[0], clock_part[1], holds, drops, revision))
    if args.output:
        args.output.write_text(text)
        say(f"wrote {args.output}")
    else:
        sys.stdout.write(text)
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
