#!/usr/bin/env python3
"""Checksum lists of release builds"""
import argparse
import hashlib
import sys
import time
from pathlib import Path

from layout_digest import DigestError, layout_digest

KINDS = ("sha256", "layout")


class ListError(Exception):
    pass


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def measure(path, kind):
    if not path.is_file():
        raise ListError(f"{path} is missing")
    if kind == "layout":
        try:
            return layout_digest(path)[0]
        except DigestError as error:
            raise ListError(str(error)) from None
    return file_sha256(path)


def write(args):
    build = Path(args.build)
    if not build.is_dir():
        sys.exit(f"release_sums: FAIL build folder {build} is missing")

    # Expand each pattern in the build folder
    files = []
    for pattern in args.files:
        matches = sorted(path for path in build.glob(pattern) if path.is_file())
        if not matches:
            sys.exit(f"release_sums: FAIL {pattern} matches no file in {build}")
        files += [path for path in matches if path not in files]

    # Measure each file, GDS by its layout
    source = args.note if args.note else f"the build {build}"
    lines = [f"# release {args.release} ({args.commit}): checksums written by scripts/release_sums.py from {source}",
             "# sha256 is the digest of a file's bytes, layout that of a GDS file's layout (scripts/layout_digest.py)"]
    for path in files:
        kind = "layout" if path.suffix == ".gds" else "sha256"
        try:
            value = measure(path, kind)
        except ListError as error:
            sys.exit(f"release_sums: FAIL {error}")
        name = path.relative_to(build).as_posix()
        print(f"release_sums: {kind} {name}", flush=True)
        lines.append(f"{kind} {value} {name}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"release_sums: wrote {args.out}, {len(files)} files")


def read_list(path):
    entries = []
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ListError(f"list {path} is unreadable: {error}") from None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[0] not in KINDS or len(words[1]) != 64:
            raise ListError(f"{path}:{number}: unparsed line: {line}")
        entries.append(words)
    if not entries:
        raise ListError(f"list {path} holds no file")
    return entries


def check(args):
    build = Path(args.build)
    failures = []
    try:
        entries = read_list(args.list)
    except ListError as error:
        sys.exit(f"release_sums: FAIL {error}")

    # Every listed file against its recorded digest
    print(f"release_sums: {len(entries)} files of {args.list} in {build}", flush=True)
    for kind, recorded, name in entries:
        start = time.time()
        try:
            value = measure(build / name, kind)
        except ListError as error:
            failures.append(str(error))
            print(f"  FAIL {name}: {error}", flush=True)
            continue
        if value == recorded:
            print(f"  same {kind:<6} {name} ({time.time() - start:.0f} s)", flush=True)
        else:
            failures.append(f"{name} differs")
            print(f"  FAIL {name}: {kind} {value[:16]}, listed {recorded[:16]}", flush=True)

    # Every committed view against the one just built, byte for byte
    views = 0
    for pair in args.views:
        committed, _, built = pair.partition("=")
        committed_files = sorted(path for path in Path(committed).glob("*") if path.is_file())
        if not built or not committed_files:
            failures.append(f"no committed views in {committed}")
            print(f"  FAIL no committed views in {committed}", flush=True)
            continue
        for path in committed_files:
            views += 1
            other = Path(built) / path.name
            if not other.is_file():
                failures.append(f"{other} is missing")
                print(f"  FAIL {other} is missing", flush=True)
            elif path.read_bytes() == other.read_bytes():
                print(f"  same view  {path} = {other}", flush=True)
            else:
                failures.append(f"{other} differs from {path}")
                print(f"  FAIL {other} differs from {path}", flush=True)

    if failures:
        print(f"release_sums: FAIL, {len(failures)} of {len(entries) + views} differ or are missing: {'; '.join(failures)}")
        sys.exit(1)
    print(f"release_sums: PASS, {len(entries)} files equal to {args.list} and {views} views equal to the committed ones")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write", help="write the list of a release build")
    writer.add_argument("--release", required=True)
    writer.add_argument("--commit", required=True)
    writer.add_argument("--build", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--note", default="", help="what the build folder is, for the list's first line")
    writer.add_argument("files", nargs="+", help="patterns of the files, in the build folder")

    checker = commands.add_parser("check", help="check a build folder against a list")
    checker.add_argument("--list", required=True)
    checker.add_argument("--build", required=True)
    checker.add_argument("--views", nargs="*", default=[], metavar="COMMITTED=BUILT",
                         help="folders of committed views and of the views just built")

    args = parser.parse_args()
    write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    main()
