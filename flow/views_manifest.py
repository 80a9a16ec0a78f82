"""Hand-off manifest"""
import hashlib
import os
import subprocess
import sys

views, run = sys.argv[1], sys.argv[2]

# Name the commit, and say so when the checkout differs from it
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                         check=True).stdout.strip()
source = commit if not changes else f"{commit} with uncommitted changes"

# List every view with its size and digest
rows = []
for folder, _, names in os.walk(views):
    for name in names:
        path = os.path.join(folder, name)
        relative = os.path.relpath(path, views)
        if relative.startswith("MANIFEST.txt"):
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append((relative, os.path.getsize(path), digest.hexdigest()))
rows.sort()
if not rows:
    sys.exit(f"no views in {views}")

partial = os.path.join(views, "MANIFEST.txt.partial")
with open(partial, "w") as handle:
    handle.write("Gienah-EFC hand-off views\n")
    handle.write(f"commit {source}\n")
    handle.write(f"run {run}\n")
    handle.write("written by make views (flow/views_manifest.py)\n\n")
    for relative, size, digest in rows:
        handle.write(f"{relative:44s} {size:>11d}  sha256 {digest}\n")
os.replace(partial, os.path.join(views, "MANIFEST.txt"))
print(f"wrote {views}/MANIFEST.txt: {len(rows)} files, commit {source}, run {run}")
