#!/usr/bin/env python3
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stream import run_batch, stream_beats
from tile_cases import TILE_CASES
from top import simulate
from top_cases import TOP_CASES, make_batch

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def write_hex(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            assert 0 <= value < (1 << (4 * digits)), (name, value)
            handle.write(f"{value:0{digits}x}\n")


def write_meta(folder, words):
    words = list(words) + [0] * (16 - len(words))
    assert len(words) == 16
    write_hex(folder, "meta.hex", words, 8)


def fresh_folder(name):
    folder = os.path.join(CASES, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    return folder


def write_tile_case(name, builder, seed):
    stim, expected = builder(seed)
    folder = fresh_folder(name)
    write_meta(folder, [len(stim), len(expected)])
    write_hex(folder, "stim.hex", stim, 92)
    write_hex(folder, "exp.hex", expected, 42)
    return len(stim), len(expected)


def stall_patterns(seed, length):
    rng = random.Random(seed)
    spv = [1 if rng.random() < 0.6 else 0 for _ in range(length)]
    mer = []
    while len(mer) < length:
        if rng.random() < 0.1:
            mer += [0] * rng.randint(150, 600)
        else:
            mer += [1 if rng.random() < 0.7 else 0 for _ in range(rng.randint(20, 200))]
    return spv, mer[:length]


def bias_batch(seed, entry):
    # every query meets its own key at distance 0, so every row reads POS_BIAS[0]
    batch = make_batch(random.Random(seed), [16])
    batch.pos_table[0] = entry
    return batch


# cases of the top testbench's directed runs
BENCH_CASES = {
    "seq17": (lambda seed: make_batch(random.Random(seed), [17]), 27),
    "bias_zero": (lambda seed: bias_batch(seed, 0x0000), 28),
    "bias_eight": (lambda seed: bias_batch(seed, 0x4100), 28),
}


def check_bias_pair():
    # a tile that misses a write of the entry must change its row
    zero, _, _ = run_batch(BENCH_CASES["bias_zero"][0](BENCH_CASES["bias_zero"][1]))
    eight, _, _ = run_batch(BENCH_CASES["bias_eight"][0](BENCH_CASES["bias_eight"][1]))
    assert len(zero) == len(eight) == 64
    for row in range(16):
        assert zero[4 * row:4 * row + 4] != eight[4 * row:4 * row + 4], f"row {row} does not depend on POS_BIAS[0]"


def case_patterns(name, seed):
    # offer and me_ready patterns, empty for every beat offered and me_ready high
    if name == "stalls":
        return stall_patterns(seed, 12000)
    return [], []


def window(batch, timing):
    lengths = batch.lengths()
    candidates = [n for n, length in enumerate(lengths) if length > 16]
    if not candidates:
        return 0, 0, 0
    longest = max(candidates, key=lambda n: (lengths[n], -n))
    groups = [g for g in batch.groups if g.sequence == longest]
    start = timing["heads"][(groups[1].index, 0)]
    end = timing["heads"][(groups[-1].index, groups[-1].keys - 1)] + 8
    pairs = sum(g.queries * g.keys for g in groups[1:])
    return start, end, pairs


def write_top_case(name, batch, spv, mer):
    timing = simulate(batch, spv, mer)
    data, status, rows = run_batch(batch)
    cycles = timing["beats"]
    assert len(cycles) == len(data)
    start, end, pairs = window(batch, timing)

    figure = cycles[-1] + 1 if cycles else 0

    # nothing past the last output beat is observed
    spv = list(spv[:figure]) or [1]
    mer = list(mer[:figure]) or [1]

    folder = fresh_folder(name)
    apb = [(address << 32) | value for address, value in batch.apb_writes()]
    sp = [beat.data for beat in stream_beats(batch)]
    me = [(cycle << 128) | word for cycle, word in zip(cycles, data)]
    write_hex(folder, "apb.hex", apb, 12)
    write_hex(folder, "sp.hex", sp, 64)
    write_hex(folder, "spv.hex", spv, 1)
    write_hex(folder, "mer.hex", mer, 1)
    write_hex(folder, "me.hex", me, 40)
    write_meta(folder, [len(apb), len(sp), len(spv), len(mer), len(me), status, figure,
                        start, end, pairs, rows, timing["periods"]])
    return figure, len(sp), len(me), start, end, pairs


def main():
    os.makedirs(CASES, exist_ok=True)
    names = set()
    check_bias_pair()
    for name, (builder, seed) in {**TOP_CASES, **BENCH_CASES}.items():
        batch = builder(seed)
        spv, mer = case_patterns(name, seed)
        figure, sp, me, start, end, pairs = write_top_case(name, batch, spv, mer)
        rate = f", window {start}..{end}, {8 * pairs / (end - start):.2f} pairs per 8 cycles" if pairs else ""
        print(f"{name}: {figure} cycles, {sp} sp beats, {me} me beats{rate}")
        names.add(name)

    for name, (builder, seed) in TILE_CASES.items():
        cycles, beats = write_tile_case(name, builder, seed)
        print(f"{name}: {cycles} cycles, {beats} rs_out beats")
        names.add(name)

    for entry in os.listdir(CASES):
        if os.path.isdir(os.path.join(CASES, entry)) and entry not in names:
            shutil.rmtree(os.path.join(CASES, entry))


if __name__ == "__main__":
    main()
