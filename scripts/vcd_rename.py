#!/usr/bin/env python3
"""Rename VCD identifiers that begin with '#'."""

# The power tool's VCD reader takes such an identifier, after a vector value,
# for a time stamp and stops. Each one gets a new code that no other signal uses.

import sys


def main():
    source, target = sys.argv[1:3]
    codes = set()
    with open(source, "rb") as stream:
        for line in stream:
            if line.startswith(b"$var"):
                codes.add(line.split()[3])
            elif line.startswith(b"$enddefinitions"):
                break
    renamed = {}
    for code in sorted(c for c in codes if c.startswith(b"#")):
        new = b"~" + code[1:]
        while new in codes:
            new = b"~" + new
        codes.add(new)
        renamed[code] = new
    print(f"Renaming {len(renamed)} of {len(codes) - len(renamed)} identifiers")

    header = True
    with open(source, "rb") as stream, open(target, "wb") as out:
        for line in stream:
            if header:
                if line.startswith(b"$var"):
                    fields = line.split(b" ")
                    if fields[3] in renamed:
                        fields[3] = renamed[fields[3]]
                        line = b" ".join(fields)
                elif line.startswith(b"$enddefinitions"):
                    header = False
            elif line[:1] in b"bBrR":
                value, _, code = line.rstrip(b"\n").partition(b" ")
                if code in renamed:
                    line = value + b" " + renamed[code] + b"\n"
            elif line[:1] in b"01xXzZ" and line[1:2] == b"#":
                code = line[1:].rstrip(b"\n")
                if code in renamed:
                    line = line[:1] + renamed[code] + b"\n"
            out.write(line)


if __name__ == "__main__":
    main()
