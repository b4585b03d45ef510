#!/usr/bin/env python3
"""Integrator's worst slack of a hand-off level against sign-off's figures."""

import argparse
import hashlib
import json
import os
import sys


def read_result(path):
    result = {"faults": []}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if key == "fault":
                result["faults"].append(value)
            elif key:
                result[key] = value
    if "level" not in result:
        result["faults"].append(f"{path}: the session wrote no result")
        return result
    for key in ("mode", "corner", "liberty_corner", "setup", "hold"):
        if key not in result:
            result["faults"].append(f"{path}: no {key}")
    return result


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="build folder that holds the level's final layout")
    parser.add_argument("--signoff-build", help="build folder in which sign-off's inputs stand (default --build)")
    parser.add_argument("--signoff-layout", help="sign-off's name of the level's final DEF (default build/LEVEL/final/final.def)")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()
    faults = []

    if not os.path.isfile(args.signoff):
        print(f"FAIL: no sign-off report {args.signoff}")
        return 1
    with open(args.signoff) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    inputs = report.get("inputs", {})

    # Sign-off's figures count only if they were made on this layout, and at
    # the top on these partition views. An ECO's sign-off names its layout by
    # the ECO's folder, and its inputs stand in the build folder that it ran in.
    signoff_build = args.signoff_build or args.build
    compared = 0
    for name, digest in sorted(inputs.items()):
        if not name.startswith("build/"):
            continue
        if not (name.endswith("/final/final.def") or "/views/" in name and name.endswith(".lib")):
            continue
        path = os.path.join(signoff_build, name[len("build/"):])
        if not os.path.isfile(path):
            faults.append(f"sign-off read {name}, which the build does not hold")
        elif sha256(path) != digest:
            faults.append(f"sign-off read another {name} than {path}")
        else:
            compared += 1
    signoff_layout = args.signoff_layout or f"build/{args.level}/final/final.def"
    layout = os.path.join(args.build, args.level, "final", "final.def")
    if signoff_layout not in inputs:
        faults.append(f"{args.signoff} does not say that it read {signoff_layout}")
    elif not os.path.isfile(layout):
        faults.append(f"no layout {layout}")
    elif sha256(layout) != inputs[signoff_layout]:
        faults.append(f"the hand-off's layout {layout} is not the {signoff_layout} that sign-off read")
    print(f"Sign-off report {args.signoff}: verdict {report.get('verdict')}, "
          f"{compared} of its inputs (layout, partition views) are the build's.")

    print(f"{'mode':6} {'corner':7} {'kind':8} {'hand-off':>9} {'sign-off':>9} {'diff':>7}  status")
    print(f"(ps; setup and hold are worst slacks, a clock's row its mean arrival at the registers; tolerance {args.tolerance_ps:g} ps)")
    for path in args.results:
        result = read_result(path)
        for fault in result["faults"]:
            faults.append(f"{result.get('mode', '?')} {result.get('corner', '?')}: {fault}")
        if "level" not in result:
            continue
        if result["level"] != args.level:
            faults.append(f"{path} is of {result['level']}, not {args.level}")
        for kind in ("setup", "hold"):
            key = f"{kind}_slack_{result.get('mode')}_{result.get('liberty_corner')}_ns"
            mine = result.get(kind, "-")
            theirs = figures.get(key)
            if theirs is None:
                faults.append(f"sign-off gives no {key}")
                status = "no figure"
                line = (mine, "-", "-")
            else:
                theirs = float(theirs) * 1000.0
                try:
                    difference = float(mine) - theirs
                except ValueError:
                    difference = None
                if difference is None:
                    status = "no slack"
                    line = (mine, f"{theirs:.1f}", "-")
                else:
                    status = "ok" if abs(difference) <= args.tolerance_ps else "DIFFERS"
                    line = (f"{float(mine):.1f}", f"{theirs:.1f}", f"{difference:+.1f}")
                    if status != "ok":
                        faults.append(f"{result['mode']} {result['corner']} {kind}: the hand-off gives {float(mine):.1f} ps, "
                                      f"sign-off {theirs:.1f} ps, differs by {difference:+.1f} ps")
            print(f"{result.get('mode', '?'):6} {result.get('corner', '?'):7} {kind:8} {line[0]:>9} {line[1]:>9} {line[2]:>7}  {status}")

        # Mean clock arrival at the registers, which sign-off gives per clock
        suffix = f"_{result.get('mode')}_{result.get('liberty_corner')}_ns"
        arrivals = {key[len("clock_arrival_"):-len(suffix)]: float(value) * 1000.0 for key, value in figures.items()
                    if key.startswith("clock_arrival_") and key.endswith(suffix)}
        if not arrivals:
            faults.append(f"sign-off gives no clock arrival for {result.get('mode')} {result.get('liberty_corner')}")
        for clock, theirs in sorted(arrivals.items()):
            mine = result.get(f"arrival_{clock}")
            if mine is None:
                faults.append(f"{result['mode']} {result['corner']}: no registers on {clock} in the hand-off")
                print(f"{result['mode']:6} {result['corner']:7} {clock:8} {'-':>9} {theirs:9.1f} {'-':>7}  no arrival")
                continue
            difference = float(mine) - theirs
            status = "ok" if abs(difference) <= args.tolerance_ps else "DIFFERS"
            if status != "ok":
                faults.append(f"{result['mode']} {result['corner']} {clock} arrival: the hand-off gives {float(mine):.1f} ps, "
                              f"sign-off {theirs:.1f} ps, differs by {difference:+.1f} ps")
            print(f"{result['mode']:6} {result['corner']:7} {clock:8} {float(mine):9.1f} {theirs:9.1f} {difference:+7.1f}  {status}")

    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"handoff timing {args.level}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
