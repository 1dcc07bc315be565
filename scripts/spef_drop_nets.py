#!/usr/bin/env python3
"""Copy a SPEF file without the D_NET sections of the nets listed in a file,
or with only those sections (--keep)."""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    keep = "--keep" in sys.argv[1:]
    source, target, list_file = [arg for arg in sys.argv[1:] if arg != "--keep"]
    with open(list_file) as names:
        listed_names = {plain(line.strip()) for line in names if line.strip()}
    name_map = {}
    in_map = False
    skipping = False
    found = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                listed = plain(name_map.get(key, key)) in listed_names
                skipping = listed != keep
                found += listed
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    name_map[fields[0]] = fields[1]
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if found == 0 and listed_names:
        sys.exit(f"none of {len(listed_names)} nets found in {source}")
    action = "kept in" if keep else "left out of"
    print(f"{found} of {len(listed_names)} nets {action} {target}")


if __name__ == "__main__":
    main()
