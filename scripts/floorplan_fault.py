"""Plants one floorplan fault at a time in a copy of the placed cluster and
expects the floorplan check to reject each copy."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def buffer_in_channel(text, config):
    # a port buffer moved into the channel west of tile 1, 5 um from its edge
    tile = re.search(r"- u_tile_1 slv_tile \+ FIXED \( (\d+) (\d+) \)", text)
    if not tile:
        return text, config, 0
    x, y = int(tile.group(1)) - 5000, int(tile.group(2)) + 40000
    text, count = re.subn(r"(- input\d+ BUF\S+ \+ SOURCE TIMING \+ PLACED \( )\d+ \d+( \) \S+ ;)",
                          rf"\g<1>{x} {y}\g<2>", text, count=1)
    return text, config, count


def tile_turned(text, config):
    # upper-row tile 7 turned to R0
    text, count = re.subn(r"(- u_tile_7 slv_tile \+ FIXED \( \d+ \d+ \) )FS", r"\g<1>N", text, count=1)
    return text, config, count


def probe_pin_west(text, config):
    # the probe valid pin moved onto the west edge
    match = re.search(r"- pr_valid \+ NET.*?PLACED \( (\d+) (\d+) \) (\S+) ;", text, re.S)
    if not match:
        return text, config, 0
    text = text[:match.start(1)] + "0" + text[match.end(1):match.start(3)] + "E" + text[match.end(3):]
    return text, config, 1


def routing_above_m7(text, config):
    config, count = re.subn(r"MAX_ROUTING_LAYER = M7", "MAX_ROUTING_LAYER = M8", config)
    return text, config, count


def spine_squeezed(text, config):
    # the upper row of tiles moved 8 um down onto the spine's cells
    def lower(match):
        return f"{match.group(1)}{int(match.group(2)) - 8000}{match.group(3)}"
    text, count = re.subn(r"(- u_tile_\d+ slv_tile \+ FIXED \( \d+ )(\d+)( \) FS)", lower, text)
    return text, config, count


FAULTS = [buffer_in_channel, tile_turned, probe_pin_west, routing_above_m7, spine_squeezed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    config = Path(args.config).read_text()
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for fault in FAULTS:
            bad_text, bad_config, planted = fault(text, config)
            if not planted:
                print(f"fault {fault.__name__}: could not be planted")
                missed += 1
                continue
            bad_def = Path(folder) / "bad.def"
            bad_def.write_text(bad_text)
            bad_mk = Path(folder) / "config.mk"
            bad_mk.write_text(bad_config)
            command = [sys.executable, "scripts/check_floorplan.py", "--level", "cluster",
                       "--def", str(bad_def), "--config", str(bad_mk), "--limits", args.limits]
            for lef in args.lef:
                command += ["--lef", lef]
            result = subprocess.run(command, capture_output=True, text=True)
            verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "(no output)"
            if result.returncode == 1 and verdict.startswith("FLOORPLAN FAIL:") and "cannot check" not in verdict:
                print(f"fault {fault.__name__}: rejected ({verdict})")
            else:
                print(f"fault {fault.__name__}: NOT rejected (exit {result.returncode}, {verdict})")
                missed += 1
    if missed:
        print(f"floorplan faults: {missed} of {len(FAULTS)} not rejected")
        return 1
    print(f"floorplan faults: all {len(FAULTS)} rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
