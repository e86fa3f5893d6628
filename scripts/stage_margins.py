#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STAGES = {
    "3_place": ("placement", 90.0),
    "4_cts": ("after clock tree", 60.0),
    "5_1_grt": ("after global routing", 45.0),
    "6_final": ("sign-off", 0.0),
}


def read_stage(path, margin, period=None):
    text = path.read_text()
    figures = {}
    for key, pattern in (("setup_wns", r"^worst slack max (\S+)"), ("setup_tns", r"^tns max (\S+)"),
                         ("hold_wns", r"^worst slack min (\S+)"), ("margin", r"^margin (\S+)")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ValueError(f"{path}: no line for {key}")
        figures[key] = float(match.group(1))
    if figures["margin"] != margin:
        raise ValueError(f"{path}: written against {figures['margin']:g} ps, the stage's margin is {margin:g} ps")
    if period is not None:
        # a grade's check reads only reports made with that grade's constraints
        match = re.search(r"^period (\S+)", text, re.M)
        if not match:
            raise ValueError(f"{path}: no period line, so the grade of its constraints is unknown")
        if abs(float(match.group(1)) - period) > 0.05:
            raise ValueError(f"{path}: made with clk at {float(match.group(1)):g} ps, the grade's period is {period:g} ps")

    # endpoints under the margin, from the end-format table
    slacks = []
    for line in text.splitlines():
        match = re.search(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$", line)
        if match:
            slacks.append(float(match.group(3)))
    figures["below_margin"] = len(slacks)
    figures["tns_margin"] = sum(min(0.0, slack - margin) for slack in slacks)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--stages", nargs="+", default=list(STAGES))
    parser.add_argument("--out")
    parser.add_argument("--period", type=float, help="the grade's clk period in ps, which each report must have been made with")
    parser.add_argument("--no-fail", action="store_true", help="print the table and leave the verdict to the full run")
    args = parser.parse_args()

    rows = []
    failed = []
    for stage in args.stages:
        name, margin = STAGES[stage]
        path = Path(args.reports) / f"margin_{stage}.txt"
        try:
            figures = read_stage(path, margin, args.period)
        except (OSError, ValueError) as error:
            rows.append(f"{name:<22} {'':>6} {'report missing or unread':>40}")
            failed.append(f"{stage}: {error}")
            continue
        against = figures["setup_wns"] - margin
        verdict = "pass" if against >= 0 else "FAIL"
        if against < 0:
            failed.append(f"{stage}: setup WNS {figures['setup_wns']:.1f} ps is {-against:.1f} ps short of the {margin:g} ps margin")
        rows.append(f"{name:<22} {margin:>6.0f} {figures['setup_wns']:>9.1f} {figures['setup_tns']:>10.1f} "
                    f"{against:>10.1f} {figures['tns_margin']:>11.1f} {figures['below_margin']:>6} {figures['hold_wns']:>8.1f}  {verdict}")

    header = (f"{'stage':<22} {'margin':>6} {'setup WNS':>9} {'setup TNS':>10} {'WNS-margin':>10} "
              f"{'TNS<margin':>11} {'ends':>6} {'hold WNS':>8}  verdict")
    table = "\n".join([header] + rows)
    print(table)
    if args.out:
        Path(args.out).write_text(table + "\n")
    for line in failed:
        print(f"FAIL {line}")
    if failed and not args.no_fail:
        sys.exit(1)


if __name__ == "__main__":
    main()
