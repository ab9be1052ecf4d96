#!/usr/bin/env python3
import hashlib
import pathlib
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: handoff_manifest.py FOLDER PATH=TARGET ...")
    root = pathlib.Path(sys.argv[1])
    origins = dict(argument.split("=", 1) for argument in sys.argv[2:])

    # Every listed file must be there, and nothing unlisted.
    present = {str(path.relative_to(root)) for path in root.rglob("*") if path.is_file()}
    present.discard("MANIFEST.txt")
    missing = sorted(set(origins) - present)
    unlisted = sorted(present - set(origins))
    for path in missing:
        print(f"manifest: {path} is missing", file=sys.stderr)
    for path in unlisted:
        print(f"manifest: {path} has no origin", file=sys.stderr)
    if missing or unlisted:
        sys.exit(1)

    revision = commit()
    lines = []
    for path in sorted(origins):
        full = root / path
        lines.append(f"{path} {full.stat().st_size} {sha256(full)} {origins[path]} {revision}\n")
    (root / "MANIFEST.txt").write_text("".join(lines))


if __name__ == "__main__":
    main()
