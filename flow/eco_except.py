#!/usr/bin/env python3
# Removed cells of the ECO against the [frozen] exceptions of its sign-off
#
# The ECO stage lists every cell that it removes in changes.txt ("removed NAME
# MASTER"). Sign-off's [frozen] placement check counts a removed start cell as
# a change unless frozen.except names it, so the configuration must list
# exactly the swept cells. Fill cells are left out: the ECO takes them out and
# puts them back, and the check does not count them.
#
# Without --write the script compares and fails on any difference. With
# --write it rewrites the except list of the configuration in place; the list
# in signoff/kourou_rsd_eco.toml is generated so.

import argparse
import re
import sys


def stop(message):
    print(f"eco_except: FAIL {message}")
    sys.exit(1)


def removed_cells(path):
    names = []
    try:
        with open(path) as changes:
            lines = changes.read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] != "removed":
            continue
        if len(fields) != 3:
            stop(f"{path}:{number}: cannot parse '{line}'")
        if fields[2] != "fill":
            names.append(fields[1])
    if not names:
        stop(f"{path} lists no removed cell")
    if len(set(names)) != len(names):
        stop(f"{path} lists a removed cell twice")
    return names


# The except list of the [frozen] table, one quoted name a line
EXCEPT = re.compile(r'(^\[frozen\]\n(?:(?!^\[).*\n)*?^except = \[\n)((?:  "[^"\n]*",?\n)*)(^\]\n)', re.M)


def listed_cells(text, path):
    found = EXCEPT.search(text)
    if not found:
        stop(f"{path} has no except list in its [frozen] table, written one name a line")
    return found, re.findall(r'"([^"\n]*)"', found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", help="changes.txt of the ECO logic stage")
    parser.add_argument("config", help="sign-off configuration of the ECO")
    parser.add_argument("--write", action="store_true", help="rewrite the except list from the changes")
    arguments = parser.parse_args()

    removed = removed_cells(arguments.changes)
    try:
        with open(arguments.config) as config:
            text = config.read()
    except OSError as error:
        stop(f"cannot read {arguments.config}: {error.strerror}")
    found, listed = listed_cells(text, arguments.config)

    if arguments.write:
        body = "".join(f'  "{name}"{"," if index < len(removed) - 1 else ""}\n' for index, name in enumerate(removed))
        text = text[:found.start(2)] + body + text[found.end(2):]
        with open(arguments.config, "w") as config:
            config.write(text)
        print(f"eco_except: wrote {len(removed)} removed cells into {arguments.config}")
        return

    missing = [name for name in removed if name not in set(listed)]
    extra = [name for name in listed if name not in set(removed)]
    if missing or extra:
        print(f"eco_except: {len(removed)} cells removed, {len(listed)} listed")
        if missing:
            print(f"eco_except: removed but not listed ({len(missing)}): {' '.join(missing[:10])}")
        if extra:
            print(f"eco_except: listed but not removed ({len(extra)}): {' '.join(extra[:10])}")
        stop(f"the except list of {arguments.config} does not match {arguments.changes}; "
             "run 'make eco-except' after the ECO stage changed")
    print(f"eco_except: PASS {len(removed)} removed cells, each listed once")


if __name__ == "__main__":
    main()
