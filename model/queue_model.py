#!/usr/bin/env python3
# Dispatch and bank queue throughput model

import argparse
import random
import sys

QUEUE_DEPTH = 8
ENTRIES = 256
LANE_SPACING = 2          # cycles between lane starts
READ_TO_WRITE = 5         # L0 read to L5 write
ACCEPT_TO_POP = 2         # accept at cycle 0, queue write at 1, lane read at 2
CREDIT_DELAY = 2          # pop seen by the dispatch two cycles later, at least 1
SKID_DEPTH = 2
EARLIER_FRACTION = 1 / 32
LINK_UPDATES = 3          # neighbour links touched by one list operation
RING = 16


def simulate(num_banks, wheel_share, cycles=50_000, warmup=5_000, seed=1, lookahead=False):
    if CREDIT_DELAY < 1:
        raise ValueError("credit delay must be at least one cycle")
    rng = random.Random(seed)
    randbelow = rng.randrange
    uniform = rng.random

    def new_event():
        return (randbelow(num_banks), randbelow(ENTRIES), uniform() < EARLIER_FRACTION)

    skids = [[], []]                                    # (accept cycle, bank, entry, earlier)
    credits = [QUEUE_DEPTH] * num_banks
    credit_return = [[0] * num_banks for _ in range(RING)]
    queues = [[] for _ in range(num_banks)]             # (ready cycle, entry, earlier)
    lane_writes = [[False] * RING for _ in range(num_banks)]
    last_start = [-LANE_SPACING] * num_banks
    in_flight = [[] for _ in range(num_banks)]          # (start cycle, entry)
    lane_won_last = [False] * num_banks
    backlog = [0] * num_banks
    wheel_arrivals = [[0] * num_banks for _ in range(RING)]

    accepted = 0
    port_stalls = 0
    fill_sum = 0
    full_cycles = 0
    fill_max = 0
    lane_starts = 0
    wheel_demand = 0
    wheel_served = 0

    for t in range(cycles + warmup):
        measure = t >= warmup
        slot = t % RING

        # Return credits popped earlier
        returns = credit_return[slot]
        for b in range(num_banks):
            credits[b] += returns[b]
            returns[b] = 0

        # Accept into the skid buffers
        for port in (0, 1):
            if len(skids[port]) < SKID_DEPTH:
                skids[port].append((t,) + new_event())
                if measure:
                    accepted += 1
            elif measure:
                port_stalls += 1

        # Dispatch oldest first, port 0 first on a tie, one entry a port
        candidates = [(entry[0], port, index, entry)
                      for port in (0, 1)
                      for index, entry in enumerate(skids[port][:SKID_DEPTH if lookahead else 1])]
        candidates.sort()
        used = [False, False]
        held_banks = set()
        taken = []
        for _, port, index, (_, bank, entry, earlier) in candidates:
            if used[port] or bank in held_banks or credits[bank] == 0:
                held_banks.add(bank)
                continue
            used[port] = True
            credits[bank] -= 1
            queues[bank].append((t + ACCEPT_TO_POP, entry, earlier))
            taken.append((port, index))
        for port, index in sorted(taken, reverse=True):
            skids[port].pop(index)

        # Run each bank's lane and bank port
        arrivals = wheel_arrivals[slot]
        for b in range(num_banks):
            backlog[b] += arrivals[b]
            if measure:
                wheel_demand += arrivals[b]
            arrivals[b] = 0
            if uniform() < wheel_share:
                backlog[b] += 1
                if measure:
                    wheel_demand += 1

            writes = lane_writes[b]
            if writes[slot]:
                writes[slot] = False
                continue

            queue = queues[b]
            flight = in_flight[b]
            while flight and flight[0][0] + READ_TO_WRITE < t:
                flight.pop(0)
            can_start = (queue and queue[0][0] <= t
                         and t - last_start[b] >= LANE_SPACING
                         and all(e != queue[0][1] for _, e in flight))
            wheel_wants = backlog[b] > 0

            # Alternate the port when both sides ask
            lane_gets = can_start and not (wheel_wants and lane_won_last[b])
            if can_start and wheel_wants:
                lane_won_last[b] = lane_gets

            if lane_gets:
                _, entry, earlier = queue.pop(0)
                last_start[b] = t
                flight.append((t, entry))
                writes[(t + READ_TO_WRITE) % RING] = True
                credit_return[(t + CREDIT_DELAY) % RING][b] += 1
                if measure:
                    lane_starts += 1
                if earlier:
                    later = wheel_arrivals[(t + READ_TO_WRITE) % RING]
                    later[b] += 2
                    for _ in range(LINK_UPDATES):
                        later[randbelow(num_banks)] += 2
            elif wheel_wants:
                backlog[b] -= 1
                if measure:
                    wheel_served += 1

        if measure:
            for b in range(num_banks):
                fill = QUEUE_DEPTH - credits[b]
                fill_sum += fill
                fill_max = max(fill_max, fill)
                full_cycles += credits[b] == 0

    bank_cycles = cycles * num_banks
    return {
        "banks": num_banks,
        "wheel_share": wheel_share,
        "ack_per_cycle": accepted / cycles,
        "fill_mean": fill_sum / bank_cycles,
        "fill_max": fill_max,
        "full_pct": 100.0 * full_cycles / bank_cycles,
        "stall_pct": 100.0 * port_stalls / (2 * cycles),
        "lane_busy_pct": 100.0 * LANE_SPACING * lane_starts / bank_cycles,
        "wheel_demand": wheel_demand / bank_cycles,
        "wheel_served": wheel_served / bank_cycles,
    }


def table(results):
    lines = ["banks  wheel  ack/cycle  queue fill  fill max  queue full %  ready low %  lane busy %  wheel asked  wheel served"]
    for r in results:
        lines.append("%5d  %4.0f%%  %9.3f  %10.2f  %8d  %12.1f  %11.1f  %11.1f  %11.3f  %12.3f" % (
            r["banks"], 100 * r["wheel_share"], r["ack_per_cycle"], r["fill_mean"], r["fill_max"],
            r["full_pct"], r["stall_pct"], r["lane_busy_pct"], r["wheel_demand"], r["wheel_served"]))
    return "\n".join(lines)


def run(banks=(4, 5, 6, 7, 8), shares=(0.10, 0.20), cycles=50_000, lookahead=False):
    results = []
    for share in shares:
        for num_banks in banks:
            print("simulating %d banks, wheel share %.0f%%" % (num_banks, 100 * share), flush=True)
            seed = 1000 * num_banks + round(100 * share)
            results.append(simulate(num_banks, share, cycles=cycles, seed=seed, lookahead=lookahead))
    return results


def main():
    parser = argparse.ArgumentParser(description="Bank queue throughput model")
    parser.add_argument("--cycles", type=int, default=50_000)
    parser.add_argument("--share", type=float, action="append",
                        help="wheel share of bank-port cycles, repeatable (default 0.10 and 0.20)")
    parser.add_argument("--lookahead", action="store_true",
                        help="let a skid buffer's second entry pass a blocked head of another bank")
    args = parser.parse_args()
    shares = tuple(args.share) if args.share else (0.10, 0.20)
    print(table(run(shares=shares, cycles=args.cycles, lookahead=args.lookahead)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
