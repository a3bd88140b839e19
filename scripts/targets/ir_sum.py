#!/usr/bin/env python3
import argparse
import json
import math
import sys

RAILS = ("VDD", "VSS")
FIGURES = ("ir_drop_pct", "ir_drop_mv")


def read_level(level, path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL {level}: {path} cannot be read ({error})")

    if report.get("name") != level:
        raise SystemExit(f"FAIL {level}: {path} is the report of {report.get('name')!r}")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise SystemExit(f"FAIL {level}: verdict {report.get('verdict')} in {path} has no ir check")

    figures = {}
    for name in FIGURES:
        figure = check.get("figures", {}).get(name)
        value = figure.get("value") if isinstance(figure, dict) else figure
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise SystemExit(f"FAIL {level}: the ir check in {path} gives no {name}")
        figures[name] = float(value)
    figures["status"] = check.get("status")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=3.0)
    arguments = parser.parse_args()

    part = read_level("sce_part", arguments.part)
    top = read_level("sce_top", arguments.top)
    for level, figures in (("sce_part", part), ("sce_top", top)):
        print(f"{level}: ir check {figures['status']}, worst supply net {figures['ir_drop_pct']:.3f}% "
              f"(ir_drop_pct), {figures['ir_drop_mv']:.2f} mV (ir_drop_mv)")

    # The ir check gives one figure a level, the worst of its supply nets.
    # Each rail is charged that worst drop, which can only overstate its sum.
    failures = 0
    for rail in RAILS:
        total = part["ir_drop_pct"] + top["ir_drop_pct"]
        millivolts = part["ir_drop_mv"] + top["ir_drop_mv"]
        verdict = "over" if total > arguments.limit else "within"
        print(f"{rail}: {part['ir_drop_pct']:.3f}% + {top['ir_drop_pct']:.3f}% = {total:.3f}% "
              f"({millivolts:.2f} mV), {verdict} {arguments.limit:g}%")
        if total > arguments.limit:
            failures += 1

    if failures:
        print(f"FAIL static IR drop summed over both levels is over {arguments.limit:g}% "
              f"on {failures} rail(s)")
        return 1
    print("PASS static IR drop summed over both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
