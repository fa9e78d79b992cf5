#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, checksum, the make target
that made it, what it came from and the commit it was built at."""

import argparse
import fnmatch
import hashlib
import pathlib
import subprocess
import sys

# Views whose figures rest on a model that is not the layout's own
ESTIMATES = {
    "lib/wls_slice_ss.lib": "estimate: SRAM arcs from the SRAM's typical-corner model",
    "lib/wls_slice_ff.lib": "estimate: SRAM arcs from the SRAM's typical-corner model",
    "lib/wls_top_*.lib": "estimate: slices timed by their timing models, an abstract",
}


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True)
    return head.stdout.strip() + (" with uncommitted changes" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    out = pathlib.Path(args.out)
    built_at = commit()
    rows = []
    missing = []
    for path in sorted(folder.rglob("*")):
        relative = path.relative_to(folder).as_posix()
        if not path.is_file() or path == out or relative.startswith((".origin/", "logs/", "work/")):
            continue
        origin = folder / ".origin" / relative
        if not origin.is_file():
            missing.append(relative)
            continue
        target, source = origin.read_text().rstrip("\n").split("\t")
        note = next((text for pattern, text in ESTIMATES.items() if fnmatch.fnmatch(relative, pattern)), "")
        digest = hashlib.md5(path.read_bytes()).hexdigest()
        rows.append([relative, str(path.stat().st_size), digest, target, source, note])
    if missing:
        sys.exit("handoff: no record of the target that made " + ", ".join(missing))
    if not rows:
        sys.exit("handoff: the folder holds no view")

    with out.open("w") as manifest:
        manifest.write(f"# hand-off views built at commit {built_at}\n")
        manifest.write("file\tbytes\tmd5\tmade by\tfrom\tnote\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    print(f"handoff: {len(rows)} files at commit {built_at}")


if __name__ == "__main__":
    main()
