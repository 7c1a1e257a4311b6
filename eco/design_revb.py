#!/usr/bin/env python3
import argparse
import json
import sys

REVISION_DEFINE = "CHEST_REVB"


def revision_b(design, rtl):
    result = dict(design)
    files = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            sys.exit(f"design_revb: {path} is not under rtl/")
        files.append(rtl.rstrip("/") + "/" + path[len("rtl/"):])
    result["files"] = files
    bench = dict(design["bench"])
    bench["defines"] = sorted(set(bench.get("defines", [])) | {REVISION_DEFINE})
    result["bench"] = bench
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="revision A design JSON")
    parser.add_argument("output")
    parser.add_argument("--rtl", default="build/revb/rtl", help="folder of the patched RTL, from the project root")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    with open(args.output, "w") as handle:
        json.dump(revision_b(design, args.rtl), handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
