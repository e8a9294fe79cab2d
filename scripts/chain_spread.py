#!/usr/bin/env python3
"""Scan chain spread over the whole block."""

import sys

TOP_CHAINS = 8
PARTITIONS = 4
PARTITION_CHAINS = 8


def read_chains(path):
    """Read 'chain N LENGTH [LAST_FLOP]' and 'chain N through INSTANCE K' lines."""
    own = {}
    through = {}
    with open(path) as chains:
        for number, line in enumerate(chains, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) in (3, 4) and fields[0] == "chain" and fields[1].isdigit() and fields[2].isdigit():
                own[int(fields[1])] = int(fields[2])
            elif len(fields) == 5 and fields[0] == "chain" and fields[2] == "through" and fields[4].isdigit():
                through[int(fields[1])] = (fields[3], int(fields[4]))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    return own, through


def fail(text):
    print(f"FAIL  chain-spread {text}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: chain_spread.py TOP_CHAINS PARTITION_CHAINS [REPORT]")
    try:
        top_own, top_through = read_chains(sys.argv[1])
        partition_own, partition_through = read_chains(sys.argv[2])
    except (OSError, ValueError) as error:
        fail(str(error))

    # Collect the top's own chains and the partitions' chains behind the top's ports
    faults = []
    if sorted(top_own) != list(range(TOP_CHAINS)):
        faults.append(f"top chains {sorted(top_own)}, expected 0 to {TOP_CHAINS - 1}")
    if sorted(partition_own) != list(range(PARTITION_CHAINS)) or partition_through:
        faults.append(f"partition chains {sorted(partition_own)}, expected 0 to {PARTITION_CHAINS - 1}")
    rows = [(index, "aurochs_fb", index, top_own.get(index, 0)) for index in range(TOP_CHAINS)]
    for partition in range(PARTITIONS):
        for chain in range(PARTITION_CHAINS):
            index = TOP_CHAINS + PARTITION_CHAINS * partition + chain
            instance = f"u_gather{partition}"
            if top_through.get(index) != (instance, chain):
                faults.append(f"top chain {index} is not traced through {instance} chain {chain}")
            rows.append((index, instance, chain, partition_own.get(chain, 0)))
    empty = [str(index) for index, _, _, length in rows if length == 0]
    if empty:
        faults.append(f"chains {', '.join(empty)} have no length")
    if faults:
        fail("; ".join(faults))

    # Report every chain and the spread
    lengths = [length for _, _, _, length in rows]
    longest = max(lengths)
    shortest = min(lengths)
    spread = longest / shortest
    lines = [f"{'chain':>5}  {'level':<11} {'own chain':>9} {'flops':>6}"]
    lines += [f"{index:>5}  {level:<11} {chain:>9} {length:>6}" for index, level, chain, length in rows]
    lines.append("")
    lines.append(f"{len(rows)} chains, {sum(lengths)} flops, longest {longest}, shortest {shortest}, "
                 f"longest/shortest {spread:.3f}")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as report:
            report.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    print(f"PASS  chain-spread {len(rows)} chains of {shortest} to {longest} flops, longest/shortest {spread:.3f}")


if __name__ == "__main__":
    main()
