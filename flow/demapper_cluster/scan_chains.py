#!/usr/bin/env python3
import argparse
import csv


def read_chains(path):
    with open(path) as table:
        return {int(row["chain"]): row for row in csv.DictReader(table, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition", help="scan_chains.tsv of the partition")
    parser.add_argument("top", help="scan_chains.tsv of the top's own runs")
    parser.add_argument("output")
    arguments = parser.parse_args()
    partition = read_chains(arguments.partition)
    top = read_chains(arguments.top)

    # chain i runs through chain i of P0 to P3, the top's run i, chain i of P7 back to P4
    order = [f"gen_partition[{index}].u_partition" for index in range(4)] + ["top"] + \
        [f"gen_partition[{index}].u_partition" for index in range(7, 3, -1)]
    lengths = []
    with open(arguments.output, "w", newline="") as output:
        table = csv.writer(output, delimiter="\t", lineterminator="\n")
        table.writerow(["chain", "scan_in", "scan_out", "flip_flops", "lockup_latches", "segments"])
        for chain in sorted(top):
            segments = []
            flops = latches = 0
            for place in order:
                row = top[chain] if place == "top" else partition[chain]
                segments.append(f"{place}:{row['length']}")
                flops += int(row["length"])
                latches += int(row["lockups"])
            table.writerow([chain, f"scan_in[{chain}]", f"scan_out[{chain}]", flops, latches, " ".join(segments)])
            lengths.append(flops)
    print(f"chains: {len(lengths)} of {min(lengths):,} to {max(lengths):,} flip-flops, "
          f"{100.0 * (max(lengths) - min(lengths)) / min(lengths):.2f}% apart")


if __name__ == "__main__":
    main()
