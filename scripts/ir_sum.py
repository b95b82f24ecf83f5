#!/usr/bin/env python3
# ----------------------------------------------------------------
# ir_sum.py    Static IR drop of tile and top, summed
# ----------------------------------------------------------------

import argparse
import json
import math
import sys


def drop_of(level, module, path):
    """Return the level's ir_drop_pct, or None with the reason printed."""
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        print(f"{level:<5} {path}: no report ({error})")
        return None

    if report.get("top") != module:
        print(f"{level:<5} {path}: report of '{report.get('top')}', not {module}")
        return None

    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)) or not math.isfinite(figure) or figure < 0:
        print(f"{level:<5} {path}: no ir_drop_pct figure (ir not run?)")
        return None

    verdict = f" (run {report['verdict']})" if "verdict" in report else ""
    print(f"{level:<5} {path}: ir_drop_pct {figure:.3f}{verdict}")
    return float(figure)


parser = argparse.ArgumentParser(description="Sum the tile's and the top's static IR drop.")
parser.add_argument("--tile", default="build/signoff/iskar_tile/report.json")
parser.add_argument("--top", default="build/signoff/iskar_pme/report.json")
parser.add_argument("--limit", type=float, default=3.0, help="total drop per rail, %% of the supply")
arguments = parser.parse_args()

# Each figure is the worst supply net of its level, so the sum bounds
# the drop of every rail from the top's sources to a tile's cells.
tile = drop_of("tile", "iskar_tile", arguments.tile)
top = drop_of("top", "iskar_pme", arguments.top)

if tile is None or top is None:
    print("IR-SUM FAIL: a figure is missing")
    sys.exit(1)

# Rounded so that figures which add up to the limit exactly pass
total = round(tile + top, 6)
passed = total <= arguments.limit
print(f"sum   {tile:.3f} + {top:.3f} = {total:.3f} % of the supply (at most {arguments.limit:.1f})")
print(f"IR-SUM {'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
