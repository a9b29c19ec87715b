#!/usr/bin/env python3
# ==============================================================================
# gen_smoke.py   traffic and expected scores for the top smoke test
# ==============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from sddmm_model import edge_score, feature_address, pack_edge, row_to_beats  # noqa: E402

FEATURE_BASE = 0x12_3456_7880


# ------------------------------------------------------------------------------
# Values
# ------------------------------------------------------------------------------

def random_bf16(rng):
    """Mostly normal values near one, with a few zeros and subnormals."""
    pick = rng.random()
    sign = rng.getrandbits(1) << 15
    if pick < 0.02:
        return sign
    if pick < 0.04:
        return sign | rng.randrange(1, 0x80)
    return sign | rng.randrange(112, 142) << 7 | rng.getrandbits(7)


def random_row(rng):
    return [random_bf16(rng) for _ in range(64)]


def pick_destinations(rng, per_set, sets):
    """per_set distinct destinations in each of the given sets."""
    chosen = set()
    for set_index in sets:
        tags = rng.sample(range(1 << 14), per_set)
        chosen.update(tag << 6 | set_index for tag in tags)
    return sorted(chosen)


# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

def make_layer(rng, first_source, edge_count, run_lengths, destinations, warm=False):
    """Edges sorted by source. With warm, every destination comes once first."""
    order = list(destinations) if warm else []
    rng.shuffle(order)
    edges = []
    source = first_source
    while len(edges) < edge_count:
        for _ in range(min(rng.choice(run_lengths), edge_count - len(edges))):
            destination = order[len(edges)] if len(edges) < len(order) else rng.choice(destinations)
            edges.append((source, destination))
        source += rng.randrange(1, 5)
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", type=int, default=16, help="run length of the sustained-hit layer")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # mixed traffic: four destinations per set, so lines are evicted and
    # lookups wait for busy ways
    mixed_sets = rng.sample(range(64), 12)
    mixed_destinations = pick_destinations(rng, 4, mixed_sets)
    mixed = make_layer(rng, 100, 240, [1, 2, 3, 6, 10], mixed_destinations)

    # after the flush the first run repeats the last source
    repeat = make_layer(rng, mixed[-1][0], 30, [4, 8], mixed_destinations)

    # sustained hits: one destination per set and long runs
    hit_destinations = pick_destinations(rng, 1, rng.sample(range(64), 24))
    workload = make_layer(rng, 5000, 320, [args.run], hit_destinations, warm=True)

    # a fifth destination in one of the mixed sets, whose first fetch fails,
    # comes in two bursts so that edges merge with the failed fetch and a
    # later one fetches the row again
    failing = pick_destinations(rng, 1, [mixed_sets[0]])[0]
    while failing in mixed_destinations:
        failing = pick_destinations(rng, 1, [mixed_sets[0]])[0]
    for start in (60, 180):
        for index in range(start, start + 6):
            mixed[index] = (mixed[index][0], failing)

    layers = [mixed, repeat, workload]
    destinations = sorted(set(mixed_destinations) | set(hit_destinations) | {failing})
    lines = {destination: random_row(rng) for destination in destinations}
    memory = {feature_address(FEATURE_BASE, destination): row for destination, row in lines.items()}

    # rows, one per run, in stream order
    rows = []
    scores = []
    edge_words = []
    first_use = []
    for layer in layers:
        previous = None
        seen = set()
        for source, destination in layer:
            if source != previous:
                rows.append(random_row(rng))
                previous = source
            edge_id = len(edge_words)
            edge_words.append(pack_edge(source, destination, edge_id))
            scores.append(edge_score(rows[-1], memory[feature_address(FEATURE_BASE, destination)]))
            first_use.append(int(destination not in seen))
            seen.add(destination)

    def write(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    write("edges.hex", edge_words, 16)
    write("scores.hex", scores, 8)
    write("first.hex", first_use, 1)
    write("rows.hex", [beat for row in rows for beat in row_to_beats(row)], 64)
    write("destinations.hex", destinations, 5)
    write("lines.hex", [beat for destination in destinations for beat in row_to_beats(lines[destination])], 64)
    write("meta.hex", [
        FEATURE_BASE,
        len(layers),
        len(edge_words),
        len(rows) * 4,
        len(destinations),
        failing,
    ] + [len(layer) for layer in layers], 10)


if __name__ == "__main__":
    main()
