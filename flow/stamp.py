#!/usr/bin/env python3
"""Content stamp of a layout stage's inputs"""

import hashlib
import pathlib
import re
import sys


def settings_section(path, names):
    # Take the lines under each named '# name' heading, up to the next heading
    text = []
    keep = False
    for line in path.read_text().splitlines():
        heading = re.fullmatch(r"# (\w+)", line)
        if heading:
            keep = heading.group(1) in names
        if keep:
            text.append(line)
    if not text:
        sys.exit(f"stamp: no section {','.join(names)} in {path}")
    return "\n".join(text).encode()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT... (FILE, FILE:SECTION,... or =WORDS)")
    stamp = pathlib.Path(sys.argv[1])
    lines = []
    for item in sys.argv[2:]:
        if item.startswith("="):
            content = item[1:].encode()
        elif ":" in item:
            name, sections = item.split(":", 1)
            content = settings_section(pathlib.Path(name), sections.split(","))
        else:
            path = pathlib.Path(item)
            if not path.is_file():
                sys.exit(f"stamp: missing input {item}")
            content = path.read_bytes()
        lines.append(f"{hashlib.sha256(content).hexdigest()}  {item}\n")
    text = "".join(lines)

    # rewrite the stamp only when an input changed, so that make sees its date move
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
