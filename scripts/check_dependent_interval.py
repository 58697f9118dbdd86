#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

from check_items import verdict

FIGURE = "bench_dependent_excess"

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("report", help="report.json of the level's function run")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    print(f"DEPENDENT INTERVAL CHECK FAIL: {args.design}")
    sys.exit(1)


# Report and bench verdict
path = pathlib.Path(args.report)
if not path.is_file():
    fail(f"{path} is missing")
try:
    report = json.loads(path.read_text())
except (OSError, ValueError) as error:
    fail(f"{path} does not parse: {error}")
if not isinstance(report, dict) or report.get("name") != args.design:
    fail(f"{path} is not a report of {args.design}")

# The figure of a failed or missing bench check is not taken, since its
# runs may have stopped before they printed it.
bench = (report.get("checks") or {}).get("bench")
if not isinstance(bench, dict) or bench.get("status") != "pass":
    status = bench.get("status") if isinstance(bench, dict) else "not run"
    fail(f"the bench check of {path} is {status}, so {FIGURE} is not read")

value = (report.get("figures") or {}).get(FIGURE)
if isinstance(value, dict):
    value = value.get("value")
if isinstance(value, bool) or not isinstance(value, (int, float)):
    fail(f"{path} holds no figure {FIGURE}")

verdict(args.design, "dependent_interval", "excess", value <= 0,
        f"worst dependent successor {value:g} cycles after 2 + P + N/LANES plus its own sequencer cycles ({path})")
