#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STOPS = ("SDFH", "DFFH", "ICG", "fakeram", "TIE")
INPUTS = ["clk", "rst_n", "cfg_clk", "cfg_rst_n", "dma_req_valid", "dma_req_write", "dma_req_addr",
          "dma_req_wdata", "dma_rsp_ready", "disp_launch_valid", "disp_launch_data", "disp_retire_ready",
          "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "scan_en", "scan_in"]


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (cell, dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins)))
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net.strip()] = name
    return cells, driver


def cone(cells, driver, spec):
    # D:REGEX:DEPTH fan-in of register D pins, Q:REGEX:DEPTH fan-out of register outputs, PIN:REGEX:PIN, NET:NAME
    kind, _, rest = spec.partition(":")
    if kind == "NET":
        return [rest]
    pattern, _, extra = rest.rpartition(":")
    regex = re.compile(pattern)
    if kind == "PIN":
        return sorted(pins[extra].strip() for name, (cell, pins) in cells.items() if regex.search(name) and extra in pins)
    if kind == "Q":
        return fanout(cells, regex, int(extra))
    if kind != "D":
        sys.exit(f"eco_taps: unknown candidate set {spec}")
    frontier = [pins["D"].strip() for name, (cell, pins) in cells.items() if regex.search(name) and "D" in pins]
    if not frontier:
        sys.exit(f"eco_taps: no register matches {pattern}")
    nets = set()
    for _ in range(int(extra)):
        following = []
        for net in frontier:
            if net in nets:
                continue
            nets.add(net)
            name = driver.get(net)
            if name is None or cells[name][0].startswith(STOPS):
                continue
            following += [value.strip() for pin, value in cells[name][1].items() if pin not in OUTPUTS]
        frontier = following
    return sorted(net for net in nets if not net.startswith("1'b"))


def fanout(cells, regex, depth):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net.strip()].append(name)
    frontier = [pins[pin].strip() for name, (cell, pins) in cells.items() if regex.search(name)
                for pin in ("Q", "QN") if pin in pins]
    if not frontier:
        sys.exit(f"eco_taps: no register matches {regex.pattern}")
    nets = set()
    for _ in range(depth):
        following = []
        for net in frontier:
            for name in loads[net]:
                cell, pins = cells[name]
                if cell.startswith(STOPS):
                    continue
                for pin, value in pins.items():
                    if pin in OUTPUTS and value.strip() not in nets:
                        nets.add(value.strip())
                        following.append(value.strip())
        frontier = following
    return sorted(nets)


def read_targets(path):
    targets = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"eco_taps: {path}: a target needs five tab-separated fields: {line}")
        targets.append(dict(zip(("name", "expression", "qualifier", "candidates", "chosen"), fields)))
    return targets


def write(args):
    out = Path(args.out)
    (out / "rtl").mkdir(parents=True, exist_ok=True)
    for source in args.rtl:
        text = Path(source).read_text()
        text = re.sub(rf"^module {args.top}\b", f"module {args.top}_rtl", text, flags=re.M)
        (out / "rtl" / Path(source).name).write_text(text)
    cells, driver = read_netlist(args.netlist)
    targets = read_targets(args.targets)
    lines = ["module hv_eco_tap_monitor;", "",
             "  function automatic logic positive(input logic signed [33:0] value);",
             "    return !value[33] && |value[32:15];", "  endfunction", "",
             "  function automatic logic negative(input logic signed [33:0] value);",
             "    return value[33] && !(&value[32:15]);", "  endfunction", "",
             f"  {args.top}_rtl rtl (" + ", ".join(f".{port}({args.bench}.{port})" for port in INPUTS) + ");", ""]
    pairs = []
    for index, target in enumerate(targets):
        nets = set(cone(cells, driver, target["candidates"]))
        if target["chosen"] != "-":
            nets.add(target["chosen"].lstrip("~"))
        target["nets"] = sorted(nets)
        pairs += [(index, net) for net in target["nets"]]
    lines += [f"  int unsigned known [{len(targets)}];", f"  int unsigned ones [{len(targets)}];",
              f"  int unsigned same [{len(pairs)}];", f"  int unsigned inverse [{len(pairs)}];",
              "  logic target;", "  logic net;", "",
              f"  always @(negedge {args.bench}.clk) begin",
              f"    if ({args.bench}.rst_n === 1'b1 && {args.bench}.scan_en === 1'b0) begin"]
    pair = 0
    for index, target in enumerate(targets):
        lines += [f"      target = {target['expression']};",
                  f"      if (({target['qualifier']}) === 1'b1 && !$isunknown(target)) begin",
                  f"        known[{index}]++;", f"        ones[{index}] += target;"]
        for net in target["nets"]:
            lines.append(f"        net = {args.bench}.dut.{net}; same[{pair}] += net === target; "
                         f"inverse[{pair}] += net === !target;")
            pair += 1
        lines.append("      end")
    lines += ["    end", "  end", "", "  final begin"]
    pair = 0
    for index, target in enumerate(targets):
        lines.append(f'    $display("TAP target {target["name"]} known %0d ones %0d", known[{index}], ones[{index}]);')
        for net in target["nets"]:
            lines.append(f'    $display("TAP net {target["name"]} {net} same %0d inverse %0d", same[{pair}], inverse[{pair}]);')
            pair += 1
    lines += ["  end", "", "endmodule", "", f"bind {args.bench} hv_eco_tap_monitor u_eco_taps ();"]
    (out / "monitor.sv").write_text("\n".join(lines) + "\n")
    print(f"eco taps: {len(targets)} targets, {len(pairs)} candidate nets, monitor in {out / 'monitor.sv'}")


def report(args):
    targets = read_targets(args.targets)
    known = collections.Counter()
    ones = collections.Counter()
    same = collections.Counter()
    inverse = collections.Counter()
    runs = 0
    for log in args.logs:
        text = Path(log).read_text()
        if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
            sys.exit(f"eco_taps: {log} has no BENCH PASS")
        runs += 1
        for name, count, high in re.findall(r"^TAP target (\S+) known (\d+) ones (\d+)$", text, re.M):
            known[name] += int(count)
            ones[name] += int(high)
        for name, net, equal, opposite in re.findall(r"^TAP net (\S+) (\S+) same (\d+) inverse (\d+)$", text, re.M):
            same[name, net] += int(equal)
            inverse[name, net] += int(opposite)
    lines = [f"taps over {runs} bench runs of the netlist beside the RTL: cycles where the target was known, and "
             "how often it was 1", ""]
    failed = 0
    for target in targets:
        name = target["name"]
        if name not in known:
            lines.append(f"FAIL {name}: no counts in the logs")
            failed += 1
            continue
        matches = [net for (key, net), count in same.items() if key == name and count == known[name]]
        matches += ["~" + net for (key, net), count in inverse.items() if key == name and count == known[name]]
        toggles = 0 < ones[name] < known[name]
        lines.append(f"{name}: known {known[name]} ones {ones[name]}, "
                     + (f"nets {' '.join(sorted(matches))}" if matches and toggles else
                        "no net" if toggles else "never toggled, so no net is judged"))
        chosen = target["chosen"]
        if chosen != "-":
            polarity = "~" + chosen.lstrip("~") if chosen.startswith("~") else chosen
            verdict = toggles and polarity in matches
            lines.append(f"  {'pass' if verdict else 'FAIL'} chosen net {chosen}")
            failed += not verdict
    lines.append("")
    lines.append(f"{len(targets)} targets, {sum(1 for t in targets if t['chosen'] != '-')} chosen nets, {failed} failed")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("FAIL", "  FAIL"))) or lines[-1])
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--netlist", required=True)
    writer.add_argument("--targets", required=True)
    writer.add_argument("--rtl", nargs="+", required=True)
    writer.add_argument("--top", default="hauyne_vpu")
    writer.add_argument("--bench", default="hauyne_vpu_tb")
    writer.add_argument("--out", required=True)
    reader = commands.add_parser("report")
    reader.add_argument("--targets", required=True)
    reader.add_argument("--logs", nargs="+", required=True)
    reader.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
