#!/usr/bin/env python3
"""Committed change script of a functional ECO.

The patch search (cone_patch.py) writes a Tcl script that edits the released
routed top. That script is committed with a header holding the SHA-256 of the
netlists it was made from and of its own body, so that the flow can apply it
without searching again.

  write    header + search result -> committed script, and the frozen
           table's list of removed cells in the sign-off configuration
  check    the committed script is whole and was made on this released top
  compare  a new search result against the committed script

Exit 0 on success, 1 on a mismatch, 2 on a missing or unreadable input.
"""

import argparse
import hashlib
import re
import sys

HEADER_KEYS = ("routed-netlist-sha256", "new-netlist-sha256", "body-sha256")


def fail(code, message):
    print(f"change script: {message}", file=sys.stderr)
    sys.exit(code)


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        fail(2, f"cannot read {path}: {error.strerror}")


def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(2, f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def text_hash(text):
    return hashlib.sha256(text.encode("utf-8")).hexdigest()


def split_script(text, path):
    """Header fields and body of a committed script."""
    lines = text.splitlines(keepends=True)
    fields = {}
    index = 0
    while index < len(lines) and lines[index].startswith("#") and "body-sha256" not in fields:
        match = re.match(r"^# ([a-z0-9-]+): ([0-9a-f]{64})\s*$", lines[index])
        if match:
            fields[match.group(1)] = match.group(2)
        index += 1
    missing = [key for key in HEADER_KEYS if key not in fields]
    if missing:
        fail(2, f"{path} has no header line for {', '.join(missing)}")
    body = "".join(lines[index:])
    if not body.strip():
        fail(2, f"{path} has no body")
    return fields, body


def removed_cells(report_path):
    cells = []
    for line in read_text(report_path).splitlines():
        match = re.match(r"^  remove (\S+) \S+$", line)
        if match:
            cells.append(match.group(1))
    counted = re.search(r"^cells removed: (\d+)$", read_text(report_path), re.M)
    if not counted:
        fail(2, f"{report_path} has no 'cells removed' line")
    if int(counted.group(1)) != len(cells):
        fail(2, f"{report_path} counts {counted.group(1)} removed cells but lists {len(cells)}")
    return cells


def toml_except(cells):
    lines = []
    line = "except = ["
    for number, cell in enumerate(cells):
        item = f'"{cell}"' + (", " if number < len(cells) - 1 else "]")
        if len(line) + len(item.rstrip()) > 100:
            lines.append(line.rstrip())
            line = "          "
        line += item
    if not cells:
        line += "]"
    lines.append(line)
    return "\n".join(lines) + "\n"


def write(args):
    body = read_text(args.search)
    if not body.strip():
        fail(2, f"{args.search} is empty")
    header = (
        "# Generated file, do not edit: change script of Functional ECO 1 on the\n"
        "# released routed top. Written by flow/eco/change_script.py from the search\n"
        "# of flow/eco/cone_patch.py ('make eco-search-commit'); 'make eco-search'\n"
        "# runs the search again and compares it with this file.\n"
        f"# routed-netlist-sha256: {file_hash(args.routed)}\n"
        f"# new-netlist-sha256: {file_hash(args.new)}\n"
        f"# body-sha256: {text_hash(body)}\n"
    )
    with open(args.script, "w", encoding="utf-8") as handle:
        handle.write(header + body)
    print(f"change script: wrote {args.script}")

    if args.toml:
        cells = removed_cells(args.report)
        text = read_text(args.toml)
        pattern = re.compile(r"^except = \[[^\]]*\]\n", re.M)
        if len(pattern.findall(text)) != 1:
            fail(2, f"{args.toml} must hold exactly one 'except = [...]' list")
        text = pattern.sub(lambda _: toml_except(cells), text)
        with open(args.toml, "w", encoding="utf-8") as handle:
            handle.write(text)
        print(f"change script: {len(cells)} removed cells written to {args.toml}")


def check(args):
    fields, body = split_script(read_text(args.script), args.script)
    if text_hash(body) != fields["body-sha256"]:
        fail(1, f"{args.script} was edited after it was written (body hash differs)")
    routed = file_hash(args.routed)
    if routed != fields["routed-netlist-sha256"]:
        fail(1, f"{args.script} was made on another released top: its routed netlist "
                f"{fields['routed-netlist-sha256'][:16]}, this one {routed[:16]} ({args.routed}); "
                "run 'make eco-search-commit' on this top")
    if args.new and file_hash(args.new) != fields["new-netlist-sha256"]:
        print(f"change script: note: the patched top's synthesis differs from the one "
              f"{args.script} was made from; the proofs judge the result")
    print(f"change script: {args.script} matches the released top ({routed[:16]})")


def compare(args):
    fields, body = split_script(read_text(args.script), args.script)
    search = read_text(args.search)
    if search == body:
        print(f"change script: the search gives the committed script ({text_hash(body)[:16]})")
        return
    committed_lines = body.splitlines()
    search_lines = search.splitlines()
    only_committed = len(set(committed_lines) - set(search_lines))
    only_search = len(set(search_lines) - set(committed_lines))
    fail(1, f"the search differs from {args.script}: {only_committed} lines only in the committed "
            f"script, {only_search} only in the search ({args.search})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    write_parser = commands.add_parser("write")
    write_parser.add_argument("--search", required=True)
    write_parser.add_argument("--report", required=True)
    write_parser.add_argument("--routed", required=True)
    write_parser.add_argument("--new", required=True)
    write_parser.add_argument("--script", required=True)
    write_parser.add_argument("--toml")

    check_parser = commands.add_parser("check")
    check_parser.add_argument("--script", required=True)
    check_parser.add_argument("--routed", required=True)
    check_parser.add_argument("--new")

    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--script", required=True)
    compare_parser.add_argument("--search", required=True)

    args = parser.parse_args()
    {"write": write, "check": check, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
