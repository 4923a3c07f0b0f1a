#!/usr/bin/env python3
"""Design description of the patched copy"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("source", help="folder that holds the patched copy")
    args = parser.parse_args()

    # point the RTL and the bench at the copy
    design = json.load(open(args.design))
    design["files"] = [f"{args.source}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{args.source}/{path}" for path in design["bench"]["files"]]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
