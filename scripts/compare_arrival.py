#!/usr/bin/env python3
# Clock arrival shift between two layouts

import argparse
import math
import pathlib
import re
import sys

SHIFT_LIMIT_PS = 10.0
LISTED = 5
NUMBER = re.compile(r"-?\d+\.\d+")


class BadInput(Exception):
    pass


def say(message):
    print(f"compare_arrival: {message}", file=sys.stderr, flush=True)


def read_arrivals(path):
    path = pathlib.Path(path)
    say(f"reading {path}")
    if not path.exists():
        raise BadInput(f"{path} does not exist")
    if not path.is_file():
        raise BadInput(f"{path} is not a file")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise BadInput(f"{path} cannot be read: {error}")
    if not text.strip():
        raise BadInput(f"{path} is empty")

    # A table cut short loses its last newline
    if not text.endswith("\n"):
        raise BadInput(f"{path} does not end with a newline, so its last line may be cut short")

    # Read one sink per line: pin, clock and rise arrival in ns
    arrivals = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or any(not field or field != field.strip() or " " in field for field in fields):
            raise BadInput(f"{path}:{number}: not a sink, a clock and an arrival separated by tabs: '{line}'")
        pin, clock, value = fields
        if not NUMBER.fullmatch(value):
            raise BadInput(f"{path}:{number}: arrival '{value}' of {pin} is not a decimal number")
        if pin in arrivals:
            raise BadInput(f"{path}:{number}: {pin} is listed twice, first on line {arrivals[pin][2]}")
        arrivals[pin] = (clock, float(value), number)
    say(f"{len(arrivals)} sinks in {path}")
    return arrivals


def compare(corner, start_path, result_path):
    if pathlib.Path(start_path).resolve() == pathlib.Path(result_path).resolve():
        raise BadInput(f"{corner} corner: the start and the result are the same file, {start_path}")
    start = read_arrivals(start_path)
    result = read_arrivals(result_path)
    common = sorted(start.keys() & result.keys())
    if not common:
        raise BadInput(f"{corner} corner: no sink is in both {start_path} and {result_path}")

    # Compare only sinks on the same clock
    for pin in common:
        if start[pin][0] != result[pin][0]:
            raise BadInput(f"{corner} corner: {pin} is on {start[pin][0]} in the start and on "
                           f"{result[pin][0]} in the result")

    # Measure each common sink's shift in ps
    shifts = {pin: (result[pin][1] - start[pin][1]) * 1000.0 for pin in common}
    order = sorted(common, key=lambda pin: (-abs(shifts[pin]), pin))
    sizes = sorted(abs(shift) for shift in shifts.values())
    summary = {
        "corner": corner,
        "start": len(start),
        "result": len(result),
        "common": len(common),
        "added": sorted(result.keys() - start.keys()),
        "removed": sorted(start.keys() - result.keys()),
        "largest": [(pin, start[pin][1], result[pin][1], shifts[pin]) for pin in order[:LISTED]],
        "mean": sum(sizes) / len(sizes),
        "p95": sizes[math.ceil(0.95 * len(sizes)) - 1],
        "over": sum(1 for size in sizes if size > SHIFT_LIMIT_PS),
        "start_mean": sum(start[pin][1] for pin in common) / len(common),
        "result_mean": sum(result[pin][1] for pin in common) / len(common),
        "start_all_mean": sum(entry[1] for entry in start.values()) / len(start),
        "result_all_mean": sum(entry[1] for entry in result.values()) / len(result),
    }
    say(f"{corner} corner: {len(common)} common sinks, {len(summary['added'])} added, "
        f"{len(summary['removed'])} removed, largest shift {summary['largest'][0][3]:+.1f} ps")
    return summary


def names(pins):
    shown = ", ".join(pins[:20])
    return shown + (f" and {len(pins) - 20} more" if len(pins) > 20 else "")


def write_report(summaries, args):
    lines = ["Clock arrival, start layout against result", ""]
    for corner in ("slow", "fast"):
        lines.append(f"{corner.capitalize()} start:  {getattr(args, 'start_' + corner)}")
        lines.append(f"{corner.capitalize()} result: {getattr(args, 'result_' + corner)}")
    lines.append("")

    # Summary table
    header = ("Corner", "Start", "Result", "Common", "Added", "Removed", "Mean |shift| ps", "95th pct ps",
              f"Over {SHIFT_LIMIT_PS:g} ps", "Largest ps")
    rows = [header]
    for summary in summaries:
        rows.append((summary["corner"], str(summary["start"]), str(summary["result"]), str(summary["common"]),
                     str(len(summary["added"])), str(len(summary["removed"])), f"{summary['mean']:.2f}",
                     f"{summary['p95']:.2f}", str(summary["over"]), f"{summary['largest'][0][3]:+.1f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # Corner details
    for summary in summaries:
        corner = summary["corner"]
        pin, before, after, shift = summary["largest"][0]
        lines += ["", f"{corner.capitalize()} corner",
                  f"  Largest shift: {pin}, {before:.4f} to {after:.4f} ns ({shift:+.1f} ps)",
                  f"  Mean arrival of the common sinks: {summary['start_mean']:.4f} to {summary['result_mean']:.4f} ns",
                  f"  Mean arrival of every sink: {summary['start_all_mean']:.4f} to {summary['result_all_mean']:.4f} ns",
                  "  Largest shifts:"]
        for pin, before, after, shift in summary["largest"]:
            lines.append(f"    {shift:+8.1f} ps  {before:.4f} to {after:.4f} ns  {pin}")
        lines.append(f"  Added: {names(summary['added']) or 'none'}")
        lines.append(f"  Removed: {names(summary['removed']) or 'none'}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compare the clock arrival at every sink between an ECO's start "
                                     "layout and its result, at the slow and fast corners. Any bad input fails.")
    parser.add_argument("--start-slow", required=True)
    parser.add_argument("--result-slow", required=True)
    parser.add_argument("--start-fast", required=True)
    parser.add_argument("--result-fast", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    if args.report:
        pathlib.Path(args.report).unlink(missing_ok=True)

    try:
        summaries = [compare("slow", args.start_slow, args.result_slow),
                     compare("fast", args.start_fast, args.result_fast)]

        # Catch the corners given the wrong way round
        slow, fast = summaries
        if not (slow["start_mean"] > fast["start_mean"] and slow["result_mean"] > fast["result_mean"]):
            raise BadInput(f"the slow arrivals (mean {slow['start_mean']:.3f} and {slow['result_mean']:.3f} ns) are "
                           f"not later than the fast ones ({fast['start_mean']:.3f} and {fast['result_mean']:.3f} ns), "
                           "so the corners look swapped")
    except BadInput as error:
        say(f"FAIL: {error}")
        return 1

    report = write_report(summaries, args)
    print(report, end="")
    if args.report:
        path = pathlib.Path(args.report)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(report)
        say(f"report in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
