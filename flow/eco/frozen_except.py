#!/usr/bin/env python3
"""The removed gates in the ECO sign-off configuration's frozen.except list."""

import argparse
import json
import re
import sys

BEGIN = "  # removed gates of the old cones, written by flow/eco/frozen_except.py"
END = "  # end of the removed gates"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="names that the ECO removed, one a line")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--write", action="store_true", help="rewrite the list instead of checking it")
    args = parser.parse_args()

    names = sorted({line.strip() for line in open(args.removed) if line.strip()})
    if not names:
        sys.exit("frozen_except: the ECO removed no gate")
    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r"[^\n]*\n(.*?)" + re.escape(END), flags=re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"frozen_except: {args.config} has no list of removed gates")
    # names keep the DEF's escapes, written as TOML basic strings
    listed = [json.loads(f'"{name}"') for name in re.findall(r'"((?:[^"\\]|\\.)+)"', match.group(1))]

    if args.write:
        body = "".join(f"  {json.dumps(name)},\n" for name in names)
        text = text[:match.start(1)] + body + text[match.end(1):]
        open(args.config, "w").write(text)
        print(f"frozen_except: {len(names)} removed gates written")
        return

    missing = sorted(set(names) - set(listed))
    extra = sorted(set(listed) - set(names))
    if missing or extra:
        print(f"FROZEN EXCEPT FAIL: {len(missing)} removed gates not listed {missing[:5]}, "
              f"{len(extra)} listed gates not removed {extra[:5]}")
        sys.exit(1)
    print(f"FROZEN EXCEPT PASS: {len(names)} removed gates listed")


if __name__ == "__main__":
    main()
