#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--made-by", required=True, help="list of file and target, one a line, tab between")
    parser.add_argument("--out", required=True, help="manifest to write")
    args = parser.parse_args()

    folder = Path(args.dir)
    made_by_file = Path(args.made_by)
    out = Path(args.out)

    # Read the targets noted for each copied file
    made_by = {}
    for number, line in enumerate(made_by_file.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1]:
            sys.exit(f"MANIFEST FAIL unparsed line {number} of {made_by_file}: {line}")
        if fields[0] in made_by:
            sys.exit(f"MANIFEST FAIL {fields[0]} noted twice")
        made_by[fields[0]] = fields[1]

    # Every file in the folder needs a target, and every noted file must be there
    files = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                   if path.is_file() and path not in (made_by_file, out))
    missing = [name for name in made_by if name not in files]
    unnoted = [name for name in files if name not in made_by]
    if missing or unnoted:
        for name in missing:
            print(f"MANIFEST FAIL {name} is noted and not in {folder}")
        for name in unnoted:
            print(f"MANIFEST FAIL {name} is in {folder} with no target noted")
        sys.exit(1)

    # Write one line a file: path, size, SHA-256 and the target that made it
    width = max(len(name) for name in files + ["MANIFEST.txt"])
    lines = [f"# Hand-off of cartmel_ofe: every file with its size in bytes, its SHA-256 and the make target that made it",
             f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  made by"]
    for name in files:
        path = folder / name
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{name:<{width}}  {path.stat().st_size:>10}  {digest.hexdigest()}  {made_by[name]}")
    lines.append(f"{'MANIFEST.txt':<{width}}  {'-':>10}  {'-':<64}  handoff")
    out.write_text("\n".join(lines) + "\n")
    made_by_file.unlink()
    print(f"manifest: {len(files)} files listed in {out}")


if __name__ == "__main__":
    main()
