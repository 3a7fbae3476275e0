#!/usr/bin/env python3
# ============================================================================
# mutants.py : planted-fault draw and kill check
# ============================================================================
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

TABLE = Path("flow/mutants.tsv")
COLUMNS = ["id", "file", "anchor", "occurrence", "operator", "original", "replacement", "check"]

# fixed operator list: name -> (file pattern, regex of the fragment, replacement builder)
OPERATORS = {
    "equality-swap":   (r"\.sv$", r"==", lambda m: "!="),
    "inequality-swap": (r"\.sv$", r"!=", lambda m: "=="),
    "plus-to-minus":   (r"\.sv$", r"(?<=[\w)\]] )\+(?= [\w(])", lambda m: "-"),
    "and-to-or":       (r"\.sv$", r"&&", lambda m: "||"),
    "or-to-and":       (r"\.sv$", r"\|\|", lambda m: "&&"),
    "constant-plus-one": (r"\.sv$", r"(?<=')d(\d+)\b", lambda m: f"d{int(m.group(1)) + 1}"),
    "lpf-io-type":     (r"\.lpf$", r"IO_TYPE=LVDS", lambda m: "IO_TYPE=LVCMOS25"),
    "lpf-frequency":   (r"\.lpf$", r"(\d+(?:\.\d+)?) MHZ", lambda m: f"{float(m.group(1)) / 2:g} MHZ"),
    "flow-speed":      (r"\.mk$", r"--speed 8", lambda m: "--speed 6"),
    "drop-useioff":    (r"\.sv$", r"\(\* syn_useioff \*\) ", lambda m: ""),
    "drop-clear":      (r"\.sv$", r"\b\w+ <= 1'b0;", lambda m: ";"),
}


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        handle.write("# generated and extended by flow/mutants.py draw; rows are never removed\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidate_lines(path, operator, match=None):
    pattern, fragment, _ = OPERATORS[operator]
    if not re.search(pattern, str(path)):
        return []
    found = []
    seen = {}
    for line in path.read_text().splitlines():
        anchor = line.strip()
        seen[anchor] = seen.get(anchor, 0) + 1
        if anchor.startswith("//") or (anchor.startswith("#") and not str(path).endswith(".lpf")):
            continue
        if re.search(r"\bassert\b|\$display|\$error|\$fatal|\$warning", anchor):
            continue
        if match and not re.search(match, anchor):
            continue
        if re.search(fragment, line):
            found.append((anchor, seen[anchor]))
    return found


def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    next_id = 1 + max((int(row["id"][1:]) for row in rows), default=0)
    for _ in range(args.count):
        names = [args.operator] if args.operator else sorted(OPERATORS)
        usable = [name for name in names
                  if any(candidate_lines(Path(path), name, args.match) for path in args.files)]
        if not usable:
            sys.exit(f"FAIL: no line in {args.files} takes operator {names}")
        operator = generator.choice(usable)
        pool = [(path, line) for path in args.files
                for line in candidate_lines(Path(path), operator, args.match)]
        path, (anchor, occurrence) = generator.choice(pool)
        match = re.search(OPERATORS[operator][1], anchor)
        rows.append({
            "id": f"M{next_id:03d}", "file": path, "anchor": anchor, "occurrence": str(occurrence),
            "operator": operator, "original": match.group(0),
            "replacement": OPERATORS[operator][2](match), "check": args.check,
        })
        print(f"M{next_id:03d} {operator} {path}: {anchor}")
        next_id += 1
    write_table(rows)


def apply(row, root):
    path = root / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    count = 0
    for index, line in enumerate(lines):
        if line.strip() == row["anchor"]:
            count += 1
            if count == int(row["occurrence"]):
                if row["original"] not in line:
                    raise RuntimeError(f"{row['id']}: fragment '{row['original']}' not on its line")
                lines[index] = re.sub(re.escape(row["original"]), row["replacement"], line, count=1)
                path.write_text("".join(lines))
                return
    raise RuntimeError(f"{row['id']}: line not found in {row['file']}: {row['anchor']}")


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)


def run(args):
    rows = read_table()
    if len(rows) < 3:
        sys.exit("FAIL: fewer than three planted faults in the table")
    survivors = []
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        copy = Path(args.work) / row["id"]
        copy_tree(copy)
        try:
            apply(row, copy)
        except RuntimeError as error:
            sys.exit(f"FAIL: {error}")
        log = copy / "mutant.log"
        with log.open("w") as handle:
            result = subprocess.run(["make", "-C", str(copy), row["check"], "BUILD=build"],
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, MAKEFLAGS=""), timeout=args.timeout)
        verdict = "killed" if result.returncode != 0 else "SURVIVED"
        print(f"{row['id']} {row['operator']:<18} {row['file']:<32} {row['check']:<16} {verdict}")
        if result.returncode == 0:
            survivors.append(row["id"])
    if survivors:
        sys.exit(f"FAIL: planted faults not caught: {' '.join(survivors)}")
    print("every planted fault was caught")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--operator", choices=sorted(OPERATORS))
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--match", help="draw only from lines that match this regular expression")
    drawing.add_argument("files", nargs="+")
    running = commands.add_parser("run")
    running.add_argument("--work", default="build/mutants")
    running.add_argument("--timeout", type=int, default=1800)
    running.add_argument("--only", nargs="*")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
