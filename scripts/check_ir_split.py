#!/usr/bin/env python3
# ============================================================================
# check_ir_split.py   Static IR drop shared between the levels
# ============================================================================

import argparse
import json
import re
import sys
import tempfile
import tomllib
from pathlib import Path

# The specification's 3 % per rail, shared as 2.5 % for the top and 0.5 %
# for each partition, because the drops of the levels add.
TOTAL_PCT = 3.0
SHARE_PCT = {"wde_top": 2.5, "wde_lane": 0.5, "wde_stage": 0.5}
PARTITIONS = ("wde_lane", "wde_stage")


def rail_drops(report_path):
    """({rail: drop in %}, the figure ir_drop_pct) of one level's sign-off report."""
    if not report_path.is_file():
        raise ValueError(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    if report.get("early"):
        raise ValueError(f"{report_path} is of an early run, which has no IR drop")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{report_path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"\s*(-?[0-9.]+(?:[eE][-+]?\d+)?)\s*%", item.get("text", ""))
        if not match:
            raise ValueError(f"{report_path}: {item['name']} holds no drop ({item['status']}: {item.get('text', '')[:80]})")
        drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{report_path}: the ir check measured no rail ({check.get('status')})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"{report_path} has no figure ir_drop_pct")
    if abs(figure - max(drops.values())) > 1e-3:
        raise ValueError(f"{report_path}: ir_drop_pct {figure} is not the worst rail's {max(drops.values())}")
    return drops, figure


def locked_share(limits_path):
    """The level's own ir_drop_pct bar in its limits file."""
    if not limits_path.is_file():
        raise ValueError(f"{limits_path} is missing")
    limits = tomllib.loads(limits_path.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise ValueError(f"{limits_path} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def judge(reports, limits):
    """Problems found, after a table of each rail."""
    problems = []
    drops = {}
    for level in SHARE_PCT:
        try:
            drops[level], _ = rail_drops(reports[level])
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            problems.append(f"{level}: {error}")
            continue
        try:
            bar = locked_share(limits[level])
            if bar > SHARE_PCT[level]:
                problems.append(f"{level}: its limits file allows {bar} %, above its share of {SHARE_PCT[level]} %")
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            problems.append(f"{level}: {error}")
    if problems:
        return problems

    print(f"{'rail':<6} {'top %':>7} {'lane %':>7} {'stage %':>8} {'sum %':>7}")
    for rail in sorted(drops["wde_top"]):
        missing = [level for level in PARTITIONS if rail not in drops[level]]
        if missing:
            problems.append(f"{rail}: not measured in {', '.join(missing)}")
            continue
        total = drops["wde_top"][rail] + max(drops[level][rail] for level in PARTITIONS)
        print(f"{rail:<6} {drops['wde_top'][rail]:>7.3f} {drops['wde_lane'][rail]:>7.3f} "
              f"{drops['wde_stage'][rail]:>8.3f} {total:>7.3f}")
        if total > TOTAL_PCT:
            problems.append(f"{rail}: top and partition drops add to {total:.3f} %, above {TOTAL_PCT} %")
    for level in PARTITIONS:
        extra = sorted(set(drops[level]) - set(drops["wde_top"]))
        if extra:
            problems.append(f"{level}: rails {', '.join(extra)} are not measured at the top")
    return problems


# ============================================================================
# Self-test
# ============================================================================

def fake_report(folder, level, rails, early=False):
    items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{drop:.5g} % (at most 5), 1 mV at u_x (1, 2)"}
             for rail, drop in rails.items()]
    report = {"name": level, "checks": {"ir": {"status": "pass", "items": items}},
              "figures": {"ir_drop_pct": max(rails.values())} if rails else {}}
    if early:
        report = {"name": level, "early": True, "checks": {}, "figures": {}, "not_run": ["ir"]}
    path = folder / level / "report.json"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(report))
    return path


def self_test():
    good = {"wde_top": {"VDD": 2.1, "VSS": 1.9}, "wde_lane": {"VDD": 0.3, "VSS": 0.2}, "wde_stage": {"VDD": 0.4, "VSS": 0.3}}
    cases = {
        "within every share": (good, {}, True),
        "sum over the limit": ({**good, "wde_top": {"VDD": 2.5, "VSS": 1.9}, "wde_stage": {"VDD": 0.6, "VSS": 0.3}}, {}, False),
        "lane report missing": (good, {"missing": "wde_lane"}, False),
        "top from an early run": (good, {"early": "wde_top"}, False),
        "partition lacks a rail": ({**good, "wde_lane": {"VDD": 0.3}}, {}, False),
        "no figure": (good, {"no_figure": "wde_stage"}, False),
    }
    limits = {level: Path(f"signoff/{level}.limits.toml") for level in SHARE_PCT}
    wrong = 0
    for name, (rails, damage, expected) in cases.items():
        with tempfile.TemporaryDirectory(prefix="ir_split_") as folder:
            reports = {level: fake_report(Path(folder), level, rails[level], early=damage.get("early") == level)
                       for level in SHARE_PCT}
            if "missing" in damage:
                reports[damage["missing"]].unlink()
            if "no_figure" in damage:
                data = json.loads(reports[damage["no_figure"]].read_text())
                data["figures"] = {}
                reports[damage["no_figure"]].write_text(json.dumps(data))
            problems = judge(reports, limits)
        passed = not problems
        print(f"self-test {'ok  ' if passed == expected else 'WRONG'} {name}: {'pass' if passed else problems[0]}")
        wrong += passed != expected
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/signoff", help="folder with LEVEL/report.json")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()

    reports = {level: Path(args.reports) / level / "report.json" for level in SHARE_PCT}
    limits = {level: Path(f"signoff/{level}.limits.toml") for level in SHARE_PCT}
    for level in SHARE_PCT:
        print(f"read: {reports[level]}, {limits[level]}")
    problems = judge(reports, limits)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"IR drop, top plus partition at most {TOTAL_PCT:g} % per rail: {'PASS' if not problems else 'FAIL'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
