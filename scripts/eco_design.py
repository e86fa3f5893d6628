#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sources", required=True, help="the revision's copy of rtl, tb, model and tests")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    sources = args.sources.rstrip("/")
    cases = f"{sources}/tests/cases/"
    design["files"] = [f"{sources}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{sources}/{name}" for name in bench["files"]]
    bench["data"] = [f"{sources}/{name}" for name in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]
    design["model"] = f"{sources}/{design['model']}"
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design of the revision in {args.out}: RTL, bench, cases and model from {sources}")


if __name__ == "__main__":
    main()
