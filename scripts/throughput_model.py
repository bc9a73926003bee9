#!/usr/bin/env python3
# Request link queue model

import argparse
import random


def run(depth, cycles, seed, slices=4):
    rng = random.Random(seed)
    occupancy = [[0, 0] for _ in range(slices)]
    heads = [rng.randrange(slices), rng.randrange(slices)]
    busy = [0] * slices
    turn = [0] * slices
    done = 0
    for _ in range(cycles):
        # Take one operation every two cycles in each slice, alternating between its queues
        for s in range(slices):
            if busy[s]:
                busy[s] -= 1
                continue
            for queue in (turn[s], 1 - turn[s]):
                if occupancy[s][queue]:
                    occupancy[s][queue] -= 1
                    busy[s] = 1
                    turn[s] = 1 - queue
                    done += 1
                    break

        # Move the head of each link into its slice's queue, or hold the whole link
        for link in (0, 1):
            s = heads[link]
            if occupancy[s][link] < depth:
                occupancy[s][link] += 1
                heads[link] = rng.randrange(slices)
    return 1000.0 * done / cycles


def main():
    parser = argparse.ArgumentParser(description="Operations per 1,000 cycles with random destinations")
    parser.add_argument("depths", type=int, nargs="+")
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for depth in args.depths:
        print(f"throughput_model: queue depth {depth}: {run(depth, args.cycles, args.seed):.1f} per 1,000 cycles")


if __name__ == "__main__":
    main()
