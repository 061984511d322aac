#!/usr/bin/env python3
import argparse
import json
import pathlib


def prefixed(paths, prefix):
    return [f"{prefix}/{path}" for path in paths]


def main():
    parser = argparse.ArgumentParser(description="design files of the patched copy, with paths from the project's root")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's final path from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for released, name in (("design.json", "eco_base.json"), ("design_twoclass.json", "eco_twoclass.json")):
        design = json.loads((pathlib.Path(args.source) / released).read_text())
        design["files"] = prefixed(design["files"], args.prefix)
        bench = design["bench"]
        bench["files"] = prefixed(bench["files"], args.prefix)
        design["model"] = f"{args.prefix}/{design['model']}"
        (pathlib.Path(args.out) / name).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
