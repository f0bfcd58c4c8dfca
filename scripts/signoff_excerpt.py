"""Short excerpt of a sign-off run's report.json for runs/: verdict, slack by mode and corner, failing items."""

import json
import sys


def main(report_path):
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    print(f"# Excerpt of {report['name']}'s sign-off report, written by scripts/signoff_excerpt.py")
    print(f"verdict: {report['verdict']}")
    for name in sorted(figures):
        if name.startswith(("setup_slack_", "hold_slack_")) and name.count("_") > 3:
            print(f"{name}: {figures[name] * 1000:+.1f} ps")
    for name in ("clock_skew_ns", "ir_drop_pct", "drc_violations", "router_violations", "power_mw",
                 "placed_cells", "cell_area_um2", "die_width_um", "die_height_um", "all_levels_cells"):
        if name in figures:
            print(f"{name}: {figures[name]:.6g}")
    failed = 0
    for check_name, check in report["checks"].items():
        if check["status"] in ("pass", "n/a"):
            continue
        print(f"{check_name}: {check['status']}")
        for item in check.get("items", []):
            if item["status"] != "pass":
                failed += 1
                print(f"  {item['status']} {item['name']}: {item.get('text', '')}")
    if not str(report["verdict"]).startswith(("PASS", "OPEN", "PARTIAL", "FAIL")):
        sys.exit(f"signoff excerpt: unexpected verdict {report['verdict']!r} in {report_path}")
    print(f"items not passed: {failed}")


if __name__ == "__main__":
    main(sys.argv[1])
