#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

SHARE_OF_PERIOD = 0.05
LIMIT_PS = 30.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PS)
    parser.add_argument("--out")
    parser.add_argument("--no-fail", action="store_true", help="print the figures and leave the verdict to the full run")
    args = parser.parse_args()

    clocks = {}
    try:
        with open(args.arrivals, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                clock = clocks.setdefault(row["clock"], {"period": float(row["period"]), "registers": []})
                early, late = float(row["early"]), float(row["late"])
                clock["registers"].append((row["register"], (early + late) / 2, late, row["port"]))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL arrivals unread: {error}")
    if not clocks:
        sys.exit(f"FAIL no register arrivals in {args.arrivals}")

    # the tighter of the share of the period and the fixed bound
    lines = [f"{'clock':<8} {'registers':>9} {'mean':>7} {'insertion':>9} {'skew':>6} {'port regs':>9} {'worst off':>9} {'limit':>6}  verdict"]
    failed = []
    for name, clock in sorted(clocks.items()):
        registers = clock["registers"]
        mean = sum(arrival for _, arrival, _, _ in registers) / len(registers)
        insertion = max(late for _, _, late, _ in registers)
        skew = max(arrival for _, arrival, _, _ in registers) - min(arrival for _, arrival, _, _ in registers)
        ports = [(register, arrival) for register, arrival, _, port in registers if port != "-"]
        limit = min(args.limit, SHARE_OF_PERIOD * clock["period"])
        worst = max(ports, key=lambda item: abs(item[1] - mean)) if ports else (None, mean)
        off = abs(worst[1] - mean)
        verdict = "pass" if ports and off <= limit else "FAIL"
        if not ports:
            failed.append(f"{name}: no register on a port path found")
        elif off > limit:
            failed.append(f"{name}: {worst[0]} arrives {worst[1] - mean:+.1f} ps from the mean, limit {limit:g} ps")
        lines.append(f"{name:<8} {len(registers):>9} {mean:>7.1f} {insertion:>9.1f} {skew:>6.1f} {len(ports):>9} {off:>9.1f} {limit:>6.1f}  {verdict}")

    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    for line in failed:
        print(f"FAIL {line}")
    if failed and not args.no_fail:
        sys.exit(1)


if __name__ == "__main__":
    main()
