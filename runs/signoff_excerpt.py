"""Short excerpt of sign-off reports for the run records.

Usage: python3 runs/signoff_excerpt.py LABEL=REPORT.json [LABEL=REPORT.json ...]

For each report (build/signoff*/NAME/report.json): its verdict, each
check's status with the count of items passed, the frozen check's items and
a few figures. It reads what sign-off wrote and judges nothing; a report
without a verdict or checks stops it.
"""
import json
import sys

FIGURES = ["setup_slack_func_SS_ns", "hold_slack_func_FF_ns", "clock_slew_ps", "ir_drop_pct", "power_mw",
           "drc_violations", "router_violations", "mutants_percent", "control_mutants_percent", "placed_cells",
           "cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def excerpt(label, path):
    report = json.load(open(path))
    if "verdict" not in report or not report.get("checks"):
        sys.exit(f"{path}: no verdict or no checks")
    print(f"== {label}: {report['name']}, verdict {report['verdict']}, release bars {report.get('release')}, "
          f"not run {report.get('not_run') or 'none'}")
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"   {check.get('status', '?'):5} {name:12} {passed} of {len(items)} items passed")
    frozen = report["checks"].get("frozen", {})
    for item in frozen.get("items", []):
        print(f"   frozen {item['name']}: {item['text']}")
    figures = report.get("figures", {})
    for name in FIGURES:
        if name in figures:
            value = figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
            print(f"   {name} = {value:.6g}")


for argument in sys.argv[1:]:
    label, path = argument.split("=", 1)
    excerpt(label, path)
