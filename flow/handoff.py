#!/usr/bin/env python3
# Hand-off folder

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Views expected from the views stage, then the GDS stage's filled layout and
# the scan stage's chain order for the tester
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "mbist", "shift")
VIEWS = (["barbacena.lef", "barbacena.v", "barbacena_physical.v"]
         + [f"barbacena_{corner}.lib" for corner in CORNERS]
         + [f"barbacena_{corner}.spef" for corner in CORNERS]
         + [f"barbacena_{mode}.sdc" for mode in MODES])


def say(message):
    print(message, flush=True)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_commit():
    """Name the checkout's commit, marked when tracked files differ from it."""
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True)
    return commit.stdout.strip() + (" with uncommitted changes" if changed.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description="Gather the hand-off views and the GDS into one folder with a manifest")
    parser.add_argument("--design", type=Path, required=True, help="build folder that holds final.gds and views/")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--commit", help="commit the build was made from, when it is not this checkout's")
    parser.add_argument("--spares", action="store_true", help="add the spare cell list of revision B")
    parser.add_argument("--extra", nargs="*", default=[], help="more files of the design folder, such as a change list")
    arguments = parser.parse_args()

    # Every file must be there and not empty
    design = arguments.design
    sources = [design / "views" / name for name in VIEWS] + [design / "final.gds", design / "scan_chains.txt"]
    if arguments.spares:
        sources.append(design / "spare_cells.txt")
    sources += [design / name for name in arguments.extra]
    missing = [str(path) for path in sources if not path.is_file() or path.stat().st_size == 0]
    if missing:
        say("error: missing or empty: " + ", ".join(missing))
        say("handoff: FAIL")
        sys.exit(1)

    # Copy into a fresh folder
    out = arguments.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = []
    for path in sources:
        target = out / ("barbacena.gds" if path.name == "final.gds" else path.name)
        shutil.copyfile(path, target)
        size = target.stat().st_size
        digest = checksum(target)
        rows.append((target.name, size, digest))
        say(f"{target.name:28} {size:>12} {digest[:16]}")

    # Write the manifest
    commit = arguments.commit or source_commit()
    lines = [f"commit {commit}", f"design {design.resolve()}", "", "file size_bytes sha256"]
    lines += [f"{name} {size} {digest}" for name, size, digest in rows]
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")
    say(f"commit {commit}")
    say(f"handoff: PASS {len(rows)} files in {out}")


if __name__ == "__main__":
    main()
