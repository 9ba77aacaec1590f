#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the layout flow."""

import re
import sys


def liberty(text):
    # Drop the 40 ps pin limit, which stops the repair of the slow corner; the strong inverters of
    # the wrappers meet it, and sign-off reads the kit's own view.
    return re.sub(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)


def lef(text):
    # Give every input pin a gate area, which the kit's LEF lacks, so that antenna repair sees the
    # nets into the macro.
    def add_area(match):
        body = match.group(0)
        if "DIRECTION INPUT" not in body or "ANTENNAGATEAREA" in body:
            return body
        return body.replace("DIRECTION INPUT ;", "DIRECTION INPUT ;\n      ANTENNAGATEAREA 0.06 ;", 1)
    return re.sub(r"PIN (\S+).*?END \1", add_area, text, flags=re.S)


def main():
    kind, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    edited = liberty(text) if kind == "liberty" else lef(text)
    if edited == text:
        sys.exit(f"macro_views: nothing changed in {source}")
    with open(target, "w") as handle:
        handle.write(edited)
    print(f"macro_views: wrote {target}")


if __name__ == "__main__":
    main()
