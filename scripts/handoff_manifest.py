#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("manifest: git %s failed: %s" % (" ".join(args), result.stderr.strip()))
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser(description="Lists the hand-off files with their checksums and origin.")
parser.add_argument("--root", required=True, help="hand-off folder")
parser.add_argument("--out", required=True, help="manifest to write")
parser.add_argument("--entry", nargs=3, action="append", default=[], metavar=("FILE", "TARGET", "SOURCE"),
                    help="a file expected in the hand-off, the make target that made it and what it came from")
args = parser.parse_args()

# SOURCE REVISION
commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
state = "dirty, %d paths differ from the commit" % len(changes) if changes else "clean"

# EXPECTED FILES
faults = []
rows = []
expected = set()
for path, target, source in args.entry:
    relative = os.path.relpath(path, args.root)
    expected.add(os.path.normpath(path))
    if not os.path.isfile(path):
        faults.append("missing %s" % relative)
        continue
    size = os.path.getsize(path)
    if size == 0:
        faults.append("empty %s" % relative)
        continue
    rows.append((relative, size, sha256(path), target, source))

# Every file of a design folder must be one of the expected, so that nothing stale goes out.
for folder in sorted({os.path.dirname(os.path.normpath(path)) for path in expected}):
    if os.path.normpath(folder) == os.path.normpath(args.root):
        continue
    for name in sorted(os.listdir(folder)):
        path = os.path.normpath(os.path.join(folder, name))
        if path not in expected:
            faults.append("unexpected %s" % os.path.relpath(path, args.root))

if not args.entry:
    faults.append("no files named")
if faults:
    for fault in faults:
        print("manifest: %s" % fault, file=sys.stderr)
    sys.exit("manifest: %d faults, none written" % len(faults))

# MANIFEST
widths = [max(len(str(row[column])) for row in rows) for column in range(5)]
with open(args.out + ".tmp", "w") as manifest:
    manifest.write("commit %s (%s)\n" % (commit, state))
    manifest.write("files %d, bytes %d\n\n" % (len(rows), sum(row[1] for row in rows)))
    header = ("file", "bytes", "sha256", "target", "source")
    widths = [max(width, len(name)) for width, name in zip(widths, header)]
    for row in [header] + rows:
        cells = [str(value).rjust(width) if column == 1 else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        manifest.write("  ".join(cells).rstrip() + "\n")
os.replace(args.out + ".tmp", args.out)
print("manifest: %d files, commit %s (%s)" % (len(rows), commit[:12], state))
