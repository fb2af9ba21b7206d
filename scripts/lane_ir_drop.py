#!/usr/bin/env python3
"""Static IR drop of the lane, both levels added."""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 3.0
LOAD_SCALE = 1.25
DROP = re.compile(r"^\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


class CannotRun(Exception):
    pass


def level_drops(path, name, full_load_mw):
    """Each rail's worst drop in % of the supply, at the run's power and at full load, and the two powers."""
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    if report.get("name") != name:
        raise CannotRun(f"{path} is the report of {report.get('name')!r}, not of {name}")
    if report.get("early"):
        raise CannotRun(f"{path} comes from an early run, before routing")
    checks = report.get("checks") or {}
    if "ir" not in checks:
        raise CannotRun(f"{path} has no ir check; run signoff with ir")
    if "power" not in checks:
        raise CannotRun(f"{path} has no power check")
    power = ((checks["power"].get("figures") or {}).get("power_mw") or {}).get("value")
    if not isinstance(power, (int, float)) or power <= 0:
        raise CannotRun(f"{path} gives no power_mw")
    drops = {}
    for item in checks["ir"].get("items") or []:
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise CannotRun(f"{path}: {item['name']} has no figure ({item.get('text', '')!r})")
        drops[rail] = float(match[1])
    if not drops:
        raise CannotRun(f"{path}: the ir check holds no drop/RAIL item")
    full = full_load_mw or power
    scaled = {rail: value * LOAD_SCALE * full / power for rail, value in drops.items()}
    return drops, scaled, power, full


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-report", type=Path, default=ROOT / "build" / "signoff" / "cdpd_engine" / "report.json")
    parser.add_argument("--top-report", type=Path, default=ROOT / "build" / "signoff" / "cdpd_top" / "report.json")
    parser.add_argument("--engine-full-load-mw", type=float,
                        help="the engine's full-load power (default: its sign-off power, whose workload is the full load)")
    parser.add_argument("--top-full-load-mw", type=float,
                        help="the top's full-load power (default: its sign-off power, whose workload is the full load)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="% of the supply, per rail")
    args = parser.parse_args()

    levels = {}
    try:
        for name, path, full in (("cdpd_engine", args.engine_report, args.engine_full_load_mw),
                                 ("cdpd_top", args.top_report, args.top_full_load_mw)):
            print(f"lane_ir_drop: reading {path}", flush=True)
            levels[name] = level_drops(path, name, full)
        rails = set(levels["cdpd_engine"][0])
        if rails != set(levels["cdpd_top"][0]):
            raise CannotRun(f"the levels have different rails: engine {sorted(rails)}, top {sorted(levels['cdpd_top'][0])}")
    except CannotRun as error:
        print(f"lane_ir_drop: FAIL, cannot run: {error}")
        return 1

    # Scale each level to 1.25 times full load, then add the levels
    for name, (drops, scaled, power, full) in levels.items():
        for rail in sorted(drops):
            print(f"{name}: {rail} {drops[rail]:.3f}% at {power:.2f} mW, {scaled[rail]:.3f}% at"
                  f" {LOAD_SCALE:g} x {full:.2f} mW")
    ok = True
    for rail in sorted(rails):
        total = sum(scaled[rail] for _, scaled, _, _ in levels.values())
        passed = total <= args.limit
        ok &= passed
        print(f"  {'PASS' if passed else 'FAIL'} {rail} {total:.3f}% engine and top added (at most {args.limit:g}%)")
    print(f"lane_ir_drop: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
