#!/usr/bin/env python3
"""Design file of the patched sources"""

import argparse
import json
from pathlib import Path


def relocate(path, source):
    # Point a source of the project at its patched copy
    return str(Path(source) / path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of the patched copy")
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [relocate(path, args.source) for path in design["files"]]
    design["bench"]["files"] = [relocate(path, args.source) for path in design["bench"]["files"]]
    design["model"] = relocate(design["model"], args.source)
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not Path(path).is_file():
            raise SystemExit(f"eco design: {path} is missing")

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {args.out}, {len(design['files'])} design files, "
          f"{len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
