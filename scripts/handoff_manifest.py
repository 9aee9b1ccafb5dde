#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py : sizes and hashes of the hand-off views
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import hashlib
import re
import subprocess
import sys
from pathlib import Path

FORMATS = (".rst", ".txt")
MANIFEST_NAMES = {"MANIFEST" + suffix for suffix in FORMATS}
RUN_NAME = re.compile(r"^R\d+[A-Za-z0-9_.-]*$")
# A build that names no run is written as this one; a run record in runs/
# needs a name of the form above (handoff_record.py)
UNNAMED = "unnamed"


def fail(message):
    sys.exit(f"{Path(sys.argv[0]).name}: {message}")


# ============================================================================
# Folder contents
# ============================================================================
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def list_files(folder, output):
    files = []
    for path in sorted(folder.rglob("*")):
        if not path.is_file():
            continue
        relative = path.relative_to(folder).as_posix()
        if path.resolve() == output.resolve() or relative in MANIFEST_NAMES:
            continue
        files.append((relative, path.stat().st_size, path))
    return files


# ============================================================================
# Commit
# ============================================================================
def git(repository, *words):
    try:
        result = subprocess.run(["git", "-C", str(repository), *words],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        detail = getattr(error, "stderr", "") or str(error)
        fail(f"git {' '.join(words)} failed in {repository}: {detail.strip()}")
    return result.stdout


def commit_state(repository):
    commit = git(repository, "rev-parse", "HEAD").strip()
    changes = git(repository, "status", "--porcelain", "--untracked-files=no").strip()
    return commit, bool(changes)


# ============================================================================
# Output
# ============================================================================
def summary(run, commit, dirty, count):
    state = "with uncommitted changes" if dirty else "clean"
    return f"Run {run}, commit {commit} ({state}), {count} files."


def write_rst(path, run, commit, dirty, rows):
    headers = ("File", "Size (bytes)", "SHA-256")
    rows = [(name, str(size), digest) for name, size, digest in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    title = "Hand-off manifest"
    text = ["=" * len(title), title, "=" * len(title), "",
            summary(run, commit, dirty, len(rows)), "",
            "The files of the hand-off folder are listed below.", "",
            rule, line(headers), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    path.write_text("\n".join(text))


def write_txt(path, run, commit, dirty, rows):
    text = [f"run      {run}", f"commit   {commit}", f"dirty    {'yes' if dirty else 'no'}",
            f"files    {len(rows)}", ""]
    text += [f"{digest}  {size:>12}  {name}" for name, size, digest in rows]
    path.write_text("\n".join(text) + "\n")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Size and SHA-256 of every hand-off file, with the commit.")
    parser.add_argument("folder", nargs="?", default="build/handoff")
    parser.add_argument("--run", default="",
                        help=f"run name, such as R20; empty or left out, the manifest names the run '{UNNAMED}'")
    parser.add_argument("--expect", action="append", default=[], metavar="PATTERN",
                        help="file or glob, relative to the folder, that must be present (repeatable)")
    parser.add_argument("--out", help="manifest path, .rst or .txt (default FOLDER/MANIFEST.rst)")
    parser.add_argument("--repository", default=str(Path(__file__).resolve().parent.parent))
    parser.add_argument("--name-only", action="store_true",
                        help="check the run name and stop, before a run that ends in a manifest")
    args = parser.parse_args()

    if args.run and not RUN_NAME.fullmatch(args.run):
        fail(f"run name '{args.run}' is not of the form R20 (R and a number, then letters, digits, "
             "'_', '.' or '-' if any, such as R20f)")
    if args.name_only:
        print(f"run name {args.run} is valid" if args.run else
              f"no run name given: the manifest will name the run '{UNNAMED}'")
        return
    run = args.run or UNNAMED
    folder = Path(args.folder)
    if not folder.is_dir():
        fail(f"no folder {folder}")
    output = Path(args.out) if args.out else folder / "MANIFEST.rst"
    if output.suffix not in FORMATS:
        fail(f"manifest {output} must end in .rst or .txt")

    # A failed check must not leave an older manifest looking valid, so the
    # output is removed before anything is checked.
    if output.exists():
        output.unlink()

    # Checks
    files = list_files(folder, output)
    problems = []
    if not files:
        problems.append(f"{folder} holds no files")
    for name, size, path in files:
        if size == 0:
            problems.append(f"{name} is empty")
    names = [name for name, size, path in files]
    for pattern in args.expect:
        if not fnmatch.filter(names, pattern):
            problems.append(f"expected {pattern}, not found in {folder}")
    for problem in problems:
        print(f"FAIL {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} problem(s), no manifest written")

    # Manifest
    commit, dirty = commit_state(args.repository)
    rows = [(name, size, sha256(path)) for name, size, path in files]
    if output.suffix == ".rst":
        write_rst(output, run, commit, dirty, rows)
    else:
        write_txt(output, run, commit, dirty, rows)
    print(f"{output}: {summary(run, commit, dirty, len(rows))}")


if __name__ == "__main__":
    main()
