#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Planted faults: draw, apply and check
# ============================================================================
"""Planted-fault table tests/mutations.tsv.

draw   adds rows: picks source lines with a fixed seed and a fault operator
       from the fixed list below. Existing rows are never changed.
apply  writes a copy of the tree with one row's fault in it.
check  applies one row in a copy and runs the row's catching checks there.
       It exits 0 only when a catching check fails on the faulty copy.

A row's anchor is the text of its line. When the line moves, the fault
follows it; when the line is rewritten, the anchor is edited to the new text
and the same operator applies.
"""

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutations.tsv"
COLUMNS = ["id", "file", "operator", "anchor", "catch"]


# ----------------------------------------------------------------------------
# Fault operators
# ----------------------------------------------------------------------------
def op_eq_to_ne(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    return None


def op_ne_to_eq(line):
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def op_and_to_or(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    return None


def op_or_to_and(line):
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def op_invert_if(line):
    match = re.search(r"\bif\s*\((.*)\)", line)
    if not match:
        return None
    start, end = match.span(1)
    return line[:start] + "!(" + line[start:end] + ")" + line[end:]


def op_const_plus_one(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match or "localparam" in line and "=" not in line:
        return None
    value = int(match.group(1))
    return line[:match.start(1)] + str(value + 1) + line[match.end(1):]


def op_plus_to_minus(line):
    match = re.search(r"(?<=\w|\))\s*\+\s*(?=[\w(])", line)
    if not match or "+:" in line:
        return None
    return line[:match.start()] + " - " + line[match.end():]


def op_stuck_zero(line):
    match = re.match(r"(\s*)([\w\[\]\.:]+)\s*<=\s*(.+);(.*)$", line)
    if not match:
        return None
    return f"{match.group(1)}{match.group(2)} <= '0;{match.group(4)}"


def op_lpf_frequency_half(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"?[\w\[\]/.$]+\"?\s+)([\d.]+)", line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


def op_tsv_iotype_swap(line):
    swaps = {"LVDS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}
    for old, new in swaps.items():
        if old in line.split("\t"):
            cells = line.split("\t")
            return "\t".join(new if c == old else c for c in cells)
    return None


OPERATORS = {
    "eq_to_ne": op_eq_to_ne,
    "ne_to_eq": op_ne_to_eq,
    "and_to_or": op_and_to_or,
    "or_to_and": op_or_to_and,
    "invert_if": op_invert_if,
    "const_plus_one": op_const_plus_one,
    "plus_to_minus": op_plus_to_minus,
    "stuck_zero": op_stuck_zero,
    "lpf_frequency_half": op_lpf_frequency_half,
    "tsv_iotype_swap": op_tsv_iotype_swap,
}

RTL_OPERATORS = ["eq_to_ne", "ne_to_eq", "and_to_or", "or_to_and", "invert_if",
                 "const_plus_one", "plus_to_minus", "stuck_zero"]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def read_table():
    rows = []
    if not TABLE.exists():
        return rows
    for number, raw in enumerate(TABLE.read_text().splitlines(), 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        cells = raw.split("\t")
        if cells[0] == "id":
            continue
        if len(cells) != len(COLUMNS):
            sys.exit(f"{TABLE}:{number}: expected {len(COLUMNS)} columns")
        rows.append(dict(zip(COLUMNS, cells)))
    return rows


def write_rows(rows, new_rows):
    lines = []
    if not TABLE.exists():
        lines.append("# Planted faults, drawn by scripts/mutate.py draw. Rows are only added.")
        lines.append("\t".join(COLUMNS))
    for row in new_rows:
        lines.append("\t".join(row[c] for c in COLUMNS))
    with open(TABLE, "a") as handle:
        handle.write("\n".join(lines) + "\n")


def candidates(path, operators):
    text = (ROOT / path).read_text().splitlines()
    found = []
    seen = {}
    for line in text:
        seen[line.strip()] = seen.get(line.strip(), 0) + 1
    for line in text:
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if seen[stripped] != 1 or "\t" in stripped and not path.endswith(".tsv"):
            continue
        for name in operators:
            if OPERATORS[name](line) not in (None, line):
                found.append((stripped, name))
    return found


def draw(args):
    rows = read_table()
    random.seed(args.seed)
    pool = []
    for pattern in args.files:
        for path in sorted(ROOT.glob(pattern)):
            relative = str(path.relative_to(ROOT))
            operators = args.operators.split(",") if args.operators else RTL_OPERATORS
            for anchor, name in candidates(relative, operators):
                pool.append((relative, anchor, name))
    if len(pool) < args.count:
        sys.exit("not enough candidate lines")
    picks = random.sample(pool, args.count)
    start = 1 + max([int(r["id"][1:]) for r in rows] or [0])
    new_rows = []
    for offset, (path, anchor, name) in enumerate(picks):
        new_rows.append({"id": f"M{start + offset:03d}", "file": path, "operator": name,
                         "anchor": anchor, "catch": args.catch})
    write_rows(rows, new_rows)
    for row in new_rows:
        print("\t".join(row[c] for c in COLUMNS))


# ----------------------------------------------------------------------------
# Apply and check
# ----------------------------------------------------------------------------
def find_row(identifier):
    for row in read_table():
        if row["id"] == identifier:
            return row
    sys.exit(f"no row {identifier}")


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"],
                           cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        source = ROOT / name
        if not source.is_file():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    (destination / "build").mkdir(exist_ok=True)


def apply_row(row, tree):
    path = tree / row["file"]
    if not path.exists():
        sys.exit(f"{row['id']}: file {row['file']} is missing")
    lines = path.read_text().split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        sys.exit(f"{row['id']}: anchor found {len(hits)} times in {row['file']}")
    faulty = OPERATORS[row["operator"]](lines[hits[0]])
    if faulty in (None, lines[hits[0]]):
        sys.exit(f"{row['id']}: operator {row['operator']} does not apply")
    lines[hits[0]] = faulty
    path.write_text("\n".join(lines))
    return faulty.strip()


def check(args):
    row = find_row(args.id)
    tree = ROOT / "build" / "mutants" / row["id"]
    copy_tree(tree)
    faulty = apply_row(row, tree)
    print(f"{row['id']} {row['file']}: {row['anchor']}  ->  {faulty}")
    command = [sys.executable, "scripts/run_tests.py", "--only", row["catch"], "--jobs", "2"]
    proc = subprocess.run(command, cwd=tree, capture_output=True, text=True)
    summary = [l for l in proc.stdout.splitlines() if re.match(r"\d+ passed, \d+ failed", l)]
    print("\n".join(proc.stdout.splitlines()[-12:]))
    if not summary:
        sys.exit(f"{row['id']}: catching checks printed no summary")
    passed, failed = map(int, re.findall(r"\d+", summary[-1])[:2])
    if passed + failed == 0 or "0 passed, 0 failed" in summary[-1]:
        sys.exit(f"{row['id']}: no catching check ran")
    if failed == 0:
        print(f"{row['id']}: NOT CAUGHT")
        sys.exit(3)
    print(f"{row['id']}: caught by {failed} check(s)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--count", type=int, required=True)
    p_draw.add_argument("--catch", required=True, help="run_tests.py --only expression")
    p_draw.add_argument("--operators", help="comma-separated subset of the operator list")
    p_draw.add_argument("files", nargs="+", help="glob patterns from the repository root")
    p_check = sub.add_parser("check")
    p_check.add_argument("id")
    p_list = sub.add_parser("list")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    elif args.command == "check":
        sys.exit(check(args))
    else:
        for row in read_table():
            print("\t".join(row[c] for c in COLUMNS))


if __name__ == "__main__":
    main()
