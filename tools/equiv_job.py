#!/usr/bin/env python3
import argparse
import re
import shutil
from pathlib import Path


# the copy keeps the port's nets as wires, so the chains still end in their buffers
def without_port(text, port):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    return re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--resets", default="")
    parser.add_argument("--wall", default="1200")
    parser.add_argument("--threads", default="8")
    args = parser.parse_args()

    out = Path(args.out)
    inputs = out / "in"
    (inputs / "netlist.v").write_text(without_port(Path(args.netlist).read_text(), "scan_out"))
    shutil.copytree(args.stages, inputs / "stages", dirs_exist_ok=True)

    # an x of the reference may take any value only where the reference itself leaves one open
    kinds = {line.split()[0] for line in Path(args.findings).read_text().splitlines() if line.strip()}
    open_kinds = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    golden_x = "dont_care" if open_kinds else "free"
    if open_kinds:
        print(f"equiv_job: the reference leaves {', '.join(open_kinds)} open, so golden_x is dont_care")
    resets = ", ".join(f"{name}: 0" for name in args.resets.split())

    libs = ", ".join(f"'{path}'" for path in args.libs.split())
    job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {{scan_en: 0}}
reset: {{{resets}}}
reset_cycles: 4
ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL']
hints: ['in/stages']
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: 'report.json'
"""
    (out / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
