#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "model"))

from make_cases import (BIN_WIDTH_MIN, REG_BIN_START, REG_BURST_SUM, REG_COINCIDENCE, REG_TICK_GAP, Case,  # noqa: E402
                        Stream, window_word, write_case)


def random_stream(generator, far):
    stream = Stream()
    if far:
        start = (1 << 40) - generator.randrange(1, 300000)
    else:
        start = 1000 + generator.randrange(20000)
    end = start + BIN_WIDTH_MIN
    window = generator.randrange(256)
    stream.timestamp(start)
    stream.note("bin 0 from %d to %d, W %d" % (start, end, window))
    gap = generator.choice((0, 8, 8, 40))
    if gap != 8:
        stream.write(REG_TICK_GAP, gap)
    stream.write(REG_COINCIDENCE, window_word(1, window))

    # Words around the first reach, hits on every plane mixed with timestamps and readbacks. Half the
    # timestamps repeat S, so that a later hit waits behind them in its plane FIFO.
    time = end + window - generator.randrange(250)
    for _ in range(generator.randrange(4, 14)):
        kind = generator.random()
        if kind < 0.6:
            time += generator.randrange(80)
            stream.hit(generator.randrange(3), generator.randrange(512), time, generator.randrange(1, 200))
        elif kind < 0.9:
            time += generator.choice((0, generator.randrange(80)))
            stream.timestamp(time)
        else:
            stream.read(REG_BIN_START)
    stream.read(REG_BIN_START)
    stream.read(REG_BURST_SUM)
    return stream


def queued_stream(start, timestamps):
    # A hit on v waits in its FIFO behind timestamps that repeat S, while x's cluster closes at its S
    stream = Stream()
    end = start + BIN_WIDTH_MIN
    stream.timestamp(start)
    stream.note("bin 0 from %d to %d, %d timestamps ahead of the hit on v" % (start, end, timestamps))
    stream.hit(2, 7, end + 101, 5)
    stream.write(REG_COINCIDENCE, window_word(1, 75))
    for _ in range(timestamps):
        stream.timestamp(end + 101)
    stream.hit(1, 9, end + 151, 5)
    stream.read(REG_BIN_START)
    return stream


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int)
    parser.add_argument("--timestamps", type=int, help="the fixed stream with this many timestamps ahead of a hit")
    parser.add_argument("--out", required=True, help="cases folder for the bench's bin_close_point run")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    if options.timestamps is not None:
        for name, start in (("bin_close_point", 1000), ("bin_close_point_far", (1 << 40) - 244221)):
            case = Case(name, "hit queued behind timestamps", queued_stream(start, options.timestamps))
            write_case(case, options.out)
        return 0
    if options.seed is None:
        parser.error("--seed or --timestamps is needed")
    generator = random.Random(options.seed)
    for name, far in (("bin_close_point", False), ("bin_close_point_far", True)):
        case = Case(name, "random stream around a bin end, seed %d" % options.seed, random_stream(generator, far))
        write_case(case, options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
