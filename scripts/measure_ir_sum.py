"""Static IR drop of tile and top added per rail, from the sign-off runs of both levels."""

import argparse
import json
import pathlib
import re
import sys

# Item text of the sign-off check ir, one item drop/NET per rail
DROP = re.compile(r"^([-+0-9.eE]+) % \(at most ([0-9.eE+]+)\), ([-+0-9.eE]+) mV at (\S+) \(([-+0-9.eE]+), ([-+0-9.eE]+)\)")


class Missing(Exception):
    pass


def level_drops(folder, top):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Missing(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{report_path} does not parse: {error}")
    if report.get("top") != top:
        raise Missing(f"{report_path} is a run of {report.get('top')!r}, not of {top}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing(f"{report_path} has no ir check (verdict {report.get('verdict')}, not run: {report.get('not_run', [])[:5]})")

    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].removeprefix("drop/")
        if item["status"] == "error":
            raise Missing(f"{top}: the sign-off check could not measure {net}: {item['text']}")
        match = DROP.match(item["text"])
        if not match:
            raise Missing(f"{top}: the item {item['name']} does not parse: {item['text']!r}")
        share, limit, millivolts, instance = match.groups()[:4]
        try:
            drops[net] = {"pct": float(share), "mv": float(millivolts), "limit": float(limit), "at": instance,
                          "status": item["status"]}
        except ValueError:
            raise Missing(f"{top}: the item {item['name']} holds no number: {item['text']!r}")
    if check.get("status") == "error" and not drops:
        texts = "; ".join(item["text"] for item in check.get("items", []))
        raise Missing(f"{top}: the sign-off check ir could not run: {texts}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", type=pathlib.Path, required=True, help="the tile's sign-off run folder")
    parser.add_argument("--top", type=pathlib.Path, required=True, help="the top's sign-off run folder")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=3.0, help="drop of both levels together, percent of the supply")
    arguments = parser.parse_args()

    try:
        levels = {"tile": level_drops(arguments.tile, "caprx_tile"), "top": level_drops(arguments.top, "caprx")}
    except Missing as error:
        print(f"FAIL: {error}")
        return 1
    except (KeyError, TypeError, AttributeError) as error:
        print(f"FAIL: a sign-off report does not have the expected layout ({type(error).__name__}: {error})")
        return 1

    # Share and millivolts of each item imply the supply, which must be one
    # and the same for every rail at both levels.
    supplies = {f"{level} {net}": drop["mv"] / 10 / drop["pct"]
                for level, drops in levels.items() for net, drop in drops.items() if drop["pct"] > 0}
    if supplies and max(supplies.values()) > 1.02 * min(supplies.values()):
        print("FAIL: the reports imply different supplies: "
              + ", ".join(f"{name} {volts:.3f} V" for name, volts in supplies.items()))
        return 1

    failures = 0
    for rail in arguments.rails:
        missing = [level for level, drops in levels.items() if rail not in drops]
        if missing:
            print(f"FAIL: no drop of {rail} at the {' and '.join(missing)} level")
            failures += 1
            continue
        for level, drops in levels.items():
            drop = drops[rail]
            print(f"ir {level} {rail}: {drop['pct']:.3f} % ({drop['mv']:.2f} mV) at {drop['at']},"
                  f" sign-off {drop['status']} at {drop['limit']:g} %")
        share = sum(drops[rail]["pct"] for drops in levels.values())
        millivolts = sum(drops[rail]["mv"] for drops in levels.values())
        print(f"ir sum {rail}: {share:.3f} % ({millivolts:.2f} mV), at most {arguments.limit:g} %")
        if share > arguments.limit:
            print(f"FAIL: {rail} drops {share:.3f} % over both levels, over {arguments.limit:g} %")
            failures += 1
    others = sorted(set().union(*levels.values()) - set(arguments.rails))
    if others:
        print(f"note: rails not summed: {', '.join(others)}")

    if failures:
        return 1
    print(f"PASS: IR drop of tile and top within {arguments.limit:g} % on {' and '.join(arguments.rails)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
