#!/usr/bin/env python3
# ============================================================================
# coverage_report.py
# Line coverage of rtl/ per file and in total
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

RTL = "rtl/"


# ----------------------------------------------------------------------------
# Input
# ----------------------------------------------------------------------------
def read_info(path):
    """Returns {file: {line: count}} from an lcov trace file."""
    lines = {}
    current = None
    text = Path(path).read_text()
    for raw in text.splitlines():
        if raw.startswith("SF:"):
            current = raw[3:].strip()
            lines.setdefault(current, {})
        elif raw.startswith("DA:") and current is not None:
            number, count = raw[3:].split(",")[:2]
            number, count = int(number), int(count)
            lines[current][number] = max(count, lines[current].get(number, 0))
        elif raw.startswith("end_of_record"):
            current = None
    return lines


def relative(name):
    index = name.find(RTL)
    return name[index:] if index >= 0 else name


def rtl_only(table):
    result = {}
    for name, counts in table.items():
        name = relative(name)
        if name.startswith(RTL):
            merged = result.setdefault(name, {})
            for number, count in counts.items():
                merged[number] = max(count, merged.get(number, 0))
    return result


def read_results(path):
    failed = []
    for raw in Path(path).read_text().splitlines():
        if raw.startswith("FAIL"):
            failed.append(raw[5:].strip())
    return failed


def read_known(path):
    """Returns the test name patterns of the known-issues table."""
    patterns = []
    for raw in Path(path).read_text().splitlines():
        if raw.strip() and not raw.startswith("#"):
            patterns.append(raw.split("\t")[0])
    return patterns


def listed(run, patterns):
    # A run label (top.mix_rate) names the Verilator test top/mix_rate.verilator
    name = run.split(":")[0].replace(".", "/", 1) + ".verilator"
    return any(re.fullmatch(p, name) for p in patterns)


def regions(counts):
    """Returns (first, last, lines) for each run of uncovered lines that no
    covered line interrupts."""
    runs = []
    for number in sorted(counts):
        if counts[number] > 0:
            continue
        if runs and not any(counts[n] > 0 for n in counts if runs[-1][1] < n < number):
            first, _, size = runs[-1]
            runs[-1] = (first, number, size + 1)
        else:
            runs.append((number, number, 1))
    return runs


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tests", required=True, help="merged lcov file of the test runs")
    parser.add_argument("--baseline", help="lcov file that lists every coverable line")
    parser.add_argument("--minimum", type=float, default=90.0, help="total percent required")
    parser.add_argument("--folder", default="", help="manifest folder, for the title")
    parser.add_argument("--results", help="PASS and FAIL lines of the test runs")
    parser.add_argument("--known", help="known-issues table; a listed run may fail")
    parser.add_argument("--output", help="markdown copy of the report")
    args = parser.parse_args()

    try:
        hits = rtl_only(read_info(args.tests))
        known = rtl_only(read_info(args.baseline)) if args.baseline else {}
        failed = read_results(args.results) if args.results else []
        patterns = read_known(args.known) if args.known else []
    except (OSError, ValueError) as error:
        print(f"cannot read coverage input: {error}")
        return 1

    # Lines that only the baseline knows count as not covered
    for name, counts in known.items():
        merged = hits.setdefault(name, {})
        for number in counts:
            merged.setdefault(number, 0)
    if not hits:
        print("no coverable rtl/ lines in the input")
        return 1

    rows = []
    total_lines = total_hit = 0
    for name in sorted(hits):
        counts = hits[name]
        covered = sum(1 for count in counts.values() if count > 0)
        rows.append((name, len(counts), covered))
        total_lines += len(counts)
        total_hit += covered
    total = 100.0 * total_hit / total_lines

    report = [f"Line coverage of rtl/ over the tests in {args.folder or 'the input'}", "",
              "| File | Lines | Covered | Percent |", "|---|---:|---:|---:|"]
    for name, count, covered in rows:
        report.append(f"| {name} | {count} | {covered} | {100.0 * covered / count:.1f} |")
    report.append(f"| Total | {total_lines} | {total_hit} | {total:.1f} |")
    report.append("")

    # Uncovered regions, largest first
    found = [(size, name, first, last) for name in sorted(hits)
             for first, last, size in regions(hits[name])]
    if found:
        report += ["Uncovered regions, largest first", "",
                   "| File | Lines | Uncovered |", "|---|---|---:|"]
        for size, name, first, last in sorted(found, key=lambda r: (-r[0], r[1], r[2])):
            span = f"{first}" if first == last else f"{first}-{last}"
            report.append(f"| {name} | {span} | {size} |")
        report.append("")
    # A listed miss fails on its own figure, and its lines still count
    misses = [run for run in failed if listed(run, patterns)]
    unlisted = [run for run in failed if run not in misses]
    if misses:
        report.append("Failed runs, listed as known misses: " + ", ".join(misses))
    if unlisted:
        report.append("Failed runs: " + ", ".join(unlisted))
    verdict = total >= args.minimum and not unlisted
    report.append(f"Total {total:.1f} % against {args.minimum:.0f} %: "
                  + ("met" if verdict else "not met"))
    text = "\n".join(report)
    print(text)
    if args.output:
        Path(args.output).write_text(text + "\n")
    return 0 if verdict else 3


if __name__ == "__main__":
    sys.exit(main())
