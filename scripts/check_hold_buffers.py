#!/usr/bin/env python3
# Hold buffer count

import argparse
import re
import sys
import tempfile
from pathlib import Path

NAME = "hold_buffers"

# Hold repair names each buffer it inserts holdN
HOLD_NAME = re.compile(r"^\s*-\s+(hold\d+)\s+(\S+)")
COMPONENTS = re.compile(r"^COMPONENTS\s+(\d+)\s*;")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def count_hold_buffers(def_path):
    """Count the hold buffers of one DEF, and check the COMPONENTS section was read whole."""
    declared = None
    seen = 0
    hold = 0
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if not inside:
                match = COMPONENTS.match(line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if line.lstrip().startswith("- "):
                seen += 1
                if HOLD_NAME.match(line):
                    hold += 1
    if declared is None:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    if seen != declared:
        raise ValueError(f"{def_path} declares {declared} components and lists {seen}")
    return hold, declared


def run(defs, bounds, out):
    rows = []
    passed = True
    for level, def_path in defs:
        if level not in bounds:
            raise ValueError(f"no bound given for {level}")
        hold, total = count_hold_buffers(def_path)
        verdict = "PASS" if hold <= bounds[level] else "MISS"
        passed &= verdict == "PASS"
        say(f"{verdict} {level}: {hold} hold buffers of {total} components in {def_path} (at most {bounds[level]})")
        rows.append((level, hold, bounds[level], verdict))
    summary = f"{NAME}: {'PASS' if passed else 'FAIL'}, hold buffers within each level's bound (" + \
        ", ".join(f"{level} {hold} of {bound}" for level, hold, bound, _ in rows) + ")"
    if out:
        out.mkdir(parents=True, exist_ok=True)
        with open(out / f"{NAME}.tsv", "w") as table:
            table.write("level\thold_buffers\tbound\tverdict\n")
            for row in rows:
                table.write("\t".join(str(value) for value in row) + "\n")
        (out / f"{NAME}.excerpt").write_text(summary + "\n")
    print(summary, flush=True)
    return passed


def self_test():
    """Three hold buffers pass a bound of 3 and miss one of 2; a cut COMPONENTS section fails to read."""
    with tempfile.TemporaryDirectory() as folder:
        good = Path(folder) / "good.def"
        good.write_text("COMPONENTS 5 ;\n"
                        "    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n"
                        "    - hold22 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n"
                        "    - hold305 HB2xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n"
                        "    - holder_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n"
                        "    - u_a/hold4 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n"
                        "END COMPONENTS\n")
        cut = Path(folder) / "cut.def"
        cut.write_text("COMPONENTS 3 ;\n    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n")
        results = []
        results.append(("bound 3 passes", run([("level", good)], {"level": 3}, None) is True))
        results.append(("bound 2 misses", run([("level", good)], {"level": 2}, None) is False))
        try:
            run([("level", cut)], {"level": 9}, None)
            results.append(("cut section fails", False))
        except ValueError as error:
            say(f"expected error: {error}")
            results.append(("cut section fails", True))
    for name, ok in results:
        say(f"self-test {'passed' if ok else 'FAILED'}: {name}")
    return all(ok for _, ok in results)


def main():
    parser = argparse.ArgumentParser(description="Count each level's hold buffers in its final DEF against a bound.")
    parser.add_argument("--def", dest="defs", nargs="*", default=[], metavar="LEVEL=DEF")
    parser.add_argument("--bound", nargs="*", default=[], metavar="LEVEL=COUNT")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    try:
        defs = [(item.split("=", 1)[0], Path(item.split("=", 1)[1])) for item in args.defs]
        bounds = {item.split("=", 1)[0]: int(item.split("=", 1)[1]) for item in args.bound}
        if not defs:
            raise ValueError("no DEF given")
        return 0 if run(defs, bounds, args.out) else 1
    except (OSError, ValueError, IndexError) as error:
        say(f"FAIL, {error}")
        if args.out:
            args.out.mkdir(parents=True, exist_ok=True)
            (args.out / f"{NAME}.excerpt").write_text(f"{NAME}: FAIL, {error}\n")
        return 2


if __name__ == "__main__":
    sys.exit(main())
