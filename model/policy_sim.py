import argparse
import itertools
import os
import random
import sys

from cmb_ref import BANKS, ROWS, ReplayScheduler, Token

TILE_TOKENS = 32
EXPERTS = 256
FILL_BEATS = 512
FILL_TO_DECISION = 2


# WORKLOADS

def random_rows(rng, count):
    return [(rng.sample(range(ROWS), 4), (True,) * 4) for _ in range(count)]


def random_masked_rows(rng, count):
    tokens = []
    for rows, _ in random_rows(rng, count):
        tokens.append((rows, tuple(rng.random() >= 0.25 for _ in range(4))))
    return tokens


def sorted_expert_rows(rng, count):
    tokens = []
    while len(tokens) < count:
        choices = [rng.sample(range(EXPERTS), 4) for _ in range(TILE_TOKENS)]
        entries = sorted((expert, token, slot) for token, experts in enumerate(choices) for slot, expert in enumerate(experts))
        rows = [[0] * 4 for _ in range(TILE_TOKENS)]
        for position, (_, token, slot) in enumerate(entries):
            rows[token][slot] = position
        tokens.extend((row, (True,) * 4) for row in rows)
    return tokens[:count]


WORKLOADS = {
    "random": random_rows,
    "sorted": sorted_expert_rows,
    "masked": random_masked_rows,
}


# RUNS

def make_tokens(workload):
    tokens = []
    for index, (rows, active) in enumerate(workload):
        tile = (index // TILE_TOKENS) % 2
        last = index % TILE_TOKENS == TILE_TOKENS - 1
        tokens.append(Token(rows, active, tile=tile, last=last))
    return tokens


def stream(workload, lanes, depth, **options):
    scheduler = ReplayScheduler(lanes, depth, **options)
    tokens = make_tokens(workload)
    for token in tokens:
        token.tile = None
        scheduler.push(token)
    scheduler.run()
    count = len(tokens)
    tiles = [tokens[index + TILE_TOKENS - 1].end - tokens[index].start + 1 for index in range(0, count - TILE_TOKENS + 1, TILE_TOKENS)]
    return {
        "tile": min(tiles),
        "occupancy": scheduler.peak_occupancy,
        "stored": scheduler.peak_stored,
        "average": (tokens[-1].end - tokens[0].start + 1) / count,
        "worst": max(token.cycles for token in tokens),
        "wait": max(token.longest_wait for token in tokens),
        "replays": sum(token.replays for token in tokens) / count,
        "output": (tokens[-1].releases[-1] + scheduler.spacing - tokens[0].releases[0]) / count,
    }


def pattern_sweep(lanes, depth, repeats=6, **options):
    isolated = []
    steady = []
    wait = 0
    for offsets in itertools.product(range(BANKS), repeat=4):
        rows = [offset + BANKS * slot for slot, offset in enumerate(offsets)]
        scheduler = ReplayScheduler(lanes, depth, **options)
        tokens = [Token(rows) for _ in range(repeats)]
        for token in tokens:
            scheduler.push(token)
        scheduler.run()
        isolated.append(tokens[0].cycles)
        steady.append(max(token.cycles for token in tokens))
        wait = max([wait] + [token.longest_wait for token in tokens])
    return {
        "average": sum(isolated) / len(isolated),
        "worst": max(isolated),
        "stream_worst": max(steady),
        "wait": wait,
    }


def bench(workload, lanes, depth, fill=None, source_delay=2):
    # cycles per token from the first descriptor capture (edge 0) to the last output beat;
    # fill=None: tiles always full, "both": both tiles full before the first descriptor,
    # "one": tile 0 full, tile 1 filled from edge 0
    scheduler = ReplayScheduler(lanes, depth)
    tokens = make_tokens(workload)
    if fill is None:
        for token in tokens:
            token.tile = None
    else:
        scheduler.tile_ready = [0, 0] if fill == "both" else [0, FILL_BEATS - 1 + FILL_TO_DECISION]

        def refill(tile, edge):
            first_beat = edge + 1 + source_delay
            scheduler.tile_ready[tile] = first_beat + FILL_BEATS - 1 + FILL_TO_DECISION

        scheduler.on_tile_free = refill
    for token in tokens:
        scheduler.push(token)
    scheduler.run()
    last_beat = tokens[-1].releases[-1] + scheduler.spacing - 1 + ReplayScheduler.RELEASE_TO_OUTPUT
    idle = sum(max(0, token.start - tokens[index - 1].end - 1) for index, token in enumerate(tokens) if index)
    return last_beat / len(tokens), idle


def directed(rows, lanes, depth, **options):
    scheduler = ReplayScheduler(lanes, depth, **options)
    token = Token(rows)
    scheduler.push(token)
    scheduler.run()
    return token


# REPORT

def report(token_count, seed):
    lines = []

    def emit(text=""):
        lines.append(text)
        print(text)
        sys.stdout.flush()

    configurations = [(4, 8), (4, 4), (2, 8), (2, 4)]
    workloads = {name: make(random.Random(seed), token_count) for name, make in WORKLOADS.items()}

    emit(f"Replay scheduler, lead 3, oldest first, room judged from registered occupancy")
    emit(f"Streams of {token_count} tokens, seed {seed}, cycles per token")
    emit()
    emit(f"{'workload':8} {'lanes':>5} {'depth':>5} {'room':>8} {'average':>8} {'worst':>5} {'wait':>4} {'replays':>7}"
         f" {'output':>7} {'occ':>3} {'fifo':>4} {'tile':>5}")
    runs = [(name, lanes, depth, False) for name in ("random", "sorted", "masked") for lanes, depth in configurations]
    runs += [("random", 4, 4, True), ("random", 2, 4, True)]
    for name, lanes, depth, sees in runs:
        result = stream(workloads[name], lanes, depth, room_sees_release=sees)
        room = "same" if sees else "register"
        emit(f"{name:8} {lanes:5} {depth:5} {room:>8} {result['average']:8.3f} {result['worst']:5} {result['wait']:4}"
             f" {result['replays']:7.3f} {result['output']:7.3f} {result['occupancy']:3} {result['stored']:4} {result['tile']:5}")
    emit()
    emit("average and worst: issue cycles per token; wait: longest run of refusals of one slot;")
    emit("output: release cycles per token; occ: peak words issued and not released in one slot;")
    emit("fifo: peak of those already past the crossbar register; tile: fewest issue cycles of 32 tokens")
    emit()

    emit("All 4096 bank-offset patterns: one token alone, and the worst token of a stream of six identical")
    emit()
    emit(f"{'lanes':>5} {'depth':>5} {'average':>8} {'worst':>5} {'stream':>6} {'wait':>4}")
    for lanes, depth in configurations:
        result = pattern_sweep(lanes, depth)
        emit(f"{lanes:5} {depth:5} {result['average']:8.3f} {result['worst']:5} {result['stream_worst']:6} {result['wait']:4}")
    emit()

    emit("Directed tokens alone: cycles, first release edge (descriptor capture at edge 0)")
    emit()
    emit(f"{'rows':14} {'lanes':>5} {'depth':>5} {'room':>8} {'cycles':>6} {'release':>7} {'wait':>4}")
    for rows in ([0, 1, 2, 3], [0, 8, 16, 24], [0, 8, 2, 4]):
        for lanes, depth in configurations:
            for sees in (False, True):
                token = directed(rows, lanes, depth, room_sees_release=sees)
                room = "same" if sees else "register"
                label = ",".join(str(row) for row in rows)
                emit(f"{label:14} {lanes:5} {depth:5} {room:>8} {token.cycles:6} {token.releases[0]:7} {token.longest_wait:4}")
    emit()

    bench_tokens = 512
    emit(f"Bench measure over {bench_tokens} tokens: first descriptor capture to last output beat, per token")
    emit(f"(fill: last fill beat to first decision {FILL_TO_DECISION} cycles, refill starts 1 + delay cycles after the tile is freed)")
    emit()
    emit(f"{'workload':8} {'lanes':>5} {'depth':>5} {'fill':>10} {'delay':>5} {'per token':>9} {'idle':>5}")
    for name in ("random", "sorted"):
        workload = workloads[name][:bench_tokens]
        for lanes in (4, 2):
            for fill, delay in ((None, 0), ("both", 2), ("both", 10), ("one", 2), ("one", 10)):
                per_token, idle = bench(workload, lanes, 8, fill, delay)
                emit(f"{name:8} {lanes:5} {8:5} {fill or 'none':>10} {delay:5} {per_token:9.3f} {idle:5}")
    emit()
    emit(f"Tile turnover over all {token_count} tokens, lanes 4, depth 8 (idle: cycles the queue head waited for a refill)")
    emit()
    emit(f"{'workload':8} {'delay':>5} {'per token':>9} {'idle':>5}")
    for name in ("random", "sorted", "masked"):
        for delay in (2, 10, 20):
            per_token, idle = bench(workloads[name], 4, 8, "one", delay)
            emit(f"{name:8} {delay:5} {per_token:9.3f} {idle:5}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tokens", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model", "policy.txt"))
    arguments = parser.parse_args()
    lines = report(arguments.tokens, arguments.seed)
    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
