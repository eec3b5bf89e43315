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
TOP_SHARE_PCT = 2.5
PARTITION_SHARE_PCT = 0.5
LANES = 4

# Each level's power, and so its drop, follows the workload of the bench that
# its sign-off run simulated. The bench package sets the streams a lane, which
# pace the lanes' writes: at eight streams the staging buffer's banks are busy
# in every cycle, against 75 % at six. The derivative's staging buffer is
# release 2.0's block, so its drop at the derivative's workload comes from a
# run of its own, kept apart from release 2.0's report.
PRODUCTS = {
    "wde": {
        "package": "tb/wde_tb_pkg.sv",
        "levels": {"top": ("wde_top", "wde_top"), "lane": ("wde_lane", "wde_lane"),
                   "stage": ("wde_stage", "wde_stage")},
    },
    "wde8": {
        "package": "tb/wde8/wde8_tb_pkg.sv",
        "levels": {"top": ("wde8_top", "wde8_top"), "lane": ("wde8_lane", "wde8_lane"),
                   "stage": ("wde_stage", "wde8_stage")},
    },
}
PACKAGES = {product["package"] for product in PRODUCTS.values()}
SHARE_PCT = {"top": TOP_SHARE_PCT, "lane": PARTITION_SHARE_PCT, "stage": PARTITION_SHARE_PCT}
PARTITIONS = ("lane", "stage")

# The top takes each partition's power from that partition's own run, so
# its macro power must equal four lanes and the staging buffer as read here.
POWER_TOLERANCE = 1e-3


def read_report(report_path):
    if not report_path.is_file():
        raise ValueError(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    if report.get("early"):
        raise ValueError(f"{report_path} is of an early run, which has no IR drop")
    return report


def rail_drops(report_path, report):
    """({rail: drop in %}, the figure ir_drop_pct) of one level's sign-off report."""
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


def workload(report_path, report, package):
    """(run, power in mW) of the report's workload, which must be simulated with the product's bench package."""
    used = sorted(name for name in report.get("inputs", {}) if name in PACKAGES)
    if used != [package]:
        raise ValueError(f"{report_path}: its bench was built with {', '.join(used) or 'no known package'}, "
                         f"not the product's {package}")
    total = [item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])
             if item.get("name") == "total"]
    run = re.search(r"on the run (\S+),", total[0]) if total else None
    if not run:
        raise ValueError(f"{report_path}: the power check names no workload run")
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        raise ValueError(f"{report_path} has no figure power_mw")
    return run.group(1), power


def locked_share(limits_path):
    """The level's own ir_drop_pct bar in its limits file."""
    if not limits_path.is_file():
        raise ValueError(f"{limits_path} is missing")
    limits = tomllib.loads(limits_path.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise ValueError(f"{limits_path} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def judge(product, reports, limits, show_workload=True):
    """Problems found, after a line on each level's workload and a table of each rail."""
    package = PRODUCTS[product]["package"]
    names = {role: level for role, (level, _) in PRODUCTS[product]["levels"].items()}
    problems = []
    drops = {}
    power = {}
    runs = {}
    for role in SHARE_PCT:
        try:
            report = read_report(reports[role])
            drops[role], _ = rail_drops(reports[role], report)
            runs[role], power[role] = workload(reports[role], report, package)
            if role == "top":
                power["top macros"] = report.get("figures", {}).get("macro_power_mw")
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            problems.append(f"{names[role]}: {error}")
            continue
        try:
            bar = locked_share(limits[role])
            if bar > SHARE_PCT[role]:
                problems.append(f"{names[role]}: its limits file allows {bar} %, above its share of {SHARE_PCT[role]} %")
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            problems.append(f"{names[role]}: {error}")
    if problems:
        return problems

    for role in SHARE_PCT if show_workload else ():
        print(f"workload: {names[role]:<10} {power[role]:8.2f} mW on the run {runs[role]}, bench package {package}")
    expected = LANES * power["lane"] + power["stage"]
    if power["top macros"] is None:
        problems.append(f"{names['top']}: its report has no figure macro_power_mw")
    elif abs(power["top macros"] - expected) > POWER_TOLERANCE * expected:
        problems.append(f"{names['top']}: its partitions draw {power['top macros']:.2f} mW, where four lanes and the staging "
                        f"buffer at this workload draw {expected:.2f} mW")

    print(f"{'rail':<6} {'top %':>7} {'lane %':>7} {'stage %':>8} {'sum %':>7}")
    for rail in sorted(drops["top"]):
        missing = [role for role in PARTITIONS if rail not in drops[role]]
        if missing:
            problems.append(f"{rail}: not measured in {', '.join(names[role] for role in missing)}")
            continue
        total = drops["top"][rail] + max(drops[role][rail] for role in PARTITIONS)
        print(f"{rail:<6} {drops['top'][rail]:>7.3f} {drops['lane'][rail]:>7.3f} "
              f"{drops['stage'][rail]:>8.3f} {total:>7.3f}")
        if total > TOTAL_PCT:
            problems.append(f"{rail}: top and partition drops add to {total:.3f} %, above {TOTAL_PCT} %")
    for role in SHARE_PCT:
        for rail, drop in sorted(drops[role].items()):
            if drop > SHARE_PCT[role]:
                problems.append(f"{names[role]}: {rail} drops {drop:.3f} %, above its share of {SHARE_PCT[role]} %")
    for role in PARTITIONS:
        extra = sorted(set(drops[role]) - set(drops["top"]))
        if extra:
            problems.append(f"{names[role]}: rails {', '.join(extra)} are not measured at the top")
    return problems


def product_files(product, folder):
    """Report and limits file of each level of a product."""
    levels = PRODUCTS[product]["levels"]
    reports = {role: Path(folder) / run / "report.json" for role, (_, run) in levels.items()}
    limits = {role: Path(f"signoff/{level}.limits.toml") for role, (level, _) in levels.items()}
    return reports, limits


# ============================================================================
# Self-test
# ============================================================================

def fake_report(folder, run, rails, package, power, macro_power=None, early=False):
    items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{drop:.5g} % (at most 5), 1 mV at u_x (1, 2)"}
             for rail, drop in rails.items()]
    figures = {"ir_drop_pct": max(rails.values()), "power_mw": power} if rails else {}
    if macro_power is not None:
        figures["macro_power_mw"] = macro_power
    report = {"name": run, "inputs": {package: "0" * 64, "tb/wde_case_pkg.sv": "0" * 64},
              "checks": {"ir": {"status": "pass", "items": items},
                         "power": {"status": "pass", "items": [
                             {"name": "total", "status": "pass",
                              "text": f"{power} mW on the run test=fill, mode func, corner TT"}]}},
              "figures": figures}
    if early:
        report = {"name": run, "early": True, "checks": {}, "figures": {}, "not_run": ["ir"]}
    path = folder / run / "report.json"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(report))
    return path


def self_test(product):
    package = PRODUCTS[product]["package"]
    other = next(name for name in PACKAGES if name != package)
    good = {"top": {"VDD": 2.1, "VSS": 1.9}, "lane": {"VDD": 0.3, "VSS": 0.2}, "stage": {"VDD": 0.4, "VSS": 0.3}}
    power = {"top": 200.0, "lane": 20.0, "stage": 110.0}
    cases = {
        "within every share": (good, {}, True),
        "sum over the limit": ({**good, "top": {"VDD": 2.5, "VSS": 1.9}, "stage": {"VDD": 0.6, "VSS": 0.3}}, {}, False),
        "staging buffer over its share": ({**good, "stage": {"VDD": 0.6, "VSS": 0.3}}, {}, False),
        "lane report missing": (good, {"missing": "lane"}, False),
        "top from an early run": (good, {"early": "top"}, False),
        "partition lacks a rail": ({**good, "lane": {"VDD": 0.3}}, {}, False),
        "no figure": (good, {"no_figure": "stage"}, False),
        "staging buffer at the other product's workload": (good, {"package": "stage"}, False),
        "top with a partition power of another run": (good, {"macro_power": 4 * 20.0 + 100.0}, False),
    }
    wrong = 0
    for name, (rails, damage, expected) in cases.items():
        with tempfile.TemporaryDirectory(prefix="ir_split_") as folder:
            reports, limits = product_files(product, folder)
            for role, path in reports.items():
                macro_power = damage.get("macro_power", LANES * power["lane"] + power["stage"]) if role == "top" else None
                fake_report(Path(folder), path.parent.name, rails[role],
                            other if damage.get("package") == role else package, power[role], macro_power,
                            early=damage.get("early") == role)
            if "missing" in damage:
                reports[damage["missing"]].unlink()
            if "no_figure" in damage:
                data = json.loads(reports[damage["no_figure"]].read_text())
                data["figures"] = {}
                reports[damage["no_figure"]].write_text(json.dumps(data))
            problems = judge(product, reports, limits, show_workload=False)
        passed = not problems
        print(f"self-test {'ok  ' if passed == expected else 'WRONG'} {name}: {'pass' if passed else problems[0]}")
        wrong += passed != expected
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--product", choices=sorted(PRODUCTS), default="wde")
    parser.add_argument("--reports", default="build/signoff", help="folder with RUN/report.json")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.product)

    reports, limits = product_files(args.product, args.reports)
    for role in SHARE_PCT:
        print(f"read: {reports[role]}, {limits[role]}")
    problems = judge(args.product, reports, limits)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"IR drop, top plus partition at most {TOTAL_PCT:g} % per rail: {'PASS' if not problems else 'FAIL'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
