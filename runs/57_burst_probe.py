#!/usr/bin/env python3
# Writes one probe stream for the burst limit of the throughput rule into a cases folder, as the
# testbench's workload case, and prints its figures. Used for runs/57_burst_limit.rst.
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "model"))
import make_cases  # noqa: E402
from lect_model import LABELS, REG_CHARGE_MIN, Model  # noqa: E402

FILLER_CHANNEL = 1600   # dropped at ingress, so it costs a word and no plane cycle


def word_costs(words):
    model = Model(LABELS)
    costs = []
    before = [0, 0, 0]
    for word in words:
        model.step(word)
        now = list(model.result.plane_costs)
        costs.append([now[plane] - before[plane] for plane in range(3)])
        before = now
    return costs


def burst_excess(costs):
    # Largest, over planes and runs of consecutive words, of the plane's cost minus the run's length
    worst = 0
    for plane in range(3):
        running = 0
        for row in costs:
            running = max(0, running + row[plane] - 1)
            worst = max(worst, running)
    return worst


def merging_cluster(rng, plane, start, merge_share, steps):
    count = rng.choices(range(1, 13), weights=(1, 1, 1, 2, 2, 3, 5, 7, 10, 12, 13, 12))[0]
    wire = rng.randint(16, make_cases.WIRES - 17)
    direction = rng.choice((-1, 1))
    time = start
    hits = []
    while count > 0:
        if count >= 3 and rng.random() < merge_share:
            for offset in (0, 2, 1):
                hits.append((plane, wire + offset * direction, time, rng.randint(60, 1500)))
            wire += 2 * direction
            count -= 3
        else:
            hits.append((plane, wire, time, rng.randint(60, 1500)))
            wire += direction
            count -= 1
        time += rng.choice(steps)
    return hits


def probe_stream(seed, spacing, merge_share, steps, words):
    rng = random.Random(seed)
    make_cases.low_energy_cluster = lambda rng, plane, start: merging_cluster(rng, plane, start, merge_share, steps)
    stream = make_cases.Stream()
    stream.write(REG_CHARGE_MIN, 2500)
    stream.timestamp(64)
    hits = make_cases.noisy_events(rng, 64, int(words * 0.99),
                                   lambda rng, time: max(1, int(rng.expovariate(1 / spacing))), 0)
    next_mark = 4096
    for plane, wire, time, charge in hits:
        if time >= next_mark:
            stream.timestamp(time // 4096 * 4096)
            next_mark = (time // 4096 + 1) * 4096
        stream.hit(plane, wire, time, charge)
    return stream


def bound_bursts(stream, limit):
    # A dropped hit goes in front of any word that would take a plane's excess past the limit
    bounded = make_cases.Stream()
    excess = [0, 0, 0]
    for word, time, row in zip(stream.words, stream.times, word_costs(stream.words)):
        while any(excess[plane] + row[plane] - 1 > limit for plane in range(3)):
            bounded.time = time
            bounded.channel_hit(FILLER_CHANNEL, time & 0x7FFF, 10)
            excess = [max(0, value - 1) for value in excess]
        excess = [max(0, excess[plane] + row[plane] - 1) for plane in range(3)]
        bounded.time = time
        bounded._word(word)
    return bounded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--spacing", type=float, default=16, help="mean ticks between events")
    parser.add_argument("--merge", type=float, default=0.3, help="share of merging triples")
    parser.add_argument("--steps", default="0,0,1,1,2", help="tick steps between a cluster's hits")
    parser.add_argument("--limit", type=int, help="burst limit in cycles, none if left out")
    options = parser.parse_args()

    steps = tuple(int(step) for step in options.steps.split(","))
    stream = probe_stream(options.seed, options.spacing, options.merge, steps, 12000)
    if options.limit is not None:
        stream = bound_bursts(stream, options.limit)
    case = make_cases.Case("workload", "burst-limit probe, seed %d" % options.seed, stream, cycles=True)
    start = case.result.leading_writes
    times = stream.times[start:]
    os.makedirs(options.folder, exist_ok=True)
    make_cases.write_case(case, options.folder)
    print("words %d ticks_per_word %.3f allowed %d plane_costs %s burst %d"
          % (len(times), times[-1] / len(times), case.result.cycles,
             "/".join(str(cost) for cost in case.result.plane_costs), burst_excess(word_costs(stream.words)[start:])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
