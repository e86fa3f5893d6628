#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PS = 40.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grt", required=True, help="stage report written after global routing")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--figure", default="setup_slack_ns")
    parser.add_argument("--limit", type=float, default=LIMIT_PS)
    parser.add_argument("--period", type=float, help="the grade's clk period in ps: both reports must be made with it")
    args = parser.parse_args()

    try:
        match = re.search(r"^worst slack max (\S+)", Path(args.grt).read_text(), re.M)
        if not match:
            raise ValueError(f"{args.grt}: no setup slack line")
        grt = float(match.group(1))
        report = json.loads(Path(args.signoff).read_text())
        if args.figure not in report.get("figures", {}):
            raise ValueError(f"{args.signoff}: no figure {args.figure} (verdict {report.get('verdict')})")
        signoff = 1000.0 * float(report["figures"][args.figure])
        if args.period is not None:
            # one grade: the stage report and the sign-off run both judged clk at the grade's period
            period = re.search(r"^period (\S+)", Path(args.grt).read_text(), re.M)
            if not period:
                raise ValueError(f"{args.grt}: no period line, so the grade of its constraints is unknown")
            if abs(float(period.group(1)) - args.period) > 0.05:
                raise ValueError(f"{args.grt}: made with clk at {float(period.group(1)):g} ps, the grade's period is {args.period:g} ps")
            judged = 1000.0 * float(report["figures"].get("period_clk_ns", "nan"))
            if not abs(judged - args.period) <= 0.5:
                raise ValueError(f"{args.signoff}: judged clk at {judged:g} ps, the grade's period is {args.period:g} ps")
    except (OSError, ValueError, TypeError) as error:
        sys.exit(f"FAIL grt_vs_signoff: {error}")

    gap = grt - signoff
    print(f"setup WNS after global routing {grt:.1f} ps, at sign-off {signoff:.1f} ps, apart by {gap:+.1f} ps (limit {args.limit:g} ps)")
    if abs(gap) > args.limit:
        print("FAIL grt_vs_signoff")
        sys.exit(1)
    print("pass grt_vs_signoff")


if __name__ == "__main__":
    main()
