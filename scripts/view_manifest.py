#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import hashlib
import pathlib
import subprocess
import sys

EXPECTED = ["sfs.gds", "sfs.lef", "sfs.v", "sfs.spef", "sfs.def", "sfs_spares.txt", "sfs_slow.lib", "sfs_fast.lib",
            "sfs_func.sdc", "sfs_1500_func.sdc", "sfs_shift.sdc", "sfs_slices.def"]


def commit():
    # Name the commit, and say so when the checkout has local changes
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit("manifest: FAIL the checkout's commit cannot be read")
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    if status.returncode != 0:
        sys.exit("manifest: FAIL the checkout's state cannot be read")
    return head.stdout.strip() + (" with local changes" if status.stdout.strip() else "")


def main():
    folder = pathlib.Path(sys.argv[1])
    missing = [name for name in EXPECTED if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        sys.exit(f"manifest: FAIL missing or empty views in {folder}: {', '.join(missing)}")
    lines = [f"# Hand-off views of sfs, built from commit {commit()}",
             "# file size_bytes sha256"]
    for path in sorted(p for p in folder.iterdir() if p.is_file() and p.name != "MANIFEST.txt"):
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{path.name} {path.stat().st_size} {digest.hexdigest()}")
        print(f"manifest: {path.name} {path.stat().st_size} bytes")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: wrote {folder / 'MANIFEST.txt'} with {len(lines) - 2} files")


if __name__ == "__main__":
    main()
