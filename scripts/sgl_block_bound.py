#!/usr/bin/env python3
"""Link bound of one port for the SGL lists that the host memory model draws.

Draws SGL commands the way tb/models/host_memory.sv does for a case with
sgl_block_bytes (blocks even in doublewords, each at a random doubleword
offset in its own pages, half of the pages above 4 GB, 1 to 15 segments a
command), cuts them into reads by the specification's sizing rules, splits
every read at each 128-byte host boundary (split 128) and gives the write
payload at which the busier link of the port would be full. Flow-control
words are left out.
"""

import argparse
import random
import sys

UNIT = 4096
PAGE = 4096
MRRS = 512
SPLIT = 128
TOKEN = 4


def read_cost(rng, address, length, high):
    """Give (outbound, inbound) bytes of the reads of one host range, cut at MRRS and pages."""
    outbound = inbound = 0
    end = address + length
    while address < end:
        size = min(end - address, MRRS, PAGE - address % PAGE)
        outbound += TOKEN + (16 if high else 12)
        piece = address
        while piece < address + size:
            piece_end = min(address + size, (piece // SPLIT + 1) * SPLIT)
            inbound += TOKEN + 12 + piece_end - piece
            piece = piece_end
        address += size
    return outbound, inbound


def command_cost(rng, smallest, largest, max_units):
    """Give (payload, outbound, inbound, blocks, segments) of one random command."""
    units = rng.randint(1, max_units)
    total = units * UNIT
    blocks = []
    done = 0
    while done < total:
        size = min(4 * rng.randint(smallest // 4, largest // 4), total - done)
        blocks.append((done, size, 4 * rng.randint(0, 1023), rng.random() < 0.5))
        done += size

    # command MWr in, status MWr out
    outbound = TOKEN + 12 + 16
    inbound = TOKEN + 12 + 64

    # data reads, also cut at unit ends
    for position, size, offset, high in blocks:
        address = offset
        while size:
            piece = min(size, UNIT - position % UNIT)
            out_bytes, in_bytes = read_cost(rng, address, piece, high)
            outbound += out_bytes
            inbound += in_bytes
            address += piece
            position += piece
            size -= piece

    # segments, each holding its share of the blocks and the next Segment descriptor
    count = len(blocks)
    segments = rng.randint(1, min(count, 15))
    first = 0
    for segment in range(segments):
        if segment == segments - 1:
            held = count - first
        else:
            held = rng.randint(0, (count - first) - (segments - 1 - segment))
        first += held
        descriptors = held + (1 if segment < segments - 1 else 0)
        out_bytes, in_bytes = read_cost(rng, 16 * rng.randint(0, 255), 16 * descriptors, rng.random() < 0.5)
        outbound += out_bytes
        inbound += in_bytes
    return total, outbound, inbound, count, segments


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("ranges", nargs="+", help="block sizes as smallest:largest in bytes, multiples of 4")
    parser.add_argument("--commands", type=int, default=12000, help="commands drawn for each range")
    parser.add_argument("--max-units", type=int, default=4, help="largest command in units (max_units)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print(f"{'blocks':>12} {'mean':>7} {'segment':>8} {'inbound':>9} {'outbound':>9}  bound set by")
    for text in arguments.ranges:
        try:
            smallest, largest = (int(value) for value in text.split(":"))
        except ValueError:
            sys.exit(f"range '{text}' is not smallest:largest")
        if smallest < 4 or largest < smallest or smallest % 4 or largest % 4 or largest > UNIT:
            sys.exit(f"range '{text}' must hold multiples of 4 from 4 to {UNIT}, smallest first")
        rng = random.Random(arguments.seed)
        payload = outbound = inbound = blocks = segments = 0
        for _ in range(arguments.commands):
            costs = command_cost(rng, smallest, largest, arguments.max_units)
            payload += costs[0]
            outbound += costs[1]
            inbound += costs[2]
            blocks += costs[3]
            segments += costs[4]
        inbound_bound = 500.0 * payload / inbound
        outbound_bound = 125.0 * payload / outbound
        print(f"{text:>12} {payload / blocks:7.1f} {blocks / segments:8.1f} {inbound_bound:9.1f} {outbound_bound:9.1f}"
              f"  {'inbound' if inbound_bound < outbound_bound else 'outbound'}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
