#!/usr/bin/env python3
# =====================================================================
# cold_start_model.py : cycle model of the L2 port at a bin's cold start
# =====================================================================
#
# An analysis model, outside the flow and the checks. It models the
# short-draw case of the bench (one bin of 800 draws of 8 primitives,
# every primitive visible, one index beat a draw, indices drawn from 0
# to 200, L2 latencies drawn from 60 to 140 cycles) at the level of
# whole requests, and prints the rate that the bench measures, records
# per 1,000 cycles from the 64th record, for each seed.
#
# What it models:
#   - chunk g of the bin (one draw here) belongs to slice g mod 4 (plan,
#     section 2.3), and records leave in draw order, one a cycle at most;
#   - each slice looks up one record a cycle, once the record's index
#     beat has returned and while fewer than FIFO slots of its records
#     wait to leave; a lookup of an index that the slice has not yet
#     seen takes a fill entry and queues a fill read;
#   - index reads are limited per slice, and only for draws within a
#     command lookahead of the oldest record that has not left;
#   - the L2 port takes one request a cycle, chosen by round robin over
#     the slices (fill read first within a slice) or by the oldest
#     record (--policy oldest); each read returns after a latency drawn
#     uniformly from the range, plus the block's registers.
#
# What it leaves out: the miss queue, the fill staging and the position
# port, the bitstream reads, the merge's progress reports, the pipeline
# registers of the hit path and the arbiter's two-entry port register.
# Its figures are the model's and not the RTL's; it shows how the rate
# moves with the lookahead's bounds and with the order of the requests.
#
# Usage: cold_start_model.py [--seeds N] [--policy rr|oldest]
#                            [--fifo 128] [--fills 32] [--index-reads 10]
#                            [--commands 48]

import argparse
import heapq
import random

DRAWS = 800
PRIMITIVES = 8
INDICES = 201
SLICES = 4
BLOCK_REGISTERS = 9


def run(seed, policy, fifo_slots, fill_entries, index_reads, commands, latency=(60, 140)):
    rng = random.Random(seed)
    records = DRAWS * PRIMITIVES
    index = [rng.randrange(INDICES) for _ in range(records)]
    owner = [(n // PRIMITIVES) % SLICES for n in range(records)]
    slice_records = [[n for n in range(records) if owner[n] == s] for s in range(SLICES)]

    index_issued = [0] * SLICES     # draws of the slice whose index read was taken
    index_busy = [0] * SLICES       # index reads in flight
    index_return = {}               # draw -> cycle at which its index beat is back
    fill_busy = [0] * SLICES        # fill entries in flight
    lookups = [0] * SLICES          # records of the slice looked up
    left = [0] * SLICES             # records of the slice that have left
    lines = [dict() for _ in range(SLICES)]  # index -> fill return cycle (None: queued)
    miss_queue = [[] for _ in range(SLICES)]
    in_flight = []                  # (return cycle, kind, slice)
    leave = [None] * records
    oldest = 0
    cycle = 0
    while oldest < records:
        while in_flight and in_flight[0][0] <= cycle:
            _, kind, s = heapq.heappop(in_flight)
            if kind == 'index':
                index_busy[s] -= 1
            else:
                fill_busy[s] -= 1
        # one lookup a slice a cycle
        for s in range(SLICES):
            k = lookups[s]
            if k >= len(slice_records[s]) or k - left[s] >= fifo_slots:
                continue
            n = slice_records[s][k]
            back = index_return.get(n // PRIMITIVES)
            if back is None or back > cycle:
                continue
            if index[n] not in lines[s]:
                if fill_busy[s] + len(miss_queue[s]) >= fill_entries:
                    continue
                lines[s][index[n]] = None
                miss_queue[s].append((n, index[n]))
            lookups[s] += 1
        # one L2 request a cycle
        candidates = []
        for s in range(SLICES):
            if miss_queue[s]:
                candidates.append((miss_queue[s][0][0], 0, s))
            draw = SLICES * index_issued[s] + s
            if draw < DRAWS and index_busy[s] < index_reads and draw < oldest // PRIMITIVES + commands:
                candidates.append((draw * PRIMITIVES, 1, s))
        if candidates:
            if policy == 'oldest':
                chosen = min(candidates)
            else:
                chosen = None
                for step in range(SLICES):
                    s = (cycle + step) % SLICES
                    mine = [c for c in candidates if c[2] == s]
                    if mine:
                        chosen = min(mine, key=lambda c: (c[1], c[0]))
                        break
            n, kind, s = chosen
            back = cycle + rng.randint(*latency) + BLOCK_REGISTERS
            if kind == 0:
                _, value = miss_queue[s].pop(0)
                lines[s][value] = back
                fill_busy[s] += 1
                heapq.heappush(in_flight, (back, 'fill', s))
            else:
                index_return[n // PRIMITIVES] = back
                index_issued[s] += 1
                index_busy[s] += 1
                heapq.heappush(in_flight, (back, 'index', s))
        # the oldest record leaves once it is looked up and its line is back
        n = oldest
        s = owner[n]
        position = left[s]
        fill = lines[s].get(index[n])
        if position < lookups[s] and fill is not None and fill <= cycle:
            leave[n] = cycle
            left[s] += 1
            oldest += 1
        cycle += 1
    return 1000.0 * (records - 64) / (leave[records - 1] - leave[63])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seeds', type=int, default=12)
    parser.add_argument('--policy', choices=['rr', 'oldest'], default='rr')
    parser.add_argument('--fifo', type=int, default=128)
    parser.add_argument('--fills', type=int, default=32)
    parser.add_argument('--index-reads', type=int, default=10)
    parser.add_argument('--commands', type=int, default=48)
    args = parser.parse_args()
    rates = [run(seed, args.policy, args.fifo, args.fills, args.index_reads, args.commands)
             for seed in range(1, args.seeds + 1)]
    print('policy %s, FIFO %d, fills %d, index reads %d, commands %d: %s; %d of %d seeds at 1000'
          % (args.policy, args.fifo, args.fills, args.index_reads, args.commands,
             ' '.join('%.1f' % rate for rate in rates),
             sum(1 for rate in rates if rate >= 999.5), len(rates)))


if __name__ == '__main__':
    main()
