import argparse
import hashlib
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--source", action="append", default=[], metavar="FILE=SOURCE",
                    help="a file of the folder and the build file that it was copied from")
parser.add_argument("--content", default="", help="what the hand-off holds, for its header")
arguments = parser.parse_args()


def fail(reason):
    sys.exit("handoff_manifest: FAIL (%s)" % reason)


try:
    import klayout.db
except ImportError:
    fail("the klayout module is missing, so the GDS cells cannot be listed; run with $PYTHON_EXE")

# COMMIT
def git(*command):
    return subprocess.run(("git",) + command, check=True, capture_output=True, text=True).stdout


commit = git("rev-parse", "HEAD").strip()
changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
tree = "working tree dirty: %s" % ", ".join(changed) if changed else "working tree clean"

sources = {}
for pair in arguments.source:
    name, _, source = pair.partition("=")
    if not os.path.isfile(source):
        fail("%s is missing" % source)
    sources[name] = source

# FILES
files = []
for root, _, names in os.walk(arguments.folder):
    for name in names:
        path = os.path.relpath(os.path.join(root, name), arguments.folder)
        if path != "MANIFEST":
            files.append(path)
files.sort()
missing = sorted(set(sources) - set(files))
if missing:
    fail("%s not in %s" % (", ".join(missing), arguments.folder))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# GDS CELLS
# A cell with neither shapes nor instances has no layout in the stream.
notes = []
for path in files:
    if not path.endswith(".gds"):
        continue
    layout = klayout.db.Layout()
    layout.read(os.path.join(arguments.folder, path))
    tops = [cell.name for cell in layout.top_cells()]
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    notes.append("%s: top cell %s, %d cells, empty cells: %s" % (path, ", ".join(tops), layout.cells(),
                 ", ".join(empty) if empty else "none"))
    print("handoff_manifest: %s" % notes[-1])

# MANIFEST
with open(os.path.join(arguments.folder, "MANIFEST"), "w") as out:
    out.write("# abutilon-hiz hand-off, written %s\n" % time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime()))
    out.write("# commit %s, %s\n" % (commit, tree))
    if arguments.content:
        out.write("# %s\n" % arguments.content)
    out.write("# Check with: sha256sum -c MANIFEST\n")
    out.write("#\n")
    for note in notes:
        out.write("# %s\n" % note)
    out.write("# The kit's fake SRAMs (fakeram7_256x256, fakeregfile_64x64) have no layout, so they stay empty\n")
    out.write("# cells in the GDS and must be filled from the real macros' layout.\n")
    out.write("#\n")
    for path in files:
        out.write("%s  %s\n" % (sha256(os.path.join(arguments.folder, path)), path))
    out.write("#\n")
    out.write("# Copied from the build:\n")
    for path in files:
        if path in sources:
            modified = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(sources[path])))
            out.write("#   %-24s %s, modified %s\n" % (path, sources[path], modified))
    out.write("# Every other file is written by make handoff.\n")

print("handoff_manifest: %d files, commit %s, %s" % (len(files), commit[:12], tree))
