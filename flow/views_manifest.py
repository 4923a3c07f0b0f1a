# txsched hand-off manifest

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path


def git(*words):
    done = subprocess.run(["git", *words], capture_output=True, text=True)
    if done.returncode != 0:
        sys.exit(f"Error: git {' '.join(words)} failed: {done.stderr.strip()}")
    return done.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def sdc_grade(view, top, grades):
    """The grade whose SDC view this is, named as the hand-off names it."""
    for index, (name, period) in enumerate(grades):
        tag = "" if index == 0 else f"{name}_"
        stem = view.stem[len(top) + 1:] if view.stem.startswith(f"{top}_") else ""
        if stem.startswith(tag) and "_" not in stem[len(tag):]:
            return name, period
    sys.exit(f"Error: {view.name} names no grade of {' '.join(name for name, _ in grades)}")


def tx64_period(view):
    text = re.sub(r"\\\n\s*", " ", view.read_text())
    periods = re.findall(r"^\s*create_clock\b.*?-name\s+tx64_clk\b.*?-period\s+([0-9.]+)", text, re.M)
    periods += re.findall(r"^\s*create_clock\b.*?-period\s+([0-9.]+).*?-name\s+tx64_clk\b", text, re.M)
    if len(periods) != 1:
        sys.exit(f"Error: {view.name} has {len(periods)} tx64_clk periods, not one")
    return float(periods[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--stamp", required=True, help="stamp of the final stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("NAME", "PERIOD"),
                        help="speed grade and its tx64_clk period in ps; the first one's SDC views carry no grade in their names")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    # Refuse a missing or empty view
    missing = [path for path in args.views if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        sys.exit(f"Error: missing or empty views: {' '.join(missing)}")
    stamp = Path(args.stamp)
    if not stamp.is_file():
        sys.exit(f"Error: no stage stamp {stamp}")

    # Give each SDC view its grade, after reading its period back
    grades = [(name, float(period)) for name, period in args.grade]
    view_grades = {}
    for path in args.views:
        view = Path(path)
        if view.suffix != ".sdc":
            view_grades[path] = "all"
            continue
        name, period = sdc_grade(view, args.top, grades)
        written = tx64_period(view)
        if abs(written - period) > 0.0005:
            sys.exit(f"Error: {view.name} has tx64_clk at {written:g} ps, not the {name} grade's {period:g} ps")
        view_grades[path] = name

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    out = Path(args.out)
    lines = [
        f"# build\t{Path(args.build).resolve()}",
        f"# final stage stamp\t{stamp.read_text().split()[0]}",
        f"# commit\t{commit}",
        f"# tree\t{'dirty, ' + str(len(changes)) + ' changed or untracked files' if changes else 'clean'}",
    ]
    lines += [f"# grade {name}\ttx64_clk {period:g} ps" for name, period in grades]
    lines.append("file\tbytes\tsha256\tgrade")
    for path in args.views:
        view = Path(path)
        name = view.name if view.parent == out.parent else str(view)
        lines.append(f"{name}\t{view.stat().st_size}\t{digest(view)}\t{view_grades[path]}")
        print(f"  {view.name:28} {view.stat().st_size:>12} bytes  {view_grades[path]}")
    out.write_text("\n".join(lines) + "\n")
    print(f"Wrote {out}: {len(args.views)} views, commit {commit[:12]}{' (dirty tree)' if changes else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
