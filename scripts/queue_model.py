#!/usr/bin/env python3
import argparse
import collections
import random

# SIZES
NUM_MACROS = 4
NUM_CONNECTIONS = 1024
ACKED_FRACTION = 4          # one acknowledgment for every four sends
ROUND_TRIP = 300            # cycles from a send to its acknowledgment
WALK = 9                    # cycles from START to COMMIT of one walk
TURN_WAIT = 15              # refused cycles after which a walker op takes its macro from the send lane

APPEND = "append"
START = "start"
COMMIT = "commit"


def macro_of(conn):
    return conn & 3


def row_of(conn):
    return conn >> 2


class Macro:
    def __init__(self, depth):
        self.depth = depth
        self.entries = collections.OrderedDict()   # row to dirty, oldest first

    def dirty(self, row):
        return self.entries.get(row, False)

    def drain(self, looked_rows):
        # A drained entry stays, clean, for one cycle only when stage 1 looks up its row.
        for row, dirty in self.entries.items():
            if dirty:
                if row in looked_rows:
                    self.entries[row] = False
                else:
                    del self.entries[row]
                return

    def insert(self, row):
        self.entries[row] = True

    def retire_clean(self, clean_rows, written_rows):
        for row in clean_rows:
            if row not in written_rows and row in self.entries:
                del self.entries[row]


def run(depth, cycles, warmup, seed, send_conns=None, walker_load=True):
    rng = random.Random(seed)
    macros = [Macro(depth) for _ in range(NUM_MACROS)]
    stage2 = []                                 # (lane, op, conn, read) accepted last cycle
    send_op = None
    walker_queue = collections.deque()
    pending = collections.defaultdict(list)     # cycle to walker-lane ops that become due
    accepted = 0
    stream_index = 0
    refused = 0                                 # cycles the walker op at the front has been refused

    for cycle in range(warmup + cycles):
        # OFFERED WORK
        if send_op is None:
            if send_conns is None:
                conn = rng.randrange(NUM_CONNECTIONS)
            else:
                conn = send_conns[stream_index % len(send_conns)]
                stream_index += 1
            send_op = (APPEND, conn)
        for op in pending.pop(cycle, []):
            walker_queue.append(op)
        walker_op = walker_queue[0] if walker_queue else None
        looked = {row_of(op[1]) for op in (send_op, walker_op) if op is not None}
        turn = walker_op is not None and refused >= TURN_WAIT

        # The walker lane is held when both lanes present one connection, except in its turn.
        if walker_op is not None and walker_op[1] == send_op[1] and not turn:
            walker_op = None

        requests = [("send", send_op)]
        if walker_op is not None:
            requests.append(("walker", walker_op))

        # BYPASS
        stage2_writes = {conn for lane, op, conn, read in stage2 if op != START}

        hit = {}
        for lane, (op, conn) in requests:
            hit[lane] = conn in stage2_writes or macros[macro_of(conn)].dirty(row_of(conn))

        # PORT OF EACH MACRO
        # Full counts every valid entry, a kept clean one included, and the row that stage 2 allocates now.
        # A send waits on a full buffer even when it hits, because the RTL keeps the lookup out of its ready.
        # A walker read waits from two free entries on, so that the drain keeps the buffer from filling.
        # In the walker's turn the send lane waits for that macro, and the walker read waits only on a full buffer.
        clean = [[row for row, dirty in macro.entries.items() if not dirty] for macro in macros]
        enters = {}                                 # lane to whether its op reads the SRAM
        for index, macro in enumerate(macros):
            new_rows = sum(1 for lane, op, conn, read in stage2
                           if macro_of(conn) == index and op != START and read)
            full = len(macro.entries) + new_rows >= macro.depth
            nearly_full = len(macro.entries) >= macro.depth - 2
            port_free = True
            send_bypass = False
            for lane, (op, conn) in requests:
                if macro_of(conn) != index:
                    continue
                if lane == "send":
                    if turn and macro_of(walker_op[1]) == index:
                        continue
                    if not full:
                        enters[lane] = not hit[lane]
                        send_bypass = hit[lane]
                        port_free = hit[lane]
                elif hit[lane]:
                    # The buffer has one read port for the bypasses of both lanes.
                    if not send_bypass:
                        enters[lane] = False
                elif not (full if turn else nearly_full) and port_free:
                    enters[lane] = True
                    port_free = False
            if port_free:
                macro.drain(looked)

        # STAGE 1
        next_stage2 = []
        for lane, (op, conn) in requests:
            if lane not in enters:
                continue
            next_stage2.append((lane, op, conn, enters[lane]))
            if lane == "send":
                send_op = None
                if cycle >= warmup:
                    accepted += 1
                if walker_load and rng.randrange(ACKED_FRACTION) == 0:
                    pending[cycle + ROUND_TRIP].append((START, conn))
            else:
                walker_queue.popleft()
                if op == START:
                    pending[cycle + WALK].append((COMMIT, conn))
        refused = refused + 1 if walker_queue and "walker" not in enters else 0

        # STAGE 2 INSERTS
        written = [set() for _ in macros]
        for lane, op, conn, read in stage2:
            if op == START:
                continue
            macros[macro_of(conn)].insert(row_of(conn))
            written[macro_of(conn)].add(row_of(conn))
        for index, macro in enumerate(macros):
            macro.retire_clean(clean[index], written[index])
            assert len(macro.entries) <= macro.depth
        stage2 = next_stage2

    return accepted * 1000 / cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=50000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--depth", type=int, default=8)
    args = parser.parse_args()

    # UNIFORM WORKLOAD
    print("Uniform workload: a send offered every cycle to a uniformly drawn connection,")
    print("a START and a COMMIT for every fourth send.")
    print(f"{args.cycles} cycles after {args.warmup} of warm-up, worst of {args.seeds} seeds.")
    print()
    print("depth  sends per 1,000 cycles")
    for depth in range(2, 11):
        results = [run(depth, args.cycles, args.warmup, seed) for seed in range(1, args.seeds + 1)]
        print(f"{depth:5d}  {min(results):7.1f}")
    print()

    # ONE MACRO, CYCLING STREAM
    print(f"Sends cycling over K connections of one macro, depth {args.depth}, walker lane idle.")
    print()
    print("    K  sends per 1,000 cycles")
    for count in (1, 2, 4, 7, 8, 9, 16, 64):
        conns = [4 * index for index in range(count)]
        result = run(args.depth, args.cycles // 5, args.warmup, 1, send_conns=conns, walker_load=False)
        print(f"{count:5d}  {result:7.1f}")


if __name__ == "__main__":
    main()
