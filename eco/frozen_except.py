#!/usr/bin/env python3
"""Removed cells in the ECO's frozen table"""

import argparse
import re
import sys

BEGIN = "# removed cells, written by eco/frozen_except.py from the patch step's list\n"
END = "# end of the removed cells\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the ECO's sign-off configuration")
    parser.add_argument("removed", help="removed_cells.txt of the patch step")
    parser.add_argument("--check", action="store_true", help="only compare, and fail on a difference")
    args = parser.parse_args()

    # names as the layout prints them, without the database's escapes
    names = []
    for line in open(args.removed):
        if line.strip():
            names.append(line.split("\t")[0].replace("\\", ""))
    if not names:
        sys.exit(f"frozen_except: no removed cells in {args.removed}")
    block = BEGIN + "except = [\n" + "".join(f'  "{name}",\n' for name in sorted(names)) + "]\n" + END

    text = open(args.config).read()
    match = re.search(re.escape(BEGIN) + ".*?" + re.escape(END), text, re.S)
    if match is None:
        sys.exit(f"frozen_except: {args.config} has no block of removed cells")
    if args.check:
        if match.group(0) != block:
            sys.exit(f"frozen_except: the {len(names)} removed cells differ from the list in {args.config}; "
                     f"run python3 eco/frozen_except.py {args.config} {args.removed}")
        print(f"frozen_except: {len(names)} removed cells agree with {args.config}")
        return
    open(args.config, "w").write(text[:match.start()] + block + text[match.end():])
    print(f"frozen_except: {len(names)} removed cells written to {args.config}")


if __name__ == "__main__":
    main()
