#!/usr/bin/env python3
"""Reference data of the short-program bench for one program length, from the model."""

import argparse
import os
import random
import sys

# entries, the same as in the bench
E_V, E_Z, E_X, E_C, E_ONE, E_H = 1, 2, 3, 4, 5, 6
ENTRIES = 8
TILES = 12
SUBSTEPS = 240
QUIET = 24


def lane(name, a=0, b=0, d=None):
    field = OPCODES[name] | (a << 4) | (b << 9)
    if d is not None:
        field |= (d << 14) | (1 << 19)
    return field


def program(length):
    row0 = lane("SUB", E_C, E_X, E_X) | (lane("MULV", 0, E_ONE, E_V) << 20) | (lane("MOVZ", d=E_Z) << 40)
    return [row0] + [0] * (length - 1)


def registers():
    values = []
    for tile in range(TILES):
        entry = [0] * 32
        entry[E_X] = (3 + tile) << 18
        entry[E_C] = -((2 + 2 * tile) << 17)
        entry[E_ONE] = 1 << 16
        entry[E_H] = 0x0A5A000 + tile
        values += entry
    return values


def config():
    items = []
    for tile in range(TILES):
        items += [E_V | (1 << 5) | (E_Z << 8) | (1 << 13), E_X | (E_X << 8) | (1 << 16), 0]
    return items


def events(length, seed=1):
    """Edges handed over one a cycle, round robin over tiles and legs, each for the current
    window while at least 8 cycles of it are left and else for the next; one in sixteen names
    a window two ahead and must be dropped."""
    rng = random.Random(seed)
    origin = 64
    level = [[0, 0] for _ in range(TILES)]
    used = set()
    placed = [(0, 0xF0000000)]
    drops = [0] * TILES
    last = origin + length * (SUBSTEPS - QUIET)
    for cycle in range(origin, last):
        window, offset = divmod(cycle - origin, length)
        tile = (cycle - origin) % TILES
        leg = ((cycle - origin) // TILES) % 2
        target = window if offset <= length - 8 else window + 1
        if rng.randrange(16) == 0:
            word = (tile << 28) | (leg << 27) | (level[tile][leg] << 26) | (rng.randrange(64) << 20)
            placed.append((cycle, word | (((target + 2) & 3) << 18)))
            drops[tile] += 1
            continue
        if (tile, leg, target) in used:
            continue
        used.add((tile, leg, target))
        level[tile][leg] ^= 1
        word = ((tile << 28) | (leg << 27) | (level[tile][leg] << 26) | (rng.randrange(64) << 20)
                | ((target & 3) << 18))
        placed.append((cycle, word))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="source root whose model is used")
    parser.add_argument("--length", type=int, required=True, help="program length in microwords")
    parser.add_argument("--out", required=True, help="case folder")
    args = parser.parse_args()

    # The model of the sources under test, with its STOP_AT
    sys.path.insert(0, os.path.abspath(args.source))
    global OPCODES, Cluster, STATE_MASK
    from model.assembler import OPCODES
    from model.cluster import Cluster
    from model.numbers import STATE_MASK

    length = args.length
    folder = args.out
    os.makedirs(folder, exist_ok=True)
    words = program(length)
    rf = registers()
    placed = events(length)
    model = Cluster(words, [0] * 256, [0] * 256, rf, config(), length).run(placed, (), SUBSTEPS - 1)
    probes = [word for tile in model.tiles for word in tile.probes]
    counts = [len(tile.probes) for tile in model.tiles]
    params = [length, SUBSTEPS, len(placed), len(probes), model.ev_drop]
    final = [tile.rf[entry] & STATE_MASK for tile in model.tiles for entry in range(ENTRIES)]
    initial = [rf[tile * 32 + entry] & STATE_MASK for tile in range(TILES) for entry in range(ENTRIES)]
    files = {
        "params": (params, 8),
        "ucode": (words, 16),
        "rf": (initial, 7),
        "events": ([(cycle << 32) | word for cycle, word in placed], 16),
        "probes": (probes, 16),
        "counts": (counts, 8),
        "status": ([tile.status() for tile in model.tiles], 8),
        "final": (final, 7),
    }
    for name, (values, digits) in files.items():
        with open(os.path.join(folder, name + ".hex"), "w") as handle:
            handle.write("\n".join(f"{value:0{digits}x}" for value in values) + "\n")
    print(f"length {length}: {len(placed)} words, {len(probes)} probe words, drops "
          f"{[tile.drops for tile in model.tiles]}, EV_DROP {model.ev_drop}, "
          f"mode changes {[len(tile.transitions) for tile in model.tiles]}")


if __name__ == "__main__":
    main()
