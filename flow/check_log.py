#!/usr/bin/env python3
# ============================================================================
# check_log.py : fail a tool step on errors or missing sections
# ============================================================================
import sys

SECTIONS = {
    "pack": ["Device utilisation", "Program finished normally"],
    "route": ["Device utilisation", "Max frequency for clock", "Program finished normally"],
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in SECTIONS:
        sys.exit("usage: check_log.py {pack|route} nextpnr.log")
    try:
        text = open(sys.argv[2]).read()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    missing = [section for section in SECTIONS[sys.argv[1]] if section not in text]
    for line in errors:
        print(line)
    for section in missing:
        print(f"missing section: {section}")
    if errors or missing:
        sys.exit(f"FAIL: {sys.argv[2]}")
    print(f"{sys.argv[1]} log clean: {sys.argv[2]}")


if __name__ == "__main__":
    main()
