#!/usr/bin/env python3
"""Design description of the patched copy: every source path gets the copy's folder in front."""

import argparse
import json
import sys


def prefixed(value, prefix):
    if isinstance(value, str) and value.split("/")[0] in ("rtl", "tb", "model"):
        return f"{prefix}/{value}"
    if isinstance(value, list):
        return [prefixed(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: (prefixed(item, prefix) if key in ("files", "inc", "data", "bench") else item)
                for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("design")
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)
    for key in ("files", "bench"):
        if key not in design:
            sys.exit(f"design_json: {arguments.design} has no '{key}'")
        design[key] = prefixed(design[key], arguments.prefix)
    json.dump(design, sys.stdout, indent=1)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
