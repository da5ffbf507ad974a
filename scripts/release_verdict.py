#!/usr/bin/env python3

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=3, action="append", default=[], metavar=("NAME", "LOG", "STATUS"))
parser.add_argument("--own", nargs=2, metavar=("LOG", "STATUS"))
parser.add_argument("--step", nargs=2, action="append", default=[], metavar=("NAME", "STATUS"))
arguments = parser.parse_args()


def read_status(path):
    status_file = pathlib.Path(path)
    if not status_file.is_file():
        return None
    text = status_file.read_text().strip()
    return int(text) if text.lstrip("-").isdigit() else None


# a level passes only on its own verdict line, since an open verdict also ends with status 0
rows = []
for name, log, status_path in arguments.level:
    status = read_status(status_path)
    log_file = pathlib.Path(log)
    verdicts = []
    if log_file.is_file():
        verdicts = [line.strip() for line in log_file.read_text(errors="replace").splitlines() if line.startswith("SIGNOFF ")]
    verdict = verdicts[-1] if verdicts else "no verdict line"
    passed = status == 0 and verdict.startswith("SIGNOFF PASS")
    rows.append((name, passed, f"status {status}, {verdict}"))

if arguments.own:
    log, status_path = arguments.own
    status = read_status(status_path)
    detail = f"status {status}"
    if pathlib.Path(log).is_file():
        failing = [line.strip() for line in pathlib.Path(log).read_text(errors="replace").splitlines() if " FAIL" in line and not line.startswith(" ")]
        if failing:
            detail += f", {len(failing)} FAIL lines, first: {failing[0]}"
    else:
        detail += ", no log"
    rows.append(("own checks", status == 0, detail))

for name, status_path in arguments.step:
    status = read_status(status_path)
    rows.append((name, status == 0, f"status {status}"))

if not rows:
    print("RELEASE VERDICT FAIL: nothing to judge")
    sys.exit(1)

for name, passed, detail in rows:
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
missed = [name for name, passed, _ in rows if not passed]
if missed:
    print(f"RELEASE VERDICT FAIL: {', '.join(missed)}")
    sys.exit(1)
print("RELEASE VERDICT PASS")
